# ------------------------------------------------------------------
# floorplan_check.tcl    placed design against floorplan and scan plan
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

set placed_def     $::env(PLACED_DEF)
set floorplan_def  $::env(FLOORPLAN_DEF)
set chain_list     $flow_build/scan_chains.txt

set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    puts "PASS  $message"
    incr ::passed
  } else {
    puts "FAIL  $message"
    incr ::failed
  }
}

foreach file [list $placed_def $floorplan_def $chain_list] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    puts "floorplan_check: 0 passed, 1 failed"
    exit 1
  }
}

read_kit_lefs
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_ratio) <= 0.02}] \
  [format "core %.2f x %.2f um, aspect %.3f against %.2f, long side west to east" \
    $core_width $core_height $aspect $aspect_ratio]

# Utilization is judged on the floorplan DEF, after the scan swap and
# before any repair cell is added.
set used_area 0.0
set in_components 0
set stream [open $floorplan_def]
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $stream
set utilization [expr {$used_area / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "floorplan utilization %.1f%%, planned %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
verdict [expr {[llength $srams] == 8}] "[llength $srams] SRAMs of $sram_master, planned 8"

set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  regexp {u_lane([0-9]+)[./]} $name -> lane
  set lane_of($lane) $inst

  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                 [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "lane $lane SRAM inside the core"

  set planned [expr {$lane < 4 ? "MX" : "R0"}]
  verdict [expr {[$inst getOrient] eq $planned}] \
    "lane $lane SRAM orientation [$inst getOrient], planned $planned"

  if {$lane < 4} {
    set flush [expr {[$box yMax] == [$core yMax]}]
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
  }
  verdict $flush "lane $lane SRAM flush with its core edge"

  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "lane $lane SRAM fixed ([$inst getPlacementStatus])"

  verdict [expr {([$box xMin] - [$core xMin]) % $site_dbu == 0}] \
    "lane $lane SRAM on the placement grid"
}

set overlaps 0
for {set first 0} {$first < [llength $srams]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $srams]} {incr second} {
    set a [[lindex $srams $first] getBBox]
    set b [[lindex $srams $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "SRAMs overlap in $overlaps pairs"

set ordered 1
for {set lane 1} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    continue
  }
  set previous [expr {$lane - 1}]
  if {[[$lane_of($lane) getBBox] xMin] <= [[$lane_of($previous) getBBox] xMin]} {
    set ordered 0
  }
}
verdict $ordered "lanes run west to east in each row"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# No row may come closer to an SRAM than its halo
set halo_x [expr {round($sram_halo_x * $dbu)}]
set halo_y [expr {round($sram_halo_y * $dbu)}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] && \
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      incr intruding
    }
  }
}
verdict [expr {$intruding == 0}] "rows inside SRAM halos: $intruding"

set band_ly [[$lane_of(0) getBBox] yMin]
set band_uy [[$lane_of(4) getBBox] yMax]
set band_covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] <= $band_ly && [$box yMax] >= $band_uy && \
      [$box xMin] <= [[$lane_of(0) getBBox] xMin] && [$box xMax] >= [[$lane_of(7) getBBox] xMax]} {
    set band_covered 1
  }
}
verdict [expr {$band_uy <= $band_ly || $band_covered}] "placement blockage over the interleave band"

set outside 0
set commit_count 0
set region [$block findRegion commit_region]
if {$region ne "NULL"} {
  set region_box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {![regexp $commit_instances [$inst getName]]} {
      continue
    }
    incr commit_count
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] || \
        [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
      incr outside
    }
  }
}
verdict [expr {$region ne "NULL" && $commit_count > 0 && $outside == 0}] \
  "commit controller region holds its $commit_count cells ($outside outside)"

for {set lane 0} {$lane < 8} {incr lane} {
  set region [$block findRegion lane${lane}_region]
  set count 0
  set outside 0
  if {$region ne "NULL"} {
    set region_box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {![regexp [format $lane_instances $lane] [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      incr count
      set box [$inst getBBox]
      if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] || \
          [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
        incr outside
      }
    }
    set on_pin_side [expr {[$region_box xMax] <= [[$lane_of($lane) getBBox] xMin]}]
  }
  verdict [expr {$region ne "NULL" && $count > 0 && $outside == 0 && $on_pin_side}] \
    "lane $lane region west of its SRAM holds its $count named cells ($outside outside)"
}

# ------------------------------------------------------------------
# Bus flip-flops
# ------------------------------------------------------------------

# Every bus flop is fixed within its columns of its own pin. A column
# (flop and inverter) is under 2 um wide.
set bus_reach [expr {round(($bus_port_gap + 2.0 * $bus_columns) * $dbu)}]
set bus_rise  [expr {round($bus_row_search * 0.27 * $dbu)}]
set bus_count 0
set bus_off {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bus\.stage_(data|ctrl)\[([0-9]+)\]} $name -> field bit]} {
    set port "bus_in_$field\[$bit\]"
  } elseif {[regexp {^u_bus\.bus_out_(data|ctrl)\[([0-9]+)\]} $name -> field bit]} {
    set port "bus_out_$field\[$bit\]"
  } else {
    continue
  }
  incr bus_count
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set box [$inst getBBox]
  set dx [expr {[string match bus_in* $port] ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || $dx > $bus_reach || $dy > $bus_rise} {
    lappend bus_off $name
  }
}
verdict [expr {$bus_count == 1088 && [llength $bus_off] == 0}] \
  "bus flops fixed beside their pins: [expr {$bus_count - [llength $bus_off]}] of $bus_count, planned 1088 [lrange $bus_off 0 2]"

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

proc planned_edge {port} {
  switch -regexp -- $port {
    {^(wr_|ring_in|bus_in|clk_|rst_)} { return west }
    {^(bus_out|ring_out|scan_)}       { return east }
    {^pipe[0-3]_}                     { return north }
    {^pipe[4-7]_}                     { return south }
  }
  return none
}

set signal_top [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set misplaced {}
set high_pins {}
set bus_rows_off 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$port (no pin)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
    lappend high_pins $port
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$core xMin]} {
    set edge west
  } elseif {$x >= [$core xMax]} {
    set edge east
  } elseif {$y >= [$core yMax]} {
    set edge north
  } else {
    set edge south
  }
  if {$edge ne [planned_edge $port]} {
    lappend misplaced "$port ($edge)"
  }
  if {[regexp {^pipe([0-7])_} $port -> lane] && [info exists lane_of($lane)]} {
    if {$x >= [[$lane_of($lane) getBBox] xMin] || $x < [[$lane_of($lane) getBBox] xMin] - round($lane_strip * $dbu)} {
      lappend misplaced "$port (off lane $lane strip)"
    }
  }
  if {[string match bus_in* $port]} {
    set partner [$block findBTerm [string map {bus_in bus_out} $port]]
    set partner_box [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$partner_box yMin] + [$partner_box yMax] != [$box yMin] + [$box yMax]} {
      incr bus_rows_off
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "ports off their planned edge: [llength $misplaced] [lrange $misplaced 0 4]"
verdict [expr {[llength $high_pins] == 0}] \
  "signal pins above [lindex $signal_layers 1]: [llength $high_pins] [lrange $high_pins 0 4]"
verdict [expr {$bus_rows_off == 0}] "bus bits whose out pin is off the in row: $bus_rows_off"

set route_top [[[ord::get_db_tech] findLayer [lindex $route_layers 1]] getRoutingLevel]
verdict [expr {$route_top <= $signal_top}] "routing layers [join $route_layers -] within [join $signal_layers -]"

set supply_low [[[ord::get_db_tech] findLayer [lindex $supply_layers 0]] getRoutingLevel]
set stray_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= $supply_low} {
        incr stray_wires
      }
    }
  }
}
verdict [expr {$stray_wires == 0}] "signal shapes on [join $supply_layers /]: $stray_wires"

set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq [lindex $supply_layers 1]} {
        incr supply_pins
      }
    }
  }
}
verdict [expr {$supply_pins > 0}] "supply pins on [lindex $supply_layers 1]: $supply_pins"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Next stage of a chain: the SI pins and scan ports reached from a net
# through buffers and inverters that repair may have added.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [llength $seen] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $iterm]
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set output [single_output $inst]
        if {$output ne ""} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "flip-flops left without scan: $plain_flops"

set listed {}
set stream [open $chain_list]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+)} $line -> chain clock length]} {
    dict set listed $chain [list $clock $length]
  }
}
close $stream
verdict [expr {[dict size $listed] == $scan_chains}] "[dict size $listed] chains listed, planned $scan_chains"

set traced_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set planned_clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_pipe"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  set broken ""
  while {$length <= $scan_flops} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set broken "[llength $next] successors after stage $length"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      set ended [expr {[$next getName] eq "scan_out\[$chain\]"}]
      if {!$ended} {
        set broken "ends on [$next getName]"
      }
      break
    }
    set last [$next getInst]
    incr length
    set clock [clock_port [[$last findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$last findITerm QN] getNet]
  }
  incr traced_total $length
  verdict [expr {$ended && $broken eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $broken"
  verdict [expr {$clocks eq [list $planned_clock]}] "chain $chain on clocks {$clocks}, planned $planned_clock"
  verdict [expr {$last ne "" && ![regexp $synchronizer_first_stages [$last getName]]}] \
    "chain $chain does not end on a synchronizer first stage"
  if {[dict exists $listed $chain]} {
    lassign [dict get $listed $chain] listed_clock listed_length
    verdict [expr {$listed_clock eq $planned_clock && $listed_length == $length}] \
      "chain $chain list gives $listed_clock, $listed_length flops; traced $length"
  }
}
verdict [expr {$traced_total == $scan_flops}] "flops on chains $traced_total of $scan_flops"

puts "floorplan_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
