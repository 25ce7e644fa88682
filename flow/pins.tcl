# ------------------------------------------------------------------
# pins.tcl    port placement by edge and lane
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

read_db $flow_build/1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ux  [microns [$die xMax]]
set die_uy  [microns [$die yMax]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2.0}]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# Track origin and pitch of a layer across its preferred direction
proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

proc on_track {layer_name position} {
  lassign [track_grid $layer_name] origin pitch
  return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

# ------------------------------------------------------------------
# Placement helpers
# ------------------------------------------------------------------

proc bits {name width} {
  set result {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend result "${name}\[$bit\]"
  }
  return $result
}

proc place_one {port layer x y} {
  if {[$::block findBTerm $port] eq "NULL"} {
    error "port $port is not in the netlist"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Ports in order from first to last position along an edge, with a step
# in microns, taking the layers in turn.
proc place_row {edge ports first step layers} {
  set position $first
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set snapped [on_track $layer $position]
    switch $edge {
      west  { place_one $port $layer 0 $snapped }
      east  { place_one $port $layer $::die_ux $snapped }
      north { place_one $port $layer $snapped $::die_uy }
      south { place_one $port $layer $snapped 0 }
    }
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# ------------------------------------------------------------------
# Bus rows
# ------------------------------------------------------------------

# M6 tracks under an M8 strap carry the grid's via stacks wherever an
# M5 strap crosses, so the bus takes only the tracks between the straps.
# The grid centres the first strap of each pair on its offset.
set strap_clearance 0.1
lassign [track_grid $bus_layer] track_origin track_pitch
set free_tracks {}
set first_track [expr {int(ceil(($core_cy - $bus_band_height - $track_origin) / $track_pitch))}]
set last_track  [expr {int(floor(($core_cy + $bus_band_height - $track_origin) / $track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track} {
  set y [expr {$track_origin + $track * $track_pitch}]
  set offset [expr {fmod($y - $core_ly - $m8_strap_offset + $m8_strap_width / 2.0, $m8_strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $m8_strap_pitch}]
  }
  set strap_span [expr {2 * $m8_strap_width + $m8_strap_spacing}]
  if {$offset > -$strap_clearance && $offset < $strap_span + $strap_clearance} {
    if {!($offset > $m8_strap_width + $strap_clearance && $offset < $m8_strap_width + $m8_strap_spacing - $strap_clearance)} {
      continue
    }
  }
  if {$offset > $m8_strap_pitch - $strap_clearance} {
    continue
  }
  lappend free_tracks $y
}

set bus_ports [concat [bits bus_in_ctrl 32] [bits bus_in_data 512]]
set bus_count [llength $bus_ports]

# Window of free tracks whose middle lies closest to the core centre
set best_start 0
set best_error 1e9
for {set start 0} {$start + $bus_count <= [llength $free_tracks]} {incr start} {
  set middle [expr {([lindex $free_tracks $start] + [lindex $free_tracks [expr {$start + $bus_count - 1}]]) / 2.0}]
  if {abs($middle - $core_cy) < $best_error} {
    set best_error [expr {abs($middle - $core_cy)}]
    set best_start $start
  }
}
set bus_rows [lrange $free_tracks $best_start [expr {$best_start + $bus_count - 1}]]
if {[llength $bus_rows] < $bus_count} {
  error "only [llength $bus_rows] free $bus_layer tracks for $bus_count bus bits"
}
set bus_ly [lindex $bus_rows 0]
set bus_uy [lindex $bus_rows end]
if {$bus_uy - $bus_ly > $bus_band_height} {
  error [format "bus band %.2f um exceeds the planned %.2f um" [expr {$bus_uy - $bus_ly}] $bus_band_height]
}
puts [format "pins: bus band %.3f to %.3f um" $bus_ly $bus_uy]

# Highest bit at the top, in and out on the same rows
set row_index [llength $bus_rows]
foreach port $bus_ports {
  incr row_index -1
  set y [lindex $bus_rows $row_index]
  place_one $port $bus_layer 0 $y
  place_one [string map {bus_in bus_out} $port] $bus_layer $die_ux $y
}

# ------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------

set pin_step 0.192

# Ring input at the north end
set ring_in [concat ring_in_valid [bits ring_in_data 32]]
place_row west $ring_in [expr {$core_uy - 1.0}] -$pin_step $edge_layers

# Ingress above the bus and broadcast bands
set ingress [concat wr_valid wr_ready wr_eoe [bits wr_mask 8] [bits wr_opcode 7] \
  [bits wr_addr 16] [bits wr_entry 96]]
set ingress_ly [expr {$bus_uy + $broadcast_band_height}]
set ingress_uy [expr {$ingress_ly + [llength $ingress] * $pin_step}]
place_row west $ingress $ingress_uy -$pin_step $edge_layers

# Clocks and resets just under the bus band
place_row west {clk_pipe rst_pipe_n clk_ring rst_ring_n} [expr {$bus_ly - 2.0}] -1.0 {M4}

# ------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------

set ring_out [concat ring_out_valid [bits ring_out_data 32]]
place_row east $ring_out [expr {$core_uy - 1.0}] -$pin_step $edge_layers

set scan_ports scan_en
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row east $scan_ports [expr {$bus_ly - 2.0}] -$pin_step $edge_layers

# ------------------------------------------------------------------
# North and south edges
# ------------------------------------------------------------------

# Each pipe's ports lie over its own lane strip, west of its SRAM.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {u_lane([0-9]+)[./]} [$inst getName] -> lane
  set pipe pipe$lane
  set ports [concat ${pipe}_wr_valid ${pipe}_wr_retire [bits ${pipe}_wr_addr 16] \
    [bits ${pipe}_wr_entry 96] [bits ${pipe}_wr_opcode 7] ${pipe}_credit \
    ${pipe}_marker_valid ${pipe}_marker_version ${pipe}_egress_valid ${pipe}_egress_version]
  set strip_ux [expr {[microns [[$inst getBBox] xMin]] - $sram_halo_x}]
  set strip_lx [expr {$strip_ux - $lane_strip + 2 * $sram_halo_x}]
  set step [expr {($strip_ux - $strip_lx) / [llength $ports]}]
  if {$lane < 4} {
    place_row north $ports [expr {$strip_lx + $step / 2}] $step $top_bottom_layers
  } else {
    place_row south $ports [expr {$strip_lx + $step / 2}] $step $top_bottom_layers
  }
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "port [$bterm getName] has no pin"
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_lx} {
    set edge west
    set key [expr {-$y}]
  } elseif {$x > $core_ux} {
    set edge east
    set key [expr {-$y}]
  } elseif {$y > $core_uy} {
    set edge north
    set key $x
  } else {
    set edge south
    set key $x
  }
  lappend rows [list $edge $key [$bterm getName] $layer $x $y]
}

set order_file [open $flow_build/pin_order.txt w]
puts $order_file [format "%-6s %-28s %-5s %10s %10s" edge port layer x_um y_um]
foreach edge {west north east south} {
  set edge_rows {}
  foreach row $rows {
    if {[lindex $row 0] eq $edge} {
      lappend edge_rows $row
    }
  }
  foreach row [lsort -real -index 1 $edge_rows] {
    lassign $row edge key port layer x y
    puts $order_file [format "%-6s %-28s %-5s %10.3f %10.3f" $edge $port $layer $x $y]
  }
}
close $order_file

write_db $flow_build/2_pins.odb
