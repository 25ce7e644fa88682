# ------------------------------------------------------------------
# frozen_moved_objects.sed    bus flop, SRAM and pin moved
# ------------------------------------------------------------------
# Coordinates are the baseline's. If a rebuild moves these objects, the
# expected FAIL lines go missing and the bad case fails.

# Stage-1 flop of bus bit 0 one site east
/^ *- u_bus\.stage_data\\\[0\\\]\$_DFF_P_ /s/( 4320 66690 )/( 4374 66690 )/

# Lane 5 SRAM mirrored
/^ *- u_lane5\.u_sram\.u_ram /s/) N ;/) FS ;/

# ring_in_data[0] one M4 track north
/^ *- ring_in_data\[0\] /,/;/s/FIXED ( 42 162396 ) N ;/FIXED ( 42 162444 ) N ;/
