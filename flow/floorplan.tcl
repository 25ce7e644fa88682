# ------------------------------------------------------------------
# floorplan.tcl    outline, rows, taps and SRAM placement
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

read_kit_lefs
read_kit_libraries
read_verilog $::env(NETLIST)
link_design tbe
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}

set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ------------------------------------------------------------------
# Area
# ------------------------------------------------------------------

# Flip-flops count at the size of their scan twin, because the swap
# follows on this floorplan and the outline must hold the scan design.
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [snap [expr {sqrt($aspect_ratio * $core_area)}] $site_width]

# Row count is held at 4 modulo 8, so that an MX SRAM flush with the core
# top has its M4 pins on the 0.048 um tracks like the R0 row at the bottom.
set core_rows   [expr {8 * round(($core_area / $core_width / $row_height - 4) / 8.0) + 4}]
puts [format "floorplan: netlist asks for %.3f um and %d rows" $core_width $core_rows]

# The outline was frozen with the RTL. A netlist that asks for another one
# is reported, and the frozen outline is kept so that no later step moves it.
if {abs($core_width - $frozen_core_width) > $site_width / 2 || $core_rows != $frozen_core_rows} {
  puts "floorplan: the netlist no longer matches the frozen outline"
}
set core_width  $frozen_core_width
set core_rows   $frozen_core_rows
set core_height [expr {$core_rows * $row_height}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

set sram [lindex $srams 0]
set sram_width  [microns [[$sram getMaster] getWidth]]
set sram_height [microns [[$sram getMaster] getHeight]]

# Four lanes plus the half-pitch offset of the south row share the field.
set lane_field  [expr {$core_width - $west_strip - $east_strip}]
set lane_pitch  [expr {$lane_field / 4.5}]
set lane_width  [expr {$lane_strip + $sram_width}]
if {$lane_pitch < $lane_width} {
  error [format "lane pitch %.2f um is under the lane width %.2f um" $lane_pitch $lane_width]
}

# Rows overlap in height where the core is under two SRAMs tall.
set band_ly [expr {$core_uy - $sram_height}]
set band_uy [expr {$core_ly + $sram_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $core_rows $die_width $die_height]
puts [format "floorplan: lane pitch %.3f um, interleave band %.3f to %.3f um" \
  $lane_pitch $band_ly $band_uy]

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# North row lanes 0 to 3 mirrored, read pins toward the north ports.
# South row lanes 4 to 7 unmirrored and offset east by half a pitch.
foreach inst $srams {
  if {![regexp {u_lane([0-9]+)[./]} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] is in no lane"
  }
  if {$lane < 4} {
    set lane_x [expr {$core_lx + $west_strip + $lane * $lane_pitch}]
    set y      [expr {$core_uy - $sram_height}]
    set orient MX
  } else {
    set lane_x [expr {$core_lx + $west_strip + ($lane - 4 + 0.5) * $lane_pitch}]
    set y      $core_ly
    set orient R0
  }
  set x [expr {$core_lx + [snap [expr {$lane_x + $lane_strip - $core_lx}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  # FIRM is the database's name for DEF FIXED
  $inst setPlacementStatus FIRM
  set sram_of_lane($lane) $inst
  puts [format "floorplan: lane %d SRAM %s at %.3f %.3f %s" $lane [$inst getName] $x $y $orient]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The SRAM rows interleave in a band too narrow for cells between them.
if {$band_uy > $band_ly} {
  set band_lx [microns [[$sram_of_lane(0) getBBox] xMin]]
  set band_ux [microns [[$sram_of_lane(7) getBBox] xMax]]
  create_blockage -region [list \
    $band_lx [expr {$band_ly - $sram_halo_y}] \
    $band_ux [expr {$band_uy + $sram_halo_y}]]
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Synthesis flattens the units and renames their gates, so a region takes
# its unit's named registers and every gate whose loads all lie in it or
# are its own ports. The placer keeps every other cell out of a region.
proc region_members {pattern {port_pattern {^$}}} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set member([$inst getName]) 1
      lappend nets {*}[input_nets $inst]
    }
  }
  foreach port [$::block getBTerms] {
    if {[regexp $port_pattern [$port getName]] && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }

  # Walk back from the members' inputs through gates that feed only them
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach driver [$net getITerms] {
      set candidate [$driver getInst]
      if {![$driver isOutputSignal] || [info exists member([$candidate getName])]} {
        continue
      }
      if {[[$candidate getMaster] isBlock] || [$candidate findITerm CLK] ne "NULL"} {
        continue
      }
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach port [[$output getNet] getBTerms] {
          if {![regexp $port_pattern [$port getName]]} {
            set inside 0
          }
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        set member([$candidate getName]) 1
        lappend nets {*}[input_nets $candidate]
      }
    }
  }

  set members {}
  foreach name [array names member] {
    lappend members [$::block findInst $name]
  }
  return $members
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cell area of a list of instances, flops at their scan twin's size
proc member_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
      set master [[ord::get_db] findMaster $twin_name]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc create_unit_region {name type boxes members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region \
      [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
      [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
  }
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $members {
    $group addInst $inst
  }
}

# ------------------------------------------------------------------
# Commit controller
# ------------------------------------------------------------------

# The region is only as tall as its cells need at the placement density,
# so that it takes little of lane 2's strip.
set commit_members [region_members $commit_instances]
set commit_lx [expr {[microns [[$sram_of_lane(1) getBBox] xMax]] + $sram_halo_x}]
set commit_ux [expr {[microns [[$sram_of_lane(2) getBBox] xMin]] - $sram_halo_x}]
set commit_ly [expr {max($band_uy, $band_ly) + $sram_halo_y}]
set commit_height [expr {[member_area $commit_members] / ($commit_ux - $commit_lx) / $place_density}]
set commit_height [expr {max($commit_region_min_height, ceil($commit_height / $row_height) * $row_height)}]
set commit_uy [expr {$commit_ly + $commit_height}]

create_unit_region commit_region INCLUSIVE [list [list $commit_lx $commit_ly $commit_ux $commit_uy]] $commit_members
puts [format "floorplan: commit region %.2f %.2f %.2f %.2f with %d cells (%.1f um2)" \
  $commit_lx $commit_ly $commit_ux $commit_uy [llength $commit_members] [member_area $commit_members]]

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# Each lane keeps its logic in the strip on the pin side (west) of its
# own SRAM, so that read data never crosses the macro. North strips start
# above the interleave band and the commit region, south strips end below
# the band.
for {set lane 0} {$lane < 8} {incr lane} {
  set sram_lx [microns [[$sram_of_lane($lane) getBBox] xMin]]
  set lx [expr {$sram_lx - $lane_strip}]
  set ux [expr {$sram_lx - $sram_halo_x}]
  if {$lane < 4} {
    set ly [expr {max($band_uy, $band_ly) + $sram_halo_y}]
    set uy $core_uy
    if {$lx < $commit_ux && $ux > $commit_lx} {
      set ly $commit_uy
    }
  } else {
    set ly $core_ly
    set uy [expr {min($band_uy, $band_ly) - $sram_halo_y}]
  }
  set members [region_members [format $lane_instances $lane] [format $lane_ports $lane]]
  set area [member_area $members]
  create_unit_region lane${lane}_region INCLUSIVE [list [list $lx $ly $ux $uy]] $members
  puts [format "floorplan: lane %d region %.2f %.2f %.2f %.2f with %d cells, %.1f um2 at %.0f%%" \
    $lane $lx $ly $ux $uy [llength $members] $area [expr {100 * $area / (($ux - $lx) * ($uy - $ly))}]]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_y \
  -row_min_width  $row_min_width

write_db $flow_build/1_floorplan.odb
