# ------------------------------------------------------------------
# cts.tcl    grade clock trees, port and gate clocks, repair
# ------------------------------------------------------------------

source fast/common.tcl

load_grade_stage $flow_build/6_place.odb
set_routing_layers -signal [join $route_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Unit regions
# ==================================================================

# The regions have kept each unit's logic in its strip through placement.
# From here on they would only keep the tree's leaves and the repair and
# hold buffers out of the lane strips, where the registers are, so they
# are dropped and later legalization moves cells only a little.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ==================================================================
# Clock gates
# ==================================================================

# A gate's clock leads its registers by the gate's own delay and the
# subtree behind it, and its enable must arrive within what is left of
# the period. With up to gate_cluster loads within gate_reach of each
# other the tree builder puts a single buffer behind a gate, which keeps
# the lead near 55 ps at SS. Gates with more or wider spread loads are
# cloned, one clone for each group of nearby loads, and every gate stands
# at the middle of its loads.
set gate_cluster 12
set gate_reach   15.0
set gate_master  ICGx5_ASAP7_75t_L

proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Groups of at most gate_cluster loads within gate_reach, halving along
# the wider spread
proc split_loads {loads} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [load_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {max($x_spread, $y_spread) / double($::dbu)}]
  if {[llength $loads] <= $::gate_cluster && $reach <= $::gate_reach} {
    return [list $loads]
  }
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [load_location $load] $axis] [[$load getInst] getName] $load]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set groups [expr {max(2, int(ceil([llength $loads] / double($::gate_cluster))))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $loads] / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

proc place_at_middle {inst loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [load_location $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  $inst setPlacementStatus PLACED
}

set gates_cloned 0
set clones_made  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_loads $loads]
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  place_at_middle $inst [lindex $groups 0]
  if {[llength $groups] > 1} {
    incr gates_cloned
  }

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$index]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $group {
      $load disconnect
      $load connect $clone_net
    }
    place_at_middle $clone $group
    incr clones_made
  }
}
puts "clock gates: $gates_cloned gates over $gate_cluster loads, $clones_made clones added"
detailed_placement

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder puts every macro on one tree of its own, balanced
# apart from the registers. The pins are taken off here and each is hung
# on its own lane's tree once that is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ==================================================================
# Clock trees
# ==================================================================

# The platform prices clock wires at 51 ohm/um, where the tree runs on
# M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Skew is held well inside the sign-off window for port registers (5% of
# the period about the mean), and the slew aim at SS leaves room under
# the 60 ps clock-pin limit.
set tree_max_skew 30
set tree_max_slew 48

# Trees are built from the net behind each clock port buffer. The nets
# behind the clock gates stay as they are, each gate driving its loads
# directly, and the builder balances them against the rest.
set root_nets {}
foreach port {clk_pipe clk_ring} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
set root_names {}
foreach net $root_nets {
  lappend root_names [$net getName]
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_max_skew -max_slew $tree_max_slew -clk_nets $root_names
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==================================================================
# SRAM clocks
# ==================================================================

# Nets of the pipe clock ahead of every clock gate
proc ungated_clock_nets {port} {
  set nets {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set pipe_tree [ungated_clock_nets clk_pipe]

set sram_lead      50
set sram_tolerance 8
set sram_buffer    BUFx12f_ASAP7_75t_L

# The buffer stands west of the clock pin, clear of the strip end that
# placement keeps free for the supply rails.
set sram_buffer_offset 6.0
set sram_tap_reach 60.0

# Each SRAM gets a buffer of its own at its clock pin, fed from the
# ungated tree net whose arrival puts the pin sram_lead ahead of the mean
# arrival at its lane's registers. Nets are tried from the nearest
# arrival until one lands within the tolerance.
foreach sram $srams {
  regexp {u_lane([0-9]+)[./]} [$sram getName] -> lane
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set target [expr {[lane_latency $lane slow] - $sram_lead}]

  set net_name    sram_clock_$lane
  set buffer_name sram_clock_buffer_$lane
  set sram_net [odb::dbNet_create $block $net_name]
  $clock_pin connect $sram_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $buffer_name]
  $buffer setLocation [expr {round($pin_x - $sram_buffer_offset * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $sram_net
  set buffer_input [$buffer findITerm A]

  set candidates {}
  foreach net $pipe_tree {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    if {$reach <= $sram_tap_reach} {
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend candidates [list $net [mean_arrival $driver_pin slow]]
    }
  }

  # The first try measures what the buffer and its wires add, which
  # then ranks the rest.
  set offset 40.0
  set tried {}
  set best_error 1e9
  for {set try 0} {$try < 6} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver_arrival
      if {$net ni $tried} {
        lappend ranked [list [expr {abs($driver_arrival + $offset - $target)}] $net $driver_arrival]
      }
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] guess_error net driver_arrival
    lappend tried $net
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [mean_arrival [get_pins [$sram getName]/clk] slow]
    set offset [expr {$arrival - $driver_arrival}]
    set error [expr {$arrival - $target}]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_net $net
      set best_arrival $arrival
    }
    if {abs($error) <= $sram_tolerance} {
      break
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best_net
  set_dont_touch [get_cells $buffer_name]
  set_dont_touch [get_nets $net_name]
  puts [format "sram clock: lane %d SRAM %+.1f ps from its target, fed from %s" \
    $lane $best_error [$best_net getName]]
}
estimate_parasitics -placement
report_sram_clocks tree

read_sdc_after_tree
estimate_parasitics -placement
report_gate_leads tree
report_port_clocks tree

# ==================================================================
# Repair after the tree
# ==================================================================

read_sdc_after_tree
estimate_parasitics -placement
report_corners tree

with_scan_enable_free {
  repair_design -slew_margin 10
}
repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
report_corners cts
report_clock_spread cts
report_sram_clocks cts
report_gate_leads cts
report_port_clocks cts
report_port_groups cts
report_cell_kinds cts
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_limits cts

write_db $flow_build/7_cts.odb
