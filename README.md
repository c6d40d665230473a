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
checks stand, and its layout is not built. `doc/release_notes.rst`
describes each and holds the releases, the open items and the known
weaknesses.

![Final layout](doc/final.png)

*Final layout of the base, run R16 (commit c7b052c).*

## Targets and results

The figures are those of runs R16, E16, M16 and G7, the layouts of the RTL
with the intake, run former and snapshot mends (commit 1b13531), judged by
one whole sign-off run each with `--record` at commit 333624e
(`runs/intake_mends.rst`), with their own checks run beside them by
`make signoff SIGNOFF_RUN=true` at commit c9226f8 and the ECO equivalence
runs at commit 53ede23. The base and the ECO and metal revisions are the
layouts of commit c7b052c, which the later flow commits leave unchanged;
the grade is that of commit 39fdaf0. The derivative's figures are from its
RTL, and "not built" marks a target that needs its layout. The waiting rays
are the least counts derived and simulated on the RTL of commit c76f329
(`runs/bank_capacity.rst`), which later commits leave unchanged. The status column
covers the four laid-out configurations. SRAM timing, power and IR figures
rest on the macros' typical-only views and are estimates.

| Target | Requirement | Base (R16) | ECO revision (E16) | Metal revision (M16) | 1 GHz grade (G7) | Two-port derivative (RTL) | Status |
|---|---|---|---|---|---|---|---|
| Cell power | `power_mw - macro_power_mw` at most 13.392 mW (release 1.2); the grade and the derivative at most 15.40 mW | 13.105 mW (clock 2.879, sequential 6.141, combinational 4.086) | 13.199 mW | 13.114 mW | 14.487 mW (clock 3.189, sequential 6.840, combinational 4.459) | not built | met (sign-off goals) |
| Placed cells | at most 48,241 at 900 MHz, 49,786 in the grade and the derivative, with the spare pool | 47,734, 506 of them spares | 47,951 (217 added by the ECOs, 0 moved) | 47,734 (the base's cells) | 47,567, 506 spares, and 36,515 decap cells (9,934 um2) placed before routing besides, none given up in the routed repair | not built; synthesis gives 41,511 cells at `RUN_LENGTH` 30 before the mends | met (sign-off goals) |
| Hold delay cells (release 1.2) | at most 728 in the base | 2,076 (1,624 on `line_data`) | not counted | not counted | no target | no target | missed, listed |
| Metal-only ECO B | no cell added, moved or resized; base layers, clock tree, ports, pins, outline, macros and M8/M9 grid as the base's | n/a | n/a | 0 added, removed, resized or moved; 197 nets rerouted; 1,048 clock nets with the base's connections and wiring | n/a | n/a | met (sign-off frozen check and goals) |
| Core clock, setup | 1.111 ns (grade 1.0 ns) at SS, 5% OCV, 33 ps uncertainty; +25 ps kept | WNS +113.8 ps, TNS 0 | WNS +101.4 ps, TNS 0 | WNS +112.2 ps, TNS 0 | WNS +45.6 ps, TNS 0 | not built | met |
| Hold | SS and FF; FF no lower than +1.9 ps | +8.1 ps SS, +3.34 ps FF | +8.1 ps SS, +2.67 ps FF | +8.1 ps SS, +2.74 ps FF | +6.2 ps SS, +3.29 ps FF | not built | met |
| Modes | functional, and scan shift at 100 MHz | shift: setup +892.1 ps SS | shift: setup +892.9 ps SS | shift: setup +750.4 ps SS | shift: setup +781.6 ps SS | not built | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | crossings check passes | crossings check passes | crossings check passes; bench ring at 10.001 ns reaches all 1,000 phases (`make check-ring-phase`) | bench ring at 10.001 ns reaches all 1,000 phases; crossings not run | met |
| Port budgets | outside 445, 500, 555 ps and 4 ns from the mean clock arrival; port registers within 55 ps (grade 50 ps) of the mean | 46.7 ps | 46.8 ps | 46.7 ps | 33.6 ps | not built | met |
| Pair rate | 1 pair per cycle on a workload of four or more rays per line | 1.000 at workload seeds 1 to 400; 5 pairs lost at 4 of the seeds 1 to 22,000, 9 in three directed burst cases, and 137 in four cases of generations that open with 35 one-ray lines | the same | the same | the same at 1.0 ns | 1.000 at seeds 1 to 400; no pair lost at the 4 listed seeds and in the 3 burst cases; 2 lost in the one-ray line cases | 400 seeds met; bursts and one-ray lines open (listed misses) |
| Waiting rays | eight pending banks, 2,048 waiting rays | at least 781 rays (41 x `RUN_LENGTH` + 2) taken with the pair output stalled from an empty fetcher | at least 781 | at least 781 | at least 781 | at least 1,232 | missed, listed |
| Outline, pins, layers | 4:1, locked die; sides per interface; M1 to M7 signals, M8 and M9 power | floorplan check passes | frozen to the base | frozen to the base | frozen to the base (ports, pins, pin order, outline); macros and grid as the base's (`make check-grade-floorplan`) | not built | met |
| Starting utilization, SLVT | 46 +- 0.5% after the scan swap; SLVT at most 25% | 46.33%; SLVT 1.66% | the base's; SLVT 1.72% | the base's | 46.36%; SLVT 1.82% | not built | met |
| Static IR drop | at most 3% per rail (grade: SRAM power scaled to 1 GHz) | 2.54% | 2.55% | 2.55% | 2.92% | not built | met |
| Scan, clock gating | full scan and clock gating throughout | 24 chains, ring chain 165 with 14 spares; shift simulation passes; 93 clock gates, and 2,336 flops clocked in every cycle (2.80 mW in run R12; specification, section 10) | ring chain 172 | the base's chains; shift simulation passes | 24 chains, ring chain 172; shift simulation passes | not built | met, with the clocked-every-cycle groups of the specification, section 10 |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced) | the same | the same | the same, with the decap in | not built | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | the same | the same | 100% lines and branches; 28 of 30 and 19 of 20 | not run | met |
| Equivalence | each netlist proved equal to its RTL | `make equiv-final` | `make equiv-eco_a`, `make equiv-eco_b`, with the ECO tree's own synthesis hints | `make equiv-metal` | `make equiv-1ghz` | not built | met |

## Status

Closed:

- the specification, models, RTL, testbench, constraints and the flow from synthesis to GDS
- the three mends of the intake's idle close, the run former's run length and the snapshot's outstanding count (commit 1b13531), each with a testbench test that fails before it, in all five configurations
- the layouts of the mended RTL in all four laid-out configurations, each with SIGNOFF PASS from a whole sign-off run (runs R16, E16, M16, G7)
- every target and own check of the four laid-out configurations but the open items below
- the two-port derivative's RTL: its staging depth set with the throughput model (runs S1 and S2), its Murphi model, and no pair lost at the workload seeds, the listed seeds and the burst cases

No release run (`--release`) was made on these layouts; release 1.4 (commit
fb1fa15) is the last release, on the RTL before the mends. Every ECO and
metal script still runs on the new base, so none is left out of the build.

Open, and listed in `signoff/pending`, with the detail in section 4 of
`doc/release_notes.rst`:

- `rate_bursts`: in the four laid-out configurations a burst of returned lines behind a late line holds the line buffer's single port, so pairs are lost at 4 of the seeds 1 to 22,000 and in three directed cases, up to 8 in one generation at `RUN_LENGTH` 20 to 48 (`make check-rate-listed` fails).
- `rate_line_credits`: eight credits carry 0.8 lines a cycle, so a stretch of one-ray lines in generations of four rays a line makes later lines late; 137 pairs lost in four cases at `RUN_LENGTH` 19 and up to 191 in one at 48 (`make check-rate-listed` fails).
- `bank_capacity`: with the pair output stalled from an empty fetcher the block takes at least 781 rays (41 x `RUN_LENGTH` + 2, in every revision) against the 2,048 waiting rays of the requirements, because a bank frees a place in its queue of four waiting runs only when it begins to read its next run (`make check-rate-listed` fails).
- `hold_cells`: the base has 2,076 hold delay cells against the 728 of release 1.2 (`make check-hold-cells` fails).
- `two_port_layout`: the derivative's floorplan, power grid, layout, hand-off views and sign-off run are not made.

## Build and test

The test command is `bash .ci/run`. After the tools check and the patched
trees, it runs four groups side by side: the base from synthesis to its
clock tree and early sign-off run, the same for the grade, the sign-off
command's function checks of all five configurations, and the simulator
runs, the two-port derivative's own RTL checks among them. The derivative
has no floorplan yet, so its flow, floorplan check and early sign-off run
are not in CI. Each step logs to `build/ci/NAME.log`. A local run in a fresh clone of commit
4008cb0 with an empty HOME passed 24 of 24 steps in 6 min 4 s on an idle
machine.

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
| `make check-rate-listed` | the listed rate and capacity misses (fails today) |
| `make check-hold-cells` | hold delay cells of the final layout against the target of release 1.2 (fails today) |
| `make check-simulators` | every bench run in the simulator and in Verilator, compared |
| `make equiv-synth`, `make equiv-placed`, `make equiv-final`, `make equiv-eco_a`, `make equiv-eco_b`, `make equiv-metal` | equivalence with the RTL |
| `make grade-tree`, `make grade-place`, `make grade-final`, `make grade-gds`, `make grade-handoff`, `make grade-picture` | the 1 GHz grade's tree and layout in `build/ghz` |
| `make grade-report-path-classes` | the grade's worst setup path of each class at placement, after the tree, on global routes and routed |
| `make check-grade-floorplan`, `make check-ring-phase` | the grade's macros, grid and pins against the base's; the ring phases its bench reaches |
| `make equiv-1ghz` | equivalence of the grade's netlist with its RTL |
| `make two-port-tree`, `make build/2p/synth/node_fetcher.v` | the two-port derivative's tree and netlist in `build/2p` |
| `make check-two-port-rtl` | the derivative's reset, rate, listed seed and burst, simulator, ring phase and line collision checks on its RTL |
| `make check-rate-listed-2p` | all four listed cases on the derivative (fails today) |
| `make check-line-collision-rtl`, `make check-regfile-model` | line n returned 0 to 4 cycles before the last pair of line n-1, on `CHECK_RTL`; the register file model alone |
| `make signoff` | all four configurations from synthesis, their own checks and the sign-off command; `SIGNOFF_RUN=true` leaves the sign-off command out |
| `make model` | throughput model, its rate scan, the two-port sizing, the Murphi models and the collect buffer proofs (outside CI; needs Debian's rumur and SymbiYosys) |
| `make model-collect-end` | proof that the collect buffer's last entry never stays open, and its counterexample when the run length is widened |

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, GNU patch, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

The other documents are in `doc/`, and `runs/runs.rst` lists the run records.
