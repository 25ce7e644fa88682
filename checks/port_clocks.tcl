# ------------------------------------------------------------------
# port_clocks.tcl    port-register clock arrival against the mean
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl

set corner   $::env(PORT_CLOCK_CORNER)
set database $::env(PORT_CLOCK_DB)
set spef     $::env(PORT_CLOCK_SPEF)
set limit    $::env(PORT_CLOCK_LIMIT)

proc stop {message} {
  puts "FAIL  $message"
  puts "PORT CLOCKS $::corner FAIL: $message"
  exit 1
}

if {$corner ni {slow fast}} {
  stop "corner $corner is neither slow nor fast"
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "limit $limit is no positive number of ps"
}
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}

# ==================================================================
# Loading
# ==================================================================

# One corner is loaded a session, as for the final timing, because a
# session holding both corners reports the fast arrivals wrongly.
set ::corners [list $corner]
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty -corner $corner $lib
}
read_db $database
read_spef $spef
read_sdc_after_tree

# A SPEF of another layout leaves drivers unannotated. Open adder
# outputs and tie cells are expected, so only clock drivers count.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set clock_unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [sta::is_clock $pin]} {
    incr clock_unannotated
  }
}
puts [format "%-6s parasitics  %d drivers unannotated, %d of them on clock nets" \
  $corner $unannotated $clock_unannotated]
if {$clock_unannotated > 0} {
  stop "$clock_unannotated clock drivers have no parasitics in $spef"
}

# ==================================================================
# Register arrivals
# ==================================================================

# Mean as the sign-off clocks check takes it: every register that the
# clock's rising edge reaches, macros and cells that drive a clock left
# out, each at the midpoint of its early and late arrival.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property [get_property $instance liberty_cell] name] in $::macros} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    set arrival [mean_arrival $pin $::corner]
    if {$drives_clock || $arrival eq ""} {
      continue
    }
    dict set sinks [get_full_name $instance] $arrival
  }
  return $sinks
}

foreach clock {clk_pipe clk_ring} {
  set sinks($clock) [clock_sinks $clock]
  set count [dict size $sinks($clock)]
  if {$count == 0} {
    stop "$clock reaches no register"
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}[dict values $sinks($clock)]] / $count}]
  puts [format "%-6s %-9s %5d registers, mean arrival %.1f ps" $corner $clock $count $mean($clock)]
}

# ==================================================================
# Port registers
# ==================================================================

# Capture registers are the ends of timed paths from the inputs, launch
# registers the start points behind the outputs, as sign-off finds them.
proc port_registers {ports direction} {
  set names {}
  if {$direction eq "input"} {
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1000000] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_property $pin instance]]
      }
    }
  } else {
    foreach pin [get_fanin -to $ports -flat -startpoints_only] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_property $pin instance]]
      }
    }
  }
  return [lsort -unique $names]
}

set groups {
  bus_in_*  clk_pipe
  wr_*      clk_pipe
  pipe*     clk_pipe
  ring_*    clk_ring
}

puts [format "%-6s %-9s %-6s %-9s %9s %5s %8s %8s %8s  %s" \
  corner group side clock registers other earliest latest worst register]

set lines 0
set failed {}
set worst_offset 0.0
set worst_where ""
foreach {group clock} $groups {
  if {![llength [get_ports -quiet $group]]} {
    incr lines
    lappend failed $group
    puts "FAIL  $group $corner: no port matches"
    continue
  }
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $group]
    if {![llength $ports]} {
      continue
    }
    incr lines
    set where "$group $direction"

    # Ends on SRAMs, clock gates or the other clock are counted apart.
    set offsets {}
    set other 0
    foreach name [port_registers $ports $direction] {
      if {[dict exists $sinks($clock) $name]} {
        lappend offsets [list [expr {[dict get $sinks($clock) $name] - $mean($clock)}] $name]
      } else {
        incr other
      }
    }
    if {![llength $offsets]} {
      lappend failed $where
      puts "FAIL  $where $corner: no register of $clock found, $other other ends"
      continue
    }

    set offsets [lsort -real -index 0 $offsets]
    set earliest [lindex $offsets 0 0]
    set latest   [lindex $offsets end 0]
    set over 0
    set worst [lindex $offsets 0]
    foreach entry $offsets {
      set offset [lindex $entry 0]
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) > abs([lindex $worst 0])} {
        set worst $entry
      }
    }
    lassign $worst offset register
    puts [format "%-6s %-9s %-6s %-9s %9d %5d %+8.1f %+8.1f %8.1f  %s" \
      $corner $group $direction $clock [llength $offsets] $other $earliest $latest [expr {abs($offset)}] $register]
    if {abs($offset) > $worst_offset} {
      set worst_offset [expr {abs($offset)}]
      set worst_where "$where, $register"
    }
    if {$over > 0} {
      lappend failed $where
      puts [format "FAIL  %s %s: %s at %+.1f ps, %d of %d registers beyond %g ps" \
        $where $corner $register $offset $over [llength $offsets] $limit]
    }
  }
}

# ==================================================================
# Verdict
# ==================================================================

set summary [format "worst %.1f ps at %s, limit %g ps" $worst_offset $worst_where $limit]
if {[llength $failed]} {
  puts [format "PORT CLOCKS %s FAIL: %d of %d group lines (%s), %s" \
    $corner [llength $failed] $lines [join $failed ", "] $summary]
  exit 1
}
puts [format "PORT CLOCKS %s PASS: %d group lines, %s" $corner $lines $summary]
