# ------------------------------------------------------------------
# finish.tcl    grade fill, final checks and views
# ------------------------------------------------------------------

source fast/common.tcl

load_grade_stage $flow_build/8_route.odb
read_sdc_after_tree

set report_dir $flow_build/reports
file mkdir $report_dir

# ==================================================================
# Fill
# ==================================================================

# Decap cells take the wide gaps, which keeps the filler count down. They
# carry only their supply rails on M1, where no signal is routed.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ==================================================================
# Checks
# ==================================================================

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt
if {[file size $report_dir/final_drc.rpt] > 0} {
  error "routing violations remain, listed in $report_dir/final_drc.rpt"
}

# ==================================================================
# Final views
# ==================================================================

# Extraction drops the router's patches, so the database is written first.
write_db  $flow_build/9_final.odb
write_def $flow_build/tbe_fast.def

# ==================================================================
# Reports
# ==================================================================

extract_for_timing $raised_rules
read_sdc_after_tree
report_corners final
report_clock_spread final
report_sram_clocks final
report_gate_leads final
report_port_clocks final
report_port_groups final
report_cell_kinds final
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_limits final
