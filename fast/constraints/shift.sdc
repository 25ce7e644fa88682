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

# Scan shift: scan flip-flops take scan_in through their chains and clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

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
