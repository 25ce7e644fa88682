# ------------------------------------------------------------------
# tbe.toml    sign-off configuration of the broadcast engine
# ------------------------------------------------------------------

include = "signoff/tbe.limits.toml"
design  = "design.json"

# The timing audit traces every port alone in a whole run, about 70 minutes
# here, which the default time-out of 60 minutes cuts off under load.
patience = 6

[files]
synth = "build/synth/tbe.v"
def   = "build/flow/tbe_final.def"
gds   = "build/flow/tbe_final.gds"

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
