# ------------------------------------------------------------------
# tbe_eco.toml    sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------

include = "signoff/tbe.limits.toml"
design  = "design.json"
name    = "tbe-eco"

# As the baseline: the timing audit alone needs about 70 minutes here.
patience = 6

# The recovery round's build folder, which a trial run may point at a
# stand-in with -D eco_build=FOLDER (build/eco2 for release 1.1's
# layout), and the kit update's views. The frozen start is the baseline,
# and -D frozen_start=build/eco2/tbe_eco.def counts the recovery round
# alone.
[vars]
eco_build    = "build/eco3"
eco_kit      = "build/eco/kit"
frozen_start = "build/flow/tbe_final.def"

# The ECO changes no function, so the final netlist is proved against
# the synthesized netlist of the frozen RTL, as in the baseline.
[files]
synth = "build/synth/tbe.v"
def   = "$eco_build/tbe_eco.def"
gds   = "$eco_build/tbe_eco.gds"

# ==================================================================
# Corners
# ==================================================================

# The kit's libraries, extracted with the updated rules (M1 to M7
# capacitance raised by 10%)
[[corner]]
name = "SS"
role = "slow"
rcx  = "$eco_kit/rcx_raised.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "$eco_kit/rcx_raised.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "$eco_kit/rcx_raised.rules"

# ==================================================================
# Frozen
# ==================================================================

# The block's interface and outline stay as signed off. M8 and M9 hold
# only the supply grid and its pins, which the ECO has no reason to
# touch and which the pin comparison leaves out.
[frozen]
start  = "$frozen_start"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# Macros
# ==================================================================

# The kit's model ORs a write into the old word; the project's replaces it.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and are stitched by location after global placement"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_pipe_n", "rst_ring_n"]
modes  = ["func"]
reason = "each raw reset enters only its own domain's two-flop reset synchronizer"

# With scan_en free in scan test, the first stage's D path is timed too; it
# has no reset bypass, so the raw reset still meets only the synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_pipe_n", "rst_ring_n"]
modes  = ["shift"]
reason = "in scan test each raw reset still enters only its own domain's two-flop reset synchronizer, through the first stage's scan multiplexer, with no bypass"

# Ring register access, ring to pipe: request and reset-notice levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.reset_ack", "u_ring.ring_reset_pending"]
reason = "request and reset-notice levels of the ring register handshake, each through a two-flop tbe_sync in the pipe domain"

# Ring register access, pipe to ring: acknowledge and reset-notice levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_access.pipe_ack", "u_ring.u_access.pipe_reset_pending", "u_ring.u_access.pipe_reset_seen"]
reason = "acknowledge and reset-notice levels back to the ring node, each through a two-flop tbe_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_write", "u_ring.held_command", "u_ring.held_data"]
to     = ["u_ring.u_access.access_write", "u_ring.u_access.access_address", "u_ring.u_access.access_write_data"]
reason = "held by the ring node while its request level is high; the pipe side loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status.access_read_data", "u_status.access_error"]
to     = ["u_ring.reply_data", "u_ring.ring_out_data"]
reason = "snapshot held in the pipe domain until the request falls; the ring node reads it only on the synchronized acknowledge"

# ==================================================================
# Goals
# ==================================================================

# Size of the ECO against the baseline, from the frozen check. They are
# recorded without a bound: the specification limits no count of
# changed cells, and the bus flops, SRAMs and ports that must not move
# are held by the project's own frozen check (make frozen-check).
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
