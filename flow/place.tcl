# ------------------------------------------------------------------
# place.tcl    timing-driven placement, repair and legalization
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

load_stage $flow_build/5_stitch.odb
set_flow_dont_use
set_routing_layers -signal [join $route_layers -]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# Sign-off wants a buffer at every switching port, and setup repair would
# otherwise take out the port buffers on the bus.
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db  $flow_build/6_place.odb
write_def $flow_build/6_place.def
