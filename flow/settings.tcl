# ------------------------------------------------------------------
# settings.tcl    planned floorplan, pin and grid numbers
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set target_utilization  0.50
set aspect_ratio        1.5
set utilization_margin  0.02

# Die margin on both grids: 8 rows (0.27 um) and 45 M4 tracks (0.048 um)
set core_margin         2.16

# Outline frozen with the RTL at f8355f7: 249.750 x 167.400 um
set frozen_core_width   249.750
set frozen_core_rows    620

set west_strip          25.0
set east_strip          17.0
set lane_strip          25.0

# Keep-out around each SRAM, cut from the rows by the tap step
set sram_halo_x         1.08
set sram_halo_y         1.08

# Kit tap distance
set tap_distance        25.0

# Row pieces narrower than this are dropped, which removes the slivers
# between the interleaved SRAMs. Every lane strip is wider.
set row_min_width       10.0

# Commit controller region above the interleave band, sized from its
# cells at the placement density with a floor of a few rows
set commit_region_min_height 3.24
set commit_instances     {^u_commit[./]}

# Lane regions on the pin side of each SRAM. The strip stops short of the
# next SRAM west of it by the channel, which stays free for other logic
# and for buffers on the west-to-east wires.
set lane_instances       {^u_lane%d[./]}
set lane_ports           {^pipe%d_}

# ------------------------------------------------------------------
# Bus flip-flops
# ------------------------------------------------------------------

# Each stage stands in columns beside its pins, a flop and its QN
# inverter side by side, leaving room at the core edge for port buffers.
set bus_port_gap        2.16
set bus_columns         4
set bus_row_search      24

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers       {M1 M7}
set route_layers        {M2 M7}
set supply_layers       {M8 M9}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Bus band centred on the core: 544 wires on M6 plus the M8 straps above
set bus_band_height     40.0
set broadcast_band_height 9.0
set edge_layers         {M4 M6}
set top_bottom_layers   {M5 M7}
set bus_layer           M6

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M5 widths come in steps of 0.096 um from 0.024 um. The M5 offset centres
# the 31 strap pairs in the 249.75 um core, about 4 um in from each side.
set rail_width          0.018
set m5_strap_width      0.504
set m5_strap_pitch      8.0
set m5_strap_spacing    1.0
set m5_strap_offset     4.1
set sram_strap_width    0.504
set sram_strap_pitch    4.0
set m8_strap_width      1.0
set m8_strap_spacing    1.0
set m8_strap_pitch      20.0
set m8_strap_offset     4.0
set m9_strap_width      1.6
set m9_strap_spacing    1.6
set m9_strap_pitch      20.0
set m9_strap_offset     4.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Spreads cells to 60% in each bin, which leaves room for repair and
# for the larger cells of a later kit update.
set place_density       0.60

# Buffer for ports that the general port buffering leaves out: clocks,
# and scan_en, which is held by case analysis
set port_buffer         BUFx4f_ASAP7_75t_R
set clock_port_buffer   BUFx12f_ASAP7_75t_R

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains         16
set ring_chain          15
set synchronizer_first_stages {first_stage|release_stage}
set unreset_register_list     checks/unreset_registers.txt
