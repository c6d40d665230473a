.. ============================================================================
.. plan.rst : node fetcher specification, floorplan and clocking
.. ============================================================================

==========================
Node fetcher specification
==========================

1 Design
========

The node fetcher ``node_fetcher`` is the ray-stream front end of a GPU
ray-tracing unit. It takes rays from the traversal scheduler, sorts them by
node line address into runs, merges the runs of eight pending banks in address
order, requests each node line once from the node L1 cache and sends every ray
with its 128-byte node line to the intersection units, one pair per cycle at
900 MHz. It is one flat block in ASAP7 with 13 SRAM macros and about 48,000
placed standard cells, in a 4:1 outline between the scheduler to the north and
the L1 to the south. Its one parameter ``RUN_LENGTH`` (19 in the hard block, legal 16
to 48) sets the largest run. The ports, the ring registers and every ordering
rule are given in the node fetcher interface description, which is part of
this specification.

2 Block diagram and data flow
=============================

A ray enters at the intake on the north edge and is sorted by the run former
in the north band. Each closed run drains into one of the eight pending banks,
which stand in a row of macros across the middle of the die. The merge unit
keeps the head of every bank of the current generation and issues the lowest
address every cycle. The node requester in the south band sends each new
address to the L1 on the south edge, and every issued ray waits in the match
queue until its line is there. Node lines return on the south edge into four
line columns at the two ends of the die. Each column carries one 256-bit
quarter of the line from its capture register through its line buffer SRAM and
staging registers to its quarter of the pair register, whose pins lie on the
north edge above it. The pairing unit reads the match queue in order, chooses
the staged line for each ray and hands the pair to the pair register. The
control ring enters on the east edge.

The path of a ray and of a line is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 30

   * - Step
     - Unit
     - Width
     - Place
   * - 1
     - intake, two-entry skid buffer
     - 64
     - north band, centre
   * - 2
     - run former, collect buffer and three drain buffers
     - 64
     - north band, centre
   * - 3
     - pending banks B0 to B7
     - 64
     - macro row, four on each side of the merge region
   * - 4
     - merge unit, prefetch FIFOs, heads, issue queue
     - 64
     - merge region and the south band below it
   * - 5
     - node requester and request FIFO
     - 24
     - south band, centre
   * - 6
     - match queue
     - 64 + 1
     - macro in the merge region
   * - 7
     - line capture, one register a quarter
     - 4 x 256
     - south band, below each line buffer
   * - 8
     - line buffers LB0 to LB3 and staging registers
     - 4 x 256
     - the four line columns at the die's ends
   * - 9
     - pair register, ray part and four line quarters
     - 64 + 4 x 256
     - north band, centre and above each line buffer

3 Units and pipeline
====================

3.1 Units
---------

Synthesis at commit a9a0399, of the RTL at ``RUN_LENGTH`` 19 with six
staging registers per line quarter, gives 41,030 standard cells and 13
macros, 17,963 of the cells registers, and 19,491.2 um2 including the macros'
Liberty area. Its flat netlist keeps only the 28 comparator modules, so the
counts by unit in the following table come from a synthesis of the same
design at the same commit with every unit kept whole. That run gives 42,105
cells, because no optimization crosses a unit boundary there. Commit
1b13531 adds 12 flops to the intake, the ``RUN_LEN`` of each skid slot, and
16 to the snapshot crossing, the outstanding count's two-edge delay. Synthesis
of that RTL gives 41,212 standard cells, 17,989 of them registers.

.. list-table::
   :header-rows: 1
   :widths: 18 40 26 8 8

   * - Unit (instance)
     - Function
     - Main state
     - Cells
     - Flops
   * - intake (``u_intake``)
     - skid buffer behind ``ray_ready``, which comes from a flop, and the idle
       counter that places close events in the ray stream
     - 2 x 64 flops, 8-bit idle count
     - 498
     - 144
   * - run former (``u_run_former``)
     - stable insertion sort into a collect buffer, move of a closed run into
       a free drain buffer, drain one ray a cycle into its bank, bank rotation
     - collect buffer and 3 drain buffers of ``RUN_LENGTH`` x 64 flops
     - 10,411
     - 5,011
   * - generation queue (``u_generation_queue``)
     - closed generations in order, with bank mask and ray count, written
       when no drain buffer holds one of their runs
     - 8 entries
     - 611
     - 138
   * - bank controllers (``u_bank_0`` to ``u_bank_7``)
     - one SRAM port each, reads win over drain writes, space reserved per
       run, run lengths queued to mark each run's last ray
     - pointers, 4 run lengths each
     - 3,394
     - 568
   * - merge unit (``u_merge``)
     - per bank a prefetch FIFO and a head, 28 pairwise compares, pick of
       the lowest head of the current generation, start delay, issue queue
     - 8 x 4 x 65 FIFO flops, 8 x 65 head flops, 2 x 64 issue flops
     - 8,943
     - 2,890
   * - node requester (``u_requester``)
     - new-line detection with a valid bit, request FIFO, outstanding count
     - 4 x 24 flops, 8-bit count
     - 534
     - 138
   * - match queue (``u_match_queue``)
     - issued rays in order in a two-port SRAM, new-line flag in flops
     - 128 x 64 SRAM, 128 flag flops
     - 669
     - 151
   * - line lanes (``u_line_lane_0`` to ``u_line_lane_3``)
     - capture, line buffer quarter, six staging registers, line quarter
       of the pair register
     - 8 x 256 flops each
     - 14,459
     - 8,192
   * - pairing unit (``u_pairing``)
     - match queue read ahead, staging order and bypass, line buffer control,
       ray part of the pair register, slot release, empty rule
     - 3 x 65 flops, 64 pair flops
     - 779
     - 334
   * - credits (``u_credit``)
     - credit pulses to the L1 under the cap and the slot count
     - 4-bit unused and 7-bit taken counters
     - 89
     - 14
   * - control ring (``u_ring``)
     - ring node, registers, configuration and snapshot crossings, event
       counters
     - 380 flops
     - 1,645
     - 380
   * - reset synchronizers and glue
     - two reset synchronizers, top-level wiring
     - 4 flops
     - 73
     - 4

3.2 Merge loop
--------------

Each bank has a head register of 65 bits (the ray and a last-of-run flag)
behind its prefetch FIFO. The 28 comparator modules ``nf_head_compare``
(``u_compare_i_j``) compare the eight head addresses in pairs, each with a
separate less-than and equal output. Bank *i* beats bank *j* when its address
is lower, or equal with *i* < *j*. The winner is the bank of the current
generation's mask that beats every other bank of the mask. In the same cycle
it is popped, its head reloads from its FIFO, and the winning ray enters a
two-entry issue queue, so ``issue_ready`` never reaches the loop. The path from
a head register through compare, pick and head reload closes in one cycle,
since the pair rate halves otherwise. A head flagged last of its run leaves the
mask when it is popped. The last pick of a generation is known from the
generation's ray count, so the next written generation takes over at the same
edge without a bubble.

3.3 Runs and generations
------------------------

A run closes when it holds ``RUN_LEN`` rays or at a close event if it holds a
ray (the node fetcher interface description, section 4.1). Each of the
intake's two skid slots keeps the ``RUN_LEN`` in force at the edge that
accepted its ray, and a run takes the length carried by its first ray, so a
ray that waits in the skid behind a closed run keeps its length. A closed
run moves to a free drain buffer when three conditions hold: its bank has
room for a whole run, no other drain buffer still writes that bank, and the
generation queue has a free entry. A generation closes at eight
runs, or at a close event if it holds at least one run, whether or not the
event also closed a run. Run *k* of a generation goes to bank (*s* + *k*) mod
8, and the bank pointer simply continues from one generation to the next, so a
generation after an idle close starts in the bank after the previous
generation's last run. Each bank queues up to four run lengths and marks each
run's last ray as it is read.

3.4 Start delay
---------------

A generation that becomes written while the merge unit is idle waits
``RUN_LENGTH`` + 16 cycles (48 at 32) before its first issue. The delay uses
the parameter, not the ring's ``RUN_LEN``. No delay applies when the merge
moves straight from one generation to the next. The delay is slack against the
drain of a later generation's last run, which loses write cycles to merge
reads of its bank. It costs only latency after an idle period.

3.5 Bank port arbitration
-------------------------

A bank reads when it holds a ray and its prefetch FIFO has room, where the
room counts reads still in flight. A drain write takes the port only in a
cycle without a read, so reads win and the drain waits. Space is reserved for
a whole run when the run is assigned, and a bank takes a new run only while at
most 256 minus ``RUN_LENGTH`` entries are reserved, so a drain never waits for
space. Two drain buffers never write one bank at once, which keeps the runs of
one bank in generation order when the banks are full.

3.6 Line path
-------------

Each quarter *q* of the line (``line_data[256q +: 256]``) runs in its own lane
``u_line_lane_q``, and one control set from the pairing unit drives all four.
The stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50

   * - Edge
     - Stage
     - Rule
   * - 0
     - capture register
     - loaded through a clock gate enabled by ``line_valid``
   * - 1
     - line buffer write
     - slot = line number mod 64, in the cycle after capture, and a write
       wins over a read
   * - 1 or later
     - staging, six registers
     - loaded from capture (bypass) or, in the cycle after a read, from the
       SRAM output
   * - next
     - pair register quarter
     - reloaded only when the pair register takes a ray that starts a new
       line

The bypass loads capture straight into a staging register when the arriving
line is the next one to stage, a staging register is free (counting
reservations, and counting a register that the pair register empties only
from the next cycle), and no line buffer read is under way. Any other line is
read from the line buffer in a cycle without a write. Only one staging
register loads at an edge, so the six share one input multiplexer. From the edge that samples
``line_valid`` to the edge that transfers the first pair, a line takes 3
cycles through the bypass and 5 cycles through the line buffer. Read data is
registered in the cycle it appears, because the macro's output is unknown in
any other cycle.

The node requester marks each issued ray with a new-line flag when its address
differs from the previous issued ray's, or when its valid bit is clear after
reset or after the empty rule. The pairing unit moves to the next staged line
on a ray with the flag and frees the old slot. When no ray is held anywhere
for four cycles, one registered signal makes the requester and the pairing
unit forget the previous address in the same cycle and frees the held slot.
The node fetcher interface description, section 4.6, leaves the outcome free
within 8 cycles of the fetcher becoming empty.

The line buffer port bounds the rate. Take a window of *W* cycles in which
*K* lines arrive and are written. Writes win, so at most *W* - *K* reads
remain, and the lines staged at the start of the window plus the lines read
in it must carry *W* pairs. The staging registers hold a window of
consecutive lines in staging order. A line that arrives while its register
still holds an earlier line, or while an earlier line waits in the line
buffer, is written and needs a read of its own later. Once one line waits in
the line buffer, every line of a burst on consecutive cycles therefore waits
too, and no read is possible until the burst ends. The first read after it
loads staging two cycles later, so the staged lines must carry *K* + 2 pairs,
where *K* counts the burst's cycles from the first line that waits. After
the burst, lines of one ray each need one read apiece, and reads keep pace
only at one a cycle.

The credit rules of the node fetcher interface description, section 3.3,
do not bound *K*. The L1 may hold ``CREDIT_CAP`` (8) unused credits and
answer them all on consecutive cycles once its data is ready, which happens
behind a line that was answered late, since lines return in request order.
Each arrival lets the credit unit grant a new credit two cycles later, and an
L1 that answers in the next cycle keeps the burst going one line a cycle for
as long as slots are free. With lines of one ray, six staging registers
cover a burst of at most four cycles in the best case, and a burst can begin
with a register free but already claimed by a read in flight. A workload
that averages four rays a line within every generation can therefore still
lose pairs when a stretch of one-ray lines meets a burst, and no number of
staging registers removes that: a directed case of ten one-ray lines ahead of
a late line loses 9 pairs with five registers, 7 with six and 5 with eight
(the design review's row V-4). Only a second way into staging while writes
hold the port would remove it.

The workload of the testbench draws each generation's lines at random, so
runs of lines with one or two rays occur. At ``RUN_LENGTH`` 22 and five
registers, the testbench's scan of the workload at seeds 1 to 400 lost one
pair at seeds 76 and 139. At seed 76 the staging held lines of one and two
rays when lines 96 to 103 arrived in eleven cycles, and the pair register
waited one cycle for a line that was already in the line buffer. Six
registers keep every one of the 400 seeds at 1.000 at ``RUN_LENGTH`` 19
(section 5.4), and lose one or two pairs at 4 of 20,000 seeds. Lowering
``CREDIT_CAP`` or pacing the grants shortens the bursts but also lowers the
line supply, and it lost more pairs than it saved. Loading an arriving line
into its register ahead of a line that waits in the line buffer, without a
write, changed nothing at the failing seeds, because a line's register is
still taken by the line six places earlier when it arrives. The attempts and
their figures are recorded with the layout runs (rate attempts).

3.7 Credits
-----------

The credit unit grants at most one credit a cycle while fewer than
``CREDIT_CAP`` (8) credits are unused and fewer than 64 slots are taken. A
credit counts as unused from its decision, one cycle before its pulse on
``line_credit``, until the edge that samples its line. A slot is taken from
its credit until the pairing unit frees it. The first grant is decided in the
fourth cycle after the core reset ends, so the first pulse leaves in the
fifth. Section 6 derives the cap.

4 Memories
==========

Every memory stands behind its own wrapper module, and the macro instance
inside is named ``u_ram``. The memories are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 14 14 32

   * - Use
     - Count
     - Macro (wrapper)
     - Size (um)
     - Signal pins
     - Ports
   * - pending banks B0 to B7
     - 8
     - ``fakeram_256x64`` (``nf_bank_ram``)
     - 16.72 x 42.00
     - 139
     - one read or write port, 256 x 64
   * - line buffer LB0 to LB3
     - 4
     - ``fakeram7_64x256`` (``nf_line_ram``)
     - 33.25 x 46.80
     - 521
     - one read or write port, 64 x 256
   * - match queue
     - 1
     - ``fakeregfile_128x64`` (``nf_match_ram``)
     - 8.36 x 33.60
     - 210
     - one read port and one write port, 128 x 64

A write overwrites the addressed word. A read gives the word in the cycle
after the edge that samples it, and the output is unknown in any cycle that
follows no read. The project's own behavioural models follow this rule and are
named as the macro models in the sign-off configuration, because the kit's
models are missing, have other ports or OR a write into the old word. All pins
are on one edge on M4, and the macros obstruct M1 to M4 only.

The macros have a typical Liberty view alone, with 218 ps from clock to output
and 50 ps of setup and of hold. Sign-off derates them by 10% both ways, so the
late clock to output is 240 ps. Every timing figure that rests on these views
is an estimate. For static IR each macro is taken at full activity as 2.5 mW
(256 x 64), 4 mW (64 x 256) and 2 mW (128 x 64), 38 mW in all.

5 Sizes and margins
===================

5.1 Outline
-----------

The core was sized from the synthesized cell area at the starting utilization
of 46% and an aspect ratio of 4, with the area that each flop gains as a scan
flop counted in, because the swap follows the floorplan. The arithmetic for
run R4 is given in the following table.

============================================= =============
Item                                          Value
============================================= =============
standard cells, synthesis at commit 7b68629   7,584.2 um2
growth of the flops to scan flops             1,291.4 um2
macros (LEF)                                  12,123.2 um2
sum                                           20,998.8 um2
core area = sum / 0.46                        45,649.6 um2
core height = sqrt(area / 4), 396 rows        106.92 um
core width = 4 x height, 7,920 sites          427.68 um
die with a 1.08 um margin                     429.84 x 109.08 um
utilization after the scan swap               46.12 %
utilization after detailed placement          46.84 %
============================================= =============

The height is rounded up to whole rows. At ``RUN_LENGTH`` 32 the same rule
gave 430.92 x 107.73 um (runs P1, P2 and R1).

The RTL was first frozen as of commit 4ffa454 (``RUN_LENGTH`` 22), and with
it the outline in the following table. The line path change of section 3.6
froze it again as of commit a9a0399 (``RUN_LENGTH`` 19, six staging
registers), within the same outline, where the utilization after the scan
swap is 46.29%. Since the first freeze the die and core are fixed
numbers of the flow's settings (396 rows of 7,920 sites), so no change of
synthesis, and not the resynthesis of the ECO revision, can move the die, the
macros or the pins. The floorplan step prints the starting utilization that
the netlist gives against this outline, and the floorplan check fails when
the utilization after the scan swap leaves 46% by more than half a point. The
die area is a locked limit of the specification. A later change to the RTL
needs a reason from a report, a review row or a failing test, named in its
commit.

============================= =============================
Frozen outline                Value
============================= =============================
die                           429.84 x 109.08 um, 46,887 um2
aspect                        3.94 : 1
core                          427.68 x 106.92 um, 45,728 um2
utilization after scan swap   46.1%
============================= =============================

5.2 Macro row and channels
--------------------------

The macro row takes the full core width, as the following table shows for
run R4.

============================================ ==========
Item                                         Width (um)
============================================ ==========
line buffers, 4 x 33.25                      133.00
pending banks, 8 x 16.72                     133.76
pin channels, 2 x 7.03 and 4 x 7.42          43.74
gaps between macros back to back, 4          2.18
merge region between B3 and B4               114.66
row ends inside the core                     0.34
core width                                   427.68
============================================ ==========

Each pin channel is shared by the facing pin edges of two macros. A line
buffer pair puts 1,042 pins into its 7.03 um channel over 46.8 um of height
and a bank pair 278 pins over 42.0 um. Macros that stand back to back keep a
gap of 0.45 to 0.61 um. A gap under 14 um cannot hold tapped rows, so the six
pin channels and the four back-to-back gaps, ten in all, carry routes only,
each under a hard placement blockage. The logic bands above and below the row
are 30.05 um high at the line buffers and 32.45 um at the banks. The match
queue stands in the middle of the merge region, at x = 211.032 um, and leaves
about 53 um of it on each side. The farthest bank pin edges (B0 and B7) lie
123 um from the middle of the merge region.

5.3 Buffers and queues
----------------------

The depths of the buffers and queues are given in the following table, with
the reason for each. The throughput figures are from the cycle-level model
(Throughput and protocol models, sections 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 26 10 54

   * - Item
     - Size
     - Basis
   * - intake skid buffer
     - 2
     - ``ray_ready`` comes from a flop, so one entry takes the ray offered
       while ready falls
   * - drain buffers
     - 3
     - with 2 the descending order stalls the intake 23 times at run length
       32 and 48, with 3 never
   * - bank space per run
     - ``RUN_LENGTH``
     - reserved at assignment, a new run while at most 224 of 256 entries
       are reserved at 32
   * - run lengths per bank
     - 4
     - a bank with four runs queued takes no new run, and the model's
       sustained peak of 113 entries at run length 48 is under three runs
   * - generation queue
     - 8
     - 3-bit generation tags, and a new generation waits while all eight
       entries are taken
   * - prefetch FIFO per bank
     - 4
     - a read reaches the head 3 cycles after it is decided, and the depth
       must exceed that latency (depth 3 gives 0.762 pairs per cycle)
   * - issue queue
     - 2
     - keeps ``issue_ready`` out of the merge loop
   * - request FIFO
     - 4
     - output register and three entries, so ``req_ready`` meets only one
       clock gate and a few pointer flops
   * - match queue
     - 128
     - the rate stays 1.000 up to an L1 hit latency of 120 cycles, with a
       peak of 124 entries
   * - match queue read ahead
     - 3
     - covers the SRAM read and its data register at one ray a cycle
   * - line buffer
     - 64
     - one slot per credit, freed when the pairing unit moves on
   * - staging registers per quarter
     - 6
     - writes win the line buffer port, so a burst of returned lines holds
       off every read. Under an in-order L1 with latencies of 16 to 48
       cycles and credit waits of 1 to 8, three and four registers leave
       bubbles in which the awaited line is already in the line buffer
       (throughput model, 19 and 3 of 20 seeds). Five lost a pair at 2 of
       the testbench's 400 workload seeds, six none (section 3.6)
   * - ``CREDIT_CAP``
     - 8
     - section 6

5.4 Run length
--------------

``RUN_LENGTH`` sets the run former's size and changes node reuse, not the pair
rate. The rule is to take the value within 16 to 48 that brings the cell
count after detailed routing nearest 48,000. At 32 the five staging
registers add 2,061 flops to the 18,303 scan flops of run P2, more than the
23 core chains of at most 800 flops hold, so 32 no longer fits. Full flows at
four lower values gave the counts in the following table.

=========== ======================= ===============================
Run length  Cells, detailed route   Run
=========== ======================= ===============================
20          46,221                  T20, routed clean
22          48,036                  T22, 146 router markers
23          48,284                  T23, 318 router markers
24          49,188                  T24, one wiring fault
=========== ======================= ===============================

``RUN_LENGTH`` was first set to 22, the nearest to 48,000. T22 and T23
stopped at detailed routing. At 22 the stop was traced to the match queue's
pin edge (run R2), which the pin-track rule of section 8.1 removed, and the
final layout at 22 (run R4) had 48,494 cells.

The sixth staging register of section 3.6 adds 1,024 scan flops and their
multiplexer inputs. At 22 it raised the utilization after the scan swap to
47.07%, outside the 46% +- 0.5 of the frozen outline, and the longest chain
to 808 flops. The die is locked, so the run length now follows from the
starting utilization. Placement trials with six registers gave the figures in
the following table (rate attempts, in the run records).

=========== ================= ============= ===============================
Run length  Synthesis cells   Start util.   Placed cells
=========== ================= ============= ===============================
22          42,529            47.07 %       stopped at a chain of 808 flops
21          41,878            46.78 %       45,072
20          41,447            46.54 %       45,620
19          41,030            46.29 %       44,348
18          40,441            46.00 %       43,927
=========== ================= ============= ===============================

``RUN_LENGTH`` is 19, the largest value within the outline's utilization.

6 Credits and the L1 latency
============================

The line return has no ready, so the fetcher paces the L1 by credits. The
agreed latency ``L1_CREDIT_LATENCY`` is 8 cycles, from a credit pulse leaving
the block to ``line_valid`` at the block, for a line whose data is ready. The
fetcher samples ``line_valid``, lowers its unused count at that edge, decides a
new credit in the next cycle and sends it from a flop in the cycle after. A
credit therefore returns to the L1 10 cycles after the previous use of it, and
a cap of *C* credits supplies at most *C* / 10 lines a cycle.

One pair a cycle at an average of four rays per line needs 0.25 lines a cycle
on average, and more during local runs of lines with few rays, because in
steady state a line arrives only a few cycles before its first ray reaches the
pairing unit. The caps that the model tried are given in the following table
(Throughput and protocol models, section 2.4).

========== =========== ========================= =================
Cap        Line limit  Sustained rate (6 seeds)  Single-ray lines
========== =========== ========================= =================
2          0.20        0.561 to 0.578            0.200
3          0.30        0.9996 to 0.9998          0.300
4          0.40        0.9998 to 1.0000          0.400
7          0.70        1.0000, no bubble         0.700
8          0.80        1.0000, no bubble         0.800
========== =========== ========================= =================

A cap of 2 fails outright, since 0.20 lines a cycle is below the average need.
A cap of 4 carries the average but still loses up to 4 cycles in local runs of
short lines, and 3 loses up to 9. A cap of 7 is the smallest with no bubble on
six seeds, and 8 is chosen, which supplies 0.8 lines a cycle, 3.2 times the
average need. Lines of a single ray then run at 0.8 pairs a cycle, and a
generation of four rays a line that opens with a stretch of 35 one-ray lines
spends the credits in hand and loses pairs behind it (up to 37 in one case
of the testbench at ``RUN_LENGTH`` 19 and 191 at 48). This falls short of one
pair a cycle on every workload of four rays a line and is an open item. The unused
count needs 4 bits. An L1 slower than the agreed latency lengthens the loop
and lowers the limit to 8 / (latency + 2), so the interface description makes
the latency a rule for the L1 (the node fetcher interface description,
section 3.3).

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods are given in the
following table.

=============== ======================= ============= ==============
Clock           Domain                  ``func``      ``shift``
=============== ======================= ============= ==============
``clk``         every unit but the ring 1.111 ns      10 ns
``ring_clk``    ring node and registers 10 ns         10 ns
=============== ======================= ============= ==============

In ``func`` both ``scan_en`` and ``test_mode`` are held low, and in ``shift``
both are high. The functional constraints also time the scan ports, whose
inputs reach no register there, at half a period of their chain's clock, 555
ps on ``clk`` and 5 ns on ``ring_clk``. The shift constraints hold ``rst_n``
and ``ring_rst_n`` released by case analysis, because the tester applies
resets only between shifts, and give the tester 4 ns in and 4 ns out of the
10 ns period at every port.

7.2 Resets
----------

Each domain has a two-flop reset synchronizer (``u_core_reset``,
``u_ring_reset``) whose flops have no reset of their own. Every other flop that
needs a reset takes the synchronized reset of its domain synchronously,
because ASAP7 has no scan flop with an asynchronous reset. With ``test_mode``
high the synchronizer is bypassed and the pin resets the domain directly. The
core is in reset from the second edge of ``clk`` after ``rst_n`` falls to the
second edge after it rises (the node fetcher interface description, section
8.1). While the core is in reset ``ray_ready``, ``req_valid``, ``pair_valid``
and ``line_credit`` are low, so no port accepts or offers a transfer. The L1's
return side shares ``rst_n``, so no line arrives then either.

7.3 Crossings
-------------

The crossings are listed in the following table. Each single-bit signal enters
a two-flop synchronizer ``nf_sync``, and the data it qualifies is held stable
until the synchronized bit has changed.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - Signal
     - Direction
     - Qualifies
     - Rule
   * - ``config_toggle``
     - ring to core
     - ``CONTROL`` bit 0, ``RUN_LEN``, ``IDLE_CLOSE``
     - flips at the edge that changes a held value, once as the ring reset
       ends, and in every ring cycle that sees a reload request
   * - ``reload_request``
     - core to ring
     - none
     - raised two cycles after the core reset ends, held until the core has
       taken a toggle flip
   * - ``snapshot_request``
     - ring to core
     - none
     - four-phase handshake, raised by a write to ``SNAPSHOT``
   * - ``snapshot_acknowledge``
     - core to ring
     - held counters and outstanding count
     - the core copies all four values at one edge, the ring copies them
       after the acknowledge. Each counter changes two edges after its port
       transfer, because the unit registers its event pulse and the counters
       register it again, so the outstanding count, which changes at the
       transfer edge, is delayed by two edges before the copy and all four
       values belong to one edge

Every data path of a crossing is bounded to one core period, 1,111 ps, in the
constraints, and no hold relation is timed between the clocks. After a core
reset the reload takes at most about 36 cycles of ``clk`` at the functional
clocks, most of them the three ring cycles of the request's synchronizer and
the toggle's flip, well inside the 64 cycles that the node fetcher interface
description allows (section 7.1).

7.4 Reset of one domain alone
-----------------------------

A core reset alone clears every ray, request, line, credit, the outstanding
count and the event counters, and the L1 cancels every request it has
accepted. When it ends, the core requests its configuration and keeps
``ray_ready`` low until the copy has arrived. The ring keeps its registers.

A ring reset alone returns every ring register to its reset value and drops
the frames that arrive during it. As it ends, the ring flips the toggle once,
so the core loads the reset values. Rays in the core carry on.

8 Floorplan
===========

8.1 Macro row
-------------

All thirteen macros stand in one row on the horizontal centre line. The row is
laid from the two ends towards the middle. Every origin is snapped to the site
grid in x and to the M4 pitch in y, so the macros' M4 pins sit on tracks.
Within the grid each macro takes the position whose pin edge lies 0.012 um
inside the nearest M5 track, at any outline. With a track 0.024 um from the
match queue's pin edge the router's access vias landed inside the macro and
detailed routing stopped (run R2). Orientations alternate MY (pins east) and
R0 (pins west), so each pair faces one pin channel and neighbouring pairs
stand back to back. The row of run R4 is given in the following table, in die
coordinates.

================ ============= ====== ================== ==========
Macro            Instance      Orient x (um)             Pin edge
================ ============= ====== ================== ==========
LB0              line lane 0   MY     1.404 to 34.654    east
LB1              line lane 1   R0     41.688 to 74.938   west
B0               bank 0        MY     75.438 to 92.158   east
B1               bank 1        R0     99.576 to 116.296  west
B2               bank 2        MY     116.910 to 133.630 east
B3               bank 3        R0     141.048 to 157.768 west
match queue      match queue   R0     211.032 to 219.392 west
B4               bank 4        MY     272.430 to 289.150 east
B5               bank 5        R0     296.568 to 313.288 west
B6               bank 6        MY     313.902 to 330.622 east
B7               bank 7        R0     338.040 to 354.760 west
LB2              line lane 2   MY     355.212 to 388.462 east
LB3              line lane 3   R0     395.496 to 428.746 west
================ ============= ====== ================== ==========

A halo of 2.16 um around each macro is kept free of cells, and taps stand every
25 um in the rows.

8.2 Regions
-----------

No placement region is set. The pins and the macros pull each unit to its
place, and the first placement (run P1, at the outline of ``RUN_LENGTH`` 32)
put them as the following table shows (mean position of each unit's named
registers).

======================== ========================================= ============
Unit                     Place                                     Mean (um)
======================== ========================================= ============
intake                   north band, centre                        228, 97
run former               north band, centre                        224, 87
merge unit               south band below the merge region         180, 19
bank controllers         beside their banks and in the merge area  234, 41
generation queue         south band, centre                        241, 8
node requester           south band, at its pins                   215, 6
pairing unit             merge region                              222, 46
line lanes 0 to 3        one column on each line buffer            22 to 408
control ring             south band, east of the centre            328, 20
======================== ========================================= ============

The 1,024-bit line path thus stays in four vertical columns at the ends and
never crosses the merge region.

8.3 Pins and layers
-------------------

Signals use M2 to M7, since M1 holds the cells' pins and rails, and M8 and M9
carry power alone. Pins stand on the die edge on the nearest track of their
layer, alternating between two layers, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 14 28

   * - Group
     - Edge
     - Layers
     - Pitch (um)
     - Span
   * - ray intake (66 pins)
     - north
     - M5, M7
     - 0.192
     - 12.7 um west of the centre
   * - ``pair_valid``, ``pair_ready``, ``pair_data[63:0]``
     - north
     - M5, M7
     - 0.192
     - 12.7 um east of the centre
   * - ``pair_data`` line quarter *q* (256 pins each)
     - north
     - M5, M7
     - 0.096
     - 24.6 um over LB *q*
   * - node request, ``line_valid``, ``line_credit`` (28 pins)
     - south
     - M5, M7
     - 0.192
     - 5.4 um at the centre
   * - ``line_data`` quarter *q* (256 pins each)
     - south
     - M5, M7
     - 0.096
     - 24.6 um under LB *q*
   * - clocks, resets, ring, scan (72 pins)
     - east
     - M4, M6
     - 1.221
     - 87.9 um, clocks and resets at mid-height

The north edge holds 1,156 pins and the south edge 1,052, at most 10.4 a um
where the edge allows 18.2 a um on two layers at two tracks of spacing.

8.4 Power grid
--------------

The grid runs from the cell rails to an M8 and M9 mesh, as the following table
shows. The M5 straps run over the macros, whose obstructions end at M4, and
take the macros' M4 supply pins. The banks and the match queue draw two to
three times the current per um2 of the line buffers, so they get wider and
closer M5 straps of their own, which end at the macro's edge. The line buffers
keep the core straps, whose gaps carry the line columns. The SRAM row's
current runs sideways on M6 to the M7 straps, which stand every 20 um to keep
those runs short. M8 and M9 straps stay at 1.6 um, under the 1.805 um width
at which the technology asks for two cuts at every via, and M9 has them in
pairs.

======== ============ ============ ============ ================================
Layer    Direction    Width (um)   Pitch (um)   Use
======== ============ ============ ============ ================================
M1, M2   horizontal   0.018        0.270        rails on every row
M5       vertical     0.120        10.8         straps, line buffer supply pins
M5       vertical     0.312        4.32         over banks and match queue only
M6       horizontal   0.416        10.8         straps
M7       vertical     0.544        20.0         joins M6 to M8
M8       horizontal   1.600        10.8         mesh
M9       vertical     1.600        40.0         mesh and supply pins, in pairs
======== ============ ============ ============ ================================

The chip's supply reaches the block on M9 alone. The block's supply pins are
its M9 straps, each 1.6 um wide and as tall as the core, in pairs 5 um apart.
Ten VDD pairs stand from x = 31.08 um to 391.08 um and eleven VSS pairs from
x = 11.08 um to 411.08 um, every 40 um in die coordinates (the x of the
pair's west strap).

The static IR analysis feeds each rail under the chip's bumps, one 16 um pad
over each strap pair, in two rows 54 um apart, at y = 19 to 35 um and 73 to
89 um. Each pad meets both straps of its pair at three points 8 um apart, so
each rail has a bump about every 40 um by 54 um.

8.5 Static IR budget
--------------------

The limit is a drop of 3% on each rail. The drops of the chip and the block
add, so the block's 3% is counted from the feed points of section 8.4, and the
chip keeps its own share above them. Static IR is computed at the typical corner, whose 0.7 V
supply gives 21 mV on VDD and 21 mV on VSS.

The SRAMs at full activity take 38 mW, or 54 mA at 0.7 V, as the following
table shows. The cells add their power at the workload's activity, which the
sign-off power run measures.

================== ====== ========== ============ ==========================
Macro              Count  Power (mW) Current (mA) Nearest M9 VDD straps
================== ====== ========== ============ ==========================
fakeram_256x64     8      2.5 each   3.6 each     one per bank pair
fakeram7_64x256    4      4.0 each   5.7 each     two per line buffer pair
fakeregfile_128x64 1      2.0        2.9          two within 20 um
total              13     38.0       54.3
================== ====== ========== ============ ==========================

The densest load is each line buffer pair, 11.4 mA under two M9 straps, so
about 5.7 mA a strap before the cells are counted. The whole path from an M9
strap down to a line buffer's M4 pins must then stay under 21 mV / 5.7 mA, about
3.7 ohm, and the block as a whole under 21 mV / 54 mA, about 0.39 ohm. The
SRAM powers are the requirement's figures, and the cells' power comes from the
sign-off power run at the workload's activity.

8.6 Clock tree
--------------

``clk`` enters at mid-height on the east edge and feeds a balanced tree from
a trunk along the middle of the die, which branches north and south into the
logic bands, so the port registers at both ends arrive within 55 ps (5% of the
period) of the mean. The clock gates sit at the roots of their register
groups. ``ring_clk`` has its own small tree near the control ring. The SRAM clock pins
hang on the register tree, each behind a buffer of its own, ahead of the
registers' mean arrival. Their 1,792 input pins then get their 50 ps of hold
(an estimate on the typical view) from the clock instead of from about 9,000
hold buffers that the routing-only channels could not hold, and the paths
into the SRAMs pay for it from their setup slack. After the tree is built the scan chains
are reordered along it, which cut the hold cells of run R1 from over 20,000
to about 2,800. The tree as built is given in the following table.

=============================================== =============== =============== ================== ================
Figure (slow corner)                            R1              R4              R9                 R13
=============================================== =============== =============== ================== ================
insertion delay, registers' mean                about 364 ps    339.9 ps        347.6 ps           364.6 ps
SRAM clock pins ahead of the registers' mean    35 to 66 ps     38.1 to 56.9 ps 43.7 to 57.8 ps    49.7 to 85.9 ps
largest offset of a port register from the mean about 12 ps     15.3 ps         12.2 ps (sign-off) 47.1 ps
hold cells at the clock tree                    about 2,800     2,339           2,321              1,781
delay cells in the final netlist                n/a             3,371           4,608              2,349
=============================================== =============== =============== ================== ================

Release 1.2 builds the tree without copies of the clock gates. Each gate is
first placed at the middle of its registers, and the tree behind it switches
only while it is open, which took the cell power of the workload from
14.880 mW in run R12 to 13.129 mW in trial C7 (section 14). The capture gates
move about 40 ps up the tree, and the line buffer's SRAMs stand 80 ps ahead
of the registers' mean instead of 50. R13 is the clean build of that flow.

Most hold cells stand behind the input ports. Their minimum input delay of 0
counts from the mean clock arrival, and 5% OCV on about 360 ps of latency then
asks 60 to 80 ps of delay at the slow corner, 80.4 ps at ``line_data`` in run
R4 before repair. Of the 3,371 hold cells in R4's final netlist, 2,586 stand
between the 1,131 input port bits and their capture registers. R9 repairs hold
up to the 2 ps margin after routing as well, which adds 1,597 delay cells,
most of them between neighbouring flops of the run former's drain buffers.

9 Timing budgets
================

The period is 1,111 ps, with 33 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV on cells and nets, which leaves about 1,000 ps of logic
and wire for a path between registers. The port budgets are external delays
counted from the mean clock arrival at the block's registers, with a minimum
of 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
4 fF. The budgets inside the block are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Path
     - Outside
     - Inside budget
   * - merge loop, head to compare, pick and head reload
     - none
     - 800 ps at placement, leaving room for the clock tree, routing and
       ECO A
   * - bank SRAM read into the prefetch FIFO
     - none
     - one cycle, 240 ps derated clock to output (an estimate on the typical
       view) plus up to 125 um of wire
   * - ``ray_valid``, ``ray_data`` in, ``ray_ready`` out
     - 445 ps
     - 1,111 - 445 - 33 = 633 ps, less 5% OCV, about 600 ps
   * - ``req_valid``, ``req_addr`` out
     - 445 ps
     - 633 ps less OCV from the output register
   * - ``req_ready`` to the request output register's clock gate
     - 445 ps
     - 633 ps less OCV and about 100 ps for the gate's earlier clock pin and
       setup, about 500 ps
   * - ``line_data`` to the capture registers
     - 500 ps
     - 1,111 - 500 - 33 = 578 ps less OCV, pins directly below each column
   * - ``line_valid`` to the capture registers' clock gates
     - 500 ps
     - 578 ps less OCV and about 100 ps, about 450 ps over about 200 um
       from the south centre to the outer columns
   * - ``line_credit`` out
     - 445 ps
     - 633 ps less OCV from its flop
   * - ``pair_valid``, ``pair_data`` out
     - 555 ps
     - 1,111 - 555 - 33 = 523 ps less OCV from the pair register
   * - ``pair_ready`` to the pair register's clock gates
     - 555 ps
     - 523 ps less OCV and about 100 ps, about 400 ps over about 200 um from
       the north centre to the outer columns, through one AND-OR before each
       gate
   * - ring ports
     - 4 ns
     - 10,000 - 4,000 - 33 = 5,967 ps

The clock gates' enable paths are the tightest at the ports, because a gate's
clock pin sits earlier in the tree than the registers it feeds and its latch
needs the enable before that earlier edge. ``pair_ready`` therefore meets only
one gate level in each lane, as (``pair_ready`` and armed) or armed while
empty, with both armed terms from flops.

At the first placement, with ideal clocks and wires estimated from placement,
the worst setup slack is 77.8 ps and the total negative slack 0. The worst
path is the merge loop, from ``head_ray[449]`` through ``u_compare_2_7`` to
``head_ray[451]``, which arrives at 962.7 ps against its 800 ps budget. Placed
timing with scan flops, clock gates, OCV and uncertainty must come within 55 ps
of the period before RTL freeze.

The sign-off run on the final layout of run R12, timed on extracted wires
with the clock tree, gives the slacks in the following table. Flat timing of
the one level is the sign-off timing itself.

========== ============== ============= ============= =============
Mode       Corner         Setup WNS     Setup TNS     Hold WNS
========== ============== ============= ============= =============
``func``   SS             +74.5 ps      0             +16.3 ps
``func``   TT             +242.8 ps     0             +7.6 ps
``func``   FF             +299.1 ps     0             +1.9 ps
``shift``  SS             +857.4 ps     0             +16.3 ps
``shift``  TT             +934.9 ps     0             +7.6 ps
``shift``  FF             +977.0 ps     0             +1.9 ps
========== ============== ============= ============= =============

10 Test and clock gating
========================

Every flop is a scan flop except the first stages of the reset and crossing
synchronizers, which see asynchronous inputs. In run R12 17,957 flops are scan
flops and six stay plain, as the following table shows.

================================================== ==========================
Plain flop                                         Reason
================================================== ==========================
``u_core_reset.meta``, ``u_ring_reset.meta``       first stage of a reset
                                                   synchronizer
``u_ring.u_config.u_toggle_sync.meta``,            first stage of a crossing
``u_ring.u_config.u_reload_sync.meta``             synchronizer
``u_ring.u_snapshot.u_request_sync.meta``,         first stage of a crossing
``u_ring.u_snapshot.u_acknowledge_sync.meta``      synchronizer
================================================== ==========================

The flops are swapped to scan flops after the power grid and stitched by
placed location after the first global placement, into 23 core chains on
``clk`` and one ring chain on ``ring_clk``. After the clock tree the core
chains are reordered along it, which keeps their lengths. No chain reaches a
synchronizer's first stage, since those flops are on none. The chains of run
R12 are given in the following table.

================================ ============ ============ ================
Chains                           Clock        Flops each   Flops in all
================================ ============ ============ ================
0 to 4, 6 to 10, 12 to 16,       ``clk``      774          14,706
18 to 21
5, 11, 17, 22                    ``clk``      775          3,100
23                               ``ring_clk`` 151          151
================================ ============ ============ ================

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``nf_clock_gate``, sized up by the
layout's repair) sit on the groups of registers in the following table, 93 in
all at ``RUN_LENGTH`` 19. ``scan_en`` holds every gate open.

================================================ ====== ==========================
Register group                                   Gates  Enable
================================================ ====== ==========================
collect buffer entries                           19     an insert that moves the entry
drain buffer stores                              3      load of a closed run
prefetch FIFO entries                            32     write into the entry
request output register                          1      pop, or a push while empty
capture, six staging, pair quarter, per lane     32     line_valid, stage load,
                                                        pair load
match queue read ahead, pair ray part            4      read data, pop
snapshot held values, ring copy                  2      take, capture
================================================ ====== ==========================

Every other register is clocked in every cycle, whether it loads or not. In
run R12 these were 2,336 flops, which took 2.80 mW of its 14.880 mW of cell
power, 0.6 mW of it in the merge heads (the run records of the power baseline
and of the power and hold cell attempts). The largest groups at
``RUN_LENGTH`` 19 are given in the following table, with the reason that they
have no gate.

============================================= ===== ==========================================
Register group                                Flops Reason
============================================= ===== ==========================================
merge heads (``head_ray``, ``head_last``)     520   loaded on ``head_load``, which ends the
                                                    merge loop, and a gate needs its enable
                                                    about 100 ps earlier (section 9)
intake skid slots                             140   load in every cycle that takes a ray
merge issue and spare rays                    128   load in every cycle that issues a ray
match queue line flags                        128   one flop an entry, written in every cycle
                                                    with room
bank length queues                            160   5 flops on each enable
generation queue masks and totals             128   16 flops on each enable
merge prefetch pointers and counts            112   a few flops on each enable
event counters                                96    count in most cycles under traffic
spare flops                                   36    free-running (section 15.1)
============================================= ===== ==========================================

LVT is the default and SLVT is used only where timing repair needs it, at most
25% of all cells. Synthesis at commit a9a0399 has 566 SLVT cells, 1.38%, and
the final layout of run R12 1,245 of 48,242, 2.58%.

11 ECO readiness
================

ECO A rotates the tie priority of the merge unit to start after the last tie
winner. The base keeps each bank pair's compare in its own module with
separate less-than and equal outputs, and synthesis at commit 7b68629 shows 28
distinct equal nets, one for each ``u_compare_i_j``. The rotation then adds a
three-bit pointer of the last winner and one AND-OR term for each pair on the
equal outputs, about 120 gates of the 150 allowed. It changes the merge loop
itself, so the loop keeps slack for it (section 9).

ECO B adds a ring-programmable 7-bit cap on outstanding requests, default 64,
at the reserved ring address 0x03, which reads as zero in the base. The cap
crosses to the core as held data under the configuration toggle, like the
other configuration. The requester compares its outstanding count with the cap
and stops loading new requests into its output register at the cap, so
``req_valid`` never falls before a transfer, and ``issue_ready`` falls as the
request FIFO fills. The base already counts outstanding requests and reports
the count on the ring.

Global placement holds the density at 50% in the merge region inside the
macro halos (x = 159.93 um to 270.27 um in run R4) and in the south band below
it, where the node requester sits, so
the new cells of both ECOs fit beside their logic without moving more than 500
instances. The new flops join existing clock leaves and scan chains.

12 Verification
===============

12.1 Workload
-------------

The sustained workload keeps the steady state of the node fetcher interface
description, section 5, Throughput. It offers a ray every cycle, holds
``pair_ready`` and ``req_ready`` high and answers requests from an in-order L1
model. The model's data is ready 16 to 48 cycles after the request, and its
credit-to-line latency is 1 to ``L1_CREDIT_LATENCY`` cycles, so its latency
bound is 56 cycles. The model answers the 64th request after each core reset
at exactly that bound. Its addresses are drawn so that rays average at least
four per node line within each generation. The figure ``pair_rate`` is the
sustained rate of that section, measured over its window at the run's seed,
and the run prints it as ``FIGURE pair_rate R``. The run then repeats the
workload at eight more seeds, each after a core reset and with 6,144 rays.
The rate must be 1.0 at every seed. The rate scan repeats the workload at
seeds 1 to 400 on both revisions and must read 1.0 at each, and two listed
misses run the four seeds and the three directed bursts that still lose
pairs (section 3.6).

Further runs use random, ascending and descending address orders, lines of a
single ray, and an L1 miss followed by a burst of hits, and print their own
rates for the record.

12.2 Testbench runs
-------------------

The self-checking testbench ``node_fetcher_tb`` is written from the interface
description and checks every pair, request and credit against its own model
of the rules, in every run. Its runs are selected by plusargs, as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``+test=workload``
     - the sustained workload, ``FIGURE pair_rate``, and the activity for power
   * - ``+test=orders``
     - random, ascending and descending orders, single-ray lines, L1 misses
       followed by hits, each with its rate
   * - ``+test=bursts``
     - bursts shorter than a run closed by the idle count, bursts of one to
       nine whole runs, an idle count of one
   * - ``+test=backpressure``
     - stalls on the request and pair ports, gaps in the source, long stalls
       with single-ray lines
   * - ``+test=core_reset``
     - core resets in mid-traffic with misses owed and credits held, after an
       odd and an even number of ring writes, with the intake disabled, and
       during a ring frame, with traffic in the first cycles after each
   * - ``+test=ring_reset``
     - ring resets in mid-traffic after odd and even numbers of writes, and
       with the intake disabled
   * - ``+test=ring``
     - reset values, unlisted addresses, frames for other nodes, done frames,
       short and long bursts, configuration changes under traffic
   * - ``+test=ties``
     - equal addresses across banks and within runs, start banks moved by
       idle closes
   * - ``+test=empty``
     - rays at the last address around the empty rule, with node memory
       changed between them
   * - ``+test=random``
     - 40 random episodes mixing all of the above

12.3 Models
-----------

The cycle-level throughput model sized the buffers before the RTL, and the
reference model gives the pair order, the request sequence and the line of
each pair from the transfers at the intake. Two Murphi models check the line
protocol with resets and the pairing pipeline cycle by cycle, each with the
variants that must fail (Throughput and protocol models, section 5).

12.4 Where each check runs
--------------------------

The checks run as the following table shows. The project's own layout,
scan and reset checks are described in the node fetcher verification,
section 5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Checks
   * - every landing (CI)
     - ``signoff run signoff/node_fetcher.toml --only lock,design,bench``,
       mutants and, from RTL freeze, coverage, the flow through detailed
       placement, equivalence of its netlist with the RTL, ``signoff run
       --early`` on the placed database, and ``make check-floorplan``
   * - ``make model``
     - throughput model, reference checks, both Murphi models and their
       failing variants
   * - ``make signoff``
     - the flow to GDS and the hand-off views, ``make check-final``,
       ``make check-scan`` and ``make check-reset``, then ``signoff run`` on
       the layout

The flow has run through routing, fill, GDS and the hand-off views (run R9),
and the floorplan, scan and reset checks and the whole sign-off run pass on
its final layout.

13 Risks
========

The merge loop is the critical path of the placed netlist. At the first
placement it took 962.7 ps against its 800 ps budget. The final layout of run
R9 meets setup with 86.6 ps to spare at the slow corner in the flow's timing,
and ECO A still has to fit in the loop.

The inputs meet hold through about 1,900 hold cells (section 8.6), which rest
on a minimum input delay of 0 from the mean clock arrival. A chip that
delivers ``clk`` later than the block's own tree assumes takes that hold
margin away.

The line buffer pin channels carry 1,042 pins each in 7.03 um and the line
columns run over the line buffers on M5 and M7, so these are the densest
routes. Detailed routing at ``RUN_LENGTH`` 22 stopped twice on router markers
before the pin-track rule (runs T22 and R2).

The SRAM input hold is met by clock arrival rather than buffers, which holds
only while the clock tree places the SRAM clock pins early, as in runs R1 and
R4.

The static IR drop sits close to its 3% limit at the match queue, whose 2 mW
in 8.36 x 33.6 um is the densest load of the block (runs R7 and R8 of the
first sign-off runs). A grid change, a larger SRAM power or a move of the
chip's bumps changes it first. Every SRAM timing and power figure rests on
typical-only views and is an estimate.

14 Power and cell targets of release 1.2
========================================

The second stepping of the block keeps its function, outline, pins and every
target above, and asks for less power and fewer cells. The following table
gives its two targets, measured on the base, against run R12 of release 1.1.

=================================== ========== ================= =====================
Target                              R12        Bound             Measured by
=================================== ========== ================= =====================
cell power on the workload          14.880 mW  13.392 mW or less ``power_mw`` less
(``power_mw - macro_power_mw``)                (10% below)       ``macro_power_mw``,
                                                                 sign-off goal
hold delay cells, all stages        2,912      728 or fewer      ``make check-hold-cells``
final placed cells                  48,242     48,241 or fewer   sign-off goal
=================================== ========== ================= =====================

Cell power is taken from the sign-off command's power check, at its typical
corner, on the testbench's workload run. ``macro_power_mw`` holds the SRAMs'
Liberty power and their fixed 38 mW for IR, so the difference is the
standard cells' own. Hold delay cells are the cells that the hold repair of
every stage adds, which it names ``hold<N>``. Both margins of release 1.1 are
kept: hold at FF no lower than +1.9 ps in either mode, and setup WNS at SS at
least +25 ps at sign-off, so that later ECOs keep room. The baseline and the
attempts are recorded in the run records. The clean build of release 1.2 (run R13)
reads 13.129 mW of cell power, 2,462 hold delay cells and 47,332 placed
cells (649 of them SLVT, 1.37%), with setup +110.0 ps at SS and hold
+2.2 ps at FF at sign-off, so the hold cell target is the one not met.

15 Spare cells and the metal revision (release 1.3)
====================================================

ECO B waits for the approval of the L1's owners, which may come after the
base layers of the base stepping are made. The base therefore holds a pool
of spare cells, and a third revision, ``node_fetcher_metal``, carries ECO B
alone as a change of metal and via layers on the base's routed database. The
ECO revision (ECO A and ECO B with placed cells) stays for the next stepping.

15.1 Pool
---------

The mix follows need. ECO B's cells as the ECO revision's repair left them
(31 INVx1, 9 FAx1, 8 OA222x2, 8 AO21x1, 7 AND2x2, 6 OAI22x1, 4 AND4x1 and 16
more of eleven other types, all LVT but six) were mapped onto a small set of
LVT types by synthesizing ECO B's logic with every other cell barred. The
same mapping of ECO A's tie logic gives 31 AO21x1, 30 OA21x2, 23 INVx1, 21
AO22x1, 12 AND2x2, 11 OR2x2 and 1 NOR2x1 (129 cells, no flop). AO22x1 with an
inverter stands for a multiplexer, which the kit lacks. The pool holds ECO
B's set about twice over in six clusters beside the registers that ECO B
reads and writes, and a general grid of small clusters. It has 506 cells,
as the following table shows.

================ ====== ============================================================= ==========
Clusters         Count  Cells of each                                                 Place
================ ====== ============================================================= ==========
ring             2      11 INVx1, 8 AND2x2, 8 OA222x2, 4 AO21x1, 2 AO22x1, 2 NOR2x1,  5 um north
                        OR2x2, NAND2x1, BUFx2, 2 HB1xp67, 7 flops on ``ring_clk``,   of the ring
                        5 ties                                                        registers
crossing         2      10 INVx1, 6 AND2x2, 4 AO21x1, 4 AO22x1, NOR2x1, OR2x2,       6 to 8 um
                        NAND2x1, XNOR2x1, BUFx2, 2 HB1xp67, 7 flops on ``clk``,      north of the
                        a spare gate, 3 ties                                          crossing
requester        2      12 INVx1, 8 AND2x2, 9 FAx1, 2 AO21x1, 2 NOR2x1, OR2x2,       30 um east
                        AOI22x1, AOI21x1, BUFx2, 2 HB1xp67, 4 ties                   of the ready
                                                                                      flop
general          20     2 INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, XOR2x1,  10 columns,
                        BUFx2, HB1xp67, a tie; two of them also a spare gate and 4   8 um inside
                        flops on ``clk``                                             north, south
================ ====== ============================================================= ==========

The requester's clusters stand on the way from the open-request count, north
by the crossing, to the ready flop in the merge channel, where the adder and
compare of ECO B go. They sit off the most congested part of the middle band:
on the routed base of release 1.2 the channel between banks 3 and 4 uses up
to 25% of the M3 and M4 tracks at x = 162 to 205 um, against 7 to 20% where
the clusters stand, and the row just north of the macros up to 73% of M4.
The general grid keeps to the bands north and south of the macro row. The
placed clusters are shown in the run record of the spare pool.

Logic spares are created after global placement and before the scan stitch,
with every input on a tie cell (at most 24 inputs a tie) and no output net,
and are dont_touch with their ties. Every spare flop is clocked and stitched
into a chain of its own domain: the ring spares into the ring's chain, the
core spares into the core chains. The core spares are placed and stitched
behind spare gates whose enable is tied low, and the clock tree stage hangs
each of them on the nearest leaf of the built tree and ties its gate's
inputs, for two reasons. Behind a shut gate a flop has no clock for the
timer in either mode, so the scan input after it is untimed, which sign-off's
``constrained`` check fails in both modes, and sign-off's equivalence left
four such flops undecided. And as sinks of the tree builder they reshape the
whole tree, which cost 700 hold cells at the line inputs in the first trial.
The 22 free-running core spares and 14 ring spares cost about 0.03 mW of
cell power. Spare flops are not dont_touch, so that the tree stage can move
their clocks.

With the pool, the goal of 48,241 placed cells holds in every
configuration, and the hold repair takes RVT delay cells besides LVT ones,
which give more delay a cell at the line inputs (section 8.6).

15.2 Metal revision
-------------------

The revision's RTL is the base with ECO B alone; the fixed tie priority of
the base stays. The ECO script ``flow/metal.tcl`` starts from the base's
routed final database of the same build and

1. synthesizes ECO B's logic into the spare types of the ECO B clusters,
2. takes the cap register's bits in the flops of the ring cluster nearest
   the ring registers, and the core copy's in the flops of the crossing
   cluster nearest the crossing,
3. gives each cell a free spare of its type by distance to the pins that it
   connects, and keeps the cells of the open-request compare in the
   requester's clusters (a NAND2 that they lack becomes an AND2 and an
   inverter there),
4. rewires only the changed nets and writes them out with a report.

The changed nets are routed on M1 to M4 in a scratch session from the DEF,
in which every other net is held as special wiring, and their wiring is
spliced into the base's DEF. Every untouched net keeps its wiring, the clock
nets included. The rerouted nets lose their old wiring, which on the base
reaches up to M7, so the layers held by the frozen check are V7, M8, V8 and M9.
The frozen check also holds the base's cells, places and fill
(``base_layers``), its clock tree, ports, pins, pin order and outline.
