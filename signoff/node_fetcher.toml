# ============================================================================
# node_fetcher.toml : sign-off configuration of the node fetcher
# ============================================================================

include = "signoff/node_fetcher.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/node_fetcher.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models are missing, have other ports or OR a write into the old
# word, so each macro is simulated by the project's own model.

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/node_fetcher_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/node_fetcher_shift.sdc"]

# The specification gives no port budgets for scan shift. The tester is taken
# to drive and sample every port 4 ns from the clock, as the ring's budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports carry no functional data. In the functional mode they are
# held to half a period of their chain's clock, so that every port is timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin enters only the 2-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_config.config_toggle", "u_ring.u_snapshot.snapshot_request"]
reason = "ring to core: the configuration toggle and the snapshot request, one bit each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_config.reload_request", "u_ring.u_snapshot.snapshot_acknowledge"]
reason = "core to ring: the reload request and the snapshot acknowledge, one bit each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_registers.enable", "u_ring.u_registers.run_length", "u_ring.u_registers.idle_close"]
reason = "configuration held in the ring registers, read by the core only after the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_snapshot.held_*"]
reason = "counter snapshot held in the core, copied by the ring only after the synchronized request has been acknowledged"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"
