# ------------------------------------------------------------------
# spares.tcl    spare-cell groups in every tile with logic
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/4_recover.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $eco_build/reports
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental
set before [cell_states]

# ==================================================================
# Tiles
# ==================================================================

# Tiles of 20 x 20 um from the core's lower-left corner. A tile holds
# logic when the centre of a placed standard cell lies in it; tap, fill,
# decap and tie cells do not count.
set core [$block getCoreArea]
set step [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $step))}]
set rows    [expr {int(ceil(double([$core yMax] - [$core yMin]) / $step))}]

proc tile_of {x y} {
  set column [expr {($x - [$::core xMin]) / $::step}]
  set row    [expr {($y - [$::core yMin]) / $::step}]
  return [list $column $row]
}

set logic [dict create]
set centre [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]
      || [string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile [tile_of $x $y]
  dict incr logic $tile
  dict lappend centre $tile $x $y
}
puts "spares: [dict size $logic] of [expr {$columns * $rows}] tiles hold logic"

# ==================================================================
# Pipe clock leaves
# ==================================================================

# Nets of the pipe clock's tree that reach register clock pins, each with
# the mean place of those pins
proc pipe_clock_leaves {} {
  set leaves {}
  set seen [dict create]
  set queue [list [[$::block findBTerm clk_pipe] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
        continue
      }
      if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {[llength $xs]} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $leaves
}
set leaves [pipe_clock_leaves]
puts "spares: [llength $leaves] leaf nets of clk_pipe"

proc nearest_leaf {x y} {
  set best ""
  set distance 0
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $net
      set distance $here
    }
  }
  return $best
}

# ==================================================================
# Groups
# ==================================================================

set roles {
  inv0  INVx2     {A}
  inv1  INVx2     {A}
  nand0 NAND2x1   {A B}
  nand1 NAND2x1   {A B}
  nor0  NOR2x1    {A B}
  nor1  NOR2x1    {A B}
  aoi   AOI22xp5  {A1 A2 B1 B2}
  oai   OAI22xp5  {A1 A2 B1 B2}
  buf   BUFx2     {A}
  flop  SDFHx1    {D SE SI}
}

# Free sites in each row, as intervals between the placed cells. A group
# goes into the gaps of its own tile's rows, from the rows nearest the
# mean place of the tile's logic, so that no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
  set gaps {}
  set start [$box xMin]
  foreach interval $intervals {
    lassign $interval left right
    if {$right <= $start} {
      continue
    }
    if {$left > $start} {
      lappend gaps [list $start [expr {min($left, [$box xMax])}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  lappend free_rows [list [$box yMin] [$box yMax] [$box xMin] [$row getOrient] $gaps [$box xMax]]
}

proc place_group {cells column row target_y} {
  set left   [expr {[$::core xMin] + $column * $::step}]
  set right  [expr {min([$::core xMin] + ($column + 1) * $::step, [$::core xMax])}]
  set bottom [expr {[$::core yMin] + $row * $::step}]
  set top    [expr {min([$::core yMin] + ($row + 1) * $::step, [$::core yMax])}]
  set candidates {}
  foreach free $::free_rows {
    lassign $free y_min y_max origin orient gaps end
    set middle [expr {($y_min + $y_max) / 2}]
    if {$middle >= $bottom && $middle < $top && $origin < $right && $end > $left} {
      lappend candidates [list [expr {abs($middle - $target_y)}] $free]
    }
  }
  set pending $cells
  set used [dict create]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign [lindex $candidate 1] y_min y_max origin orient gaps end
    foreach gap $gaps {
      lassign $gap from to
      set from [expr {max($from, $left)}]
      set from [expr {$origin + (($from - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      while {[llength $pending]} {
        set inst [lindex $pending 0]
        set width [[$inst getMaster] getWidth]
        if {$from + $width > $to || $from + $width > $right} {
          break
        }
        $inst setOrient $orient
        $inst setLocation $from $y_min
        $inst setPlacementStatus PLACED
        set from [expr {$from + $width}]
        set pending [lrange $pending 1 end]
        dict set used $y_min 1
      }
      if {![llength $pending]} {
        return
      }
    }
  }

  # A tile too full for the group takes it in the row nearest the target,
  # over the cells there, which the legalizer then moves aside.
  # Here only the centre of a cell must lie in the tile, since a tile
  # that an SRAM covers may keep a sliver of rows narrower than a flop.
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign [lindex $candidate 1] y_min y_max origin orient gaps end
    if {[dict exists $used $y_min]} {
      continue
    }
    set x ""
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x eq ""} {
        set x [expr {max($left - $width / 2, $origin)}]
        set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      }
      if {$x + $width > $end || $x + $width / 2 >= $right} {
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y_min
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      set pending [lrange $pending 1 end]
    }
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "the rows of tile ${column}_$row are too short for its spare group"
  }
  puts "spares: group ${column}_$row laid over other cells"
  incr ::overlaid
}
set overlaid 0

set spares {}
foreach key [lsort -dictionary [dict keys $logic]] {
  lassign $key column row
  set prefix spare_${column}_${row}
  set sum_x 0
  set sum_y 0
  foreach {x y} [dict get $centre $key] {
    incr sum_x $x
    incr sum_y $y
  }
  set count [dict get $logic $key]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {role cell pins} $roles {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$role]
    foreach pin $pins {
      [$inst findITerm $pin] connect $low
    }
    if {$role eq "flop"} {
      set leaf [nearest_leaf $x $y]
      [$inst findITerm CLK] connect $leaf
      touch $leaf
    }
    lappend cells $inst
  }
  touch $low

  set target_x $x
  place_group $cells $column $row $y
  lappend spares {*}$cells
}
global_connect

# Spares stay where they were put, and other cells move aside where a
# group lies over them.
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $spare_displacement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every cell must lie in its own tile.
foreach inst $spares {
  regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row
  set box [$inst getBBox]
  if {[tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne [list $column $row]} {
    error "[$inst getName] lies outside its tile"
  }
  $inst setDoNotTouch 1
}
puts "spares: [dict size $logic] groups, [llength $spares] cells"

touch_changed_cells $before
take_up_wires spares
global_route -end_incremental -congestion_report_file $report_dir/congestion_spares.rpt

write_db $eco_build/5_spares.odb

estimate_parasitics -placement
read_sdc_after_tree
report_corners spares
report_cell_area spares
