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

# A cell goes when the worst hold slack through it, which is that at FF,
# less its own delay at FF,
# still leaves the margin. One cell of each chain goes in a pass, and the
# timing is updated before the next pass, since removals on one chain
# add up.
proc removable_cells {} {
  set names {}
  set chains [dict create]
  foreach inst [input_hold_cells] {
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [fast_delay $inst]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $delay eq ""
        || $slack - $delay < $::hold_chain_margin} {
      continue
    }
    set chain [[[$inst findITerm A] getNet] getName]
    set downstream [[[$inst findITerm Y] getNet] getName]
    if {[dict exists $chains $chain] || [dict exists $chains $downstream]} {
      continue
    }
    dict set chains $chain 1
    dict set chains $downstream 1
    lappend names $name
  }
  return $names
}

# Cells are removed by name from the list that the pass wrote. An empty
# list ends the passes, and a name that matches no hold cell stops the
# step.
proc remove_hold_cells {names} {
  if {![llength $names]} {
    error "remove_hold_cells was given no name"
  }
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]] || ![regexp {^hold[0-9]+$} $name]} {
      error "$name is no hold cell of this layout"
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      error "$name drives a port and stays"
    }
    # The bus flip-flops are dont_touch for their place, so they are
    # released for the reconnection alone.
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    touch $input
    odb::dbInst_destroy $inst
    set wire [$output getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $output
  }
}

set before_count [llength [input_hold_cells]]
set removed 0
for {set pass 1} {$pass <= $hold_chain_passes} {incr pass} {
  estimate_parasitics -placement
  set names [removable_cells]
  set list_file [open $report_dir/hold_chains_pass$pass.txt w]
  puts $list_file [join $names "\n"]
  close $list_file
  puts "clocks: pass $pass, [llength $names] hold cells on input-port paths to remove"
  if {![llength $names]} {
    break
  }
  remove_hold_cells $names
  incr removed [llength $names]
}
puts "clocks: hold cells on input-port paths $before_count -> [llength [input_hold_cells]], $removed removed"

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
