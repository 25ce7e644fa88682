# ------------------------------------------------------------------
# frozen_check.tcl    fixed objects of a DEF against the baseline
# ------------------------------------------------------------------

# tclsh checks/frozen_check.tcl START.def FINAL.def

lassign $argv start_path final_path
if {[llength $argv] != 2} {
  puts stderr "usage: frozen_check.tcl START.def FINAL.def"
  exit 2
}

set sram_master       fakeram_256x128
set planned_srams     8
set planned_bus_flops 1088

# Both bus stages, as flow/scan_swap.tcl finds and fixes them
set bus_flop_names    {^u_bus\.(stage_(data|ctrl)|bus_out_(data|ctrl))\[[0-9]+\]}

# Lines of differences printed for each kind
set shown_limit       20

set differences 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::differences
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

# Shape point of a pin placed at (x, y) with orientation orient
proc placed_point {orient px py x y} {
  switch -- $orient {
    N  { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    S  { return [list [expr {$x - $px}] [expr {$y - $py}]] }
    W  { return [list [expr {$x - $py}] [expr {$y + $px}]] }
    E  { return [list [expr {$x + $py}] [expr {$y - $px}]] }
    FN { return [list [expr {$x - $px}] [expr {$y + $py}]] }
    FS { return [list [expr {$x + $px}] [expr {$y - $py}]] }
    FW { return [list [expr {$x + $py}] [expr {$y + $px}]] }
    FE { return [list [expr {$x - $py}] [expr {$y - $px}]] }
  }
  error "unknown orientation $orient"
}

# A pin statement as its net, direction and use, and its shapes in
# absolute coordinates, sorted, so that two writers of the same pin agree
proc pin_record {tokens} {
  set attributes {}
  set shapes {}
  set pending {}
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $tokens $i] ne "+"} {
      continue
    }
    set keyword [lindex $tokens [incr i]]
    switch -- $keyword {
      NET - DIRECTION - USE {
        lappend attributes $keyword [lindex $tokens [incr i]]
      }
      LAYER - POLYGON - VIA {
        set shape [list $keyword [lindex $tokens [incr i]]]
        while {$i + 1 < $count && [lindex $tokens $i+1] ni {+ ;}} {
          set token [lindex $tokens [incr i]]
          if {$token eq "("} {
            lappend shape [list [lindex $tokens $i+1] [lindex $tokens $i+2]]
            incr i 3
          } else {
            lappend shape $token
          }
        }
        lappend pending $shape
      }
      FIXED - PLACED - COVER {
        set x [lindex $tokens $i+2]
        set y [lindex $tokens $i+3]
        set orient [lindex $tokens $i+5]
        incr i 5
        foreach shape $pending {
          set placed [lrange $shape 0 1]
          foreach item [lrange $shape 2 end] {
            if {[llength $item] == 2} {
              lappend placed [placed_point $orient {*}$item $x $y]
            } else {
              lappend placed $item
            }
          }
          # A rectangle is kept by its lower-left and upper-right corners.
          if {[lindex $placed 0] eq "LAYER" && [llength $placed] == 4} {
            lassign [lindex $placed 2] x1 y1
            lassign [lindex $placed 3] x2 y2
            set placed [list LAYER [lindex $placed 1] \
              [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}]] \
              [list [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
          }
          lappend shapes "$keyword $placed"
        }
        set pending {}
      }
    }
  }
  foreach shape $pending {
    lappend shapes "UNPLACED $shape"
  }
  return [list $attributes [lsort $shapes]]
}

# Reads units, die, rows, pins and components into the global arrays
# LABEL_def, LABEL_rows, LABEL_pins and LABEL_cells. With nets, LABEL_qn
# keeps the loads on each bus flop's QN as well.
proc read_def {path label with_nets} {
  upvar #0 ${label}_def def ${label}_rows rows ${label}_pins pins ${label}_cells cells ${label}_qn qn
  array set def {units 0 die {} listed_cells -1 listed_pins -1}
  array set rows {}
  array set pins {}
  array set cells {}
  array set qn {}

  if {![file readable $path]} {
    fail "$label DEF $path cannot be read"
    return 0
  }
  set file [open $path]
  set section ""
  set statement ""
  set connections ""
  while {[gets $file line] >= 0} {
    set trimmed [string trim $line]
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $trimmed -> units]} {
        set def(units) $units
      } elseif {[string match "DIEAREA *" $trimmed]} {
        set def(die) [regexp -all -inline -- {-?\d+} $trimmed]
      } elseif {[regexp {^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
                   $trimmed -> name x y across up step_x step_y]} {
        set rows($name) [list $x $y $across $up $step_x $step_y]
      } elseif {[regexp {^COMPONENTS\s+(\d+)} $trimmed -> def(listed_cells)]} {
        set section components
      } elseif {[regexp {^PINS\s+(\d+)} $trimmed -> def(listed_pins)]} {
        set section pins
      } elseif {[regexp {^NETS\s+\d+} $trimmed]} {
        if {!$with_nets} {
          break
        }
        set section nets
      }
      continue
    }

    if {[string match "END *" $trimmed]} {
      if {$section eq "nets"} {
        qn_loads $connections qn
        break
      }
      set section ""
      continue
    }

    # Connections stand on the net's first line and on lines that open
    # with a parenthesis. Wiring lines open with '+' or NEW.
    if {$section eq "nets"} {
      set first [string index $trimmed 0]
      if {$first eq "-"} {
        qn_loads $connections qn
        set connections $trimmed
      } elseif {$first eq "("} {
        append connections " " $trimmed
      }
      continue
    }

    append statement " " $trimmed
    if {[string index $trimmed end] ne ";"} {
      continue
    }
    if {$section eq "components"} {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
        set status UNPLACED
        set x {}
        set y {}
        set orient {}
        regexp {\+\s+(FIXED|PLACED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?} $rest -> status x y orient
        set cells([plain $name]) [list $master $status $x $y $orient]
      }
    } elseif {$section eq "pins"} {
      set tokens [regexp -all -inline -- {\S+} $statement]
      if {[lindex $tokens 0] eq "-"} {
        set pins([plain [lindex $tokens 1]]) [pin_record [lrange $tokens 2 end]]
      }
    }
    set statement ""
  }
  close $file

  set ok 1
  if {$def(units) == 0 || [llength $def(die)] < 4 || [array size rows] == 0} {
    fail "$label DEF $path has no units, die area or rows"
    set ok 0
  }
  foreach {what listed read} [list components $def(listed_cells) [array size cells] pins $def(listed_pins) [array size pins]] {
    if {$listed != $read} {
      fail "$label DEF $path lists [expr {$listed < 0 ? "no" : $listed}] $what, $read read"
      set ok 0
    }
  }
  return $ok
}

# Loads on the QN pin of each bus flop, from one net's connections
proc qn_loads {connections qn_name} {
  upvar $qn_name qn
  if {[string first " QN )" $connections] < 0 || [string first "u_bus." $connections] < 0} {
    return
  }
  set pairs {}
  foreach {whole instance pin} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)} $connections] {
    lappend pairs [plain $instance] $pin
  }
  foreach {instance pin} $pairs {
    if {$pin ne "QN" || ![regexp $::bus_flop_names $instance]} {
      continue
    }
    set loads {}
    foreach {load load_pin} $pairs {
      if {$load ne $instance} {
        lappend loads $load $load_pin
      }
    }
    set qn($instance) $loads
  }
}

proc microns {label args} {
  upvar #0 ${label}_def def
  return [join [lmap value $args {format %.3f [expr {double($value) / $def(units)}]}]]
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

set start_ok [read_def $start_path start 1]
set final_ok [read_def $final_path final 0]
if {!$start_ok || !$final_ok} {
  puts "FROZEN FAIL: a DEF could not be read"
  exit 1
}
if {$start_def(units) != $final_def(units)} {
  fail "units differ: $start_def(units) and $final_def(units) per micron"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core is the box of the rows. A row is as high as the pitch between
# neighbouring rows.
proc core_box {label} {
  upvar #0 ${label}_rows rows
  set ys [lsort -integer -unique [lmap {name row} [array get rows] {lindex $row 1}]]
  set pitch 0
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set gap [expr {[lindex $ys $i] - [lindex $ys $i-1]}]
    if {$pitch == 0 || $gap < $pitch} {
      set pitch $gap
    }
  }
  set box {}
  foreach {name row} [array get rows] {
    lassign $row x y across up step_x step_y
    set x2 [expr {$x + $across * $step_x}]
    set y2 [expr {$y + ($up > 1 ? $up * $step_y : $pitch)}]
    if {$box eq ""} {
      set box [list $x $y $x2 $y2]
    } else {
      lassign $box lx ly ux uy
      set box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x2)}] [expr {max($uy, $y2)}]]
    }
  }
  return $box
}

set start_core [core_box start]
set final_core [core_box final]
set outline_ok 1
if {$start_def(die) ne $final_def(die)} {
  fail "outline: die was [microns start {*}$start_def(die)], is [microns final {*}$final_def(die)]"
  set outline_ok 0
}
if {$start_core ne $final_core} {
  fail "outline: core was [microns start {*}$start_core], is [microns final {*}$final_core]"
  set outline_ok 0
}
puts [format "outline     die %s um, core %s um, %s" [microns start {*}$start_def(die)] \
  [microns start {*}$start_core] [expr {$outline_ok ? "unchanged" : "changed"}]]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

proc shape_words {label shapes} {
  set words {}
  foreach shape $shapes {
    set line [lrange $shape 0 2]
    foreach item [lrange $shape 3 end] {
      lappend line {*}[expr {[llength $item] == 2 ? [microns $label {*}$item] : $item}]
    }
    lappend words [join $line]
  }
  return [join $words " and "]
}

set port_names [lsort [array names start_pins]]
set port_changes 0
foreach port $port_names {
  if {![info exists final_pins($port)]} {
    set message "port $port: missing"
  } elseif {$start_pins($port) ne $final_pins($port)} {
    lassign $start_pins($port) was_attributes was_shapes
    lassign $final_pins($port) now_attributes now_shapes
    if {$was_attributes ne $now_attributes} {
      set message "port $port: was $was_attributes, is $now_attributes"
    } else {
      set gone [lmap shape $was_shapes {expr {$shape in $now_shapes ? [continue] : $shape}}]
      set new  [lmap shape $now_shapes {expr {$shape in $was_shapes ? [continue] : $shape}}]
      set message "port $port: shapes gone [shape_words start $gone], new [shape_words final $new]"
    }
  } else {
    continue
  }
  if {[incr port_changes] <= $shown_limit} {
    fail $message
  } else {
    incr differences
  }
}
foreach port [lsort [array names final_pins]] {
  if {![info exists start_pins($port)]} {
    if {[incr port_changes] <= $shown_limit} {
      fail "port $port: added"
    } else {
      incr differences
    }
  }
}
if {$port_changes > $shown_limit} {
  puts "FAIL  ports: [expr {$port_changes - $shown_limit}] more differences"
}
if {[llength $port_names] == 0} {
  fail "ports: the start has none"
}
puts [format "ports       %4d of %4d unchanged" \
  [expr {max(0, [llength $port_names] - $port_changes)}] [llength $port_names]]

# ------------------------------------------------------------------
# SRAMs, bus flops and their QN inverters
# ------------------------------------------------------------------

# Compares one kind of instances, given by name, and prints its line.
proc compare_instances {kind title names planned} {
  set changes 0
  foreach name $names {
    lassign $::start_cells($name) master status x y orient
    if {![info exists ::final_cells($name)]} {
      set words missing
    } else {
      lassign $::final_cells($name) now_master now_status now_x now_y now_orient
      set words {}
      if {$now_master ne $master} {
        lappend words "master was $master, is $now_master"
      }
      if {$now_status ne $status} {
        lappend words "status was $status, is $now_status"
      }
      if {$now_x ne $x || $now_y ne $y} {
        lappend words "location was [microns start $x $y], is [microns final $now_x $now_y]"
      }
      if {$now_orient ne $orient} {
        lappend words "orientation was $orient, is $now_orient"
      }
      if {[llength $words] == 0} {
        continue
      }
      set words [join $words "; "]
    }
    if {[info exists ::qn_of($name)]} {
      set words "QN inverter of $::qn_of($name), $words"
    }
    if {[incr changes] <= $::shown_limit} {
      fail "$kind $name: $words"
    } else {
      incr ::differences
    }
  }
  if {$changes > $::shown_limit} {
    puts "FAIL  $kind: [expr {$changes - $::shown_limit}] more differences"
  }
  set count [llength $names]
  if {$count == 0} {
    fail "$title: none found in the start, so nothing was compared"
  } elseif {$planned ne "" && $count != $planned} {
    fail "$title: $count found in the start, planned $planned"
  }
  puts [format "%-11s %4d of %4d unchanged" $title [expr {$count - $changes}] $count]
}

set srams {}
set bus_flops {}
foreach name [lsort [array names start_cells]] {
  set master [lindex $start_cells($name) 0]
  if {$master eq $sram_master} {
    lappend srams $name
  } elseif {[regexp $bus_flop_names $name] && [regexp {^S?DF} $master]} {
    lappend bus_flops $name
  }
}

# The QN inverter is the inverter on the flop's QN net that scan swap
# fixed beside it. Repair may have put another, movable one on the net.
set inverters {}
foreach flop $bus_flops {
  set fixed {}
  foreach {load pin} [expr {[info exists start_qn($flop)] ? $start_qn($flop) : {}}] {
    if {![info exists start_cells($load)]} {
      continue
    }
    lassign $start_cells($load) master status
    if {[string match INV* $master] && $status eq "FIXED"} {
      lappend fixed $load
    }
  }
  if {[llength $fixed] > 1} {
    fail "bus flop $flop: [llength $fixed] fixed inverters on its QN in the start ([join $fixed {, }])"
  }
  foreach inverter $fixed {
    lappend inverters $inverter
    set qn_of($inverter) $flop
  }
}

compare_instances SRAM SRAMs $srams $planned_srams
compare_instances "bus flop" "bus flops" $bus_flops $planned_bus_flops
compare_instances inverter inverters $inverters ""

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$differences > 0} {
  puts "FROZEN FAIL: $differences differences of $final_path from $start_path"
  exit 1
}
puts "FROZEN PASS: $final_path keeps the outline, ports, SRAMs, bus flops and QN inverters of $start_path"
