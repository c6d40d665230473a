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

The block is built as the base, with 506 spare cells, as the ECO revision
`node_fetcher_eco` (ECO A and ECO B), as the metal revision
`node_fetcher_metal` (ECO B in metal and via layers alone) and as the 1 GHz
grade `node_fetcher_1ghz` of the next stepping. A fifth configuration, the
two-port derivative `node_fetcher_2p`, has its line buffer in sixteen
two-port register files and an outline of its own; its RTL and function
checks stand, and its layout is not built yet. `doc/release_notes.rst`
describes each and holds the releases, the open items and the known
weaknesses.

![Final layout](doc/final.png)

*Final layout of the base, run R15 (commit fb1fa15, release 1.4).*

## Targets and results

Release 1.4 is commit fb1fa15, signed off by runs R15, E15, M15 and G4
(`runs/release_1_4.rst`, which also gives G4's figures). The grade's figures
below are from run G6 at commit d8fcd56, after release 1.4, and a row that
names another run takes its figure from that run. The derivative's figures
are from its RTL at commit c24d41c (`make check-two-port-rtl` and the
sign-off command's lock, design and bench checks), and "not built" marks a
target that needs its layout. The status column covers the four released
configurations. SRAM timing, power and IR figures rest on the
macros' typical-only views and are estimates.

| Target | Requirement | Base (R15) | ECO revision (E15) | Metal revision (M15) | 1 GHz grade (G6) | Two-port derivative (RTL) | Status |
|---|---|---|---|---|---|---|---|
| Cell power | `power_mw - macro_power_mw` at most 13.392 mW (release 1.2); the grade and the derivative at most 15.40 mW | 13.111 mW (clock 2.932, sequential 6.146, combinational 4.034) | 13.201 mW | 13.121 mW | 14.220 mW (clock 3.045, sequential 6.776, combinational 4.399) | not built | met (sign-off goals) |
| Placed cells | at most 48,241 at 900 MHz, 49,786 in the grade and the derivative, with the spare pool | 47,206, 506 of them spares | 47,415 | 47,206 (the base's cells) | 47,307, 506 spares, and 36,860 decap cells (9,964 um2) placed before routing besides, 4 of them given up in the routed repair | not built; synthesis gives 41,511 cells at `RUN_LENGTH` 30 | met (sign-off goals) |
| Hold delay cells (release 1.2) | at most 728 in the base | 1,689 (1,537 on `line_data`) | not counted | not counted | no target | no target | missed, listed |
| Metal-only ECO B | no cell added, moved or resized; base layers, clock tree, ports, pins, outline, macros and M8/M9 grid as the base's | n/a | n/a | 0 added, removed, resized or moved; 196 nets rerouted; 1,017 clock nets with the base's wiring | n/a | n/a | met (sign-off frozen check and goals) |
| Core clock, setup | 1.111 ns (grade 1.0 ns) at SS, 5% OCV, 33 ps uncertainty; +25 ps kept | WNS +103.1 ps, TNS 0 | WNS +71.3 ps, TNS 0 | WNS +100.9 ps, TNS 0 | WNS +71.1 ps, TNS 0 | not built | met |
| Hold | SS and FF; FF no lower than +1.9 ps | +5.4 ps SS, +1.91 ps FF | +5.4 ps SS, +1.91 ps FF | +5.4 ps SS, +1.91 ps FF | +17.0 ps SS, +3.84 ps FF (G4 of release 1.4: +1.34 ps FF) | not built | met (release 1.4's grade +1.34 ps at FF, under the +1.9 ps kept) |
| Modes | functional, and scan shift at 100 MHz | shift: setup +859.7 ps SS | shift: setup +859.4 ps SS | shift: setup +755.2 ps SS | shift: setup +743.2 ps SS | not built | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | crossings check passes | crossings check passes; bench ring at 10.001 ns reaches all 1,000 phases (`make check-ring-phase`) | bench ring at 10.001 ns reaches all 1,000 phases; crossings not run | met |
| Port budgets | outside 445, 500, 555 ps and 4 ns from the mean clock arrival; port registers within 55 ps (grade 50 ps) of the mean | 43.2 ps | 43.0 ps | 43.1 ps | 42.3 ps | not built | met |
| Pair rate | 1 pair per cycle on a workload of four or more rays per line | 1.000 at workload seeds 1 to 400; 5 pairs lost at 4 of the seeds 1 to 22,000 and 9 in three directed burst cases | the same | the same | the same at 1.0 ns | 1.000 at seeds 1 to 400; no pair lost at the 4 listed seeds and in the 3 burst cases; order runs 1.000 | 400 seeds met; bursts open (listed miss) |
| Outline, pins, layers | 4:1, locked die; sides per interface; M1 to M7 signals, M8 and M9 power | floorplan check passes | frozen to the base | frozen to the base | frozen to the base (ports, pins, pin order, outline); macros and grid as the base's (`make check-grade-floorplan`) | not built | met |
| Starting utilization, SLVT | 46 +- 0.5% after the scan swap; SLVT at most 25% | 46.29%; SLVT 1.38% | 46.29% (the base's); SLVT 1.38% | the base's | 46.34%; SLVT 1.78% | not built | met |
| Static IR drop | at most 3% per rail (grade: SRAM power scaled to 1 GHz) | 2.54% | 2.54% | 2.54% | 2.89% | not built | met |
| Scan | full scan | 24 chains, ring chain 165 with 14 spares; shift simulation passes | ring chain 172 | the base's chains; shift simulation passes | 24 chains, ring chain 172; shift simulation passes | not built | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced) | the same | the same | the same, with the decap in | not built | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | the same | the same | 100% lines and branches; 28 of 30 and 19 of 20 | not run | met |
| Equivalence | each netlist proved equal to its RTL | `make equiv-final` | `make equiv-eco_a`, `make equiv-eco_b` | `make equiv-metal` | `make equiv-1ghz` | not built | met |

## Status

Closed:

- the specification, models, RTL, testbench, constraints and the flow from synthesis to GDS
- the sign-off and hand-off views of all four configurations from one clean rebuild, with their release runs (release 1.4)
- the grade's hold margin at FF, since commit d8fcd56 (run G6)
- every target and own check of the four released configurations but the first two open items
- the two-port derivative's RTL (commit c24d41c): its staging depth set with the throughput model (runs S1 and S2), its Murphi model, and no pair lost at the workload seeds, the listed seeds and the burst cases

Open, and listed in `signoff/pending`, with the detail in section 4 of
`doc/release_notes.rst`:

- `rate_bursts`: in the four released configurations a burst of returned lines behind a late line holds the line buffer's single port, so pairs are lost at 4 of the seeds 1 to 22,000 and in three directed cases (`make check-rate-listed` fails).
- `hold_cells`: the base has 1,689 hold delay cells against the 728 of release 1.2 (`make check-hold-cells` fails).
- `two_port_layout`: the derivative's floorplan, power grid, layout, hand-off views and sign-off run are not made, so release 1.5 is not reached.

## Build and test

The test command is `bash .ci/run`. After the tools check and the patched
trees, it runs four groups side by side: the base from synthesis to its
clock tree and early sign-off run, the same for the grade, the sign-off
command's function checks of all five configurations, and the simulator
runs, the two-port derivative's own RTL checks among them. The derivative
has no floorplan yet, so its flow, floorplan check and early sign-off run
are not in CI. Each step logs to `build/ci/NAME.log`. A local run in a fresh clone of commit c8548ca with an empty HOME passed
24 of 24 steps in 10 min 26 s, with a model run of eight jobs loading the
machine at the same time.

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
| `make two-port-tree`, `make build/2p/synth/node_fetcher.v` | the two-port derivative's tree and netlist in `build/2p` |
| `make check-two-port-rtl` | the derivative's reset, rate, listed rate, simulator, ring phase and line collision checks on its RTL |
| `make check-line-collision-rtl`, `make check-regfile-model` | line n returned 0 to 4 cycles before the last pair of line n-1, on `CHECK_RTL`; the register file model alone |
| `make signoff` | all four configurations from synthesis, their own checks and the sign-off command |
| `make model` | throughput model, its rate scan, the two-port sizing, the Murphi models and the collect buffer proofs (outside CI; needs Debian's rumur and SymbiYosys) |
| `make model-collect-end` | proof that the collect buffer's last entry never stays open, and its counterexample when the run length is widened |

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, GNU patch, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

The other documents are in `doc/`, and `runs/runs.rst` lists the run records.
