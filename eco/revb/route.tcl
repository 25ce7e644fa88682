# ------------------------------------------------------------------
# route.tcl    routing of revision B's fix nets alone
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

set revb_build $::env(REVB_BUILD)

# The router also moves wires that it did not lay, clock trunks among
# them, so every net but the fix nets is held here as special wiring,
# shape for shape. Only the fix nets' wires leave this session: the next
# stage splices them into the connected DEF.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $revb_build/1_connect.def
set block [ord::get_db_block]

set fix_nets [dict create]
set list_file [open $revb_build/fix_nets.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set fix_nets $name 1
}
close $list_file

# ==================================================================
# Held nets
# ==================================================================

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# ==================================================================
# Fix nets
# ==================================================================

set_routing_layers -signal [join $route_layers -] -clock M4-M7
global_route -guide_file $revb_build/2_route.guide -verbose

# Antenna faults are cured by metal alone, since no cell may be added.
detailed_route \
  -output_drc     $revb_build/reports/route_drc.rpt \
  -bridge_antennas \
  -no_timing \
  -verbose        1

set routed 0
foreach name [dict keys $fix_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "route: $routed of [dict size $fix_nets] fix nets routed"

write_def $revb_build/2_route_scratch.def
