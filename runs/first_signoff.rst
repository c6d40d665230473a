.. ============================================================================
.. first_signoff.rst : first whole sign-off runs and their fixes
.. ============================================================================

===================
First sign-off runs
===================

The first whole sign-off run took the layout of run R4 (commit 243f318)
through every check of the sign-off command. Timing, routing, DRC, LVS, the
bench on the netlists, coverage and mutants passed. Three faults remained,
and runs R5 to R8 removed them. A whole run on R8 then found a fourth, which
run R9 removes. Each later run was judged by the sign-off
checks that the fault touched, run alone with their own output folder, before
the next whole run.

Faults of run R4
================

The report of the whole run on R4 listed the following failures. Its folder
was not kept, so the lines are given as they were recorded in the pending
list of commit da3ce59.

.. code-block:: text

   node_fetcher:gatesim     the final netlist has a net and a cell both named sram_clock_delay_N ...
   node_fetcher:parasitics  6 of 51,279 loaded nets, the SRAM clock delay nets sram_clock_delay_N, have partial parasitics
   node_fetcher:electrical  29 ports meet logic with no buffer between (line_credit, line_valid, pair_ready, ray_data bits and 24 more)

The clock tree stage named each SRAM clock delay cell and its output net
alike, which the netlist reader refuses, so the gate simulation, both
equivalence checks, the structure, crossing and power checks, and with power
the IR check, could not run. The 29 ports were those where neither repair nor
hold repair had put a buffer, an inverter or a delay cell between the pin and
the logic.

Fixes and runs R5 to R8
=======================

Commit 0204ebf gives the delay cells and their nets names of their own, and
puts a buffer beside each port that still meets logic after the repair of the
clock tree and global route stages (53 buffers in run R5). The checks of the
name fault then passed on R5. One more failure showed: the crossing entry that
covered both resets in the shift mode matched nothing, because the shift mode
holds the resets released by case analysis and the command searches that mode
for scan paths only. The entry was removed.

With power measured, the IR check read the following on R5.

.. code-block:: text

   fail drop/VDD: 6.43 % (at most 3), 45 mV at u_fetch.u_match_queue.u_ram.u_ram (215.212, 54.672)
   fail drop/VSS: 6.0433 % (at most 3), 42.3 mV at u_sorter.u_bank_5.u_ram.u_ram (304.928, 54.336)
   figures: power_mw=87.927

The block takes 88 mW against the 54 mA of SRAM current that the first grid
was sized for. The cells' own drop reached 4.2% at the east end, and the SRAM
row's centre was worst. The SRAMs draw 2.6 to 7 W/mm2 against 1.9 for the
block, and their current ran sideways on M6 straps of 0.288 um over 40 um
between M7 straps, which alone gives about 20 mV at mid-span. The single M9
straps, 1.6 um wide, added about 13 mV between the bump rows, and the match
queue met only one core M5 strap. M8 and M9 cannot be widened past 1.805 um
without two cuts at every via, so the fix adds straps instead.

The following table gives the grid of each run and its IR figures.

==== ================================================================== ========== ==========
Run  Grid                                                               VDD drop   VSS drop
==== ================================================================== ========== ==========
R5   M6 0.288 um, M7 every 40 um, M8 every 21.6 um, single M9 straps    6.43%      6.04%
R6   M6 0.416 um, M7 every 20 um, M8 every 10.8 um, M9 straps paired    3.88%      3.13%
R7   R6 with M5 straps of 0.312 um every 4.32 um over banks and queue   2.99%      2.63%
R8   R7 with the match queue's straps every 2.16 um                     passed     passed
==== ================================================================== ========== ==========

In R6 and R7 the worst point stayed at the match queue's centre, 20.9 mV on
VDD in R7 against about 11 mV in the cells beside it, so R8 narrows that
macro's strap pitch once more. The whole run on R8 passed the IR check, and its figure
was not kept. Run R9 has the same grid, and its figures are in the sign-off
record. The bump positions are unchanged from R5, one
16 um pad over each strap pair, so each rail still has a bump about every 40
um by 54 um.

Runs R6 and R7 were made from commit 0204ebf with the grid changes in the
working tree, and are kept only for the figures above. R7 also showed how
much hold repair can move between runs: its global route found 2,581 hold
misses at the fast corner, 1,866 of them between neighbouring flops of the
run former's drain buffers, and added 1,639 delay cells, against about 200 in
R6.

Faults of the whole run on R8
=============================

The whole run on R8 (commit d5e0b5e, which repeats R8's layout exactly)
passed every check but one. Its report read as follows.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 470 s
         fail slew/func/SS: 29 pins over; worst u_sorter.u_merge.issue_ray[13]$_DFFE_PP_/SE 0.3277 ns (at most 0.32), ...
         fail slew/shift/SS: 29 pins over; worst u_sorter.u_merge.issue_ray[13]$_DFFE_PP_/SE 0.3277 ns (at most 0.32), ...

All 29 pins hang on one net of the scan enable tree, driven by a BUFx2 that
timing repair had put there. The flow's own limit reports were empty: its
timer gives no slew to a net that case analysis holds constant, and
``scan_en`` is held at 0 in the functional constraints. With the case
analysis lifted, the flow's timer read 0.332 ns on the same pin. Commit
90af1a8 runs repair and the limit reports with ``scan_en`` and
``test_mode`` free, which adds no timed path since neither has an input
delay, keeps 10% of each limit in hand at placement, and lets the routed
stage repair broken limits.

The same change makes the routed stage repair hold ends under the 2 ps margin,
not only those that miss. Run R9 reached 0.1 ps of hold at FF before that
repair, and sign-off's timer had read hold below the flow's on both earlier
whole runs: 1.7 against 2.0 ps on R4, and 1.4 against 2.2 ps on R8. The repair
added 1,597 delay cells and took hold to +9.2 ps at FF.

A run before that, the floorplan check on the final layout of R8 failed two
rules, because repair had put a clock inverter (CKINVDCx12) on the scan
input of chain 3 and the chain tracers knew only buffers, inverters and
delay cells (commit d5e0b5e).

Run R9 before and after routing
===============================

The following table gives R9's figures from the flow's reports. Timing is in
ps, setup at SS and hold at SS and FF. Limit violations are counted with the
test inputs free.

================== =========== ============== ============= =============== =======
Figure             Clock tree  Global route   Global route  Detailed route  Final
                               before repair  after repair  before repair
================== =========== ============== ============= =============== =======
cells              47,425      47,425         48,104        48,104          49,701
overflow (tracks)  n/a         0              0             n/a             n/a
setup WNS SS       +88.3       +56.7          +56.7         +86.6           +86.6
setup TNS SS       0           0              0             0               0
hold WNS SS        +16.6       -12.7          +15.9         +7.0            +29.9
hold WNS FF        +2.3        -28.6          +2.0          +0.1            +9.2
limit violations   0           n/a            32            0               0
DRC markers        n/a         n/a            n/a           0               0
================== =========== ============== ============= =============== =======

The global route's congestion report reads as follows. The tightest spot is
the pin channel east of line buffer 2.

.. code-block:: text

   Total          7947961       1176459           14.80%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (393.3, 30.8) (395.6, 33.1) um: 119% of what detailed routing can fill; 1.3% of the die is above 100%.

Whole run on R9
===============

``make signoff SIGNOFF_FLAGS=--record`` on commit 90af1a8 rebuilt nothing,
passed the floorplan, scan and reset checks, and ended with SIGNOFF PASS. The
run took about 31 minutes at -j 8. Its check lines and verdict read as
follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  bench        16 of 16 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  rtl          6 of 6 items passed, 292 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  grid         7 of 7 items passed, 520 s
   PASS  parasitics   3 of 3 items passed, 535 s
   PASS  electrical   13 of 13 items passed, 535 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  corners      11 of 11 items passed, 537 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  routing      6 of 6 items passed, 1095 s
   PASS  macros       15 of 15 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  exceptions   3 of 3 items passed, 1840 s
   PASS  clocks       16 of 16 items passed, 1841 s
   PASS  constrained  19 of 19 items passed, 1841 s
   PASS  sdc          21 of 21 items passed, 1843 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS node_fetcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following lines of the report give the figures nearest their limits.

.. code-block:: text

   setup/func/SS | 0.10608 ns (at least 0), ray_valid to u_sorter.u_intake.spare_ray[11]$_DFFE_PP_/D
   hold/func/FF | 0.008871 ns (at least 0), u_sorter.u_run_former.g_drain[2].u_drain.rays[1368]$_DFF_P_/QN to ...
   port_skew/func/SS/clk | 0.012195 ns (at most 0.05555), ... 0 of 2393 port registers over
   slew/func/SS | 0 pins over; worst u_sorter.u_merge.head_ray[326]$_DFFE_PP_/SE 0.2977 ns (at most 0.32)
   drop/VDD | 2.5617 % (at most 3), 17.9 mV at u_fetch.u_match_queue.u_ram.u_ram (215.212, 54.672)
   drop/VSS | 2.1781 % (at most 3), 15.2 mV at u_fetch.u_match_queue.u_ram.u_ram (215.212, 54.288)
   lines | 100 % (at least 90), 724 of 724 covered
   branches | 100 % (at least 90), 352 of 352 covered
   all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The mutant survivors are listed with the known weaknesses of the
verification description.

Not checked
===========

The IR figures rest on the SRAM powers of the specification and on the
SRAMs' typical-only views, and are estimates. The bump map is the
specification's assumption, not a chip's.
