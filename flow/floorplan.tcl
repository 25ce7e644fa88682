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
# Commit controller
# ------------------------------------------------------------------

set commit_lx [expr {[microns [[$sram_of_lane(1) getBBox] xMax]] + $sram_halo_x}]
set commit_ux [expr {[microns [[$sram_of_lane(2) getBBox] xMin]] - $sram_halo_x}]
set commit_ly [expr {max($band_uy, $band_ly) + $sram_halo_y}]
set commit_uy [expr {$commit_ly + $commit_region_height}]

set region [odb::dbRegion_create $block commit_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($commit_lx * $dbu)}] [expr {round($commit_ly * $dbu)}] \
  [expr {round($commit_ux * $dbu)}] [expr {round($commit_uy * $dbu)}]
set group [odb::dbGroup_create $region commit_group]

# Synthesis flattens the controller and renames its gates, so the region
# takes its named registers and every gate whose loads all lie in it.
set queue {}
foreach inst [$block getInsts] {
  if {[regexp $commit_instances [$inst getName]]} {
    set in_commit([$inst getName]) 1
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst  [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set candidate [$driver getInst]
      if {![$driver isOutputSignal] || [info exists in_commit([$candidate getName])]} {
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
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![info exists in_commit([[$load getInst] getName])]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        set in_commit([$candidate getName]) 1
        lappend queue $candidate
      }
    }
  }
}
set commit_count 0
foreach name [array names in_commit] {
  $group addInst [$block findInst $name]
  incr commit_count
}
puts [format "floorplan: commit region %.2f %.2f %.2f %.2f with %d cells" \
  $commit_lx $commit_ly $commit_ux $commit_uy $commit_count]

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
