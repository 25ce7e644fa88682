# ------------------------------------------------------------------
# scan_swap.tcl    scan flip-flops and fixed bus stages
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

read_kit_libraries
read_db $flow_build/3_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan twin has two more pins, so each flop is rebuilt under its own
# name. SI takes the flop's own D net until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name   [$inst getName]
  set group  [$inst getGroup]
  set d_net  [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$scan_flop findITerm D]   connect $d_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $d_net
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Every clock gate passes the clock while scan_en is high.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates on scan_en"

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}

# ------------------------------------------------------------------
# Bus flip-flops
# ------------------------------------------------------------------

# Stage 1 stands beside bus_in and stage 2 beside bus_out, each flop with
# the inverter that synthesis puts on its QN, on the side facing that
# inverter's load. Both are fixed, because the later kit update must
# move no bus flop, and the cross-die wire then starts from the inverter.
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Placed cells by row, as x intervals
foreach row [$block getRows] {
  lappend rows_at([[$row getBBox] yMin]) $row
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Inverter that is the only load of a flop's QN, or an empty string
proc qn_inverter {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [$net getITerms]
  if {[llength $loads] != 2} {
    return ""
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {$inst ne $flop && [string match INV* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# First free x from start towards limit in one row, on the site grid
proc free_slot {y row_lx start limit width step} {
  if {![info exists ::taken($y)]} {
    set ::taken($y) {}
  }
  set x $start
  while {($step > 0 && $x + $width <= $limit) || ($step < 0 && $x - $width >= $limit)} {
    set lx [expr {$step > 0 ? $x : $x - $width}]
    set blocker ""
    foreach interval $::taken($y) {
      lassign $interval busy_lx busy_ux
      if {$busy_lx < $lx + $width && $lx < $busy_ux} {
        set blocker $interval
        break
      }
    }
    if {$blocker eq ""} {
      return $lx
    }
    if {$step > 0} {
      set x [expr {$row_lx + int(ceil(([lindex $blocker 1] - $row_lx) / double($::site_width))) * $::site_width}]
    } else {
      set x [expr {$row_lx + int(floor(([lindex $blocker 0] - $row_lx) / double($::site_width))) * $::site_width}]
    }
  }
  return ""
}

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Each flop goes to the row nearest its pin, or the nearest row that still
# has room within the columns.
proc place_stage {flops step} {
  set edge [expr {$step > 0 ? [$::core xMin] + round($::bus_port_gap * $::dbu) : [$::core xMax] - round($::bus_port_gap * $::dbu)}]
  set placed 0
  set worst 0
  foreach entry [lsort -integer -index 1 $flops] {
    lassign $entry flop pin_y
    set inverter [qn_inverter $flop]
    set width [[$flop getMaster] getWidth]
    if {$inverter ne ""} {
      set width [expr {$width + [[$inverter getMaster] getWidth]}]
    }
    set reach [expr {$::bus_columns * $width}]
    set limit [expr {$edge + $step * $reach}]
    set target [expr {[$::core yMin] + (($pin_y - [$::core yMin]) / $::row_height) * $::row_height}]
    set done 0
    for {set offset 0} {$offset <= $::bus_row_search && !$done} {incr offset} {
      foreach y [list [expr {$target + $offset * $::row_height}] [expr {$target - $offset * $::row_height}]] {
        if {![info exists ::rows_at($y)]} {
          continue
        }
        foreach row $::rows_at($y) {
          set row_box [$row getBBox]
          if {$edge < [$row_box xMin] || $edge > [$row_box xMax]} {
            continue
          }
          set x [free_slot $y [$row_box xMin] $edge $limit $width $step]
          if {$x eq ""} {
            continue
          }
          if {$step > 0} {
            place_fixed $flop $row $x
            if {$inverter ne ""} {
              place_fixed $inverter $row [expr {$x + [[$flop getMaster] getWidth]}]
            }
          } else {
            if {$inverter ne ""} {
              place_fixed $inverter $row $x
              place_fixed $flop $row [expr {$x + [[$inverter getMaster] getWidth]}]
            } else {
              place_fixed $flop $row $x
            }
          }
          set worst [expr {max($worst, abs($y + $::row_height / 2 - $pin_y))}]
          set done 1
          break
        }
        if {$done} {
          break
        }
      }
    }
    if {!$done} {
      error "no room for [$flop getName] within $::bus_row_search rows of its pin"
    }
    incr placed
  }
  return [list $placed $worst]
}

# Stage 1 flops are stage_data and stage_ctrl, stage 2 flops carry the
# output's name, and each bit pairs with the pin of the same name.
set stage1 {}
set stage2 {}
set inverters 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bus\.stage_(data|ctrl)\[([0-9]+)\]} $name -> field bit]} {
    set port "bus_in_$field\[$bit\]"
    set stage stage1
  } elseif {[regexp {^u_bus\.bus_out_(data|ctrl)\[([0-9]+)\]} $name -> field bit]} {
    set port "bus_out_$field\[$bit\]"
    set stage stage2
  } else {
    continue
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend $stage [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[qn_inverter $inst] ne ""} {
    incr inverters
  }
}
if {[llength $stage1] != 544 || [llength $stage2] != 544} {
  error "bus stages hold [llength $stage1] and [llength $stage2] flops, expected 544 each"
}

lassign [place_stage $stage1 1] placed worst
puts [format "scan: bus stage 1, %d flops fixed at the west edge, at most %.2f um off their pin row" $placed [expr {$worst / double($dbu)}]]
lassign [place_stage $stage2 -1] placed worst
puts [format "scan: bus stage 2, %d flops fixed at the east edge, at most %.2f um off their pin row" $placed [expr {$worst / double($dbu)}]]
puts "scan: $inverters bus QN inverters fixed beside their flops"

global_connect

write_db  $flow_build/4_scan.odb
write_def $flow_build/4_scan.def
