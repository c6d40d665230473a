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

Three revisions are delivered. The base is built from the frozen RTL and
holds a pool of 506 spare cells. The ECO revision adds a rotating tie
priority to the merge unit (ECO A) and a ring-programmable cap on open node
requests (ECO B), each as a script on the base's routed database with its RTL
and model as a patch in `eco/`. The metal revision, `node_fetcher_metal`,
carries ECO B alone as a change of metal and via layers on the base's routed
database, wired into the spare cells (specification, section 15). The
testbench and the documents of ECO B come with its patch, which applies to
the base and, after ECO A, to the ECO revision.

![Final layout](doc/final.png)

*Final layout of run R13 (commit b18000a, release 1.2): line buffers at both
ends, the eight pending banks and the match queue in one row across the
middle, the merge unit between banks 3 and 4.*

## Targets and results

Both revisions of release 1.2 were built from an empty build folder in a
fresh clone of commit b18000a with `make signoff SIGNOFF_FLAGS=--record`
(layout run R13 and ECO run E13 of `runs/runs.rst`), and their sign-off
figures are recorded in `runs/signoff.csv`. The base ended with SIGNOFF PASS
on `node_fetcher` (27 checks passed, 7 not applicable), and the project's
floorplan, scan shift, four-state reset, rate, simulator and equivalence
checks passed. The ECO revision ended with SIGNOFF PASS on
`node_fetcher_eco` (28 checks passed, 6 not applicable, the frozen check
against the base among them), and its own floorplan, scan shift, reset, ECO
rule, rate, simulator and equivalence checks passed. `make signoff` ended
with exit 0 after 64 minutes, and `signoff run --release` then passed on
both (`runs/release_1_2.rst`). The lock check is not applicable in a clone
outside the project's folder, and `signoff lock` passes in it. Commits after
b18000a change documents, run records, the layout picture and the formal
proof's reading of the clock gate model, and no RTL, testbench, constraint,
flow or tool file. SRAM timing, power and IR figures rest on the macros'
typical-only views and are estimates. Every figure below is from the
sign-off runs of R13 and E13 unless the row names another run; R12 is the
clean build of release 1.1 (commit cbaa808).

| Target | Requirement | Base (R13) | ECO revision (E13) | Status |
|---|---|---|---|---|
| Cell power (release 1.2) | `power_mw - macro_power_mw` on the workload at least 10% below R12's 14.880 mW, so 13.392 mW or less | 13.129 mW, 11.8% below (clock 2.886, sequential 6.116, combinational 4.128) | 13.220 mW | met (sign-off goal) |
| Hold delay cells (release 1.2) | at most 728, a quarter of R12's 2,912 | 2,462 (1,814 on `line_data`); best attempt 1,875 (trial C5) | not counted | missed, listed |
| Placed cells (release 1.2) | fewer than R12's 48,242 | 47,332 | 47,541 | met (sign-off goal) |
| Core clock, setup | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty; +25 ps kept for ECOs | WNS +110.0 ps, TNS 0 | WNS +66.2 ps, TNS 0 | met |
| Hold | SS and FF, 8 ps uncertainty; FF no lower than R12's +1.9 ps | +9.2 ps SS, +2.2 ps FF | +9.6 ps SS, +2.2 ps FF | met |
| Modes | functional, and scan shift at 100 MHz | shift: setup +855.9 ps SS, hold +2.2 ps FF | shift: setup +857.6 ps SS, hold +2.2 ps FF | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | met |
| Port budgets | 445, 500, 555 ps and 4 ns from the mean clock arrival | in the slack above; port registers within 49.0 ps of the mean (bar 55 ps) | port registers within 48.9 ps of the mean | met |
| Pair rate | 1 pair per cycle on a workload of four or more rays per line | 1.000 at workload seeds 1 to 400; 5 pairs lost at 4 of the seeds 1 to 22,000 and 9 in three directed burst cases | the same | 400 seeds met; bursts open (listed miss) |
| Cells | about 48,000 placed | 41,030 synthesis, 47,332 final at `RUN_LENGTH` 19 | 47,541 final | met |
| Outline | 4:1, long edges north and south; die area locked | die 429.84 x 109.08 um, 46,887 um2, 3.94:1 | unchanged | met |
| Utilization | 46% at the start | 46.3% after the scan swap, 47.9% final | 47.9% final | met |
| Vt mix | SLVT at most 25% of cells | 649 of 47,332, 1.37% | not counted | met |
| Pins | sides per interface | floorplan check passes | pins, order and outline frozen to the base | met |
| Layers | M1 to M7 signals, M8 and M9 power | routing and floorplan checks pass | the same | met |
| Static IR drop | at most 3% per rail | 2.54% at 86.9 mW | 2.54% at 87.0 mW | met |
| Scan and clock gating | full scan, clock gating throughout | 24 chains, longest 775; shift simulation passes | chains 13, 17 and 23 at 777, 782 and 158; shift simulation passes | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced; the kit has no LVS deck) | 0 DRC violations, LVS passes (traced) | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | met |
| Equivalence | each netlist proved equal to its RTL | final netlist proved equal to the RTL (`make equiv-final`) | netlists after ECO A and after ECO B proved equal to their patched RTL (`make equiv-eco_a`, `make equiv-eco_b`) | met |
| ECO change rules | 150 cells and 500 moved instances per ECO; macros, pins, grid and clock tree unchanged | n/a | ECO A 105 cells, ECO B 104, 0 moved; ECO rule check passes | met |

Hold at FF ends just above the flow's 2 ps margin, since the routed hold
repair pads only the ends under it (`runs/clock_tree_hold.rst`). The baseline
of release 1.2 is `runs/power_baseline.rst` and its attempts are
`runs/power_recovery.rst`.

## Status

Release 1.3 (spare pool and metal revision) is in progress. Its flow is
commit 8d86269 and later; the figures of its trials are in
`runs/spare_pool.rst` (trials S1 to S11) and `runs/metal_revision.rst`
(trials M1 to M6). On trial S11 the base reads 47,206 placed cells with the
pool (1,689 hold delay cells), setup +89.1 ps at SS and hold +2.4 ps at FF in
the flow's report, and the sign-off command's equivalence and `constrained`
checks pass. On trial M6 the metal revision's frozen check passes against the
base with `base_layers` and `clock_tree`, the cap path reads +239.0 ps at SS
after routing, all 1,017 clock nets keep their wiring, and its netlist is
proved equal to its RTL by the sign-off command and by `make equiv-metal`.
The clean rebuild of all three revisions with `make signoff` had not ended
when this was written; until it has, the figures of release 1.2 below stand
for the base and the ECO revision.

Closed: the specification and models, the RTL at full size, the testbench,
the constraints of both modes, the flow from synthesis to GDS, the hand-off
views of both revisions, the sign-off of both revisions from one clean
rebuild, the cell power and cell count targets of release 1.2, and the
project's own checks but the listed rate misses and hold cell count. Each ECO is within 150 added cells and
500 moved instances, with the clock tree, grid, pins and macros unchanged.
The RTL was first frozen as of commit 4ffa454 (`RUN_LENGTH` 22, five staging
registers per line quarter). It was frozen again as of commit a9a0399, whose
sixth staging register removed the pair lost at workload seeds 76 and 139,
with `RUN_LENGTH` lowered to 19 to keep the locked outline's starting
utilization (`runs/line_path_rate.rst`, design review V-1).

Open, and listed in `signoff/pending`:

- `rate_bursts`: six staging registers read 1.000 at every workload seed
  from 1 to 400, but a burst of returned lines behind a late line still holds
  the line buffer's single port for writes. The workload loses 5 pairs at 4
  of the seeds 1 to 22,000 (0.99953 at worst), and three directed cases whose
  generations average four rays a line lose 9 (0.997274 after ten one-ray
  lines). No number of staging registers removes it (design review V-4).
  `make check-rate-listed` fails on it.

- `hold_cells`: release 1.2 asks for at most 728 hold delay cells, a quarter
  of R12's 2,912. Release 1.2 (run R13) has 2,462, 1,814 of them between
  `line_data` and the line capture registers, whose
  0 ps minimum input delay from the mean clock arrival asks 38 to 60 ps at FF
  at registers up to 400 um from the clock pin. Six attempts reached 1,875 at
  best (`runs/power_recovery.rst`). `make check-hold-cells` fails on it.

Releases:

- Release 1.0 is commit 95fc59e (runs R11 and E11), with five staging
  registers and `RUN_LENGTH` 22, and it stays buildable from that commit.
- Release 1.1 is commit cbaa808 (runs R12 and E12): `signoff run --release`
  passed on the base (node_fetcher, 28 checks passed) and on the ECO revision
  (node_fetcher_eco, 29 checks passed), both on the clean build of that
  commit. The listed rate misses above stay open in the project's own checks.
- Release 1.2 is commit b18000a (runs R13 and E13): the clock tree without
  gate copies, with each gate placed among its registers, took the
  workload's cell power 11.8% below release 1.1, and `signoff run --release`
  passed on the base (28 checks passed) and on the ECO revision (29 checks
  passed) on the clean build of that commit. The hold cell target of this
  release is missed and listed.

Known weaknesses, listed in `doc/verification.rst`, `doc/design_review.rst`
and the run records:

- Hold at FF has about 2 ps of margin at sign-off in both revisions.
- The port registers stand up to 49 ps from the mean clock arrival, against
  the 55 ps bar, since the line capture gates hang 40 ps early on the tree.
- Three mutants survive: bit 29 of the pair counter, which a by-hand test
  with a deposit catches but the sign-off bench cannot run; the ring node's
  target flag reset value, which changes no port in simulation; and the
  collect buffer's last entry with its occupied term stuck at 1, which is
  proved unreachable (`make model-collect-end`, `runs/collect_buffer_mutant.rst`).
- The static IR drop, 2.54%, is the figure nearest its limit.

## Build and test

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, applies the ECO patches and the
metal revision's patch and runs each revision's design and bench checks, the
rate scan of 400 workload seeds on all three revisions and the comparison of
the two simulators on the base and the metal tree, then synthesis,
the layout flow through detailed placement, the floorplan check, equivalence of the placed
netlist with the RTL, the clock tree stage, and the early sign-off run on the
clock tree's database. The early run judges that stage rather than the
placed one, since until the tree stands the core spare flops sit behind their
shut spare gates, which leaves the scan inputs after them untimed.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` |
| `make place`, `make route`, `make gds` | layout stages in `build/layout`, each with its database |
| `make handoff` | abstract, netlist, Liberty and SPEF of both corners, and the SDC of both modes in `build/handoff` |
| `make eco`, `make eco-gds`, `make eco-handoff` | the ECO revision in `build/eco/layout` and `build/eco/handoff` |
| `make metal`, `make metal-gds`, `make metal-handoff` | the metal revision in `build/metal/layout` and `build/metal/handoff` |
| `make check-clock-wiring` | the metal revision's clock nets against the base's |
| `make spare-pictures` | pictures of the spare clusters and of the metal revision's changed nets |
| `make picture` | pictures of the placed and the final layout |
| `make check-floorplan`, `make check-final` | floorplan and scan targets of the placed or final layout |
| `make check-scan`, `make check-reset` | scan shift through every chain, four-state reset check |
| `make check-rate` | the workload at seeds 1 to 400 on both revisions |
| `make check-rate-listed` | the listed rate misses (fails today) |
| `make check-hold-cells` | hold delay cells of the final layout against the target of release 1.2 (fails today) |
| `make check-simulators` | every bench run in the simulator and in Verilator, compared |
| `make equiv-synth`, `make equiv-placed`, `make equiv-final`, `make equiv-eco_a`, `make equiv-eco_b`, `make equiv-metal` | equivalence with the RTL |
| `make signoff` | all three revisions from synthesis, their own checks and the sign-off command |
| `make model` | throughput model, its rate scan, the Murphi models and the collect buffer proofs (outside CI; needs Debian's rumur and SymbiYosys) |
| `make model-collect-end` | proof that the collect buffer's last entry never stays open, and its counterexample when the run length is widened |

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
| `runs/spare_pool.rst`, `runs/metal_revision.rst` | the spare pool's trials and the metal revision's |
