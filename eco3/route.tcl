# ------------------------------------------------------------------
# route.tcl    detailed route of the nets that the round changed
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/5_spares.odb
set report_dir $eco_build/reports

set_routing_layers -signal [join $route_layers -] -clock M4-M7

# Nets with wires keep them, and the router lays only the new guides.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -verbose    1

write_db $eco_build/6_route.odb

time_on_raised_wires route
report_clock_spread route
report_port_clocks route
report_limits route
report_cell_area route
