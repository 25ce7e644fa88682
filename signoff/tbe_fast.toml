# ------------------------------------------------------------------
# tbe_fast.toml    sign-off configuration of the 1.25 GHz grade
# ------------------------------------------------------------------

include = "signoff/tbe_fast.limits.toml"
design  = "fast/design.json"
name    = "tbe-fast"

# As the released levels: the timing audit alone needs about 70 minutes.
patience = 6

# The grade's build folder and the updated kit's views, which it uses
# from synthesis on
[vars]
fast_build = "build/fast"
eco_kit    = "build/eco/kit"

[files]
synth = "$fast_build/synth/tbe.v"
def   = "$fast_build/tbe_fast.def"
gds   = "$fast_build/tbe_fast.gds"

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

# The grade takes the released block's slot in the chip: its ports,
# pins, pin order and outline, and the M8 and M9 supply grid with its
# pins, are those of the released baseline.
[frozen]
start  = "build/flow/tbe_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["fast/constraints/shift.sdc"]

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
