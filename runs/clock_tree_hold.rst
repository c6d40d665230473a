.. ============================================================================
.. clock_tree_hold.rst : clock tree skew and routed hold repair, R9 to R11
.. ============================================================================

==============================================
Clock tree skew and routed hold repair (R9-R11)
==============================================

Run R9 added 1,597 delay cells after detailed routing, 647 of them on the D
pins of the run former's drain registers, and three placements of the same
netlist added between 916 and 2,193. The final cell count therefore moved by
up to 2,000 between runs of the same RTL. The drain buffers copy the collect
registers bit for bit (``rays <= load_rays``) behind a clock gate, with no
logic between them, so any capture leaf that arrives later than its launch
leaf turns the whole copy into hold ends.

Cause
=====

``checks/clock_tree_report.tcl`` gives insertion delay, skew and hold misses
for each clock and each clock gate group. On R9 the group means were close
(drain group 10.2 ps later than the ungated registers at SS, collect group
6.8 ps later), so the fault was not in the averages. The copy paths split at
the first level of the tree: launch went through the collect gate at depth 7
and two buffer levels, capture through one of three drain gates at depth 6
and three levels. Each drain gate drove 1,408 registers over about 134 x 60 um.
Only 6.8 ps of the two clock paths was shared, so the 5% derates on about
200 ps of separate branches cost about 20 ps of hold. At FF before repair
such a path read launch 208.9 ps, capture 242.1 ps and slack -4.4 ps, and 14
drain ends missed. ``-max_skew 30`` did not bind, since the tree builder
reserves 43 ps for routing.

The larger part of the count came from the routed repair itself. It was run
without ``-hold_missed_only``, and in R9 it found 3 ends under the 2 ps margin
but inserted 1,597 cells, padding ends that met the margin by 2 to 18 ps. How
many ends fall in that window changes with every placement.

Fix
===

* The tree builder clones each clock gate beside its registers (687 copies),
  so launch and capture share more of the tree.
* Each drain gate and each of its copies moves up its branch to the tree net
  whose arrival is closest to its own less 25 ps, and leaf buffers left
  without loads are removed. The drain registers feed only the bank write
  multiplexers, whose hold towards the SRAMs had 60 ps or more.
* The routed repair pads only the ends under the 2 ps margin.

Results
=======

The trial is R9's placement with the tree changes and the full routed
repair, run in a scratch folder. R10 is the first clean build with the tree
changes, and R11 adds the routed repair limited to the missed ends. Both are
clean builds in a fresh clone. The clock figures are from the clock tree
report on the final databases (extracted wires), and the hold figures from
the flow's stage reports. Hold is in ps, and n/m marks a figure that was not
measured.

============================================ ============= ============= ============ =============
Figure                                       R9            Trial         R10          R11
============================================ ============= ============= ============ =============
Insertion delay, mean SS / FF (ps)           347.6 / 221.6 340.1 / 213.1 n/m          348.1 / 221.9
Skew, all registers SS / FF (ps)             25.2 / 24.4   53.2 / 33.8   n/m          55.5 / 40.8
Drain minus collect group mean, SS / FF      +3.4 / +2.3   -29.9 / -15.0 n/m          -25.4 / -13.8
Hold WNS before global route repair, SS / FF -12.7 / -28.6 +11.7 / -10.4 +10.1 / -7.0 +10.1 / -7.0
Hold WNS before routed repair, SS / FF       +7.0 / +0.1   -5.2 / -3.8   +12.4 / +1.3 +12.4 / +1.3
Delay cells added after routing              1,597         334           942          1
Final cells                                  49,701        48,480        48,730       47,789
Final setup WNS at SS (ps)                   +86.6         +110.0        +93.6        +93.7
Final hold WNS SS / FF (ps)                  +29.9 / +9.2  +26.9 / +8.7  +25.8 / +7.7 +18.4 / +2.9
Sign-off hold WNS SS / FF (ps)               +28.5 / +8.9  n/m           n/m          +12.7 / +2.0
============================================ ============= ============= ============ =============

The tree changes alone brought the routed padding from 1,597 to 334 cells on
R9's placement, and to 942 in R10, whose placement differs. Three
trial placements with the tree changes and the full routed repair added 334,
1,076 and 340 cells. With only the missed ends padded, five trial runs added 0
to 19 cells and ended between 47,909 and 48,497 cells.

Hold at FF now ends just above the 2 ps margin, because the routed repair
stops there. The worst ends are scan shift paths between registers behind
different gates or gate copies (``g_stage[4]`` to ``g_stage[3]`` of a line
lane, ``g_entry[19]`` to ``g_entry[6]`` of the run former). Sign-off reads
hold 0.3 to 0.8 ps below the flow, so the margin covers it, and the sign-off
figure of each run is in the run table.

Not checked: the early drain gates pull the mean clock arrival, which the port
budgets count from, about 7 ps earlier, and the tree stage then pads the line
lanes' capture registers more (2,306 hold cells at the tree in R10 against
2,321 in R9 on this placement, 2,495 on one trial placement).
