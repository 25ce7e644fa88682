# ------------------------------------------------------------------
# recover.tcl    area and power recovery on the slack left
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/3_clocks.odb
set report_dir $eco_build/reports

estimate_parasitics -placement
read_sdc_after_tree
report_corners start
report_cell_area start

global_route -start_incremental
set before [cell_states]

# ==================================================================
# Recovery
# ==================================================================

# Cells are sized down and swapped back to RVT wherever setup at SS keeps
# the margin, which stands above the round's floor of 25 ps for the wires
# still to come. No cell moves and no buffer is added.
set_dont_use {HB*}
repair_timing -recover_power $recover_share -setup_margin $recover_setup_margin \
  -skip_cell_moves -skip_buffering
detailed_placement
check_placement -verbose

touch_changed_cells $before
take_up_wires recover
global_route -end_incremental -congestion_report_file $report_dir/congestion_recover.rpt

write_db $eco_build/4_recover.odb

estimate_parasitics -placement
read_sdc_after_tree
report_corners recover
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_limits recover
report_cell_area recover
