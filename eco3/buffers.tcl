# ------------------------------------------------------------------
# buffers.tcl    HB cells outside hold repair replaced by buffers
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/1_cones.odb
set block [ord::get_db_block]
set report_dir $eco_build/reports

estimate_parasitics -global_routing
read_sdc_after_tree
report_corners start
report_clock_spread start
report_cell_area start

global_route -start_incremental
set before [cell_states]

# ==================================================================
# Load of each buffer
# ==================================================================

proc pin_capacitance {master mterm} {
  set key "[$master getName]/[$mterm getName]"
  if {![dict exists $::pin_capacitances $key]} {
    set pins [get_lib_pins -quiet */$key]
    set value 0.0
    foreach pin $pins {
      set value [expr {max($value, [get_property $pin capacitance])}]
    }
    dict set ::pin_capacitances $key $value
  }
  return [dict get $::pin_capacitances $key]
}
set pin_capacitances [dict create]

# Pin capacitance of the loads, and the wire estimated from the
# half perimeter of the net's pins at the raised M2 to M3 capacitance
proc net_load {net} {
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[$iterm isInputSignal]} {
      set pins [expr {$pins + [pin_capacitance [[$iterm getInst] getMaster] [$iterm getMTerm]]}]
    }
  }
  foreach bterm [$net getBTerms] {
    set pins [expr {$pins + $::port_load}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  set length 0.0
  if {[llength $xs] > 1} {
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  return [expr {$pins + $length * $::wire_capacitance}]
}

# The weakest BUF cell whose load per unit of drive stays under the
# settings' bound
proc buffer_for {load flavour} {
  foreach drive $::buffer_drives {
    regexp {^([0-9]+)} $drive -> strength
    if {$load <= $strength * $::load_per_drive} {
      return BUFx${drive}_ASAP7_75t_$flavour
    }
  }
  return BUFx[lindex $::buffer_drives end]_ASAP7_75t_$flavour
}

# ==================================================================
# Swap
# ==================================================================

# Tree cells go first, then the port buffers, repeaters and slew
# buffers. A BUF cell has the pins of the HB cell it replaces, so the
# swap keeps every net.
set tree [clock_tree_instances]
set cells [hb_outside_repair]
set ordered {}
foreach inst $cells {
  if {[dict exists $tree [$inst getName]]} {
    lappend ordered $inst
  }
}
set tree_count [llength $ordered]
foreach inst $cells {
  if {![dict exists $tree [$inst getName]]} {
    lappend ordered $inst
  }
}

# Tree cells were chosen for their delay, which balances their part of
# the tree. Each becomes a BUFx2 cell, followed by more BUFx2 stages until
# its output arrives at SS no earlier than before, within the tolerance.
estimate_parasitics -placement
proc output_arrival {inst} {
  set pin [get_pins [$inst getName]/Y]
  return [expr {max([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
}
set tree_arrival [dict create]
foreach inst [lrange $ordered 0 [expr {$tree_count - 1}]] {
  dict set tree_arrival [$inst getName] [output_arrival $inst]
}

set swaps [dict create]
foreach inst $ordered {
  if {[$inst isDoNotTouch]} {
    error "[$inst getName] is dont_touch and cannot be swapped"
  }
  set old [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(R|L|SL)$} $old -> flavour
  if {[dict exists $tree_arrival [$inst getName]]} {
    set new BUFx2_ASAP7_75t_$flavour
  } else {
    set new [buffer_for [net_load [[$inst findITerm Y] getNet]] $flavour]
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "the kit has no cell $new"
  }
  if {![$inst swapMaster $master]} {
    error "[$inst getName] cannot take $new"
  }
  dict incr swaps "$old -> $new"
}

# A stage is put behind the cell, beside it, and takes over its loads.
proc add_tree_stage {inst index} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set name [$inst getName]_stage$index
  set stage [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$stage findITerm A] connect $output
  [$stage findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $stage setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $stage setOrient [$inst getOrient]
  $stage setPlacementStatus PLACED
  touch $output
  touch $net
  return $stage
}

set added 0
foreach name [lsort -command {apply {{a b} {
    expr {[dict get $::tree_arrival $a] < [dict get $::tree_arrival $b] ? -1 : 1}}}} [dict keys $tree_arrival]] {
  set inst [$block findInst $name]
  set last $inst
  for {set index 1} {$index <= $tree_stages_max} {incr index} {
    estimate_parasitics -placement
    if {[output_arrival $last] >= [dict get $tree_arrival $name] - $tree_tolerance} {
      break
    }
    # Each stage goes straight behind the cell, so the first one added
    # stays the last of the chain.
    set stage [add_tree_stage $inst $index]
    if {$index == 1} {
      set last $stage
    }
    incr added
  }
  estimate_parasitics -placement
  puts [format "buffers: tree cell %-36s SS arrival %6.1f, was %6.1f" $name \
    [output_arrival $last] [dict get $tree_arrival $name]]
}
global_connect
puts "buffers: [llength $ordered] HB cells swapped, $tree_count of them tree cells, $added tree stages added"
dict for {swap count} $swaps {
  puts [format "buffers: %-44s %6d" $swap $count]
}

# ==================================================================
# Legalization and repair
# ==================================================================

# BUF cells are up to two sites wider than the HB cells, so their
# neighbours move by small steps.
detailed_placement
check_placement -verbose

set_dont_use {HB*}
estimate_parasitics -global_routing
read_sdc_after_tree
report_corners swap
report_clock_spread swap
repair_design
repair_timing -setup -setup_margin $cone_setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose

touch_changed_cells $before
take_up_wires buffers
global_route -end_incremental -congestion_report_file $report_dir/congestion_buffers.rpt
count_banned buffers

write_db $eco_build/2_buffers.odb

estimate_parasitics -global_routing
read_sdc_after_tree
report_corners buffers
report_clock_spread buffers
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_limits buffers
report_cell_area buffers
