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

![Final layout](doc/final.png)

*Final layout of run R9 (commit 90af1a8): line buffers at both ends, the
eight pending banks and the match queue in one row across the middle, the
merge unit between banks 3 and 4.*

## Targets and results

The design is signed off: `make signoff` on commit 90af1a8 ended with
SIGNOFF PASS (28 checks passed, 6 not applicable) and the project's own
floorplan, scan and reset checks passed. The figures below come from that
run on layout R9 of `runs/runs.rst`, and its figures are recorded in
`runs/signoff.csv`. Bench checks were added after that run (commits
b012ad8 to 454e1ad); the design, bench, coverage, gate simulation and
mutant checks were run again alone on commit 454e1ad and pass, and the
mutant figures below are theirs. SRAM timing, power and IR figures
rest on the macros' typical-only views and are estimates.

| Target | Requirement | Measured (R9, sign-off) | Status |
|---|---|---|---|
| Core clock, setup | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | WNS +106.1 ps, TNS 0 | met |
| Hold | SS and FF, 8 ps uncertainty | +28.5 ps SS, +8.9 ps FF | met |
| Modes | functional, and scan shift at 100 MHz | shift: setup +857.1 ps SS, hold +8.9 ps FF | met |
| Ring clock | 100 MHz, asynchronous to the core | crossings check passes | met |
| Port budgets | 445, 500, 555 ps and 4 ns from the mean clock arrival | in the slack above; port registers within 12.2 ps of the mean | met |
| Pair rate | 1 pair per cycle on the workload | 1.000 (`FIGURE pair_rate`, workload run) | met |
| Cells | about 48,000 placed | 49,701 final (44,469 at placement) at `RUN_LENGTH` 22 | 3.5% over |
| Outline | 4:1, long edges north and south | die 429.84 x 109.08 um, 3.94:1 | met |
| Utilization | 46% at the start | 46.1% after the scan swap, 48.1% final | met |
| Vt mix | SLVT at most 25% of cells | 661 of 49,701, 1.33% | met |
| Pins | sides per interface | floorplan check passes | met |
| Layers | M1 to M7 signals, M8 and M9 power | routing check and floorplan check pass | met |
| Static IR drop | at most 3% per rail | 2.56% VDD, 2.18% VSS at 88.0 mW | met |
| Scan and clock gating | full scan, clock gating throughout | 24 chains, longest 764; shift simulation passes | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (traced; the kit has no LVS deck) | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 20 of 20 (bench of 454e1ad) | met |

The cell count is 3.5% over the plan's 48,000 at the `RUN_LENGTH` (22)
that came nearest 48,000 before sign-off. Hold repair after routing added
1,597 delay cells in R9, and the count moves by up to 2,000 between runs
with the same RTL.

## Status

Closed: the specification and models, the RTL at full size, the testbench,
the constraints of both modes, the flow from synthesis to GDS and the
hand-off views, and the whole sign-off of the base design. The RTL is frozen
as of commit 4ffa454, with the outline above (core 427.68 x 106.92 um). A
later RTL change needs a reason from a report, a review row or a failing
test, named in its commit. Open: both ECOs of the next stepping (not started).
No item is pending in sign-off.

Known weaknesses, listed in `doc/verification.rst`, `doc/design_review.rst`
and `runs/first_signoff.rst`:

- The workload's pair rate depends on the seed once the L1 model's latency
  reaches a new maximum after the 1,000th pair. Seed 1 gives 1.000.
- Two mutants survive: bit 29 of the pair counter, and the ring node's
  target flag reset value, which changes no port in simulation.
- The pairing pipeline's Murphi model holds three staging registers a
  quarter, where the RTL has five.
- Hold at the fast corner has 8.9 ps of margin at sign-off.
- The merge loop took about 960 ps at placement against its 800 ps plan
  budget, which leaves ECO A less room than planned.
- The static IR drop at the match queue, 2.56%, is the figure nearest its
  limit.

## Build and test

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, synthesis, the layout flow through
detailed placement, the floorplan check, equivalence of the placed netlist
with the RTL, and the early sign-off run on the placed layout.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` |
| `make place`, `make route`, `make gds` | layout stages in `build/layout`, each with its database |
| `make handoff` | abstract, netlist, Liberty and SPEF of both corners in `build/handoff` |
| `make picture` | pictures of the placed and the final layout |
| `make check-floorplan`, `make check-final` | floorplan and scan targets of the placed or final layout |
| `make check-scan`, `make check-reset` | scan shift through every chain, four-state reset check |
| `make equiv-synth`, `make equiv-placed` | equivalence with the RTL |
| `make signoff` | the whole build, the own checks and the sign-off command |
| `make model` | throughput model and Murphi models (outside CI; needs Debian's rumur) |

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a link
to a cache folder.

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
