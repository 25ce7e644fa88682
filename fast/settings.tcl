# ------------------------------------------------------------------
# settings.tcl    settings of the 1.25 GHz grade
# ------------------------------------------------------------------

# Read after the released settings: outline, SRAMs, pins and grid stay
# as released, and only what follows differs.

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# The pins fix the lane pitch at 46.17 um, so a strip may reach west to
# the halo of the next SRAM: 46.17 - 16.72 - 2 x 1.08 = 27.29 um.
set grade_lane_strip    27.29

# Synthesized cell area of a lane, flops at their scan twin's size, may
# take at most this share of its widened strip: placement spreads to
# 60%, and repair and the clock tree then add up to a quarter.
set lane_area_share     0.60

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# LVT by default and SLVT where a path needs it. The RTL's clock gates
# are RVT and stay so.
set grade_barred_cells  {*_ASAP7_75t_R HB*}
set hold_cells          {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}

set port_buffer         BUFx4f_ASAP7_75t_L
set data_port_buffer    BUFx2_ASAP7_75t_L
set clock_port_buffer   BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.60

# Reach of the rails from the last M5 strap inside a lane strip
set strip_end_reach     3.5
