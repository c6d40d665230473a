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

A fourth configuration, `node_fetcher_1ghz`, is the 1 GHz grade of the next
stepping: the RTL with both ECOs, built from synthesis as a layout of its own
in the base's outline, pins, macros and grid, with the core clock at 1.0 ns
(specification of the grade, section 16, in the grade's patch in `grade/`).

![Final layout](doc/final.png)

*Final layout of the base, run R15 (commit fb1fa15, release 1.4), which is
the layout of release 1.3's run R14 again: line buffers at both ends, the
eight pending banks and the match queue in one row across the middle, the
merge unit between banks 3 and 4. The spare clusters are shown in
`doc/spares.png`, and the metal revision's changed nets in
`doc/metal_nets.png`.*

## Targets and results

Release 1.4 was built from an empty build folder in a fresh clone of commit
fb1fa15, with an empty HOME, by one `make signoff SIGNOFF_FLAGS=--record`
(runs R15, E15, M15 and G4 of `runs/runs.rst`, record
`runs/release_1_4.rst`), which ended with exit 0 after 228 minutes.
It built all four configurations from synthesis, ran each one's own
floorplan, scan shift, four-state reset, rate, simulator and equivalence
checks, and the sign-off command on each: SIGNOFF PASS on `node_fetcher`
(27 checks passed), `node_fetcher_eco` (28), `node_fetcher_metal` (28)
and `node_fetcher_1ghz` (28). The three 900 MHz revisions read the
figures of release 1.3's runs R14, E14 and M14 again, to the last digit
reported or within its rounding. Then `make signoff
SIGNOFF_FLAGS=--release` ran on the same build, with the clone moved to
commit d1255fb, which adds only records and documents: SIGNOFF PASS with
the release bars on all four (28, 29, 29 and 29 checks passed, the record
check among them), every own check and equivalence run passing again, exit
0 after 207 minutes.

After release 1.4, commit d8fcd56 made the third attempt at the grade's
hold margin at FF: the routed repair pads the line buffers' SRAM write data
5 ps further, where sign-off's extraction reads up to 6.2 ps less hold than
the flow's (runs G5 and G6, `runs/grade_1ghz.rst`). A fresh clone of
d8fcd56 rebuilt all four layouts; the base's, the ECO revision's and the
metal revision's final DEF and GDS equal release 1.4's. The grade's own
checks and `make equiv-1ghz` passed on that build, and `signoff run
--record` on the grade ended with SIGNOFF PASS (28 checks passed,
run G6). Then `signoff run --release` on the grade of the same build, with
the clone at commit 38f4348, which adds only records and documents, ended
with SIGNOFF PASS (29 checks passed, the record check among them). SRAM timing, power and IR
figures rest on the macros' typical-only views and are estimates. Every
figure below is from the sign-off runs of R15, E15, M15 and G6 unless the
row names another run; G4's figures are in `runs/release_1_4.rst`.

| Target | Requirement | Base (R15) | ECO revision (E15) | Metal revision (M15) | 1 GHz grade (G6) | Status |
|---|---|---|---|---|---|---|
| Cell power | `power_mw - macro_power_mw` at most 13.392 mW (release 1.2); the grade at most 15.40 mW | 13.111 mW (clock 2.932, sequential 6.146, combinational 4.034) | 13.201 mW | 13.121 mW | 14.220 mW (clock 3.045, sequential 6.776, combinational 4.399) | met (sign-off goals) |
| Placed cells | at most 48,241 at 900 MHz, 49,786 in the grade, with the spare pool | 47,206, 506 of them spares | 47,415 | 47,206 (the base's cells) | 47,307, 506 spares, and 36,860 decap cells (9,964 um2) placed before routing besides, 4 of them given up in the routed repair | met (sign-off goals) |
| Hold delay cells (release 1.2) | at most 728 in the base | 1,689 (1,537 on `line_data`) | not counted | not counted | no target | missed, listed |
| Metal-only ECO B | no cell added, moved or resized; base layers, clock tree, ports, pins, outline, macros and M8/M9 grid as the base's | n/a | n/a | 0 added, removed, resized or moved; 196 nets rerouted; 1,017 clock nets with the base's wiring | n/a | met (sign-off frozen check and goals) |
| Core clock, setup | 1.111 ns (grade 1.0 ns) at SS, 5% OCV, 33 ps uncertainty; +25 ps kept | WNS +103.1 ps, TNS 0 | WNS +71.3 ps, TNS 0 | WNS +100.9 ps, TNS 0 | WNS +71.1 ps, TNS 0 | met |
| Hold | SS and FF; FF no lower than +1.9 ps | +5.4 ps SS, +1.91 ps FF | +5.4 ps SS, +1.91 ps FF | +5.4 ps SS, +1.91 ps FF | +17.0 ps SS, +3.84 ps FF (G4 of release 1.4: +1.34 ps FF) | met (release 1.4's grade +1.34 ps at FF, under the +1.9 ps kept) |
| Modes | functional, and scan shift at 100 MHz | shift: setup +859.7 ps SS | shift: setup +859.4 ps SS | shift: setup +755.2 ps SS | shift: setup +743.2 ps SS | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | crossings check passes | crossings check passes; bench ring at 10.001 ns reaches all 1,000 phases (`make check-ring-phase`) | met |
| Port budgets | outside 445, 500, 555 ps and 4 ns from the mean clock arrival; port registers within 55 ps (grade 50 ps) of the mean | 43.2 ps | 43.0 ps | 43.1 ps | 42.3 ps | met |
| Pair rate | 1 pair per cycle on a workload of four or more rays per line | 1.000 at workload seeds 1 to 400; 5 pairs lost at 4 of the seeds 1 to 22,000 and 9 in three directed burst cases | the same | the same | the same at 1.0 ns | 400 seeds met; bursts open (listed miss) |
| Outline, pins, layers | 4:1, locked die; sides per interface; M1 to M7 signals, M8 and M9 power | floorplan check passes | frozen to the base | frozen to the base | frozen to the base (ports, pins, pin order, outline); macros and grid as the base's (`make check-grade-floorplan`) | met |
| Starting utilization, SLVT | 46 +- 0.5% after the scan swap; SLVT at most 25% | 46.29%; SLVT 1.38% | 46.29% (the base's); SLVT 1.38% | the base's | 46.34%; SLVT 1.78% | met |
| Static IR drop | at most 3% per rail (grade: SRAM power scaled to 1 GHz) | 2.54% | 2.54% | 2.54% | 2.89% | met |
| Scan | full scan | 24 chains, ring chain 165 with 14 spares; shift simulation passes | ring chain 172 | the base's chains; shift simulation passes | 24 chains, ring chain 172; shift simulation passes | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced) | the same | the same | the same, with the decap in | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | the same | the same | 100% lines and branches; 28 of 30 and 19 of 20 | met |
| Equivalence | each netlist proved equal to its RTL | `make equiv-final` | `make equiv-eco_a`, `make equiv-eco_b` | `make equiv-metal` | `make equiv-1ghz` | met |

The grade closes without an RTL patch: a placed trial read its merge loop at
+106.1 ps at placement, where the ECO revision's layout timed at 1.0 ns
reads -58.2 ps (`runs/grade_1ghz.rst`). The figures of release 1.3 are in
`runs/release_1_3.rst` and of release 1.2 in `runs/release_1_2.rst`. The
spare pool's trials are `runs/spare_pool.rst` and the metal revision's
`runs/metal_revision.rst`.

![Final layout of the 1 GHz grade](doc/final_1ghz.png)

*Final layout of the 1 GHz grade, run G6 (commit d8fcd56, after release 1.4): the
base's outline, pins and macros, with the merge unit packed between banks 3
and 4 and decap in the free sites.*

## Status

Closed: the specification and models, the RTL at full size, the testbench,
the constraints of both modes, the flow from synthesis to GDS, the hand-off
views of the four configurations, the sign-off of all four from one clean
rebuild and their release runs (release 1.4), the spare pool in the base and the grade, the metal revision of
ECO B signed off as a metal-only change, the 1 GHz grade signed off at
1.0 ns from its own synthesis with decap placed before routing and its
hold at FF above +1.9 ps at sign-off since commit d8fcd56, the cell
power and cell count targets of every configuration, and the project's own
checks but the listed rate misses and hold cell count. Each ECO is within 150 added cells and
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
  of R12's 2,912. The base of release 1.3 (run R14) has 1,689, since the hold
  repair also takes RVT delay cells, and 1,537 of them stand between
  `line_data` and the line capture registers, whose 0 ps minimum input delay
  from the mean clock arrival asks 38 to 60 ps at FF at registers up to
  400 um from the clock pin. Earlier attempts reached 1,875 at best
  (`runs/power_recovery.rst`). `make check-hold-cells` fails on it.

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
- Release 1.3 is commit 8d86269 with the make fix of commit 36f1185 (runs
  R14, E14 and M14): a pool of 506 spare cells in the base, hold repair with
  RVT delay cells (1,689 hold cells against 2,462), and ECO B as a metal-only
  change in the metal revision. All three ended with SIGNOFF PASS. `signoff run --release` was not
  run on it, and its clean build was not kept, so release 1.3 has no
  release run.
- Release 1.4 is commit fb1fa15 (runs R15, E15, M15 and G4): the 1 GHz grade
  `node_fetcher_1ghz` as a fourth configuration, with the three 900 MHz
  revisions as in release 1.3. All four ended with SIGNOFF PASS from one
  clean `make signoff`, and `signoff run --release` passed on all four on
  that build (`runs/release_1_4.rst`). Its grade (G4) missed the +1.9 ps
  hold margin at FF with +1.34 ps.
- After release 1.4, commit d8fcd56 closes the grade's hold margin (run G6,
  +3.84 ps at FF, SIGNOFF PASS from a fresh clone with `--record`); the
  900 MHz revisions build to release 1.4's layouts there. The grade of
  that build passed `signoff run --release` too (29 checks passed).

Known weaknesses, listed in `doc/verification.rst`, `doc/design_review.rst`
and the run records:

- Release 1.3 had no release run of its own build; release 1.4's release
  runs cover its revisions. At commit d8fcd56 only the grade had a whole
  sign-off run and a release run; the 900 MHz revisions rest on release
  1.4's runs, since their final DEF and GDS there equal release 1.4's.
- The grade's hold at FF rests on margins in the flow's routed repair: 4 ps
  everywhere and 5 ps more at the line buffers' SRAM write data, where
  sign-off's extraction read up to 6.2 ps less hold than the flow's on run
  G4. The flow's extraction was not brought closer to sign-off's, so a
  layout whose gaps are larger elsewhere could miss again
  (`runs/grade_1ghz.rst`).
- The grade's decap is lifted for the routed repair and put back where its
  sites stay free; the share of half the free sites was not varied.

- Hold at FF is +1.91 ps at sign-off, 0.01 ps above the +1.9 ps kept from
  release 1.1.
- The port registers stand up to 43 ps from the mean clock arrival, against
  the 55 ps bar, since the line capture gates hang 40 ps early on the tree.
- The hold cell count of the base moves by hundreds of cells with small
  changes of placement, since the line capture gates' place on the tree
  decides one, two or three delay cells a line input (`runs/spare_pool.rst`).
- The core spare flops run free on clock leaves rather than behind shut
  spare gates, as design review MR-3 planned: behind a shut gate a flop has
  no clock for the timer, which left the scan inputs after it untimed in
  sign-off's `constrained` check, and sign-off's equivalence undecided on
  four of them. They cost about 0.03 mW of cell power.
- The metal change reroutes each changed net whole, so their old wiring on
  M4 to M7 goes and the frozen check holds only V7 to M9; keeping the old
  wiring of taps that only gain loads would hold M5 to M7 too.
- The metal script repeats ECO B's tap finding from the ECO revision's
  script rather than sharing it.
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
rate scan of 400 workload seeds on all three revisions and the grade, the
grade's ring phase check and the comparison of the two simulators on the
base, the metal tree and the grade, then synthesis,
the layout flow through detailed placement, the floorplan check, equivalence of the placed
netlist with the RTL, the clock tree stage, and the early sign-off run on the
clock tree's database. The early run judges that stage rather than the
placed one, since until the tree stands the core spare flops sit behind their
shut spare gates, which leaves the scan inputs after them untimed. The
same steps then place the 1 GHz grade, check its floorplan, build its clock
tree and run the early sign-off of `node_fetcher_1ghz` on it. A local run in
a fresh clone with an empty HOME passed 21 of 21 steps in about 32 minutes.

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
| `make check-rate` | the workload at seeds 1 to 400 on every revision and the grade |
| `make check-rate-listed` | the listed rate misses (fails today) |
| `make check-hold-cells` | hold delay cells of the final layout against the target of release 1.2 (fails today) |
| `make check-simulators` | every bench run in the simulator and in Verilator, compared |
| `make equiv-synth`, `make equiv-placed`, `make equiv-final`, `make equiv-eco_a`, `make equiv-eco_b`, `make equiv-metal` | equivalence with the RTL |
| `make grade-tree`, `make grade-place`, `make grade-final`, `make grade-gds`, `make grade-handoff`, `make grade-picture` | the 1 GHz grade's tree and layout in `build/ghz` |
| `make grade-report-path-classes` | the grade's worst setup path of each class at placement, after the tree, on global routes and routed |
| `make check-grade-floorplan`, `make check-ring-phase` | the grade's macros, grid and pins against the base's; the ring phases its bench reaches |
| `make equiv-1ghz` | equivalence of the grade's netlist with its RTL |
| `make signoff` | all four configurations from synthesis, their own checks and the sign-off command |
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
| `runs/grade_1ghz.rst`, `runs/ring_phase.rst` | the 1 GHz grade's runs and its bench's ring phases |
| `grade/` | the 1 GHz grade's patch: clock period, bench ring period and the grade's section of the specification |
