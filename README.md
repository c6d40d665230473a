<!-- ======================================================================== -->
<!-- README.md : node fetcher block, status and how to build                  -->
<!-- ======================================================================== -->

# Floatstone-NF node fetcher

`node_fetcher` is the ray-stream node fetcher of a GPU ray-tracing unit. It
sorts incoming rays by node line address into runs, merges eight pending
banks to issue the lowest address every cycle, fetches each node line once
from the node L1 cache over a credited 1,024-bit port, and streams every ray
with its node line to the intersection units at one pair per cycle. It is one
flat block in ASAP7 at 900 MHz, with 13 SRAM macros in a 4:1 outline between
the traversal scheduler (north) and the node L1 (south). An 8-bit control
ring on its own 100 MHz clock carries the enables, run length and event
counters.

Two revisions are delivered. The base is built from the frozen RTL. The ECO
revision adds a rotating tie priority to the merge unit (ECO A) and a
ring-programmable cap on open node requests (ECO B), each as a script on the
base's routed database with its RTL and model as a patch in `eco/`. The
testbench and the documents of both ECOs come with the second patch, since
the bench's runs cover both.

![Final layout](doc/final.png)

*Final layout of run R11 (commit 95fc59e): line buffers at both ends, the
eight pending banks and the match queue in one row across the middle, the
merge unit between banks 3 and 4.*

## Targets and results

The figures in this section are those of release 1.0 (commit 95fc59e). Later
commits change the RTL (freeze 2 at commit a9a0399: six staging registers
per line quarter and `RUN_LENGTH` 19), the testbench, the equivalence jobs
after the clock tree and the documents. Their rebuild is not yet recorded
here.

Both revisions were built from an empty build folder in a fresh clone of
commit 95fc59e with `make signoff SIGNOFF_FLAGS=--record` (layout run R11
and ECO run E11 of `runs/runs.rst`), and their sign-off figures are recorded
in `runs/signoff.csv`. The base ended with SIGNOFF PASS (27 checks passed, 7
not applicable), and the project's floorplan, scan shift and four-state
reset checks passed. The ECO revision ended with SIGNOFF PASS on
`node_fetcher_eco` (28 checks passed, 6 not applicable, the frozen check
against the base among them), and its own floorplan, scan shift, reset and
ECO rule checks passed. The lock check is not applicable in a clone outside
the project's folder, and `signoff lock` passes in it. Later commits add
documents, run records and a report script, and change no input of the
build. SRAM timing, power and IR figures rest on the macros' typical-only
views and are estimates.

| Target | Requirement | Base (R11) | ECO revision (E11) | Status |
|---|---|---|---|---|
| Core clock, setup | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | WNS +105.7 ps, TNS 0 | WNS +100.2 ps, TNS 0 | met |
| Hold | SS and FF, 8 ps uncertainty | +12.7 ps SS, +2.0 ps FF | +12.5 ps SS, +2.0 ps FF | met |
| Modes | functional, and scan shift at 100 MHz | shift: setup +850.9 ps SS, hold +2.0 ps FF | shift: setup +849.4 ps SS, hold +2.0 ps FF | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | met |
| Port budgets | 445, 500, 555 ps and 4 ns from the mean clock arrival | in the slack above; port registers within 26.3 ps of the mean | port registers within 26.4 ps of the mean | met |
| Pair rate | 1 pair per cycle on the workload | 1.000 at nine seeds; 0.99976 at seeds 76 and 139 | 1.000 at nine seeds at the default cap | open (listed miss) |
| Cells | about 48,000 placed | 41,452 synthesis, 47,789 final at `RUN_LENGTH` 22 | 48,000 final | met |
| Outline | 4:1, long edges north and south; die area locked | die 429.84 x 109.08 um, 46,887 um2, 3.94:1 | unchanged | met |
| Utilization | 46% at the start | 46.1% after the scan swap, 48.1% final | 48.1% final | met |
| Vt mix | SLVT at most 25% of cells | 1,066 of 47,789, 2.23% | 1,075 of 48,000, 2.24% | met |
| Pins | sides per interface | floorplan check passes | pins, order and outline frozen to the base | met |
| Layers | M1 to M7 signals, M8 and M9 power | routing and floorplan checks pass | the same | met |
| Static IR drop | at most 3% per rail | 2.55% at 88.3 mW | 2.55% at 88.4 mW | met |
| Scan and clock gating | full scan, clock gating throughout | 24 chains, longest 764; shift simulation passes | chains 12, 18 and 23 at 766, 770 and 158; shift simulation passes | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced; the kit has no LVS deck) | 0 DRC violations, LVS passes (traced) | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 20 of 20 | 100% lines and branches; 28 of 30 and 20 of 20 | met |
| ECO change rules | 150 cells and 500 moved instances per ECO; macros, pins, grid and clock tree unchanged | n/a | ECO A 107 cells, ECO B 104, 0 moved; ECO rule check passes | met |

Hold at FF ends just above the flow's 2 ps margin, since the routed hold
repair now pads only the ends under it; run R9 had added 1,597 delay cells
after routing and R11 adds 1 (`runs/clock_tree_hold.rst`). The cell count
moved from 49,701 (R9) to 47,789.

## Status

Closed: the specification and models, the RTL at full size, the testbench,
the constraints of both modes, the flow from synthesis to GDS, the hand-off
views of both revisions, and the sign-off of both revisions from one clean
rebuild. Each ECO is within 150 added cells and 500 moved instances, with
the clock tree, grid, pins and macros unchanged. The RTL is frozen as of
commit 4ffa454, with the outline above, which the flow now holds as fixed
numbers. A later RTL change needs a reason from a report, a review row or a
failing test, named in its commit.

Open, and listed in `signoff/pending`:

- `rate_seeds`: at seeds 76 and 139 the workload loses one pair in about
  4,160 in the stated steady state (0.99976). A burst of 12 returned lines in
  14 cycles keeps the line buffer's single port writing while the staging
  registers of one- and two-ray lines run dry. `make check-rate` fails on it.
- `eco_equivalence`: the equivalence tool ends INCONCLUSIVE on the netlist
  after each ECO, as it does on the base's final netlist, because it pairs
  none of the registers behind the cloned clock gates. The revision's
  equivalence rests on the sign-off command's equiv and rtl checks, which
  pass. `make signoff` therefore ends non-zero at `make equiv-eco_a`, after
  both sign-off runs (INCONCLUSIVE in the clean run on 95fc59e).

Release 1.0 is commit 95fc59e (runs R11 and E11): `signoff run --release`
passed on the base (node_fetcher, 28 checks passed) and on the ECO revision
(node_fetcher_eco, 29 checks passed), both on that clean build. The two
items above stay open in the project's own checks.

Known weaknesses, listed in `doc/verification.rst`, `doc/design_review.rst`
and the run records:

- Hold at FF has about 2 ps of margin at sign-off in both revisions.
- Two mutants survive: bit 29 of the pair counter, which a by-hand test with
  a deposit catches but the sign-off bench cannot run, and the ring node's
  target flag reset value, which changes no port in simulation.
- The simulator and Verilator disagree on the ring reset run in test mode.
- The static IR drop at the match queue, 2.55%, is the figure nearest its
  limit.

## Build and test

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, applies the ECO patches and runs
the revision's design and bench checks, then synthesis, the layout flow
through detailed placement, the floorplan check, equivalence of the placed
netlist with the RTL, and the early sign-off run on the placed layout.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` |
| `make place`, `make route`, `make gds` | layout stages in `build/layout`, each with its database |
| `make handoff` | abstract, netlist, Liberty and SPEF of both corners, and the SDC of both modes in `build/handoff` |
| `make eco`, `make eco-gds`, `make eco-handoff` | the ECO revision in `build/eco/layout` and `build/eco/handoff` |
| `make picture` | pictures of the placed and the final layout |
| `make check-floorplan`, `make check-final` | floorplan and scan targets of the placed or final layout |
| `make check-scan`, `make check-reset` | scan shift through every chain, four-state reset check |
| `make check-rate` | the workload at the seeds listed as a miss |
| `make equiv-synth`, `make equiv-placed`, `make equiv-eco_a`, `make equiv-eco_b` | equivalence with the RTL |
| `make signoff` | both revisions from synthesis, their own checks and the sign-off command |
| `make model` | throughput model and Murphi models (outside CI; needs Debian's rumur) |

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, GNU patch, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: units, memories, sizes, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, ring registers, ordering rules, resets |
| `doc/models.rst` | throughput and protocol models and their results |
| `doc/verification.rst` | testbench runs, coverage, mutants and own checks |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/integration.rst` | notes for chip integration |
| `runs/runs.rst` | table of layout runs and their records |
| `eco/` | the two ECO patches and the cells between each ECO's taps |
