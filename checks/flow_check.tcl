# ------------------------------------------------------------------
# flow_check.tcl    placed design: constraints, macros and supplies
# ------------------------------------------------------------------

source flow/kit.tcl

set placed_def $::env(PLACED_DEF)
set sdc_file   $::env(FUNC_SDC)
set log_dir    $::env(FLOW_LOGS)

set passed 0
set failed 0

proc verdict {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
    incr ::passed
  } else {
    puts "FAIL  $message"
    incr ::failed
  }
}

proc finish {} {
  puts "flow_check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Unmatched objects and empty exceptions, as the timer words them
set unmatched_pattern {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*}

# ==================================================================
# Stage logs
# ==================================================================

set logs [lsort [glob -nocomplain $log_dir/\[0-9\]_*.log]]
verdict {[llength $logs] > 0} "stage logs found in $log_dir: [llength $logs]"
foreach log $logs {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set unmatched [regexp -all -line -inline $unmatched_pattern $text]
  set errors    [regexp -all -line -inline {^\[ERROR [A-Z]+-[0-9]+\].*} $text]
  verdict {[llength $unmatched] == 0 && [llength $errors] == 0} \
    "[file tail $log]: [llength $unmatched] unmatched constraints, [llength $errors] errors"
  foreach line [concat $unmatched $errors] {
    puts "      $line"
  }
}

if {![file exists $placed_def] || ![file exists $sdc_file]} {
  verdict 0 "placed design $placed_def and constraints $sdc_file must exist"
  finish
}

read_kit_libraries
read_kit_lefs
read_def $placed_def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ==================================================================
# Constraints
# ==================================================================

with_output_to_variable sdc_messages { read_sdc $sdc_file }
set unmatched [regexp -all -line -inline $unmatched_pattern $sdc_messages]
verdict {[llength $unmatched] == 0} "constraints: [llength $unmatched] warnings of objects or exceptions that match nothing"
foreach line $unmatched {
  puts "      $line"
}

# check_setup prints nothing when every endpoint has a clock and a check.
with_output_to_variable setup_messages { check_setup -verbose }
set setup_lines [regexp -all -line -inline {^Warning: .*} $setup_messages]
verdict {[llength $setup_lines] == 0} "timing setup: [llength $setup_lines] findings"
foreach line $setup_lines {
  puts "      $line"
}

# ==================================================================
# Macros
# ==================================================================

set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict {[llength $macros] == 8} "macros: [llength $macros] of 8 placed"

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  verdict {[$macro isPlaced]} "$name is placed ([$macro getPlacementStatus])"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name lies inside the core"
  lassign [$macro getOrigin] x y
  verdict {$x % $grid == 0 && $y % $grid == 0} "$name origin ($x, $y) on the manufacturing grid"
}

set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend overlaps "[[lindex $macros $first] getName] [[lindex $macros $second] getName]"
    }
  }
}
verdict {[llength $overlaps] == 0} "macros: [llength $overlaps] overlapping pairs"
foreach pair $overlaps {
  puts "      $pair"
}

# ==================================================================
# Supplies
# ==================================================================

foreach {net_name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  verdict {$net ne "NULL" && [$net getSigType] eq $kind} "$net_name is a $kind net"
  if {$net ne "NULL"} {
    verdict {[llength [$net getBTerms]] > 0} "$net_name has a block pin"
  }
}

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict {[llength $open_pins] == 0} "supplies: [llength $open_pins] supply pins off their net"
foreach pin [lrange $open_pins 0 9] {
  puts "      $pin"
}

finish
