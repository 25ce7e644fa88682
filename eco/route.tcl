# ------------------------------------------------------------------
# route.tcl    detailed route of the nets that the ECO changed
# ------------------------------------------------------------------

source eco/common.tcl

load_eco_stage $eco_build/1_replace.odb
set report_dir $eco_build/reports

set_routing_layers -signal [join $route_layers -] -clock M4-M7

# Nets with wires keep them, and the router lays only the new guides.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -verbose    1

write_db $eco_build/2_route.odb

time_on_raised_wires route
report_limits route
