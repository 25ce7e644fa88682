# ------------------------------------------------------------------
# final_timing.tcl    timing of a final layout, one corner a session
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl

# The router's own extraction reads clock and data wires slower than the
# sign-off extraction, by up to 10 ps of setup slack on this block. The
# final figures are therefore timed on the sign-off extractor's parasitics,
# one corner to a session, with the constraints read after them.
set corner $::env(TIMING_CORNER)
set ::corners [list $corner]
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
read_sdc_after_tree

set side [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "timing %-4s  setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay $side -group_path_count 5 -format end -digits 1
report_checks -path_delay $side -digits 1 -format full_clock_expanded
