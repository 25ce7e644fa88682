# ------------------------------------------------------------------
# shift.sdc    1.25 GHz grade scan shift, ps and fF
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_pipe -period 10000 [get_ports clk_pipe]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# ==================================================================
# Mode
# ==================================================================

# Scan test at the shift clock. scan_en is left free, so that it is timed
# from its port like any input, and its rise before the first shift edge
# and its fall before the capture edge are checked at every scan enable
# and clock-gate test enable. The functional paths are timed at the shift
# period with it.

source [file join [file dirname [info script]] tbe_common.tcl]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set pipe_clock [at_mean_arrival clk_pipe]
set ring_clock [at_mean_arrival clk_ring]

# Every port gets 40% of the shift period on its own clock.
set shift_budget [expr {0.40 * 10000}]

# Pipe clock ports
set pipe_ports [concat pipe* wr_* bus_* scan_en $pipe_scan_ports]
set_port_budget $pipe_clock $shift_budget [get_ports $pipe_ports]

# Ring clock ports
set_port_budget $ring_clock $shift_budget [get_ports [concat ring_* $ring_scan_ports]]

# scan_en also reaches chain 15 and the ring domain's clock gates, so it
# takes the same budget against clk_ring.
set_input_delay {*}$ring_clock -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# The tester moves scan_en against both shift clocks, so its paths are
# bounded by one shift period from the port, under either clock's budget,
# in place of the one pipe period that bounds a crossing. Hold is checked
# against each domain's own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_pipe]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
