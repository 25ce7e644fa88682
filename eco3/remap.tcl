# ------------------------------------------------------------------
# remap.tcl    remapped cones swapped into round 2's layout
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $eco_build/reports
file mkdir $report_dir

time_on_raised_wires start
report_limits start

remove_fillers
global_route -start_incremental

# ==================================================================
# Old cells out
# ==================================================================

set cell_file [open $::env(CONE_CELLS)]
set old_cells [split [string trim [read $cell_file]] "\n"]
close $cell_file
foreach name $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cone cell $name is not in the layout"
  }
  if {[$inst isDoNotTouch]} {
    error "cone cell $name is dont_touch"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# ==================================================================
# New cells in
# ==================================================================

proc find_net {name} {
  if {[dict exists $::joined $name]} {
    set name [dict get $::joined $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the remapped cones is not in the layout"
  }
  return $net
}

# A cone output that equals one of its inputs gives its loads to that
# input's net and goes.
proc join_nets {target source} {
  set from [find_net $target]
  set to   [find_net $source]
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  if {[llength [$from getBTerms]]} {
    error "net $target carries a port and cannot be joined to $source"
  }
  touch $to
  dict unset ::touched $target
  set wire [$from getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $from
  dict set ::joined $target $source
}

set joined [dict create]
set new_cells {}
set edit_file [open $::env(CONE_EDITS)]
foreach line [split [read $edit_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    join {
      join_nets [lindex $line 1] [lindex $line 2]
    }
    cell {
      lassign $line - name master_name pins
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "the kit has no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
      }
      lappend new_cells $inst
    }
    default {
      error "cannot read the edit $line"
    }
  }
}
close $edit_file
global_connect

foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "remap: [llength $old_cells] cells out, [llength $new_cells] in, [dict size $joined] nets joined"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Every other cell is locked, so that the global placement puts the new
# cells into the room that the old ones left, near their pins, and the
# legalizer moves nothing else.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -density $cone_density
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ==================================================================
# Repair
# ==================================================================

# The cones were mapped without their wires, so slew, capacitance and
# setup are repaired on the global route of the new placement, and the
# cells that the repair adds or changes are routed in a second pass.
# HB cells are kept for hold repair, and buffers come from the BUF cells.
take_up_wires swap
global_route -end_incremental -congestion_report_file $report_dir/congestion_swap.rpt
set before [cell_states]
global_route -start_incremental

set_dont_use {HB*}
estimate_parasitics -global_routing
read_sdc_after_tree
repair_design
repair_timing -setup -setup_margin $cone_setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose

touch_changed_cells $before
take_up_wires repair
global_route -end_incremental -congestion_report_file $report_dir/congestion_cones.rpt
count_banned cones

write_db $eco_build/1_cones.odb

estimate_parasitics -global_routing
read_sdc_after_tree
report_corners cones
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}
report_limits cones
report_cell_area cones
