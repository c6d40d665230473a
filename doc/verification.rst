.. ============================================================================
.. verification.rst : testbench of the node fetcher and its runs
.. ============================================================================

=========================
Node fetcher verification
=========================

1 Testbench
===========

The top-level testbench ``node_fetcher_tb`` (``tb/node_fetcher_tb.sv``) is
written from the specification alone. It drives the block through its ports,
with ``clk`` at the period of ``+period_ns`` (1.111 ns by default) and
``ring_clk`` at 10 ns, started 0.4 ps off the core clock's picosecond grid so
that the two never share an edge. It instantiates ``node_fetcher`` as ``dut``
with its default parameter and uses the project's models of the three SRAM
macros and of the clock gate cell.

The testbench cannot see ``RUN_LENGTH``. After the first reset of every run it
reads ``RUN_LEN``, which resets to ``RUN_LENGTH``, and takes that value as the
design's run length. The run fails at once when the value lies outside 16 to
48. The reference model's clamp of ``RUN_LEN``, the runs that offer whole runs
or generations and the writes that restore the reset value all use the value
read, and the run prints it as ``FIGURE run_length``.

The testbench holds the following agents, all synchronous to their clock.

================ ==============================================================
Agent            Behaviour
================ ==============================================================
ray source       offers rays from a script of addresses and gaps, holds a ray
                 until it is taken, and inserts random gaps on request
pair sink        drives ``pair_ready`` high, low at random, or low for a stall
L1 model         accepts requests with random stalls, answers them in order
                 from a node memory image as of the request, with a request
                 latency per request (misses included) and a credit-to-line
                 latency of 1 to 8 cycles, and sends a line only against a
                 credit it holds; ``rst_n`` drops its requests and credits
ring driver      sends frames of 1 to 8 bytes, checks every byte one
                 ``ring_clk`` cycle later, and keeps a model of the registers
reference model  predicts runs, generations, banks and the issue order from the
                 observed ray transfers and the configuration in force, and
                 from that the request sequence and the line of every pair
================ ==============================================================

Each ray carries a serial number in its ray ID and traversal state, so that
every pair names its ray. Each node line is a hash of its address and of a
version of the node memory, which the tests change only while the fetcher is
empty.

2 Checks
========

The checks in the following table run in every run, at every edge.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Check
     - Interface description section
   * - every pair carries the predicted ray, in order, exactly once
     - 4.1 to 4.5
   * - every pair carries the line of its group's request, as the node memory was at the request
     - 3.3, 4.5, 4.6
   * - every request has the predicted address, and the request for the first ray after an empty fetcher is free only within 8 cycles of becoming empty
     - 4.4, 4.6
   * - no pair leaves before its generation has closed
     - 4.2
   * - the first pair of a line leaves within 5 cycles when the output was ready and no earlier pair was waiting
     - 4.5
   * - at most 8 credits are unused at the L1
     - 3.3
   * - credits granted less slots freed are at most 64
     - 3.3
   * - the first credit comes within 8 cycles of the end of a core reset
     - 3.3, 8.1
   * - ``ray_ready``, ``req_valid``, ``pair_valid`` and ``line_credit`` are low from the edge after the second edge with ``rst_n`` low to the second edge after it rises
     - 8.1
   * - with ``test_mode`` high, the same ports and ``ring_out_valid`` are low from the first edge with the reset pin low to the first edge after it rises
     - 8.1, 8.2, 8.3
   * - ``ray_ready`` rises within 66 cycles of a core reset or an enabling write, and stays low from 66 cycles after a write of 0 to ``CONTROL`` and after a core reset with ``CONTROL`` at 0
     - 7.1, 7.2
   * - every ring byte leaves one ``ring_clk`` cycle later with the target's changes, registers read back as written, and ``ring_out_valid`` is low in a ring reset
     - 6.1, 6.2, 8.2
   * - each count of a snapshot that a core reset interrupts is its value before the reset or zero, and the next snapshot is exact
     - 6.3
   * - no control output is unknown out of reset
     - 8.1

Three figures in these checks are the testbench's own, because the
specification leaves them open. The slot check allows 8 lines to be freed
ahead of the last pair that has left, since the depth of the pairing pipeline
is not specified. A frame that a ring reset cuts is not checked, since the
bytes before the reset leave and the rest are dropped. The intake checks add 2 cycles to the load time of 64 cycles
for the ``ray_ready`` flop and the sampling edge. A snapshot taken under
traffic is checked against the range of counts seen while it was taken, and
exactly only when the fetcher has been quiet for 60 cycles.

The outcomes that section 7.4 leaves free are avoided rather than predicted.
Before a ring write to ``RUN_LEN`` or ``IDLE_CLOSE`` that changes a value, and
before a ring reset that changes one, the source pauses until the idle close
event of the old count lies more than 64 cycles back, and it starts again 72
cycles after the write. The testbench then takes the new value in force.

3 Runs
======

The runs are selected by ``+test`` and listed in ``design.json``, as the
following table shows. A run may join tests with '+', which then run one
after the other, so that the list keeps the twelve runs that the sign-off
bench takes. The last column names the rows of the design review that each
run covers. Rows DR-8 and DR-9 concern the netlist and the clock tree and have
no run, and row DR-4 is covered by every run, which uses the project's macro
models.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Content
     - Sections
     - Review rows
   * - ``+test=workload``
     - a ray every cycle in whole generations of 8 x ``RUN_LENGTH`` rays, at least 12,288 rays in all, each generation drawn from 2 x ``RUN_LENGTH`` lines of its own, L1 data ready 16 to 48 cycles after the request and the 64th request after each core reset answered at the bound of 56 cycles, ``FIGURE rays_per_line`` over all generations and ``FIGURE least_rays_per_line`` for the sparsest (under 4.0 fails the run), ``FIGURE pair_rate`` over the window of interface section 5, an exact snapshot at the end; then the same workload with 6,144 rays at the seeds 2 to 9 (the run's ``+seed`` plus 1 to 8), each after a core reset and with its random streams restarted at the first edge with ``ray_ready`` high, printed as ``RATE seed=N pair_rate R``; a rate under 1.000 at any seed fails the run and names the first lost cycle
     - 5, plan 12.1
     - DR-1, DR-3
   * - ``+test=orders``
     - random, ascending and descending orders at exactly four rays a line within each generation, single-ray lines, a miss before 31 hits over 2 x ``RUN_LENGTH`` lines a generation, each with its rate
     - 5
     - DR-1, DR-3
   * - ``+test=bursts``
     - bursts of 24 rays, or ``RUN_LENGTH`` - 1 when that is fewer, with 8 idle cycles at an idle count of 8, which must pass at least 14/15 of the rate offered (0.70 of 0.75 for 24 rays), gaps one short of the count, bursts of one to nine whole runs, a run length of 16, run lengths of 12 and 27 (15 when ``RUN_LENGTH`` is below 27) with gaps shorter than the idle count, an idle count of 1
     - 4.1, 4.2
     - DR-2
   * - ``+test=backpressure``
     - random stalls on ``req_ready`` and ``pair_ready``, gaps in ``ray_valid``, long stalls of each port with single-ray lines, misses of 120 cycles
     - 3.2, 3.3
     - DR-3
   * - ``+test=core_reset``
     - core resets with misses owed and credits held, after 1, 2 and 3 ring writes, with the intake disabled and during a ring frame, with a ray at address 0 offered from the first cycle after each reset, a reset straight from the pin in test mode under traffic, and snapshots interrupted by core resets 0 to 36 cycles after the write, a snapshot written during a 400-cycle core reset, which must stay incomplete until the reset ends and then copy the cleared counters, and a core reset that ends inside a ring reset with rays offered, where ``ray_ready`` must stay low until the ring reset ends and rise within the load bound after it
     - 6.3, 7.1, 7.2, 8.1, 8.2
     - DR-5, DR-6, DR-7
   * - ``+test=idle_lowered``, in the run ``+test=idle_lowered+run_length_skid+snapshot_edge+ring_reset``
     - eight rays after ``IDLE_CLOSE`` was written to 255, then ``IDLE_CLOSE`` written to 10 more than 64 cycles after the last ray, when the idle count has passed 10, and in a second case a ring reset 40 cycles after the last ray, which brings it back to 16; in both the rays must be requested and paired within the load bound of section 7.1 and 100 cycles more
     - 4.1, 7.3, 7.4, 8.2
     - 
   * - ``+test=run_length_skid``, in the same run
     - ``RUN_LEN`` 1 with ``pair_ready`` low until ``ray_ready`` stays low, so that two accepted rays wait in the intake's skid registers behind a closed run, then ``RUN_LEN`` written to 9 and 216 more rays on the same two addresses; the scoreboard takes each run's length at the acceptance of its first ray, so the pair order fails when a waiting ray takes the later value
     - 4.1, 7.3
     - 
   * - ``+test=snapshot_edge``, in the same run
     - eight snapshots under traffic; the four values of each must equal the ray, pair and request counts and the outstanding count of one edge of ``clk`` between the write and the completion, as the testbench records them at every edge
     - 6.3
     - 
   * - ``+test=ring_reset``
     - ring resets in mid-traffic at the reset values, after 1 and 2 writes, with a frame inside the reset and with the intake disabled, a read in the first ring cycle after each reset, and a reset straight from the pin in test mode that cuts a read frame
     - 7.1, 8.2
     - DR-7
   * - ``+test=ring``
     - the first ``RUN_LEN`` read after power-up equal to the documented default of 19, reset values, unlisted and reserved addresses, frames for other nodes and done frames, bursts of 1 to 3, 5, 6 and 8 bytes, ``RUN_LEN`` of 0, 1, 7, 16, ``RUN_LENGTH`` + 1 and 255, ``IDLE_CLOSE`` of 0, 3 and 40, the intake disabled under traffic, enabling ``CONTROL`` writes at eight phases of the two clocks with ``ray_ready`` held low through the third edge of ``clk``, snapshots under traffic and when quiet
     - 6.1 to 6.3, 7.2, 7.3
     - V-6
   * - ``+test=ties``
     - runs of 4, 1 and ``RUN_LENGTH`` rays over two or three addresses, start banks moved by idle closes
     - 4.3, 4.7
     - 
   * - ``+test=empty``
     - rays at the last address 1 to 40 cycles after the fetcher empties, node memory changed in between, an idle count of 1
     - 4.6
     - 
   * - ``+test=random +seed=1`` and ``+test=random +seed=2``
     - 40 random episodes mixing the above, with resets of either domain and changes of the configuration
     - all
     - DR-5, DR-7
   * - ``+test=models``
     - the four counterexamples of the protocol models: a miss held across a core reset, address 0 first after a reset, the same address after the forget, and the lines of two single-ray requests returned in consecutive cycles
     - 3.3, 4.5, 4.6, 8.1
     - DR-3, DR-5, DR-6

Every run starts with ``ring_rst_n`` low for at least 40 ns before either
reset is released, as interface section 8.1 asks at power-up, and fails if the
core is released earlier. Every run has a watchdog, which fails the run after
20,000 cycles without a transfer or a ring frame and at a cycle limit of its
own. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error``
after its first five errors. Each run also prints ``FIGURE cycles``.

The sizes of the runs follow the run length read at start-up, so that each
run tests the same cases at any ``RUN_LENGTH`` from 16 to 48.

3.1 Metal revision
------------------

The metal revision carries ECO B alone, wired into spare cells of the base
layout, and keeps the base's fixed tie priority. Its tree is the base with
the patch of ECO B applied (``make metal-tree``). Its testbench is the one of
that patch, built with the define ``NF_FIXED_TIE_PRIORITY``, and it runs the
twelve entries of the patched design description. The following table gives
the runs that cover the revision's own behaviour.

================================== =============================================
Behaviour                          Runs
================================== =============================================
``REQUEST_CAP`` of 0, 1, 64, 127   ``+test=cap``, with each value written under traffic
core reset with the ring running   ``+test=core_reset``, and the cap run's core resets at a cap of 2 and while a cap of 5 is written
ring reset with the core running   ``+test=ring_reset``, and the cap run's ring reset at a cap of 3
fixed tie priority                 ``+test=ties``, checked take by take from bank 0 up, and the reference model in every run
================================== =============================================

On the metal tree the sign-off command's coverage and mutant checks reach
100% of lines and branches and catch 28 of 30 mutants of the general draw
and 19 of 20 of the control draw. The survivors are the three of section 6.
The rate scan, the listed rate runs and the simulator comparison of section
5 also run on the metal tree.

3.2 1 GHz grade
---------------

The grade's tree is the base with both ECO patches and the grade's patch
applied (``make grade-tree``). Its testbench is the ECO revision's, run at the
1.0 ns period of the tree's design description, with the ring clock at
10.001 ns so that the ring's phase walks by 1 ps against the core clock each
ring cycle. Every run of the ECO revision's design description runs on it,
and the sign-off command's coverage and mutant checks, the rate scan of
400 seeds, the listed rate runs and the simulator comparison of section 5 run
on the grade's tree as on the ECO revision.

``make check-ring-phase`` binds a probe into the testbench, which notes for
every ring clock edge the time to the next core clock edge, and runs the
ring, ring reset, core reset, cap and random tests. Each must reach at least
100 distinct phases, and together they must leave no gap over 10 ps. On the
grade's tree all five together reach all 1,000 phases of the 1.0 ns period.
With the ring at exactly 10 ns every edge lands at one phase and the check
fails.

4 Running
=========

The sign-off bench check builds the testbench with Verilator and runs every
entry of ``design.json`` from the project's root. A run can also be made by
hand with the design's files, the macro models in ``tb/macros`` and the clock
gate model in ``tb/cells``. The plusarg ``+debug`` prints every transfer. The
project's simulator and Verilator give the same run for the same ``+seed``,
because each agent draws from a random stream of its own.

The test sequence sets the values of ``rst_n``, ``ring_rst_n`` and
``test_mode``, and module processes drive the pins from them. Verilator does
not update the design's continuous assignments after a class task writes a
module variable until the next clock edge of that logic. With ``test_mode``
high the reset synchronizers are bypassed, so a pin written by the sequence
itself reached the design one edge late in Verilator, and the testbench
expected the ports low only from the edge after the first edge with the pin
low. The project's simulator masks the ports from the pin at once, as the
logic does. It failed ``+test=ring_reset`` at cycle 2,199, where
``ring_out_valid`` was already low for byte 3 of the frame that the reset cut,
and in ``+test=core_reset`` the core left reset one cycle earlier (5,246 rays
and 1,999 requests against 5,245 and 2,000). Both simulators now print the
same output in every run, and ``make check-simulators`` (section 5) holds
them to it.

The test ``+test=rate_scan`` runs the workload of ``+test=workload`` with
6,144 rays at every seed from ``+seed_first`` to ``+seed_last`` (1 to 400
unless given). Each seed follows a core reset, and its random streams restart
at the first edge with ``ray_ready`` high, so a seed reads the same rate in
any range. Each seed prints ``RATE seed=N`` with its rate over the window of
interface section 5. A seed that loses pairs prints ``RATE LOSS`` and the
scan goes on, so the limit of five errors cannot end it early. The run ends
with one ``RATE SCAN`` line that gives the seeds run, the seeds with a loss,
the lost pairs and the worst rate, and fails once if any seed lost a pair. A
seed takes about 7,550 cycles, and the cycle limit allows 10,000 for each seed
and for the start-up. The test is not in ``design.json``, which holds the
limit of twelve runs, and ``make check-rate`` runs it (section 5). On the RTL
of commit 4ffa454, with five staging registers and ``RUN_LENGTH`` 22, the scan
fails on both revisions with one pair lost at seed 76 and one at seed 139
(0.999759 at both), and every other seed reads 1.000. With six staging
registers and ``RUN_LENGTH`` 19 all 400 seeds read 1.000 on both revisions,
in the simulator and in Verilator.

The test ``+test=rate_miss`` runs the workload at the four seeds of design
review row V-4 (2,787, 10,806, 15,365 and 16,966), each after a core reset as
in the scan, while seeds 76 and 139 stay in the scan. It is a listed miss and
fails until the line path changes. With six staging registers it loses one
pair at each seed and two at 15,365, and it ends with one ``RATE MISS`` line
that gives the seeds, the seeds with a loss and the lost pairs.

The test ``+test=rate_burst`` runs three directed burst cases, each after a
core reset. Addresses ascend, and every generation but the middle one of 30
holds four rays on each line. The L1 model answers every request after 16
cycles and every credit in the next cycle. Request 64 is answered at the
bound of 56 cycles, which counts the full ``L1_CREDIT_LATENCY``. The middle
generation starts with one-ray lines, and the line after them is ready 49 or
51 cycles after its request, so the lines behind it arrive on consecutive
cycles. The following table gives the cases and their results on both
revisions.

====== ============== ============== ================== ======= ===========
Case   One-ray lines  Late line      Lines for the rest Burst   Pairs lost
                      ready after    of the generation
====== ============== ============== ================== ======= ===========
1      10             49 cycles      28                 8 lines 7
2      10             49 cycles      8                  2 lines 1
3      8              51 cycles      8                  3 lines 1
====== ============== ============== ================== ======= ===========

A case also fails the run when a generation holds fewer than four rays a
line, when a line arrives later than the bound after its request, or when the
late line arrives before the line answered at the bound. Each case prints
``BURST case=N`` with the burst length and the lost pairs, and the run ends
with one ``RATE BURST`` line. It is a listed miss of rows V-4 and V-5 and
fails until the line path changes. At ``RUN_LENGTH`` 17 to 19 the worst case
loses 6 or 7 pairs in one generation, and from 20 to 48 it loses 8, over
late-line latencies of 24 to 55 cycles. At ``RUN_LENGTH`` 16 the window of
interface section 5 holds fewer than 2,000 pairs, and the run fails without a
figure.

The test ``+test=rate_ones`` runs generations of four rays a line in
ascending address order, one ray a cycle, with both outputs ready. Every
fourth generation opens with 35 one-ray lines and puts its other rays evenly
on its other lines. The L1 model has each line's data ready a fixed 24, 42,
60 or 78 cycles after its request and sends the line exactly
``L1_CREDIT_LATENCY`` cycles after the later of its credit and its data. A
stretch of one-ray lines needs a line in every cycle, which the eight credits
of interface section 6 cannot carry, so lines arrive after the latency bound
and pairs are lost. The run ends with one ``RATE ONES`` line and is a listed
miss (``rate_line_credits``).

The test ``+test=capacity`` offers 3,000 rays with random addresses one a
cycle at the default configuration, holds ``pair_ready`` low for 8,000 cycles
with the L1 answering within 30 cycles, and counts the rays inside the block
(accepted and not yet paired) once ``ray_ready`` stays low. It fails below the
2,048 waiting rays of the requirements, prints ``CAPACITY`` with the count
and is a listed miss (``bank_capacity``). Its addresses give 933 rays in the
base and 838 with ECO B, above the least figure of interface section 4.5,
which other addresses reach.

None of these tests is in ``design.json``, and ``make check-rate-listed`` runs
all four (section 5).

The test ``+test=counters`` runs only by hand on the RTL, in a build with
``+define+NF_BENCH_DEPOSIT``. It writes values into the three event counter
registers of ``nf_event_counters``, 16 counts below a carry into bits 8, 16,
24, 29 and 31 and below the wrap at 2^32. Then 8 and then 32 more single-ray
lines pass, and after each step a snapshot is taken and every counter is read
over the ring and compared with the exact value. Sign-off builds the bench
without that define, because its bench rules forbid names inside the design.
A netlist and the mutant check's flat design have no such register either, so
the test is not in ``design.json``, which also holds the limit of twelve runs.
Without the define, ``+test=counters`` fails with a message. On the RTL the
test passes. On a copy of the RTL with bit 29 of the pair counter's
incremented value stuck at 0 (the surviving mutant of section 6), it fails at
the carry into bit 29.

5 Own checks
============

Ten checks of the project's own judge the layout, the final netlist, the
pair rate over 400 workload seeds, the listed rate misses, the agreement
of the two simulators, the two-port line buffer's register file model and the
line return at the last pair of the line before, as the following
table shows. Each fails when it cannot run, and each was seen to
fail once on a spoiled input.

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 28

   * - Check
     - Input, where
     - Holds
     - Seen to fail on
   * - ``make check-floorplan``
     - placed layout, CI
     - outline and aspect, utilization, SLVT share, macro count, row order,
       orientation, grid, overlap, halo and pin edges 0.012 um inside an M5
       track, channels under 14 um free of cells and under a hard blockage,
       pin sides and layers, line quarters under their line buffers, signal
       layers M2 to M7, M8 and M9 supply only, scan chains and coverage
     - a copy with one bank flipped to MX, a copy with one pin moved, a copy
       with one scan input disconnected, and (rule ``macro_pin_tracks``) the
       macro placement of run R2
   * - ``make check-final``
     - final layout, sign-off
     - the same rules on the routed layout
     - as above
   * - ``make check-scan``
     - final netlist, sign-off
     - a marker and a pseudo-random sequence shifted through all 24 chains
       at once, each arriving after exactly its chain's length with the
       traced polarity
     - a netlist with one chain link broken, and one with two scan inputs
       swapped
   * - ``make check-reset``
     - RTL and final netlist, sign-off
     - from unknown states in four-state simulation, no handshake output
       unknown from the third edge after reset
     - an RTL copy without the reset of ``ray_ready``, and the netlist
       before the power-up reset order (design review, L-2)
   * - ``make check-rate``
     - RTL of the base, the ECO revision, the metal revision and the 1 GHz
       grade, CI
     - the workload at seeds 1 to 400, each after a core reset, reads a pair
       rate of 1.000 in the steady state of interface section 5, in one
       simulator run of 6 to 10 s for each revision
     - the RTL of commit 4ffa454 (five staging registers), which loses one
       pair at seeds 76 and 139 (0.999759) on both revisions
   * - ``make check-rate-listed``
     - RTL of the base, the ECO revision and the metal revision, by hand
     - ``+test=rate_miss``, ``+test=rate_burst`` and ``+test=rate_ones``
       each end with ``BENCH PASS`` and a summary of no lost pair, and
       ``+test=capacity`` with no ray short of 2,048
     - fails today: the RTL with six staging registers loses 5 pairs at the
       four seeds, 9 in the three burst cases and 137 in the four one-ray
       cases, and takes 933 rays at its addresses (838 in the ECO
       revision, the metal revision and the grade), on every revision (listed as
       ``rate_bursts``, ``rate_line_credits`` and ``bank_capacity``); with the
       least count set to 900 the capacity run passes
   * - ``checks/eco_rules.py``
     - final layouts of the base and the ECO revision, sign-off
     - macros, pins and special nets equal to the base, clock tree cells
       (every cell on a clock net but flops and macros) unchanged in name,
       master and place, and each ECO within 150 added cells and 500 moved
       instances from its stage report
     - a revision DEF with one line buffer SRAM moved by 0.108 um, and the
       limit of added cells set to 100
   * - ``checks/eco_rules.py --floorplan-only``
     - final layouts of the base and the 1 GHz grade, sign-off
       (``make check-grade-floorplan``)
     - macros and special nets equal to the base, and pins equal in shape
       and place with net names set aside
     - a grade DEF with one bank SRAM moved by 0.054 um, one with one pin
       moved, and one with a strap on another layer
   * - ``make check-ring-phase``
     - RTL and testbench of the 1 GHz grade, CI
     - at least 100 distinct ring phases in each of five tests, and no gap
       over 10 ps among all of them
     - a copy of the grade's tree with the ring at 10.0 ns (one phase in
       every test)
   * - ``make check-simulators``
     - RTL and testbench of the base and the metal revision, CI
     - every run of ``design.json``, ``+test=rate_miss``,
       ``+test=rate_scan`` and ``+test=rate_burst`` prints the same
       ``SUMMARY`` line and verdict in the project's simulator and in
       Verilator, in about 84 s for both with their Verilator builds
     - the testbench before the pin drivers of section 4 (``core_reset`` and
       ``ring_reset`` differ), and copies of the logs with one count
       changed, one verdict removed and one log deleted
   * - ``make check-regfile-model``
     - the register file model of the two-port derivative, in both
       simulators
     - the masked write, unknown read data after a cycle without a read, and
       unknown read data for a read and a write of one word at one edge, in
       either order of the two clock gates
     - copies of the model with either half of the collision detection
       removed, each of which fails once for each clock order
   * - ``make check-line-collision-rtl``
     - ``CHECK_RTL`` with the macro models and the register file model
     - 45 directed cases in which line n returns 0 to 4 cycles before the
       last pair of line n-1 leaves, with the pairing path quiet, in a return
       burst and reading a backlog from the line buffer; every pair's ray and
       line data, no unknown bit, no lost or repeated pair, and the bound of
       unused credits
     - a copy of the grade's RTL whose bypass loads a cycle late (230
       errors, the first a pair of line 6 carrying another line's data), and a copy whose
       line buffer returns a slot's previous content (146 errors)

On the final layout of run R12 the floorplan check passes every rule, with 10
channels under 14 um, the longest core chain at 775 flops, 1,245 SLVT cells
of 48,242, and 46.29% utilization after the scan swap. The scan check finds
all 24 chains at their traced lengths in 2,429 shift cycles, and the reset
check finds every handshake output known from the third edge on, in the RTL
and in the netlist. On the ECO revision (run E12) the same checks pass with
the longest core chain at 782 flops, the ring chain at 158 and 2,450 shift
cycles, and the ECO rule check passes. The rate check reads 1.000 at all 400
seeds on both revisions, and the simulator check finds both simulators
agreeing on every run of both revisions.

6 Known weaknesses
==================

The following weaknesses were found by the runs, the models or by reading
the design, and are not closed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Detail
   * - the pair rate beyond the scan
     - Six staging registers cover a burst of *K* lines that begins while
       staging is full only when the staged lines carry *K* + 2 pairs (plan
       section 3.6), and the credit rules let an L1 that holds finished lines
       send them one a cycle while slots are free. One pair a cycle therefore
       rests on the workload's mix of rays per line, not on a bound. The scan
       of seeds 1 to 400 reads 1.000 on both revisions, and so did seeds 401
       to 2,000 of the bench at ``RUN_LENGTH`` 19. At ``RUN_LENGTH`` 22 six
       registers lost one pair at seed 3,637 of 4,000, which that run length
       no longer uses.
   * - mutant survivors
     - On the RTL of freeze 2 the bench catches 28 of 30 mutants of the
       general draw and 19 of 20 of the control draw, on both revisions (the
       sign-off runs of R12 and E12). Three survive. Bit 29 of the pair
       counter needs 2^29 pairs, which no short run reaches. The manual RTL
       test ``+test=counters`` (section 4) catches it by writing the counter
       directly, but sign-off cannot run that test. The inverted reset value
       of the ring node's target flag changes no port in simulation, since
       the flag is written at byte 1 before it is used at byte 3, and the
       sign-off command's proof ran out of time on it. The control draw's
       survivor holds ``!occupied[18]`` at 1 in the collect buffer's last
       ``at_end`` term. It cannot change the design's behaviour, and this is
       proved: ``make model-collect-end`` shows by k-induction that
       ``occupied[18]`` is never 1 at ``RUN_LENGTH`` 19, with the run
       length's range proved on the configuration crossing, and a variant
       that lets the run length reach 20 gives the counterexample
       (collect buffer mutant proof record). No test can catch it.
   * - ring output during idle
     - ``ring_out_data`` passes ``ring_in_data`` through logic while
       ``ring_out_valid`` is low. The interface leaves the data free then,
       and the next node must not read it.
   * - fast-corner hold margin
     - The routed hold repair pads only the ends under its 2 ps margin, so
       the worst hold slack at FF ends a few ps above zero (the run table
       gives each run's sign-off figure). The worst ends are scan shift
       paths between registers behind different clock gates. A chip clock
       that arrives later than the block's own tree assumes takes it away.
       In the 1 GHz grade the flow's extraction reads the line buffers'
       SRAM write data up to 6.2 ps above sign-off's, so the routed repair
       pads those ends 5 ps further; the margin rests on the gaps measured
       on one layout (run G4), not on an extraction that matches
       sign-off's.
   * - least bank capacity
     - The least count of interface section 4.5, ``41 x RUN_LENGTH + 2``,
       rests on reading the RTL and on testbench cases from reset on scratch
       copies of the bench (pending bank capacity record). It was not proved
       by a formal tool, and no figure is given for a hold of ``pair_ready``
       that begins with rays inside, where the testbench read as few as 774
       rays with ECO B.
