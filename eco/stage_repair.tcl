# ------------------------------------------------------------------
# stage_repair.tcl    setup, slew and hold after the second round
# ------------------------------------------------------------------

source eco/common.tcl
source $::env(ROUTER_ECO_PROCS)

load_eco_stage $eco_build/2_route.odb
set report_dir $eco_build/reports

set_routing_layers -signal [join $route_layers -] -clock M4-M7
time_on_raised_wires before
report_limits before

# The replacement forms add stages, so setup is repaired first, with
# scan_en held low as in the func mode. With scan_en free the shift
# paths would be timed as func paths and hide the real misses. The aim
# of 30 ps is the margin that the first round left in this timing.
repair_setup_on_extracted_wires $raised_rules 30
time_on_raised_wires setup

# As in the first round, hold is aimed 10 ps past zero.
with_scan_enable_free {
  repair_on_extracted_wires $raised_rules 10 10
}
count_banned repair

write_db $eco_build/3_repair.odb

time_on_raised_wires repair
report_limits repair
