# ------------------------------------------------------------------
# place.tcl    grade placement in widened lane strips
# ------------------------------------------------------------------

source fast/common.tcl

load_grade_stage $flow_build/5_stitch.odb
set_routing_layers -signal [join $route_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Lane strips
# ------------------------------------------------------------------

if {[widen_lane_strips $lane_area_share] > 0} {
  error "lanes hold more cell area than their ceiling"
}
block_strip_ends $strip_end_reach

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $data_port_buffer

# ------------------------------------------------------------------
# Remaining port buffers
# ------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A port is buffered when its net joins it to one buffer and nothing else.
# Constant and unconnected ports are left alone.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return 1
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
    return 0
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  return [expr {[is_buffer $inst] || [string match TIE* [[$inst getMaster] getName]]}]
}

# buffer_ports leaves out the clocks and scan_en, which case analysis
# holds constant. The buffer is inserted by hand with explicit instance
# and net names, since the command crashes without them.
proc buffer_remaining_ports {} {
  set inserted {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [port_buffered $bterm]} {
      continue
    }
    set port [$bterm getName]
    set name [string map {[ _ ] {}} $port]
    set cell [expr {[string match clk_* $port] ? $::clock_port_buffer : $::port_buffer}]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$::core xMin]), [$::core xMax]) / double($::dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$::core yMin]), [$::core yMax]) / double($::dbu)}]
    insert_buffer -net [$bterm getNet] -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
    lappend inserted $port
  }
  puts "place: [llength $inserted] port buffers inserted by hand: [lrange $inserted 0 9]"
}

buffer_remaining_ports

repair_design

# Sign-off wants a buffer at every switching port, and setup repair would
# otherwise take out the port buffers on the bus.
repair_timing -setup -skip_buffer_removal

# Setup repair may rebuffer a port net, so every port is checked again.
buffer_remaining_ports

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Port and repair buffers join no group, and the legalizer would push
# those inside a region out of it. Each joins the region it stands in.
proc adopt_region_cells {} {
  set adopted 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach group [$::block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "place: $adopted new cells joined the region they stand in"
}

adopt_region_cells
detailed_placement

# Setup repair sizes every cell together and takes some drivers of long
# wires down past the slew limit, which legalization makes worse. A second
# design repair on the legal places restores the limits.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 10
adopt_region_cells
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_corners place
report_timing_histogram -bin_size 20 -setup
report_port_groups place
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_kinds place

write_db  $flow_build/6_place.odb
write_def $flow_build/6_place.def
