# ------------------------------------------------------------------
# spare_map.txt    used spare flops and the registers they implement
# ------------------------------------------------------------------

# Spare flop     RTL register                           Reason
spare_5_5_flop  u_status.inject_repeat                 INJECT bit 6, repeat
spare_5_6_flop  u_ring.u_access.access_write_data[6]   capture of write-data bit 6
spare_2_5_flop  u_lane0.u_link.older_outstanding       lane 0, a write older than this edge's launch unacknowledged
spare_4_4_flop  u_lane1.u_link.older_outstanding       lane 1, a write older than this edge's launch unacknowledged
spare_6_5_flop  u_lane2.u_link.older_outstanding       lane 2, a write older than this edge's launch unacknowledged
spare_8_5_flop  u_lane3.u_link.older_outstanding       lane 3, a write older than this edge's launch unacknowledged
spare_3_2_flop  u_lane4.u_link.older_outstanding       lane 4, a write older than this edge's launch unacknowledged
spare_5_2_flop  u_lane5.u_link.older_outstanding       lane 5, a write older than this edge's launch unacknowledged
spare_7_2_flop  u_lane6.u_link.older_outstanding       lane 6, a write older than this edge's launch unacknowledged
spare_9_3_flop  u_lane7.u_link.older_outstanding       lane 7, a write older than this edge's launch unacknowledged
spare_2_3_flop  u_reset_pipe.reset_notice              pipe reset notice, one edge ahead of the domain's reset
