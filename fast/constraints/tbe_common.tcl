# ------------------------------------------------------------------
# tbe_common.tcl    margins, drive and crossings of the grade
# ------------------------------------------------------------------

# ==================================================================
# Clock margins
# ==================================================================

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM has a typical view only, so it takes twice the derate
# of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Its setup and hold margins grow by 10% alike, so the early derate on the
# checks is above one: 50 ps of hold is timed as 55 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ==================================================================
# Drive and load at the ports
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Design rules
# ==================================================================

# The SRAM inputs accept 227 ps. Every net is held to that figure, so that
# repair treats a net into a macro like any other.
set_max_transition 227 [current_design]

# Clock gating
set_clock_gating_check -setup 0 -hold 0

# ==================================================================
# Asynchronous resets
# ==================================================================

# Each raw reset falls at any time and reaches only its own domain's
# reset synchronizer. The zero input delay gives the timer a start point
# for the bound below, and the bound is one pipe period for both resets.
set_input_delay 0 -clock clk_pipe [get_ports rst_pipe_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# rst_pipe_n is asynchronous, so its wire is bounded instead of timed.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_pipe_n]
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports rst_pipe_n]

# rst_ring_n is asynchronous, so its wire is bounded instead of timed.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_ring_n]
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports rst_ring_n]

# ==================================================================
# Crossings between clk_pipe and clk_ring
# ==================================================================

# The two clocks are asynchronous. Every path from the pipe domain to the
# ring domain enters a two-flop synchronizer or is data held under a
# synchronized request, so it is bounded to one pipe period instead of
# being timed to an edge.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_pipe] -to [get_clocks clk_ring]
# No common edge exists between the two clocks, so hold is not checked.
set_false_path -hold -from [get_clocks clk_pipe] -to [get_clocks clk_ring]

# The ring-to-pipe direction carries requests into synchronizers and data
# held until the pipe side acknowledges, and is bounded in the same way.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pipe]
# No common edge exists between the two clocks, so hold is not checked.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pipe]

# ==================================================================
# Port budgets
# ==================================================================

# Inputs and outputs of one group get the same budget against the mean
# clock arrival; the early bound stays at the clock edge.
proc set_port_budget {clock_words delay ports} {
  set inputs  [get_ports -quiet -filter "direction == input"  $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay  {*}$clock_words -max $delay $inputs
    set_input_delay  {*}$clock_words -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $delay $outputs
    set_output_delay {*}$clock_words -min 0      $outputs
  }
}

# Scan chain 15 runs on clk_ring, the other fifteen on clk_pipe.
set pipe_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pipe_scan_ports scan_in[$chain] scan_out[$chain]
}
set ring_scan_ports {scan_in[15] scan_out[15]}
