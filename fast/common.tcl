# ------------------------------------------------------------------
# common.tcl    updated kit and cell rules of the grade
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl
source fast/settings.tcl
source $::env(ROUTER_ECO_PROCS)
source $::env(ROUTER_FAST_PROCS)

set raised_rules $::env(FAST_RULES)

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

proc banned_cells {} {
  set names {}
  set list_file [open $::env(FAST_BANNED)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend names [lindex $line 0]
  }
  close $list_file
  if {[llength $names] == 0} {
    error "no banned cell is listed in $::env(FAST_BANNED)"
  }
  return $names
}

# The flow's own bars, the updated kit's banned cells, RVT and the hold
# buffers, which only hold repair may use
proc set_grade_dont_use {} {
  set_flow_dont_use
  set_dont_use [banned_cells]
  set_dont_use $::grade_barred_cells
}

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::grade_barred_cells
}

# ------------------------------------------------------------------
# Lane strips
# ------------------------------------------------------------------

# The released floorplan gives each lane a strip of 25 um west of its
# SRAM. The grade widens each to the west, up to the halo of the next
# SRAM, and holds the lane's cell area to a share of the widened strip.
# Returns the number of lanes over their ceiling.
proc widen_lane_strips {share} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set failures 0
  foreach region [$block getRegions] {
    if {![regexp {^lane([0-9])_region$} [$region getName] -> lane]} {
      continue
    }
    set sram [$block findInst u_lane$lane.u_sram.u_ram]
    set sram_lx [expr {[[$sram getBBox] xMin] / double($dbu)}]
    set box [lindex [$region getBoundaries] 0]
    set lx [expr {max($sram_lx - $::grade_lane_strip, $core_lx)}]
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] || $other eq $sram} {
        continue
      }
      set bbox [$other getBBox]
      set other_ux [expr {[$bbox xMax] / double($dbu) + $::sram_halo_x}]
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
    odb::dbBox_create $region [expr {round($lx * $dbu)}] $box_ly $box_ux $box_uy
    set group [odb::dbGroup_create $region ${name}_group]
    foreach inst $members {
      $group addInst $inst
    }

    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set strip_area [expr {($box_ux / double($dbu) - $lx) * ($box_uy - $box_ly) / double($dbu)}]
    set ceiling [expr {$share * $strip_area}]
    puts [format "lane %d strip %.2f to %.2f um, cells %.1f um2, ceiling %.1f um2, %s" \
      $lane $lx [expr {$box_ux / double($dbu)}] $area $ceiling [expr {$area <= $ceiling ? "within" : "OVER"}]]
    if {$area > $ceiling} {
      incr failures
    }
  }
  return $failures
}

# Rows end at the halo of their lane's SRAM, and an M5 strap that runs in
# the halo meets no rail, so the last microns of a strip are fed along the
# rails from the last strap inside it. Where that reach exceeds
# strip_end_reach, the rest of the strip end is kept free of cells, since
# their current there sets the worst static drop. Returns the area kept out.
proc block_strip_ends {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > 20 * $dbu} {
          lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set kept_out 0.0
  foreach region [$block getRegions] {
    if {![regexp {^lane([0-9])_region$} [$region getName] -> lane]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set nearest [dict create]
    foreach strap $straps {
      lassign $strap net_name lx ux ly uy
      set overlap [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
      if {$lx < [$box xMin] || $ux > [$box xMax] || $overlap < 0.5 * ([$box yMax] - [$box yMin])} {
        continue
      }
      if {![dict exists $nearest $net_name] || $ux > [dict get $nearest $net_name]} {
        dict set nearest $net_name $ux
      }
    }
    if {[dict size $nearest] != 2} {
      error "lane $lane strip holds no M5 strap of each supply"
    }
    set fed [tcl::mathfunc::min {*}[dict values $nearest]]
    set gap [expr {([$box xMax] - $fed) / double($dbu)}]
    if {$gap <= $reach} {
      continue
    }
    set lx [expr {$fed / double($dbu) + $reach}]
    set ux [expr {[$box xMax] / double($dbu)}]

    # Soft, because the row-end and tap cells stand in it. Placement keeps
    # the logic out, and the repair buffers that come later may still land
    # there.
    create_blockage -soft -region [list $lx [expr {[$box yMin] / double($dbu)}] $ux [expr {[$box yMax] / double($dbu)}]]
    set kept_out [expr {$kept_out + ($ux - $lx) * ([$box yMax] - [$box yMin]) / double($dbu)}]
    puts [format "lane %d strip end %.2f to %.2f um kept free, %.1f um from the last strap" $lane $lx $ux $gap]
  }
  return $kept_out
}

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

# Both corners, with the raised wire capacitance for every estimate
proc load_grade_stage {odb} {
  load_corners $odb
  source $::env(FAST_RC)
  set_grade_dont_use
  router_no_noise_repair
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Worst setup slack at SS and worst hold slack at FF of each port group
proc report_port_groups {stage} {
  foreach group {pipe* wr_* bus_* ring_*} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $group]
      if {![llength $ports]} {
        continue
      }
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set line [format "%-8s %-6s %-6s" $stage $group $direction]
      foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths $side $ports -path_delay $delay -scenes $scene -group_path_count 1]
        if {![llength $paths]} {
          append line [format "  %s %-4s %8s" $delay $scene none]
          continue
        }
        set path [lindex $paths 0]
        set pin [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        append line [format "  %s %-4s %8.1f %-40s" $delay $scene [get_property $path slack] [get_full_name $pin]]
      }
      puts $line
    }
  }
}

# Hold-buffer, buffer and inverter counts and the SLVT share
proc report_cell_kinds {stage} {
  set counts [dict create hold 0 buffer 0 inverter 0 slvt 0 rvt 0 cells 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    dict incr counts cells
    if {[string match HB* $name]} {
      dict incr counts hold
    } elseif {[string match BUF* $name]} {
      dict incr counts buffer
    } elseif {[string match INV* $name]} {
      dict incr counts inverter
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_R $name]} {
      dict incr counts rvt
    }
  }
  puts [format "%-8s cells %d  hold buffers %d  buffers %d  inverters %d  RVT %d  SLVT %d (%.2f%%)" \
    $stage [dict get $counts cells] [dict get $counts hold] [dict get $counts buffer] \
    [dict get $counts inverter] [dict get $counts rvt] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
}

# Lead of each clock gate's clock pin on the register that launches its
# enable, worst first, at the slow corner
proc report_gate_leads {stage {limit 65}} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes slow -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set launch [get_property $path startpoint]
    if {![get_property $launch is_port]} {
      set clock_pin [get_pins -quiet [get_full_name [get_property $launch instance]]/CLK]
      if {[llength $clock_pin]} {
        set launch $clock_pin
      }
    }
    set gate_arrival [mean_arrival [get_pins $name/CLK] slow]
    set launch_arrival [mean_arrival $launch slow]
    if {$gate_arrival eq "" || $launch_arrival eq ""} {
      continue
    }
    set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    lappend leads [list [expr {$launch_arrival - $gate_arrival}] $name [get_property $path slack] $fanout]
  }
  set leads [lsort -real -decreasing -index 0 $leads]
  set over 0
  foreach lead $leads {
    if {[lindex $lead 0] > $limit} {
      incr over
    }
  }
  puts [format "%-8s clock gates %d, %d lead their enable's register by over %d ps" \
    $stage [llength $leads] $over $limit]
  foreach lead [lrange $leads 0 7] {
    lassign $lead value name slack fanout
    puts [format "%-8s   lead %6.1f  enable slack %7.1f  loads %4d  %s" $stage $value $slack $fanout $name]
  }
}

# Clock arrival of the port registers against the mean of all registers
# of the pipe clock, at both corners
proc report_port_clocks {stage} {
  set pins [register_clock_pins clk_pipe]
  foreach corner $::corners {
    set arrivals {}
    foreach pin $pins {
      set arrival [mean_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  foreach group {pipe* wr_* bus_*} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $group]
      if {![llength $ports]} {
        continue
      }
      if {$direction eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only]
      } else {
        set ends [get_fanin -to $ports -startpoints_only]
      }
      set clock_pins {}
      foreach pin $ends {
        if {[get_property $pin is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
        if {[llength $clock_pin]} {
          lappend clock_pins $clock_pin
        }
      }
      set clock_pins [lsort -unique $clock_pins]
      set line [format "%-8s %-6s %-6s %5d registers" $stage $group $direction [llength $clock_pins]]
      foreach corner $::corners {
        set offsets {}
        foreach pin $clock_pins {
          set arrival [mean_arrival $pin $corner]
          if {$arrival ne ""} {
            lappend offsets [expr {$arrival - $mean($corner)}]
          }
        }
        if {![llength $offsets]} {
          append line "  $corner none"
          continue
        }
        append line [format "  %s %+6.1f to %+6.1f (mean %+6.1f)" $corner \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
          [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
      }
      puts $line
    }
  }
}
