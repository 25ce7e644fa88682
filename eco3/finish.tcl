# ------------------------------------------------------------------
# finish.tcl    fill, checks and final views of the round
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $eco_build/7_repair.odb
set report_dir $eco_build/reports

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
if {[file size $report_dir/final_drc.rpt] > 0} {
  error "routing violations remain, listed in $report_dir/final_drc.rpt"
}
if {[count_banned final] > 0} {
  error "banned cells remain after the round"
}
if {[llength [hb_outside_repair]] > 0} {
  error "[llength [hb_outside_repair]] HB cells remain outside hold repair"
}

# Extraction drops the router's patches, so the database is written first.
write_db  $eco_build/eco_final.odb
write_def $eco_build/tbe_eco.def

time_on_raised_wires final
report_clock_spread final
report_port_clocks final
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_limits final
report_cell_area final
