# ------------------------------------------------------------------
# func.sdc    1.25 GHz functional constraints, ps and fF
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_pipe -period 800  [get_ports clk_pipe]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

# ==================================================================
# Mode
# ==================================================================

# Functional operation: scan flip-flops take their data inputs and clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tbe_common.tcl]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set pipe_clock [at_mean_arrival clk_pipe]
set ring_clock [at_mean_arrival clk_ring]

# Pipe links and markers, write ingress, cell bus
set_port_budget $pipe_clock 380 [get_ports pipe*]
set_port_budget $pipe_clock 520 [get_ports wr_*]
set_port_budget $pipe_clock 470 [get_ports bus_*]

# Configuration ring
set_port_budget $ring_clock 1800 [get_ports ring_*]

# Scan ports, 40% of their clock
set_port_budget $pipe_clock [expr {0.40 * 800}]  [get_ports [concat scan_en $pipe_scan_ports]]
set_port_budget $ring_clock [expr {0.40 * 4000}] [get_ports $ring_scan_ports]
