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

![Placed layout](doc/placed.png)

*Placed layout of run P2 (commit 6d7b30b): the SRAM row across the middle,
line buffers at both ends, the merge unit in the centre.*

## Targets and results

The figures below come from run P2 of `runs/runs.rst` (commit 6d7b30b),
which stops at detailed placement with ideal clocks. Nothing is signed off
yet.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV | WNS +41.4 ps, TNS 0 at placement | placement only |
| Hold | met at SS and FF | not judged (ideal clocks) | open |
| Ring clock | 10 ns, asynchronous | bounded crossings in the constraints | placement only |
| Pair rate | 1.0 pairs per cycle sustained | 1.000 in the throughput model; bench run pending | open |
| Placed cells | about 48,000 | 47,247 at `RUN_LENGTH` 32 | placement only |
| Outline | 4:1, long edges north and south | 430.92 x 107.73 um core | met |
| Utilization | 46% at start | 46.99% after placement | met |
| SLVT share | at most 25% of cells | 1.63% after synthesis | met |
| Pins | sides per interface | floorplan check passes | met |
| Layers | M1-M7 signals, M8-M9 power | floorplan check passes | placement only |
| Static IR drop | at most 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## Status

Closed: the specification, the throughput and protocol models, the RTL at
full size, synthesis (proved equal to the RTL), the constraints of both
modes, and the layout through detailed placement (proved equal to the RTL,
floorplan check passing). Open: the testbench, clock tree, routing, GDS, the
full sign-off run and both ECOs. `signoff/pending` lists every open sign-off
item with its reason.

## Build and test

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench and mutant checks, synthesis, the layout flow through detailed
placement, the floorplan check, equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed layout.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` |
| `make place picture` | placed layout and its picture in `build/layout` |
| `make check-floorplan` | floorplan and scan targets of the placed layout |
| `make equiv-synth`, `make equiv-placed` | equivalence with the RTL |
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
| `doc/design_review.rst` | review findings and their fixes |
| `doc/integration.rst` | notes for chip integration |
| `runs/runs.rst` | table of layout runs and their records |
