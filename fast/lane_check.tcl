# ------------------------------------------------------------------
# lane_check.tcl    lane cell areas against their ceilings
# ------------------------------------------------------------------

source fast/common.tcl

read_db $flow_build/5_stitch.odb

set lanes 0
foreach region [[ord::get_db_block] getRegions] {
  if {[regexp {^lane[0-9]_region$} [$region getName]]} {
    incr lanes
  }
}
if {$lanes != 8} {
  puts "LANE AREA FAIL: $lanes lane regions found, 8 expected"
  exit 1
}

# A bad case gives a lower share, which every lane must fail.
set share [expr {[info exists ::env(LANE_AREA_SHARE)] ? $::env(LANE_AREA_SHARE) : $lane_area_share}]
set failures [widen_lane_strips $share]
if {$failures > 0} {
  puts "LANE AREA FAIL: $failures of 8 lanes over [format %.2f $share] of their strip"
  exit 1
}
puts "LANE AREA PASS: 8 lanes within [format %.2f $share] of their strip"
