# ------------------------------------------------------------------
# power_grid.tcl    M8/M9 mesh, M5 straps and SRAM grids
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

read_db $flow_build/2_pins.odb
set_kit_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails reach the mesh through one strap layer, M5, so that M6 and M7
# stay free for the bus, the broadcast trunk and the commit wires.
# M5 straps come in VSS/VDD pairs, so that both rails are fed at the same
# distance at every row end, the core edges and the SRAM halos included.
# The lane strips near the SRAM interleave band get only one M8 crossing
# per strap, which sets the 8 um pitch.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width \
  -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset

# The stock via arrays space V6 cuts 34 nm apart and V8 cuts too close
# for the GDS wire check, so both stacks get a wider cut pitch. The M5-to-M8
# stacks keep seven cut rows, because their M6 pads under a full 1.0 um M8
# strap would be 0.99 um tall against the 0.64 um limit of rule M6.W.2.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# M5 straps across the SRAM's M4 supply bars, tied up to the M8 mesh
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen

# ------------------------------------------------------------------
# Bus rows
# ------------------------------------------------------------------

# Every bus pin must sit on an M6 track clear of the M8 straps.
set strap_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend strap_boxes [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set blocked 0
foreach bterm [$block getBTerms] {
  if {![string match bus_* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach strap $strap_boxes {
    if {[$box yMax] > [lindex $strap 0] && [$box yMin] < [lindex $strap 1]} {
      puts "grid: [$bterm getName] lies under an M8 strap"
      incr blocked
    }
  }
}
if {$blocked > 0} {
  error "$blocked bus pins lie under M8 straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/3_grid.odb
