# ------------------------------------------------------------------
# repair.tcl    setup, slew and hold on the raised extraction
# ------------------------------------------------------------------

source eco3/common.tcl
source $::env(ROUTER_FAST_PROCS)

load_eco_stage $eco_build/6_route.odb
set report_dir $eco_build/reports

set_routing_layers -signal [join $route_layers -] -clock M4-M7
time_on_raised_wires before
report_limits before

# Slew, capacitance and setup are repaired first with BUF cells and
# scan_en held low, since with scan_en free the shift paths are timed as
# functional ones and put every clock out of reach. Hold follows with
# the HB cells, aimed 10 ps past zero as in both earlier rounds. The BUF
# cells are dont_touch meanwhile, so that hold repair adds HB cells and
# never turns a buffer into one.
set_dont_use {HB*}
repair_limits_on_extracted_wires $raised_rules 10 $repair_setup_margin
time_on_raised_wires setup

set buffers [get_cells -quiet -filter "ref_name =~ BUF*" *]
set_dont_touch $buffers
unset_dont_use {HB*}
repair_hold_on_extracted_wires $raised_rules 10
unset_dont_touch $buffers
count_banned repair

write_db $eco_build/7_repair.odb

time_on_raised_wires repair
report_clock_spread repair
report_port_clocks repair
report_limits repair
report_cell_area repair
