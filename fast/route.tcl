# ------------------------------------------------------------------
# route.tcl    grade routing and repair on raised wires
# ------------------------------------------------------------------

source fast/common.tcl

load_grade_stage $flow_build/7_cts.odb
read_sdc_after_tree

set report_dir $flow_build/reports
file mkdir $report_dir

# ==================================================================
# Global route
# ==================================================================

# M1 serves pin access only, and M8 and M9 hold the grid alone.
set_routing_layers -signal [join $route_layers -] -clock M4-M7

# The grid's M5-to-M8 via stacks block the M6 tracks under every M8
# strap, which the global router counts as free. A fifth of M6 is held
# back for them, because unseen they left the detailed route with some
# 6,000 shorts on M6 to clear, and 15 minutes to clear them.
set_global_routing_layer_adjustment M6 0.20

global_route \
  -guide_file             $flow_build/8_route.guide \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners groute

# ==================================================================
# Repair on global routes
# ==================================================================

global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin 10
}
repair_timing -setup -setup_margin 5
repair_hold 3
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners grepair

# The kit's technology has no antenna rules, so this is a count only.
check_antennas -report_file $report_dir/antenna_global.rpt

write_db $flow_build/8_global_route.odb

# ==================================================================
# Detailed route
# ==================================================================

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -verbose    1

# ==================================================================
# Repair on extracted wires
# ==================================================================

# Detours of the detailed route take some nets past the slew limit. These
# are repaired on extracted wires and routed again, scan_en's tree too.
# Hold is aimed 10 ps past zero, because sign-off times each corner in a
# session of its own and reads port hold paths up to 6 ps worse.
# Port budgets count from the mean register arrival as the timer sees it
# when the constraints are read, so they are read again on extracted
# wires. Read on estimates, they set the budgets 8 ps early.
set rules $raised_rules
extract_for_timing $rules
read_sdc_after_tree
report_corners droute
report_limits droute

with_scan_enable_free {
  repair_limits_on_extracted_wires $rules 10 10
}
unset_dont_use $hold_cells
repair_hold_on_extracted_wires $rules 10
set_dont_use $grade_barred_cells

check_antennas -report_file $report_dir/antenna.rpt

# ==================================================================
# Reports
# ==================================================================

# Extraction drops the router's patches, so the database is written first.
write_db $flow_build/8_route.odb

extract_for_timing $rules
read_sdc_after_tree
report_corners route
report_port_groups route
report_cell_kinds route
report_limits route
