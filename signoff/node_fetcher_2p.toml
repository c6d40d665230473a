# ============================================================================
# node_fetcher_2p.toml : sign-off configuration of the two-port derivative
# ============================================================================

include = "signoff/node_fetcher_2p.limits.toml"
name    = "node_fetcher_2p"
design  = "build/2p/tree/design.json"

# The grade's RTL with the derivative's own patch, laid out from its own
# synthesis in an outline of its own
[files]
synth = "build/2p/synth/node_fetcher.v"
def   = "build/2p/layout/final.def"
gds   = "build/2p/layout/final.gds"

# ----------------------------------------------------------------------------
# Goals of the derivative (specification, section 17)
# ----------------------------------------------------------------------------
# Cell power: the ECO revision's energy per pair (13.202 mW at 0.9 G pairs/s,
# run E14) at 1.0 G pairs/s, plus 5% for the sizing and Vt of the faster clock
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.40

# Placed cells: run E14's 47,415 plus 5%
[[goal]]
figure = "placed_cells"
max    = 49786

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models are missing, have other ports or OR a write into the old
# word, so each macro is simulated by the project's own model.

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["two_port/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1ghz/node_fetcher_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1ghz/node_fetcher_shift.sdc"]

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
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The shift mode holds both resets released by case analysis and only
# shifts the chains, so the reset crossing stands in the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin enters only the 2-flop reset synchronizer of its own domain"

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
from   = ["u_ring.u_registers.enable", "u_ring.u_registers.run_length", "u_ring.u_registers.idle_close", "u_ring.u_registers.request_cap"]
reason = "configuration held in the ring registers, read by the core only after the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_snapshot.held_*"]
reason = "counter snapshot held in the core, copied by the ring only after the synchronized request has been acknowledged"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's bumps keep the base's pitch over the derivative's width. Their
# places as supply sources follow the derivative's M9 straps, which its
# floorplan has not fixed yet, so none are named here and the drop check
# cannot pass.
[power]
workload = "test=workload"

# Full-activity SRAM power scaled to the 1.0 GHz clock. Each 64x64 register
# file is taken at the match queue's figure, since both move 64 bits in and
# 64 out a cycle.
[power.macro_mw]
fakeram_256x64     = 2.78
fakeregfile_64x64  = 2.22
fakeregfile_128x64 = 2.22

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"
