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

*Final layout of run R12 (commit cbaa808): line buffers at both ends, the
eight pending banks and the match queue in one row across the middle, the
merge unit between banks 3 and 4.*

## Targets and results

Both revisions were built from an empty build folder in a fresh clone of
commit cbaa808 with `make signoff SIGNOFF_FLAGS=--record` (layout run R12 and
ECO run E12 of `runs/runs.rst`), and their sign-off figures are recorded in
`runs/signoff.csv`. The base ended with SIGNOFF PASS on `node_fetcher` (27
checks passed, 7 not applicable), and the project's floorplan, scan shift,
four-state reset, rate, simulator and equivalence checks passed. The ECO
revision ended with SIGNOFF PASS on `node_fetcher_eco` (28 checks passed, 6
not applicable, the frozen check against the base among them), and its own
floorplan, scan shift, reset, ECO rule, rate, simulator and equivalence
checks passed. `make signoff` ended with exit 0 (`runs/release_1_1.rst`). The
lock check is not applicable in a clone outside the project's folder, and
`signoff lock` passes in it. The commits from cbaa808 to 7e8d359 change
documents, run records and the document part of the second ECO patch, and no
RTL, testbench, constraint, flow or tool file. Later commits work towards
release 1.2 (section Status): they change the clock tree stage of the flow
and add a proof and targets, and the figures in this table stay those of R12
and E12 until the rebuild of release 1.2 passes. SRAM timing, power and IR figures rest on the
macros' typical-only views and are estimates.

| Target | Requirement | Base (R12) | ECO revision (E12) | Status |
|---|---|---|---|---|
| Core clock, setup | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | WNS +74.5 ps, TNS 0 | WNS +64.3 ps, TNS 0 | met |
| Hold | SS and FF, 8 ps uncertainty | +16.3 ps SS, +1.9 ps FF | +16.3 ps SS, +1.8 ps FF | met |
| Modes | functional, and scan shift at 100 MHz | shift: setup +857.4 ps SS, hold +1.9 ps FF | shift: setup +858.5 ps SS, hold +1.8 ps FF | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | met |
| Port budgets | 445, 500, 555 ps and 4 ns from the mean clock arrival | in the slack above; port registers within 18.7 ps of the mean | port registers within 18.7 ps of the mean | met |
| Pair rate | 1 pair per cycle on a workload of four or more rays per line | 1.000 at workload seeds 1 to 400; 5 pairs lost at 4 of the seeds 1 to 22,000 and 9 in three directed burst cases | the same | 400 seeds met; bursts open (listed miss) |
| Cells | about 48,000 placed | 41,030 synthesis, 48,242 final at `RUN_LENGTH` 19 | 48,451 final | met |
| Outline | 4:1, long edges north and south; die area locked | die 429.84 x 109.08 um, 46,887 um2, 3.94:1 | unchanged | met |
| Utilization | 46% at the start | 46.3% after the scan swap, 48.4% final | 48.5% final | met |
| Vt mix | SLVT at most 25% of cells | 1,245 of 48,242, 2.58% | 1,247 of 48,451, 2.57% | met |
| Pins | sides per interface | floorplan check passes | pins, order and outline frozen to the base | met |
| Layers | M1 to M7 signals, M8 and M9 power | routing and floorplan checks pass | the same | met |
| Static IR drop | at most 3% per rail | 2.55% at 88.6 mW | 2.55% at 88.7 mW | met |
| Scan and clock gating | full scan, clock gating throughout | 24 chains, longest 775; shift simulation passes | chains 13, 17 and 23 at 777, 782 and 158; shift simulation passes | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced; the kit has no LVS deck) | 0 DRC violations, LVS passes (traced) | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | met |
| Equivalence | each netlist proved equal to its RTL | final netlist proved equal to the RTL (`make equiv-final`, two jobs) | netlists after ECO A and after ECO B proved equal to their patched RTL (`make equiv-eco_a`, `make equiv-eco_b`) | met |
| ECO change rules | 150 cells and 500 moved instances per ECO; macros, pins, grid and clock tree unchanged | n/a | ECO A 105 cells, ECO B 104, 0 moved; ECO rule check passes | met |

Hold at FF ends just above the flow's 2 ps margin, since the routed hold
repair pads only the ends under it (`runs/clock_tree_hold.rst`).

## Status

Closed: the specification and models, the RTL at full size, the testbench,
the constraints of both modes, the flow from synthesis to GDS, the hand-off
views of both revisions, the sign-off of both revisions from one clean
rebuild, and the project's own checks but the listed rate misses. Each ECO is within 150 added cells and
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
  of R12's 2,912. The flow of release 1.2 has 2,462 in its trial run C7,
  1,814 of them between `line_data` and the line capture registers, whose
  0 ps minimum input delay from the mean clock arrival asks 38 to 60 ps at FF
  at registers up to 400 um from the clock pin. Six attempts reached 1,875 at
  best (`runs/power_recovery.rst`). `make check-hold-cells` fails on it.

Release 1.2 is in progress: the clock tree without gate copies, with each
gate placed among its registers, took the workload's cell power from
14.880 mW (R12) to 13.129 mW in trial C7, 11.8% lower, against the target of
10% (`runs/power_baseline.rst`, `runs/power_recovery.rst`). It is not yet
signed off.

Releases:

- Release 1.0 is commit 95fc59e (runs R11 and E11), with five staging
  registers and `RUN_LENGTH` 22, and it stays buildable from that commit.
- Release 1.1 is commit cbaa808 (runs R12 and E12): `signoff run --release`
  passed on the base (node_fetcher, 28 checks passed) and on the ECO revision
  (node_fetcher_eco, 29 checks passed), both on the clean build of that
  commit. The listed rate misses above stay open in the project's own checks.

Known weaknesses, listed in `doc/verification.rst`, `doc/design_review.rst`
and the run records:

- Hold at FF has about 2 ps of margin at sign-off in both revisions.
- Three mutants survive: bit 29 of the pair counter, which a by-hand test
  with a deposit catches but the sign-off bench cannot run; the ring node's
  target flag reset value, which changes no port in simulation; and the
  collect buffer's last entry with its occupied term stuck at 1, which is
  proved unreachable (`make model-collect-end`, `runs/collect_buffer_mutant.rst`).
- The static IR drop, 2.55%, is the figure nearest its limit.

## Build and test

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, applies the ECO patches and runs
the revision's design and bench checks, the rate scan of 400 workload seeds
on both revisions and the comparison of the two simulators, then synthesis,
the layout flow through detailed placement, the floorplan check, equivalence of the placed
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
| `make check-rate` | the workload at seeds 1 to 400 on both revisions |
| `make check-rate-listed` | the listed rate misses (fails today) |
| `make check-simulators` | every bench run in the simulator and in Verilator, compared |
| `make equiv-synth`, `make equiv-placed`, `make equiv-final`, `make equiv-eco_a`, `make equiv-eco_b` | equivalence with the RTL |
| `make signoff` | both revisions from synthesis, their own checks and the sign-off command |
| `make model` | throughput model, its rate scan and the Murphi models (outside CI; needs Debian's rumur) |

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
