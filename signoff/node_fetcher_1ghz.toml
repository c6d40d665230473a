# ============================================================================
# node_fetcher_1ghz.toml : sign-off configuration of the 1 GHz grade
# ============================================================================

include = "signoff/node_fetcher_1ghz.limits.toml"
name    = "node_fetcher_1ghz"
design  = "build/ghz/tree/design.json"

# The grade's RTL is the next stepping's, with both ECOs and the grade's own
# patch; its layout is built from its own synthesis.
[files]
synth = "build/ghz/synth/node_fetcher.v"
def   = "build/ghz/layout/final.def"
gds   = "build/ghz/layout/final.gds"

# ----------------------------------------------------------------------------
# The 900 MHz base's slot
# ----------------------------------------------------------------------------
# The grade takes the base's place in the GPU, so its ports, pin shapes, pin
# order and outline are the base's. Macro places and the supply grid are
# judged by the project's own floorplan comparison.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade stands in the base's slot, beside the same neighbours"

# ----------------------------------------------------------------------------
# Goals of the grade (specification, section 16)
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
# The chip's bumps stand over every M9 strap pair of their rail, in two rows
# 54 um apart, so each rail has a bump about every 40 um by 54 um. A bump's
# 16 um pad meets both straps of its pair over 16 um, taken as three points
# 8 um apart on each strap.
[power]
workload = "test=workload"

# Full-activity SRAM power scaled to the 1.0 GHz clock
[power.macro_mw]
fakeram_256x64     = 2.78
fakeram7_64x256    = 4.44
fakeregfile_128x64 = 2.22

[power.sources]
VDD = [
    ["M9", 31.08, 19.0], ["M9", 31.08, 27.0], ["M9", 31.08, 35.0], ["M9", 31.08, 73.0], ["M9", 31.08, 81.0], ["M9", 31.08, 89.0],
    ["M9", 36.08, 19.0], ["M9", 36.08, 27.0], ["M9", 36.08, 35.0], ["M9", 36.08, 73.0], ["M9", 36.08, 81.0], ["M9", 36.08, 89.0],
    ["M9", 71.08, 19.0], ["M9", 71.08, 27.0], ["M9", 71.08, 35.0], ["M9", 71.08, 73.0], ["M9", 71.08, 81.0], ["M9", 71.08, 89.0],
    ["M9", 76.08, 19.0], ["M9", 76.08, 27.0], ["M9", 76.08, 35.0], ["M9", 76.08, 73.0], ["M9", 76.08, 81.0], ["M9", 76.08, 89.0],
    ["M9", 111.08, 19.0], ["M9", 111.08, 27.0], ["M9", 111.08, 35.0], ["M9", 111.08, 73.0], ["M9", 111.08, 81.0], ["M9", 111.08, 89.0],
    ["M9", 116.08, 19.0], ["M9", 116.08, 27.0], ["M9", 116.08, 35.0], ["M9", 116.08, 73.0], ["M9", 116.08, 81.0], ["M9", 116.08, 89.0],
    ["M9", 151.08, 19.0], ["M9", 151.08, 27.0], ["M9", 151.08, 35.0], ["M9", 151.08, 73.0], ["M9", 151.08, 81.0], ["M9", 151.08, 89.0],
    ["M9", 156.08, 19.0], ["M9", 156.08, 27.0], ["M9", 156.08, 35.0], ["M9", 156.08, 73.0], ["M9", 156.08, 81.0], ["M9", 156.08, 89.0],
    ["M9", 191.08, 19.0], ["M9", 191.08, 27.0], ["M9", 191.08, 35.0], ["M9", 191.08, 73.0], ["M9", 191.08, 81.0], ["M9", 191.08, 89.0],
    ["M9", 196.08, 19.0], ["M9", 196.08, 27.0], ["M9", 196.08, 35.0], ["M9", 196.08, 73.0], ["M9", 196.08, 81.0], ["M9", 196.08, 89.0],
    ["M9", 231.08, 19.0], ["M9", 231.08, 27.0], ["M9", 231.08, 35.0], ["M9", 231.08, 73.0], ["M9", 231.08, 81.0], ["M9", 231.08, 89.0],
    ["M9", 236.08, 19.0], ["M9", 236.08, 27.0], ["M9", 236.08, 35.0], ["M9", 236.08, 73.0], ["M9", 236.08, 81.0], ["M9", 236.08, 89.0],
    ["M9", 271.08, 19.0], ["M9", 271.08, 27.0], ["M9", 271.08, 35.0], ["M9", 271.08, 73.0], ["M9", 271.08, 81.0], ["M9", 271.08, 89.0],
    ["M9", 276.08, 19.0], ["M9", 276.08, 27.0], ["M9", 276.08, 35.0], ["M9", 276.08, 73.0], ["M9", 276.08, 81.0], ["M9", 276.08, 89.0],
    ["M9", 311.08, 19.0], ["M9", 311.08, 27.0], ["M9", 311.08, 35.0], ["M9", 311.08, 73.0], ["M9", 311.08, 81.0], ["M9", 311.08, 89.0],
    ["M9", 316.08, 19.0], ["M9", 316.08, 27.0], ["M9", 316.08, 35.0], ["M9", 316.08, 73.0], ["M9", 316.08, 81.0], ["M9", 316.08, 89.0],
    ["M9", 351.08, 19.0], ["M9", 351.08, 27.0], ["M9", 351.08, 35.0], ["M9", 351.08, 73.0], ["M9", 351.08, 81.0], ["M9", 351.08, 89.0],
    ["M9", 356.08, 19.0], ["M9", 356.08, 27.0], ["M9", 356.08, 35.0], ["M9", 356.08, 73.0], ["M9", 356.08, 81.0], ["M9", 356.08, 89.0],
    ["M9", 391.08, 19.0], ["M9", 391.08, 27.0], ["M9", 391.08, 35.0], ["M9", 391.08, 73.0], ["M9", 391.08, 81.0], ["M9", 391.08, 89.0],
    ["M9", 396.08, 19.0], ["M9", 396.08, 27.0], ["M9", 396.08, 35.0], ["M9", 396.08, 73.0], ["M9", 396.08, 81.0], ["M9", 396.08, 89.0],
]
VSS = [
    ["M9", 11.08, 19.0], ["M9", 11.08, 27.0], ["M9", 11.08, 35.0], ["M9", 11.08, 73.0], ["M9", 11.08, 81.0], ["M9", 11.08, 89.0],
    ["M9", 16.08, 19.0], ["M9", 16.08, 27.0], ["M9", 16.08, 35.0], ["M9", 16.08, 73.0], ["M9", 16.08, 81.0], ["M9", 16.08, 89.0],
    ["M9", 51.08, 19.0], ["M9", 51.08, 27.0], ["M9", 51.08, 35.0], ["M9", 51.08, 73.0], ["M9", 51.08, 81.0], ["M9", 51.08, 89.0],
    ["M9", 56.08, 19.0], ["M9", 56.08, 27.0], ["M9", 56.08, 35.0], ["M9", 56.08, 73.0], ["M9", 56.08, 81.0], ["M9", 56.08, 89.0],
    ["M9", 91.08, 19.0], ["M9", 91.08, 27.0], ["M9", 91.08, 35.0], ["M9", 91.08, 73.0], ["M9", 91.08, 81.0], ["M9", 91.08, 89.0],
    ["M9", 96.08, 19.0], ["M9", 96.08, 27.0], ["M9", 96.08, 35.0], ["M9", 96.08, 73.0], ["M9", 96.08, 81.0], ["M9", 96.08, 89.0],
    ["M9", 131.08, 19.0], ["M9", 131.08, 27.0], ["M9", 131.08, 35.0], ["M9", 131.08, 73.0], ["M9", 131.08, 81.0], ["M9", 131.08, 89.0],
    ["M9", 136.08, 19.0], ["M9", 136.08, 27.0], ["M9", 136.08, 35.0], ["M9", 136.08, 73.0], ["M9", 136.08, 81.0], ["M9", 136.08, 89.0],
    ["M9", 171.08, 19.0], ["M9", 171.08, 27.0], ["M9", 171.08, 35.0], ["M9", 171.08, 73.0], ["M9", 171.08, 81.0], ["M9", 171.08, 89.0],
    ["M9", 176.08, 19.0], ["M9", 176.08, 27.0], ["M9", 176.08, 35.0], ["M9", 176.08, 73.0], ["M9", 176.08, 81.0], ["M9", 176.08, 89.0],
    ["M9", 211.08, 19.0], ["M9", 211.08, 27.0], ["M9", 211.08, 35.0], ["M9", 211.08, 73.0], ["M9", 211.08, 81.0], ["M9", 211.08, 89.0],
    ["M9", 216.08, 19.0], ["M9", 216.08, 27.0], ["M9", 216.08, 35.0], ["M9", 216.08, 73.0], ["M9", 216.08, 81.0], ["M9", 216.08, 89.0],
    ["M9", 251.08, 19.0], ["M9", 251.08, 27.0], ["M9", 251.08, 35.0], ["M9", 251.08, 73.0], ["M9", 251.08, 81.0], ["M9", 251.08, 89.0],
    ["M9", 256.08, 19.0], ["M9", 256.08, 27.0], ["M9", 256.08, 35.0], ["M9", 256.08, 73.0], ["M9", 256.08, 81.0], ["M9", 256.08, 89.0],
    ["M9", 291.08, 19.0], ["M9", 291.08, 27.0], ["M9", 291.08, 35.0], ["M9", 291.08, 73.0], ["M9", 291.08, 81.0], ["M9", 291.08, 89.0],
    ["M9", 296.08, 19.0], ["M9", 296.08, 27.0], ["M9", 296.08, 35.0], ["M9", 296.08, 73.0], ["M9", 296.08, 81.0], ["M9", 296.08, 89.0],
    ["M9", 331.08, 19.0], ["M9", 331.08, 27.0], ["M9", 331.08, 35.0], ["M9", 331.08, 73.0], ["M9", 331.08, 81.0], ["M9", 331.08, 89.0],
    ["M9", 336.08, 19.0], ["M9", 336.08, 27.0], ["M9", 336.08, 35.0], ["M9", 336.08, 73.0], ["M9", 336.08, 81.0], ["M9", 336.08, 89.0],
    ["M9", 371.08, 19.0], ["M9", 371.08, 27.0], ["M9", 371.08, 35.0], ["M9", 371.08, 73.0], ["M9", 371.08, 81.0], ["M9", 371.08, 89.0],
    ["M9", 376.08, 19.0], ["M9", 376.08, 27.0], ["M9", 376.08, 35.0], ["M9", 376.08, 73.0], ["M9", 376.08, 81.0], ["M9", 376.08, 89.0],
    ["M9", 411.08, 19.0], ["M9", 411.08, 27.0], ["M9", 411.08, 35.0], ["M9", 411.08, 73.0], ["M9", 411.08, 81.0], ["M9", 411.08, 89.0],
    ["M9", 416.08, 19.0], ["M9", 416.08, 27.0], ["M9", 416.08, 35.0], ["M9", 416.08, 73.0], ["M9", 416.08, 81.0], ["M9", 416.08, 89.0],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"
