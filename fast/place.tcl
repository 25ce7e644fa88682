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

# The released floorplan gives each lane a strip of 25 um west of its
# SRAM. The grade widens each to the west, up to the halo of the next
# SRAM, and checks the lane's cell area against its ceiling first.
set strip_failures 0
foreach region [$block getRegions] {
  if {![regexp {^lane([0-9])_region$} [$region getName] -> lane]} {
    continue
  }
  set sram [$block findInst u_lane$lane.u_sram.u_ram]
  set sram_lx [microns [[$sram getBBox] xMin]]
  set box [lindex [$region getBoundaries] 0]
  set lx [expr {$sram_lx - $grade_lane_strip}]
  set lx [expr {max($lx, [microns [$core xMin]])}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $sram} {
      continue
    }
    set bbox [$other getBBox]
    set other_ux [expr {[microns [$bbox xMax]] + $sram_halo_x}]
    if {$other_ux > $lx && $other_ux <= $sram_lx && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]} {
      set lx $other_ux
    }
  }
  set box_ux [$box xMax]
  set box_ly [$box yMin]
  set box_uy [$box yMax]

  # Region boxes cannot be edited, so the region is made anew.
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members $inst
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  set name [$region getName]
  set type [$region getRegionType]
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set box [odb::dbBox_create $region [expr {round($lx * $dbu)}] $box_ly $box_ux $box_uy]
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $members {
    $group addInst $inst
  }

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set strip_area [expr {([microns [$box xMax]] - $lx) * ([microns [$box yMax]] - [microns [$box yMin]])}]
  set ceiling [expr {$lane_area_share * $strip_area}]
  set verdict [expr {$area <= $ceiling ? "within" : "OVER"}]
  puts [format "place: lane %d strip %.2f to %.2f um, cells %.1f um2, ceiling %.1f um2, %s" \
    $lane $lx [microns [$box xMax]] $area $ceiling $verdict]
  if {$area > $ceiling} {
    incr strip_failures
  }
}
if {$strip_failures} {
  error "$strip_failures lanes hold more cell area than their ceiling"
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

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
