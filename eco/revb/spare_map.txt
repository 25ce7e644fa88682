# ------------------------------------------------------------------
# spare_map.txt    used spare flops and the registers they implement
# ------------------------------------------------------------------

# Spare flop     RTL register                           Reason
spare_5_5_flop  u_status.inject_repeat                 INJECT bit 6, repeat
spare_5_6_flop  u_ring.u_access.access_write_data[6]   capture of write-data bit 6
