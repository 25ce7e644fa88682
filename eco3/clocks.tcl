# ------------------------------------------------------------------
# clocks.tcl    port-register clocks and input hold chains
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/2_buffers.odb
set block [ord::get_db_block]
set report_dir $eco_build/reports

estimate_parasitics -placement
read_sdc_after_tree
report_corners start
report_clock_spread start
report_port_clocks start

global_route -start_incremental
set before [cell_states]

# ==================================================================
# Hold chains on input ports
# ==================================================================

# Hold cells reached from an input port through buffers and inverters
# alone, in the order of the walk from the port
proc input_hold_cells {} {
  set cells {}
  set seen [dict create]
  foreach port [get_ports -filter "direction == input"] {
    set bterm [$::block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[string match HB* $master] && [regexp {^hold[0-9]+$} [$inst getName]]} {
          lappend cells $inst
        }
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

proc fast_delay {inst} {
  set input  [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  set delays {}
  foreach edge {rise fall} {
    set before [sta::pin_property $input arrival_min_$edge]
    set after  [sta::pin_property $output arrival_min_$edge]
    if {[string is double -strict $before] && [string is double -strict $after]
        && abs($before) < 1e6 && abs($after) < 1e6} {
      lappend delays [expr {$after - $before}]
    }
  }
  if {![llength $delays]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Each hold cell is taken out on trial, by name, and the hold slack at
# FF of the pins that it drove is read again. The removal stands when
# that slack keeps the margin. Otherwise the next hold cell of the chain,
# if any, is made an HB4 cell on trial, so that one cell does the work of
# two. Otherwise the cell is put back as it was, with its name.
proc remove_hold_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]] || ![regexp {^hold[0-9]+$} $name]} {
    error "$name is no hold cell of this layout"
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "$name drives a port and stays"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    lappend loads [list [$load getName] [[$iterm getMTerm] getName]]
  }
  set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$input getName] [$output getName] $loads]
  odb::dbInst_destroy $inst
  move_loads $loads $input
  set wire [$output getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $output
  return $record
}

# The bus flip-flops are dont_touch for their place, so they are
# released for the reconnection alone.
proc move_loads {loads net} {
  foreach load $loads {
    lassign $load name pin
    set inst [$::block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

proc restore_hold_cell {record} {
  lassign $record name master_name location orient input_name output_name loads
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm A] connect [$::block findNet $input_name]
  [$inst findITerm Y] connect $output
  move_loads $loads $output
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc load_slack {loads} {
  set worst 1e6
  foreach load $loads {
    set slack [get_property [get_pins [join $load /]] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc next_hold_cell {loads} {
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [$::block findInst [lindex $loads 0 0]]
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^HB[1-3]xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

set before_count [llength [input_hold_cells]]
set removed {}
set merged 0
estimate_parasitics -placement
foreach inst [input_hold_cells] {
  set name [$inst getName]
  set record [remove_hold_cell $name]
  set loads [lindex $record 6]
  if {[load_slack $loads] >= $hold_chain_margin} {
    lappend removed $name
    touch [$block findNet [lindex $record 4]]
    continue
  }
  set next [next_hold_cell $loads]
  if {$next ne ""} {
    set old [$next getMaster]
    regexp {_ASAP7_75t_(R|L|SL)$} [$old getName] -> flavour
    $next swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$flavour]
    if {[load_slack $loads] >= $hold_chain_margin} {
      lappend removed $name
      incr merged
      touch [$block findNet [lindex $record 4]]
      continue
    }
    $next swapMaster $old
  }
  restore_hold_cell $record
}
set list_file [open $report_dir/hold_chains_removed.txt w]
puts $list_file [join $removed "\n"]
close $list_file
puts "clocks: hold cells on input-port paths $before_count -> [llength [input_hold_cells]], [llength $removed] removed, $merged of them with the next cell made HB4"

detailed_placement
check_placement -verbose
touch_changed_cells $before
take_up_wires clocks
global_route -end_incremental -congestion_report_file $report_dir/congestion_clocks.rpt

write_db $eco_build/3_clocks.odb

estimate_parasitics -placement
read_sdc_after_tree
report_corners clocks
report_clock_spread clocks
report_port_clocks clocks
report_cell_area clocks
