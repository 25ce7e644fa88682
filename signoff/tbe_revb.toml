# ------------------------------------------------------------------
# tbe_revb.toml    sign-off configuration of revision B
# ------------------------------------------------------------------

include = "signoff/tbe.limits.toml"
design  = "design_revb.json"
name    = "tbe-revb"

# As the released levels: the timing audit alone needs about 70 minutes.
patience = 6

# Revision B is a metal-only fix on release 1.3's final layout, which is
# the recovery round's, and is timed with the kit update's views.
[vars]
revb_build   = "build/revb"
eco_kit      = "build/eco/kit"
frozen_start = "build/eco3/tbe_eco.def"

# Revision B changes function, so the final netlist is proved against
# revision B's RTL synthesized with the baseline's settings.
[files]
synth = "$revb_build/synth/tbe.v"
def   = "$revb_build/tbe_revb.def"
gds   = "$revb_build/tbe_revb.gds"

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

# Only metal and via masks of M1 to M7 may change: every cell, fill
# included, stays where release 1.3 placed it, and the interface, the
# outline and the supply layers above M7 stay as released.
[frozen]
start  = "$frozen_start"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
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
reason = "each raw reset enters only its own domain's two-flop reset synchronizer; the pipe domain takes it one register later, after the notice stage"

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

# Revision B's capture of write-data bit 6 is a spare flip-flop, which
# keeps its layout name; it stands for u_ring.u_access.access_write_data[6].
[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_data"]
to     = ["spare_5_6_flop"]
reason = "write-data bit 6 of the held ring request, captured by the spare flip-flop that implements access_write_data[6]; it hangs on the capture gate's leaf, so it loads only when the synchronized request opens that gate, as the other capture registers do"

[[crossing]]
scheme = "qualified"
from   = ["u_status.access_read_data", "u_status.access_error"]
to     = ["u_ring.reply_data", "u_ring.ring_out_data"]
reason = "snapshot held in the pipe domain until the request falls; the ring node reads it only on the synchronized acknowledge"
