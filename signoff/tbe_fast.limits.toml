# ------------------------------------------------------------------
# tbe_fast.limits.toml    limits of the 1.25 GHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 instances.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Pipe clock, 1.25 GHz speed grade
[[timing.clock]]
name           = ["clk_pipe"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.028]

# Ring clock, 250 MHz
[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Any other clock, such as a virtual one, in every mode
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Pipe links and markers; the pipes abut
[[timing.port]]
name      = ["pipe*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Write ingress; the control plane is across the die
[[timing.port]]
name      = ["wr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

# Cell bus, each side
[[timing.port]]
name      = ["bus_*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Configuration ring, on the ring clock
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every other port, and every port in scan shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128 = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# FIGURE cycles_per_record: ingress cycles per accepted record in the
# workload run, full-broadcast records, every pipe granting each cycle
[[goal]]
figure = "bench_cycles_per_record"
max    = 3.0

# FIGURE commit_latency_cycles: cycles from the last shadow
# acknowledgement to the markers at all eight pipe ports, worst of a run
[[goal]]
figure = "bench_max_commit_latency_cycles"
max    = 5

# Eight 256x128 SRAMs of 16.72 x 84.00 um
[[goal]]
figure = "macro_area_um2"
min    = 11235

# The released outline: the grade takes the same slot in the chip,
# core 249.750 x 167.400 um in a die of 254.070 x 171.720 um
[[goal]]
figure = "die_area_um2"
min    = 43600
max    = 43630
