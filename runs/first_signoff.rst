.. ============================================================================
.. first_signoff.rst : first whole sign-off runs and their fixes
.. ============================================================================

=======================
First sign-off runs
=======================

The first whole sign-off run took the layout of run R4 (commit 243f318)
through every check of the sign-off command. Timing, routing, DRC, LVS, the
bench on the netlists, coverage and mutants passed. Three faults remained,
and runs R5 to R8 removed them. Each later run was judged by the sign-off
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

==== =============================================================== ========== ==========
Run  Grid                                                            VDD drop   VSS drop
==== =============================================================== ========== ==========
R5   M6 0.288 um, M7 every 40 um, M8 every 21.6 um, single M9 straps 6.43%      6.04%
R6   M6 0.416 um, M7 every 20 um, M8 every 10.8 um, M9 straps paired 3.88%      3.13%
R7   R6 with M5 straps of 0.312 um every 4.32 um over banks and queue 2.99%      2.63%
R8   R7 with the match queue's straps every 2.16 um                  see below  see below
==== =============================================================== ========== ==========

In R6 and R7 the worst point stayed at the match queue's centre, 20.9 mV on
VDD in R7 against about 11 mV in the cells beside it, so R8 narrows that
macro's strap pitch once more. The bump positions are unchanged from R5, one
16 um pad over each strap pair, so each rail still has a bump about every 40
um by 54 um.

Runs R6 and R7 were made from commit 0204ebf with the grid changes in the
working tree, and are kept only for the figures above. R7 also showed how
much hold repair can move between runs: its global route found 2,581 hold
misses at the fast corner, 1,866 of them between neighbouring flops of the
run former's drain buffers, and added 1,639 delay cells, against about 200 in
R6.

Not checked
===========

The IR figures rest on the SRAM powers of the specification and on the
SRAMs' typical-only views, and are estimates. The bump map is the
specification's assumption, not a chip's.
