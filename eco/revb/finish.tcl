# ------------------------------------------------------------------
# finish.tcl    checks and database of revision B's layout
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

set revb_build $::env(REVB_BUILD)
set report_dir $revb_build/reports

read_kit_lefs
read_def $revb_build/tbe_revb.def

# Every cell stands where release 1.3 placed it, so placement can only
# fail here if the DEF was damaged.
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
if {[file size $report_dir/final_drc.rpt] > 0} {
  error "routing violations in the patched layout, listed in $report_dir/final_drc.rpt"
}

set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
puts "finish: $antenna_nets nets with antenna violations"
if {$antenna_nets > 0} {
  error "antenna violations in the patched layout, listed in $report_dir/antenna.rpt"
}

write_db $revb_build/revb_final.odb
