# ------------------------------------------------------------------
# settings.tcl    recovery round numbers, by step
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Cone remapping
# ------------------------------------------------------------------

# An end of a cone may come later than in round 2 by the setup slack it
# had above this reserve at SS, in ps.
set cone_reserve        40.0

# Target density of the global placement of the new cells, which go
# into the room of the old ones at 52.9% utilization
set cone_density        0.75

# Setup aim of the repair after the swap, in ps at SS on placed wires,
# above the round's floor of 25 ps for the later route
set cone_setup_margin   30.0

# ------------------------------------------------------------------
# Buffering
# ------------------------------------------------------------------

# Drives of the BUF cells that replace HB cells, weakest first, and the
# load in fF that each unit of drive may take. Wires are priced at the
# raised M2 and M3 capacitance, and an output port at the constraints'
# 4 fF.
set buffer_drives       {2 3 4 5 6f 8 10 12f 16f 24}
set load_per_drive      3.0
set wire_capacitance    0.19
set port_load           4.0

# Tree cells: added BUFx2 stages at most, and the SS arrival in ps that
# a replaced tree cell may lose against the HB cell it replaces
set tree_stages_max     3
set tree_tolerance      4.0

# ------------------------------------------------------------------
# Port registers and hold chains
# ------------------------------------------------------------------

# Hold slack at FF, in ps on placed wires, that a path from an input
# port must keep once a hold cell is taken out of it: the 10 ps of hold
# repair and 7 ps, by which 1% of these paths lose hold slack from the
# placed to the routed layout (round 3, first build)
set hold_chain_margin   17.0

# ------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------

# Share of the paths with spare slack that give it up, in percent, and
# the setup slack at SS on placed wires that the recovery keeps, in ps
set recover_share        100
set recover_setup_margin 45.0

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Side of the square tiles, in um, that each hold one spare group
set spare_tile          20.0

# Distance in um that the legalizer may move a cell aside where a tile
# is too full for its group
set spare_displacement  5

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup aim on the router's extraction of raised wires, in ps at SS,
# which reads slower than the sign-off extraction
set repair_setup_margin 30.0
