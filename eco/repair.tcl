# ------------------------------------------------------------------
# repair.tcl    slew, capacitance, setup and hold on raised wires
# ------------------------------------------------------------------

source eco/common.tcl

load_eco_stage $eco_build/2_route.odb
set report_dir $eco_build/reports

set_routing_layers -signal [join $route_layers -] -clock M4-M7
time_on_raised_wires before
report_limits before

# As in the flow's last repair, hold is aimed 10 ps past zero.
with_scan_enable_free {
  repair_on_extracted_wires $raised_rules 10 10
}
count_banned repair

write_db $eco_build/3_repair.odb

time_on_raised_wires repair
report_limits repair
