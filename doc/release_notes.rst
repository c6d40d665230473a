.. ============================================================================
.. release_notes.rst : releases, open items and known weaknesses
.. ============================================================================

==========================
Node fetcher release notes
==========================

1 Configurations
================

The node fetcher is delivered in four configurations, which the following
table describes. The testbench and the documents of ECO B come with its
patch, which applies to the base and, after ECO A, to the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Content
   * - ``node_fetcher``, the base
     - Built from the frozen RTL. It holds a pool of 506 spare cells.
   * - ``node_fetcher_eco``, the ECO revision
     - Adds a rotating tie priority to the merge unit (ECO A) and a
       ring-programmable cap on open node requests (ECO B). Each ECO is a
       script on the base's routed database, with its RTL and model as a
       patch in ``eco/``.
   * - ``node_fetcher_metal``, the metal revision
     - Carries ECO B alone as a change of metal and via layers on the base's
       routed database, wired into the spare cells (specification,
       section 15).
   * - ``node_fetcher_1ghz``, the 1 GHz grade
     - The 1 GHz grade of the next stepping. Its RTL holds both ECOs, and it
       is built from synthesis as a layout of its own in the base's outline,
       pins, macros and grid, with the core clock at 1.0 ns (specification
       of the grade, section 16, in the grade's patch in ``grade/``).

2 Releases
==========

The following table lists the releases and their runs, which the record
*Layout runs* describes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Release
     - Commit
     - Runs
     - Content and result
   * - 1.0
     - 95fc59e
     - R11, E11
     - Five staging registers and ``RUN_LENGTH`` 22. It stays buildable
       from that commit.
   * - 1.1
     - cbaa808
     - R12, E12
     - ``signoff run --release`` passed on the base (``node_fetcher``, 28
       checks passed) and on the ECO revision (``node_fetcher_eco``, 29
       checks passed), both on the clean build of that commit. The listed
       rate misses stay open in the project's own checks.
   * - 1.2
     - b18000a
     - R13, E13
     - The clock tree is built without gate copies, with each gate placed
       among its registers, which took the workload's cell power 11.8%
       below release 1.1. ``signoff run --release`` passed on the base (28
       checks passed) and on the ECO revision (29 checks passed) on the
       clean build of that commit. The hold cell target of this release is
       missed and listed.
   * - 1.3
     - 8d86269, with the make fix of 36f1185
     - R14, E14, M14
     - A pool of 506 spare cells in the base, hold repair with RVT delay
       cells (1,689 hold cells against 2,462), and ECO B as a metal-only
       change in the metal revision. All three ended with SIGNOFF PASS.
       ``signoff run --release`` was not run on it, and its clean build was
       not kept, so release 1.3 has no release run.
   * - 1.4
     - fb1fa15
     - R15, E15, M15, G4
     - The 1 GHz grade ``node_fetcher_1ghz`` is added as a fourth
       configuration, with the three 900 MHz revisions as in release 1.3.
       All four ended with SIGNOFF PASS from one clean ``make signoff``, and
       ``signoff run --release`` passed on all four on that build (*Sign-off
       of release 1.4*). Its grade (G4) missed the +1.9 ps hold margin at FF
       with +1.34 ps.
   * - after 1.4
     - d8fcd56
     - G5, G6
     - Closes the grade's hold margin (run G6, +3.84 ps at FF, SIGNOFF PASS
       from a fresh clone with ``--record``). The 900 MHz revisions build to
       release 1.4's layouts there. The grade of that build passed
       ``signoff run --release`` too (29 checks passed).
   * - mends
     - c7b052c to 53ede23
     - R16, E16, M16, G7
     - Mends the idle close after a lowered ``IDLE_CLOSE``, the run length of
       rays waiting in the intake's skid registers and the snapshot's
       outstanding count (commit 1b13531), with a testbench test of each,
       and lays out all four configurations again (*Intake, run former and
       snapshot mends*). All four ended with SIGNOFF PASS from one whole sign-off
       run each with ``--record`` at commit 333624e, and their own checks
       passed. No release run was made.

2.1 Release 1.4
---------------

Release 1.4 was built from an empty build folder in a fresh clone of commit
fb1fa15, with an empty ``HOME``, by one ``make signoff
SIGNOFF_FLAGS=--record`` (runs R15, E15, M15 and G4), which ended with exit 0
after 228 minutes. It built all four configurations from synthesis and ran
each one's own floorplan, scan shift, four-state reset, rate, simulator and
equivalence checks and the sign-off command on each. The three 900 MHz
revisions read the figures of release 1.3's runs R14, E14 and M14 again, to
the last digit reported or within its rounding.

Then ``make signoff SIGNOFF_FLAGS=--release`` ran on the same build, with the
clone moved to commit d1255fb, which adds only records and documents. Every
own check and equivalence run passed again, and the run ended with exit 0
after 207 minutes. The record of both runs is *Sign-off of release 1.4*.

The base's final layout (run R15) is the layout of release 1.3's run R14
again. The line buffers stand at both ends, the eight pending banks and the
match queue in one row across the middle, and the merge unit between banks 3
and 4. The spare clusters are drawn in ``doc/spares.png`` and the metal
revision's changed nets in ``doc/metal_nets.png``.

The following table gives the sign-off command's verdicts. The checks of
the release run include the record check.

====================== ================================= ===================================
Configuration          Sign-off run (``--record``)       Release run (``--release``)
====================== ================================= ===================================
``node_fetcher``       SIGNOFF PASS, 27 checks passed    SIGNOFF PASS, 28 checks passed
``node_fetcher_eco``   SIGNOFF PASS, 28 checks passed    SIGNOFF PASS, 29 checks passed
``node_fetcher_metal`` SIGNOFF PASS, 28 checks passed    SIGNOFF PASS, 29 checks passed
``node_fetcher_1ghz``  SIGNOFF PASS, 28 checks passed    SIGNOFF PASS, 29 checks passed
====================== ================================= ===================================

2.2 Grade hold margin after release 1.4
---------------------------------------

Commit d8fcd56 made the third attempt at the grade's hold margin at FF. The
routed repair pads the line buffers' SRAM write data 5 ps further, where
sign-off's extraction reads up to 6.2 ps less hold than the flow's. The
runs are G5 and G6, recorded in *1 GHz grade (runs G1 to G3, G5 and G6)*,
section "Third attempt (G5 and G6)". A fresh clone of d8fcd56 rebuilt all
four layouts, and the base's, the ECO revision's and the metal revision's
final DEF and GDS equal release 1.4's. The grade's own
checks and ``make equiv-1ghz`` passed on that build, and ``signoff run
--record`` on the grade ended with SIGNOFF PASS (28 checks passed, run G6).
Then ``signoff run --release`` on the grade of the same build, with the
clone at commit 38f4348, which adds only records and documents, ended with
SIGNOFF PASS (29 checks passed, the record check among them).

2.3 Grade layout
----------------

The grade closes without an RTL patch. A placed trial read its merge loop at
+106.1 ps at placement, where the ECO revision's layout timed at 1.0 ns
reads -58.2 ps (*1 GHz grade (runs G1 to G3, G5 and G6)*, section "Placed
trial and decision (G1)").

.. figure:: final_1ghz.png
   :alt: Final layout of the 1 GHz grade

   Final layout of the 1 GHz grade, run G6 (commit d8fcd56, after release
   1.4). It keeps the base's outline, pins and macros, with the merge unit
   packed between banks 3 and 4 and decap in the free sites.

2.4 Earlier figures
-------------------

The figures of release 1.3 are in *Sign-off of release 1.3* and those of
release 1.2 in *Sign-off of release 1.2*. The spare pool's trials are
recorded in *Spare pool trials (S1 to S11)* and the metal revision's in
*Metal revision on the base (M1 to M6)*.

3 Closed work
=============

The specification and models, the RTL at full size, the testbench, the
constraints of both modes, the flow from synthesis to GDS and the hand-off
views of the four configurations are complete. All four were signed off
from one clean rebuild and passed their release runs in release 1.4. The
RTL with the intake, run former and snapshot mends is laid out again in all
four and signed off (runs R16, E16, M16 and G7). The
spare pool stands in the base and in the grade. The metal revision of ECO B
is signed off as a metal-only change. The 1 GHz grade is signed off at
1.0 ns from its own synthesis, with decap placed before routing, and its
hold at FF has stood above +1.9 ps at sign-off since commit d8fcd56 (+3.29 ps
in run G7). The
cell power and cell count targets of every configuration are met, and so
are the project's own checks, except the listed rate misses and the hold
cell count.

Each ECO is within 150 added cells and 500 moved instances, with the clock
tree, grid, pins and macros unchanged.

The RTL was first frozen as of commit 4ffa454, with ``RUN_LENGTH`` 22 and
five staging registers per line quarter. It was frozen again as of commit
a9a0399, whose sixth staging register removed the pair lost at workload
seeds 76 and 139. ``RUN_LENGTH`` was lowered to 19 in that commit to keep
the locked outline's starting utilization (*Rate attempts on the line path*,
and *Design review*, finding V-1).

4 Open items
============

Five items are open. All are listed in ``signoff/pending``. The first four
each have an own check that fails on them, and the fifth is the unbuilt
layout of the two-port derivative.

4.1 Rate bursts
---------------

The pending row ``rate_bursts`` covers the pair rate under bursts. Six
staging registers read 1.000 at every workload seed from 1 to 400, but a
burst of returned lines behind a late line still holds the line buffer's
single port for writes. The workload loses 5 pairs at 4 of the seeds 1 to
22,000 (0.99953 at worst), and three directed cases whose generations
average four rays a line lose 9 (0.997274 after ten one-ray lines). The
worst case loses 6 pairs in one generation at ``RUN_LENGTH`` 17, 7 at 18
and 19 and 8 at 20 to 48, and no more than 8 over late-line latencies of 24
to 55 cycles. At 16 the case's window is too short for a figure, and no
bound on the loss under other L1 timings is known (*Intake, run former and
snapshot mends*, section "Listed misses by run length"). No number of staging registers removes it
(*Design review*, finding V-4). ``make check-rate-listed`` fails on it.

4.2 One-ray lines and credits
-----------------------------

The pending row ``rate_line_credits`` covers generations of four rays a line
that open with a stretch of one-ray lines. The eight credits carry at most
0.8 lines a cycle (specification, section 6), so such a stretch spends the
credits in hand, and the lines after it arrive later than the latency bound.
The testbench's four cases of 35 one-ray lines lose 137 pairs at
``RUN_LENGTH`` 19 (up to 37 in one case, a rate of 0.9931). The worst case
loses from 14 pairs at ``RUN_LENGTH`` 17 to 191 at 48 (0.965). A larger credit cap would change the interface's credit rule,
and it was not tried in the RTL. ``make check-rate-listed`` fails on it.

4.3 Pending bank capacity
-------------------------

The pending row ``bank_capacity`` covers the rays that the block takes with
the pair output stalled. The requirements give the eight pending banks 2,048
waiting rays. A bank frees a place in its queue of four waiting runs only when
it begins to read its next run, so with the pair output held low from an
empty fetcher at the default configuration the block takes at least
``41 x RUN_LENGTH + 2`` rays, for any addresses and any L1 that keeps its
rules. This is 781 at ``RUN_LENGTH`` 19 in the base, the ECO and metal
revisions and the grade, from 658 at 16 to 1,970 at 48, and 1,232 in the
two-port derivative at 30. A stall that begins with rays inside can end with
fewer, and no least figure is given for it. The interface description,
section 4.5, gives the figure. ``make check-rate-listed`` fails on it.

4.4 Hold cells
--------------

The pending row ``hold_cells`` covers the hold delay cell count. Release 1.2
asks for at most 728 hold delay cells, a quarter of run R12's 2,912. The
base of run R16 has 2,076 (release 1.4 had 1,689), because the hold repair
also takes RVT delay cells. Of these, 1,624 stand between ``line_data`` and
the line capture registers, whose 0 ps minimum input delay from the mean clock
arrival asks 38 to 60 ps at FF at registers up to 400 um from the clock pin.
Earlier attempts reached 1,875 at best (*Power and hold cell attempts
(C1-C8, H1-H6)*, section "2 Hold delay cells"). ``make check-hold-cells``
fails on it.

4.5 Two-port derivative
-----------------------

The pending row ``two_port_layout`` covers the derivative ``node_fetcher_2p``,
the 1 GHz part with its line buffer in sixteen two-port register files
(specification, section 17, in the derivative's patch in ``two_port/``). The
throughput model set three staging registers without a bypass (*Staging
depth of the two-port design*, run S1), and the derivative's tree at commit
c24d41c passes the rate scan of 400 seeds, the listed seeds and the three
burst cases with no pair lost, the reset, simulator, ring phase and line
collision checks, and the sign-off command's lock, design and bench checks
(order runs all at 1.000). Its synthesis gives 41,511 cells at
``RUN_LENGTH`` 30. Its floorplan, power grid, layout, hand-off views and
sign-off run have not been made, so none of its layout targets has a
figure, and ``rate_bursts`` stays open for the four released
configurations, whose line buffer is unchanged.

5 Known weaknesses
==================

The following weaknesses are known and not closed. They are also listed in
*Node fetcher verification*, section 6, in the *Design review* and in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Weakness
     - Detail
   * - release runs
     - The layouts of the mended RTL (runs R16, E16, M16 and G7) have one
       whole sign-off run each and no release run. Release 1.4's release
       runs cover the RTL before the mends.
   * - grade hold at FF
     - The grade's hold at FF rests on margins in the flow's routed repair:
       4 ps everywhere, 5 ps more at the line buffers' SRAM write data and
       6 ps more at the line lanes' pair quarter registers, where sign-off's
       extraction read up to 6.2 and 7.3 ps less hold than the flow's (runs
       G4 and G7). The flow's extraction was not brought closer to
       sign-off's, so a layout whose gaps are larger elsewhere could miss
       again.
   * - grade decap
     - The grade's decap is lifted for the routed repair and put back where
       its sites stay free. The share of half the free sites was not varied.
   * - hold margin at FF
     - Hold at FF is +3.34 ps at sign-off in the base and +2.67 ps in the
       ECO revision, over the +1.9 ps kept; the flow's routed repair keeps
       3 ps, against sign-off reading up to 0.7 ps less on scan inputs.
   * - tree hold margin
     - The tree stage keeps 20 ps more hold margin at the west line lanes'
       capture registers, the worst loss on global routes of one layout
       (R16c). The figure was not varied, and a placement whose loss is
       larger could again add a third delay cell at those inputs.
   * - port registers
     - The port registers stand up to 46.8 ps from the mean clock arrival,
       against the 55 ps bar, because the line capture gates hang about
       40 ps early on the tree.
   * - hold cell count
     - The hold cell count of the base moves by hundreds of cells with small
       changes of placement, since the line capture gates' place on the
       tree decides one, two or three delay cells a line input (*Spare pool
       trials (S1 to S11)*).
   * - core spare flops
     - The core spare flops run free on clock leaves rather than behind shut
       spare gates, as finding MR-3 of the *Design review* planned. Behind a
       shut gate a flop has no clock for the timer, which left the scan
       inputs after it untimed in sign-off's ``constrained`` check and
       sign-off's equivalence undecided on four of them. They cost about
       0.03 mW of cell power.
   * - metal change wiring
     - The metal change reroutes each changed net whole, so their old wiring
       on M4 to M7 goes and the frozen check holds only V7 to M9. Keeping
       the old wiring of taps that only gain loads would hold M5 to M7 too.
   * - metal script
     - The metal script repeats ECO B's tap finding from the ECO revision's
       script rather than sharing it.
   * - mutant survivors
     - Three mutants survive. Bit 29 of the pair counter is caught by a test
       by hand with a deposit, which the sign-off bench cannot run. The ring
       node's target flag reset value changes no port in simulation. The
       collect buffer's last entry with its occupied term stuck at 1 is
       proved unreachable (``make model-collect-end``, *Collect buffer
       mutant proof*).
   * - static IR drop
     - The static IR drop, 2.54%, is the figure nearest its limit.
   * - two-port reservation
     - The derivative lets the staging register that the pair register
       empties be reserved in the same cycle, without which three registers
       lost pairs in the workload run. ``pair_ready`` therefore reaches the
       one-hot staging tail. Synthesis estimates +228 ps of slack on that
       path at 1.111 ns, against +274 ps on the grade's worst ``pair_ready``
       path, and it has not been timed at 1.0 ns in a layout.
   * - two-port sizing
     - The throughput model's burst cases do not reproduce the released
       RTL's losses with one port, so the testbench's burst cases on the
       derivative's RTL are the acceptance of the staging depth. The line
       collision testbench holds the five-cycle bound only for a line whose
       pairing unit has no earlier pair waiting.
   * - mend tests
     - No test checks directly that one idle close event at most takes
       place in each stretch; a second event would show only through the
       pair order. ``+test=snapshot_edge`` finds the old two-edge skew at
       3 of its 8 snapshots at seed 1, so it depends on where the
       snapshots fall.
   * - ECO equivalence hints
     - The ECO netlists are proved with the hints of the ECO tree's own
       synthesis; with the base's hints the equivalence checker gave no
       answer on the mended RTL.
   * - least bank capacity
     - The least count of interface section 4.5, ``41 x RUN_LENGTH + 2``,
       rests on reading the RTL and on testbench cases from reset on scratch
       copies of the bench (pending bank capacity record). It was not proved
       by a formal tool, and no figure is given for a hold of ``pair_ready``
       that begins with rays inside, where the testbench read as few as 774
       rays with ECO B.
