Throughput and protocol models
==============================

The buffers of the node fetcher are sized with a cycle-level model written
before the RTL, and the line protocol and the pairing pipeline are checked
with two Murphi models. All figures in this section come from two runs made
from the top of the repository:

* ``python3 model/nf_throughput.py`` prints every table of sections 2 and 3
  (about 30 s with four processes; ``make model-throughput`` writes the same
  output to ``build/model/throughput.txt``).
* ``make model`` runs the throughput model and then every Murphi model and
  variant of section 5 through the Rumur checker. It runs outside CI.

1 Throughput model
------------------

1.1 Coverage
~~~~~~~~~~~~

``model/nf_throughput.py`` follows a ray from the intake to the pair register
and a line from the request port to the pair register. Every unit decides on
the register state at the start of a cycle and its results take effect at the
next edge, so a read enable never sees a pop made in the same cycle. The model
contains the following units.

* Intake skid buffer of two entries with ``ray_ready`` from a flop, and the
  idle counter that places a close event after exactly ``IDLE_CLOSE`` cycles
  without a transfer.
* Run former with one collect buffer (stable insertion sort) and a number of
  drain buffers, each writing one ray a cycle into its bank. Merge reads win
  over drain writes, and a drain stalls on a full bank (256 entries).
* Generations as the specification defines them, with the bank rotation.
* Per bank a prefetch FIFO, a head register and a bank read that reaches the
  head after a fixed number of cycles (SRAM read, data register, FIFO).
* Merge issuing the lowest head of the current generation each cycle (ties to
  the lowest bank), starting a generation only when all its runs are written
  and every head is present.
* Node requester with a request FIFO of 4 and a match queue of 128 whose entry
  reaches the pairing unit 3 cycles after it is written.
* An L1 that accepts every request, returns lines in request order at least
  the hit latency after the request, one line a cycle, and only against a
  credit that reached it the agreed credit to line latency earlier.
* Credits: 64 slots, at most ``CREDIT_CAP`` credits granted and not yet
  answered by a line, a credit decided in the cycle after the line counter
  changes and sent from a flop one cycle later.
* Line path: capture register, line buffer with writes winning, staging
  registers, bypass from capture, pair register reloaded on a new line, slot
  freed when the pairing unit moves to the next line, and the empty forget.

The model leaves out the control ring, configuration reload, resets in the
middle of traffic and every timing path. The match queue read and the request
FIFO are modelled by their latency only. The L1 has no request back-pressure.
It has a fixed latency per request, except in the varying L1 runs, which draw
each request's latency from 16 to 48 cycles, return lines in order, and send
each line 1 to 8 cycles after both its data and a credit are there. Every run checks its pair order, its request
sequence and the line paired with each ray against the reference model of
section 4.

1.2 Workload and measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained workload offers a ray every cycle and holds ``pair_ready`` high.
Each window of ``8 x RUN_LENGTH`` rays, which becomes exactly one generation,
draws its addresses from a pool of ``2 x RUN_LENGTH`` addresses. The merge
sorts equal addresses together, so consecutive pairs on one address share a
line and the average is 4.07 rays per requested line. Ascending and descending
orders sort each window and move the pool by 4,096 addresses from one window
to the next. The mixed order picks one of the three orders for each window.
The first ray of the random workloads is at address 0.

``pair_rate`` is the number of pairs divided by the number of cycles from the
1,000th pair to the 1,000th pair before the last. A bubble is a cycle in that
window without a pair transfer. Each run has 24,576 rays unless its table
says otherwise. The L1 hit latency is 24 cycles.

2 Sizing results
----------------

2.1 Chosen values
~~~~~~~~~~~~~~~~~

The following values give zero bubbles on the sustained workload for every
run length from 16 to 48 and every address order. Where a value differs from
the first architecture, the reason is the run in the last column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Drain buffers
     - 3
     - With 2, the descending order stalls the intake 23 times at run length
       32 and 48 (table 2.2)
   * - Prefetch FIFO depth per bank
     - 4
     - Must exceed the bank read to head refill latency of 3 cycles; a depth
       of 3 gives 0.762 pairs per cycle on ascending addresses (table 2.3)
   * - Agreed L1 credit to line latency
     - 8 cycles
     - From ``line_credit`` high at the block to ``line_valid`` at the block,
       for a line that waits only for the credit
   * - ``CREDIT_CAP``
     - 8
     - The credit loop is 10 cycles, so the cap supplies 0.8 lines a cycle
       against 0.25 on average; 7 is the smallest cap without bubbles on six
       seeds (table 2.4)
   * - Staging registers per line quarter
     - 6
     - Line buffer reads sustain one line a cycle only with 3, because the
       read enable counts reads in flight (table 2.6). Under the varying L1
       a burst of returned lines holds off every read. Five leave no bubble
       on 20 seeds (table 2.8) but lose pairs on the rate scan, six none
       (table 2.9)
   * - Bypass from capture
     - next line to stage
     - Bypass whenever capture holds the next line to be staged and a staging
       register is free; limiting it to the line the pairing unit waits for
       gives 9 to 11 cycles from line to pair in return bursts (table 2.6)
   * - Merge start delay
     - ``RUN_LENGTH`` + 16
     - A generation written while the merge is idle waits this many cycles
       before its first issue; 0 gives up to 27 bubbles (table 2.5)
   * - Match queue
     - 128
     - Covers an L1 hit latency up to 120 cycles at 1.000 pairs per cycle
       (table 2.7)

Three rules of the run former and the merge follow from the model and are part
of the design:

* The merge waits ``RUN_LENGTH`` + 16 cycles (the parameter, not the ring
  value) before the first issue of a generation that became written while
  the merge had nothing to issue. It does not wait when it moves straight from
  one generation to the next. The delay absorbs the variation in the time to
  write the last run of a generation, whose drain loses cycles to merge reads
  of the same bank. Without it each new maximum of that time costs bubbles at
  a generation change, and such maxima keep appearing on random traffic.
* A closed run does not move into a drain buffer while another drain buffer
  still writes into the same bank. When the pending banks fill, a stalled
  drain would otherwise be overtaken by the run eight places behind it, which
  goes to the same bank, and the bank would hold a later generation first.
* Bank reads, line buffer reads and credits are decided on counts at the start
  of the cycle, including reads in flight. No line bypasses at the edge where
  a line buffer read loads staging, so one staging register loads at an edge,
  as in the RTL.

The line from ``line_valid`` to ``pair_valid`` takes 3 cycles through the
bypass (capture, staging, pair register) and 5 cycles through the line buffer
(capture, write, read, staging, pair register). The longest time measured for
a line the pairing unit was waiting for is 3 cycles in every run.

2.2 Drain buffers
~~~~~~~~~~~~~~~~~

The table gives, for the random, ascending and descending orders, the rate,
the cycles in which an offered ray was refused, and the largest count of drain
writes lost to merge reads.

=============  ==========  =================  =============  ==============
Drain buffers  Run length  pair_rate          Intake stalls  Blocked writes
=============  ==========  =================  =============  ==============
2              16          1.000 1.000 1.000  0 0 0          4,255
2              32          1.000 1.000 1.000  0 0 23         7,216
2              48          1.000 1.000 1.000  0 0 23         6,811
3              16          1.000 1.000 1.000  0 0 0          4,255
3              32          1.000 1.000 1.000  0 0 0          7,513
3              48          1.000 1.000 1.000  0 0 0          6,985
=============  ==========  =================  =============  ==============

The rate stays at 1.000 with two drain buffers in these runs only because the
start delay absorbs the lost input cycles. A refused ray is lost throughput
at the port, so three drain buffers are used.

2.3 Prefetch FIFO
~~~~~~~~~~~~~~~~~

The table gives the rate for the three orders and the cycles in which the
merge waited for a head, at run length 32.

==============  =====  =================  ===================
Read to refill  Depth  pair_rate          Head missing cycles
==============  =====  =================  ===================
2               2      0.972 0.681 0.698  709 11,520 10,650
2               3      1.000 1.000 1.000  0 0 0
3               3      0.997 0.762 0.779  82 7,680 6,988
3               4      1.000 1.000 1.000  0 0 0
3               5      1.000 1.000 1.000  0 0 0
==============  =====  =================  ===================

The depth must be at least the read to refill latency plus one. If the RTL
writes the SRAM output straight into the FIFO (latency 2), a depth of 3 is
enough.

2.4 Credit cap
~~~~~~~~~~~~~~

The table gives the sustained random rate and bubbles for six seeds, and the
rate on lines of one ray each, at an agreed credit to line latency of 8
cycles.

==========  ==========  ================  ================  ================
CREDIT_CAP  Line limit  pair_rate         Bubbles           Single-ray lines
==========  ==========  ================  ================  ================
2           0.20        0.5613 to 0.5777  16,503 to 17,646  0.200
3           0.30        0.9996 to 0.9998  4 to 9            0.300
4           0.40        0.9998 to 1.0000  0 to 4            0.400
6           0.60        1.0000            0 to 1            0.600
7           0.70        1.0000            0                 0.700
8           0.80        1.0000            0                 0.800
10          1.00        1.0000            0                 1.000
==========  ==========  ================  ================  ================

A cap of 2 cannot carry 0.25 lines a cycle at this latency. A cap of 3 or 4
carries the average but not the local runs of short lines, because in steady
state each line arrives only a few cycles before its first ray reaches the
pairing unit. The unused-credit counter needs 4 bits.

2.5 Merge start delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the bubbles of four seeds of the mixed order and the largest
number of cycles the merge waited for a generation to be written.

==========  ===========  =========  =====================
Run length  Start delay  Bubbles    Merge waits on writes
==========  ===========  =========  =====================
16          0            0 0 0 0    33
16          32           0 0 0 0    22
32          0            0 0 25 0   65
32          16           0 0 27 0   49
32          32           0 0 0 0    38
32          48           0 0 0 0    38
48          0            0 0 0 0    97
48          64           0 0 0 0    54
==========  ===========  =========  =====================

The extra wait on writes reaches about ``RUN_LENGTH`` cycles, because the last
run of a generation can lose a whole run of writes to merge reads of its bank.

2.6 Line staging
~~~~~~~~~~~~~~~~

The table gives the rates on the sustained random workload, on single-ray
lines and with one L1 miss of 200 cycles, the bubbles after the missed line
has arrived, the longest line to pair time for a line the pairing unit waited
for, and the longest line to pair time in return bursts after an empty period.

=======  =======  =================  ==========  ============  ================
Bypass   Staging  pair_rate          After miss  Line to pair  Return burst max
=======  =======  =================  ==========  ============  ================
none     2        0.998 0.500 0.989  69          12            12
none     3        1.000 0.500 0.992  10          12            10
awaited  2        0.998 0.500 0.989  74          3             11
awaited  3        1.000 0.500 0.992  15          3             9
next     2        1.000 0.800 0.989  66          3             3
next     3        1.000 0.800 0.992  0           3             3
=======  =======  =================  ==========  ============  ================

After a miss the waiting hits return back to back and arrive while the
staging registers are full, so every following line is read from the line
buffer and the read path must sustain one line a cycle.

2.7 Match queue
~~~~~~~~~~~~~~~

On the sustained random workload the rate stays at 1.000 for L1 hit latencies
of 24, 64, 96, 112 and 120 cycles, with a match queue peak of 28, 68, 100,
116 and 124 entries.

2.8 Staging under a varying L1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An in-order L1 whose latencies vary from 16 to 48 cycles holds finished lines
behind a slower one and then releases up to eight back to back. Writes win the
line buffer port, so no line is read during such a burst. A bubble counts as
line-held when the awaited line is already in the line buffer, and as
line-late when it has not arrived. The table gives 20 seeds of the sustained
random workload at run length 32 for each number of staging registers.

=======  =======================  ============  ==============
Staging  Seeds with held bubbles  Held bubbles  Seeds at 1.000
=======  =======================  ============  ==============
3        19                       198           0
4        3                        4             10
5        0                        0             12
6        0                        0             12
=======  =======================  ============  ==============

With five registers every remaining bubble is line-late, which the L1's
latency causes and no staging register can remove.

2.9 Rate scan
~~~~~~~~~~~~~

``nf_throughput.py --rate-scan`` (``make model-rate``) runs a workload shaped
like the testbench's rate scan, drawn by the model: the sustained random
workload of 6,144 rays (rounded down to whole generations) at seeds 1 to
3,000 under the varying L1, with request 64 answered at the latency bound,
and the rate taken over the window of the node fetcher interface
description, section 5. A model seed is not the testbench's seed of the same
number. The table gives each attempt on the line path at 400 seeds
(``--seeds 400``) and at 3,000 (631 s with four jobs).

=================================== ========== =============== ===============
Attempt                             Run length Lost, 400 seeds Lost, 3,000
=================================== ========== =============== ===============
five staging registers              22         0               4 (1 seed)
``CREDIT_CAP`` 6                    22         1               4 (4 seeds)
``CREDIT_CAP`` 4                    22         20              196 (147 seeds)
one credit grant every other cycle  22         0               4 (1 seed)
ahead into any free register        22         0               4 (1 seed)
six staging registers               22         0               0
five staging registers              19         0               4 (2 seeds)
six staging registers               19         0               0
=================================== ========== =============== ===============

The model loses pairs less often than the RTL, which lost 2 pairs at 400
seeds with five registers at run length 22, so at 400 seeds it does not tell
the attempts apart. At 3,000 seeds it ranks them in the same order as the
testbench. The scan ends with exit code 1 unless the chosen design (six
registers at run length 19) loses no pair and the design before the change
loses some.

3 Rates
-------

The sustained workload gives the following rates with the chosen values.

==========  ==========  =========  =========  =======  =============  ==========
Run length  Order       Rays/line  pair_rate  Bubbles  Intake stalls  Bank peak
==========  ==========  =========  =========  =======  =============  ==========
16          random      4.07       1.000      0        0              34
16          ascending   4.07       1.000      0        0              27
16          descending  4.07       1.000      0        0              43
24          random      4.07       1.000      0        0              48
24          ascending   4.08       1.000      0        0              43
24          descending  4.08       1.000      0        0              65
32          random      4.07       1.000      0        0              65
32          ascending   4.07       1.000      0        0              59
32          descending  4.07       1.000      0        0              81
48          random      4.07       1.000      0        0              96
48          ascending   4.06       1.000      0        0              91
48          descending  4.06       1.000      0        0              113
==========  ==========  =========  =========  =======  =============  ==========

The other workloads run at run length 32 with six staging registers and give
the following rates.

=============================================  =======  =========  =========  ===============================
Workload                                       Offered  Rays/line  pair_rate  Note
=============================================  =======  =========  =========  ===============================
Mixed orders, run length 48                    1.000    4.08       1.000      no bubble
Single-ray lines                               1.000    1.00       0.800      credit limit of 0.8 lines a cycle
One L1 miss of 200 cycles, then hits           1.000    4.07       0.992      176 bubbles, all of them the
                                                                              miss latency less the hit latency
L1 miss of 200 cycles every 128 lines          1.000    3.21       0.845      match queue full during misses
Bursts of 24, 8 idle cycles = ``IDLE_CLOSE``   0.750    4.06       0.748      1,536 rays written to every bank
Bursts of 40, 8 idle cycles = ``IDLE_CLOSE``   0.833    4.07       0.832      runs of 32 and 8 alternate banks
``pair_ready`` high in 70% of cycles           1.000    2.99       0.702      random ``pair_ready``
Return bursts after empty, address 0 first     0.040    1.14       0.040      line to pair 3 cycles for all
=============================================  =======  =========  =========  ===============================

The bursts shorter than a run close one generation each, and the generations
rotate through all eight banks.

4 Reference model
-----------------

``model/nf_reference.py`` gives the pair order, the bank and generation of
each pair, the request sequence and the line number of each pair from the
transfers at the intake. Function ``reference(transfers, run_length,
idle_close, pair_cycles, forget_delay, changes)`` takes a list of ``(cycle,
ray)`` pairs for one reset period, and ``changes`` lists the run length and
idle count in force from given cycles. A close event falls between two
transfers once at least ``IDLE_CLOSE`` idle cycles have passed, with the
value in force at each cycle, and after the last transfer. A run takes the
run length in force when its first ray was transferred. The
request sequence also needs the cycles of the pair transfers: the fetcher is
empty in a cycle when every ray transferred in an earlier cycle has left as a
pair in an earlier cycle, and it forgets the previous address at the end of
the ``forget_delay``-th consecutive empty cycle. The testbench can check a log
of its transfers with
``python3 model/nf_reference.py --run-length N --idle-close N --forget-delay N LOG``,
which prints ``reference check PASS`` or the first mismatch and exits non-zero.
The log holds one line per event: ``R cycle ray`` for a ray transfer,
``P cycle ray`` for a pair transfer (ray part), ``Q cycle address`` for a
request and ``C cycle run idle`` for the values in force from a cycle, with
cycles in decimal and data in hexadecimal. Rays in a log must be
unique.

5 Protocol models
-----------------

5.1 Line protocol
~~~~~~~~~~~~~~~~~

``formal/line_protocol.m`` models the request port (valid and ready), the line
return (credited, no ready), the credit pulses and the core reset. The fetcher
raises requests, grants credits to free slots up to the cap and frees the
oldest full slot. The L1 accepts requests into a queue, counts the credits
that reach it and returns the oldest request's line against a credit. Credits
and lines in flight sit on wires of any latency. Asserting ``rst_n`` clears
the fetcher, the credits and lines on the wires and the L1's return side, and
cancels every request the L1 has accepted. A line that arrives during reset,
without a credit, without an outstanding request, of a request from before
the reset, or out of order is an error. Invariants check that every credit
belongs to exactly one credited slot, that at most ``CAP`` credits are unused
at the L1, and that the requests in the L1 and on the wires are exactly the
fetcher's outstanding requests.

The model uses 2 slots, a cap of 2, at most 3 outstanding requests, request
numbers modulo 4 and at most 2 resets. It has 1,118 states. It leaves out the
request FIFO depth, the fixed delay of the first credit and the data itself,
which the request number stands for.

5.2 Pairing pipeline
~~~~~~~~~~~~~~~~~~~~

``formal/pairing_pipeline.m`` is one rule per clock cycle, with the inputs
``ray_valid``, the ray's address (0 or 1), ``line_valid``, ``pair_ready`` and
a core reset chosen freely each cycle. It holds the node requester's previous
address and its valid bit, the credits, the capture register, the line buffer
slots, the line buffer read data, six staging registers, the match queue,
the pair register, the pairing unit's current line and its valid bit, and the
empty counter. The design's stalls and bypasses are the only ones modelled:
writes win over reads, capture goes to staging when it holds the next line to
stage and a staging register is free, and reads and bypasses count the
registers busy at the start of the cycle.

The checks are that every ray leaves once, in order, with the line of its own
request, that a line is written only into a slot with a credit, that a slot is
freed only by the pairing unit that holds it, that a staging register is free
for every load, that a line the pairing unit waits for gives its first pair
within 5 cycles, and that a pair that can be loaded never waits more than 4
cycles while its line, which arrived before the wait began, is in the fetcher
(the deadlock check). The bound of 4 is tight: a bound of 3 fails when line
returns keep the line buffer port busy. A ray without
the new-line flag while the pairing unit holds no line is an error, which
covers the first ray after a reset and after the forget.

The model uses 9 slots (more than the staging registers plus two, so that a
line waits in the buffer while a write holds the port), six staging
registers as in the RTL, line numbers modulo 12, a cap of 2, a match queue of
5, ray numbers modulo 8 and a forget after one empty cycle. It has 418,255
states, and ``make model-formal`` runs all six checks in about 19 s with four
threads. Earlier versions held three staging registers and 6 slots (420,223
states) and five staging registers and 8 slots (492,031 states), and passed
the same checks with the same counterexamples of the variants. It leaves out the match queue SRAM latency, the request FIFO, the merge, the credit latency
(a credit may be used in the next cycle) and line data beyond the line number.
The forget is taken only in a cycle in which no ray passes the requester; in
the design the empty count is taken at the intake, several cycles ahead of the
requester.

5.3 Variants and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` builds each released model and four variants of them, each
with one rule of the design removed, and fails unless the models pass and
every variant reports its error. The table lists the results of that run at
the sizes of section 5.2.

==========================  ==============================  ==========================================================
Model                       Variant                         Result
==========================  ==============================  ==========================================================
line protocol               as designed                     no error, 1,118 states
line protocol               reset keeps accepted requests   line of a request accepted before reset paired with a
                                                            new request
pairing pipeline            as designed                     no error, 418,255 states
pairing pipeline            no valid bit at the requester   ray without a new-line flag while no line is held
pairing pipeline            forget keeps the valid bit      ray without a new-line flag while no line is held
pairing pipeline            no bypass from capture          line to pair over five cycles without contention
==========================  ==============================  ==========================================================

Each counterexample below is a directed testbench run. Cycles count from the
first cycle after reset.

Old miss after reset. Request A is accepted by the L1, which treats it as a
miss. ``rst_n`` is asserted and released before A's line returns. The fetcher
sends request B, whose number after reset equals A's, and grants its first
credit. The L1 returns A's line against that credit and the fetcher pairs it
with B's rays. The test holds a miss in the L1 model across a core reset,
requests a different address in the first cycles after the reset, and checks
that the line paired with B's rays is B's. The L1 model must drop A, as
``rst_n`` cancels every request the L1 has accepted. The same model also
reports a line arriving after reset with no request outstanding, which would
wrap the outstanding count.

First ray at address 0 after reset. After reset the first ray is at address
0. Without the valid bit the requester compares against its reset value 0,
sends no request and passes the ray without the new-line flag, and the pairing
unit holds no line. The test sends a ray at address 0 in the first cycle after
``ray_ready`` rises and checks one request for address 0 and a pair with that
line.

Same address after the forget. A ray at address 1 is paired and leaves, the
fetcher stays empty for the forget delay and frees its slot, and a second ray
at address 1 arrives. The second ray must be requested again. The test sends
two rays at one address separated by an idle gap longer than the idle close
count plus the time to drain the fetcher, and checks two requests.

Back-to-back returns without the bypass. Ray A (address 0) and ray B (address
1) enter in cycles 0 and 1 and request lines 0 and 1. Line 0 arrives in
cycle 1 and line 1 in cycle 2 while the pair register is empty. Line 0 is
written in cycle 2, and the write of line 1 in cycle 3 blocks the read of line
0 until cycle 4. Line 0 is staged at the end of cycle 5 and gives
``pair_valid`` in cycle 7, six cycles after its arrival. The test
returns the lines of two single-ray requests in consecutive cycles with
``pair_ready`` high and checks at most 5 cycles from each ``line_valid`` to
the first pair of that line.

6 Two-port line buffer model
----------------------------

6.1 Coverage
~~~~~~~~~~~~

``formal/pairing_two_port.m`` is the pairing pipeline model of section 5.2
changed for the ``node_fetcher_2p`` derivative, whose line buffer is built
from two-port register files with a separate read port and write port. It
keeps the inputs, the node requester, the credits, the match queue, the pair
register and the forget of that model. The line path follows these rules:

* A returned line is written into its slot through the write port in the
  cycle after its ``line_valid`` cycle, whatever else happens in that cycle.
* A staging fill from the line buffer uses the read port, which takes one read
  every cycle and is never blocked by a write.
* A slot is readable from the cycle after its write. A line staged in its
  write cycle comes from the capture register through the bypass.
* The bypass and the read data share the staging input, so no line bypasses in
  a cycle in which read data lands in staging. Such a line is read in the
  cycle after its write.
* A slot receives a credit only when it is free, and it is freed only when the
  pairing unit moves past its line, which is after the line's last read.
* The staging registers form a ring in line order. A fill goes to the tail and
  the pair register takes the head.

The checks are those of section 5.2 with three additions. The read data is the
content of the slot and the pair register takes the staging register at the
head, so a line that is read too early, overwritten or staged out of order
reaches the pair register as another ray's line. Invariants check that a slot
holds only a line of its own index, that a captured line has its credit, and
that a line in the read data, in staging or held by the pairing unit still
owns its slot. The invariant ``read meets write in one slot`` fails when a read
and a write address one slot in one cycle, for which the register file returns
unknown data.

6.2 Sizes
~~~~~~~~~

The model runs at the derivative's depth of three staging registers, with no
bypass from the capture register, as the throughput model chose (section
17 of the specification). The bypass remains a constant of the model, so the
rule that a staging fill in the write cycle comes from the capture register
is still modelled. The table gives each size.

==========  ===========  =====  ===============================================
Constant    Expression   Value  Reason
==========  ===========  =====  ===============================================
STAGING     chosen       3      depth of the derivative
BYPASS      chosen       0      the derivative stages every line by a read
SLOTS       STAGING + 2  5      the fewest at which a read and a write meet in
                                one cycle
QUEUE       STAGING + 1  4      the fewest at which a read and a write meet in
                                one cycle
LINES       2 x SLOTS    10     a multiple of SLOTS above the span of live lines
SEQS        QUEUE + 2    6      above the number of rays in flight
CAP         chosen       2      as in section 5.2
FORGET      chosen       1      as in section 5.2
STALL       chosen       3      the tight bound without the bypass, 2 fails
==========  ===========  =====  ===============================================

A line meets a read of its own slot only when staging is full in its write
cycle or read data for an earlier line lands then. That needs the slot of the
pairing unit's current line, the slots of STAGING staged lines and the slot of
the waiting line, so SLOTS must be at least STAGING + 2 and the match queue
must hold STAGING + 1 new lines. The limits were found with reachability
invariants added by hand: an invariant that forbids a read and a write in one
cycle fails at these sizes and holds at one slot or one queue entry fewer, at
depths 2, 3 and 4. Line n takes slot n mod SLOTS and LINES is a multiple of
SLOTS, so the slots are used as a ring, as the 64 slots of the design are.

6.3 Decisions
~~~~~~~~~~~~~

The write cycle is a slot state of its own (``WRITTEN``), which becomes
``HELD`` at the start of the next cycle. The read port reads only a ``HELD``
slot unless ``READ_AFTER_WRITE`` is 0. Both port accesses of a cycle are
visible in the state after that cycle, so the collision is checked as an
invariant on states rather than as an error inside the rule.

The read is decided on the control state, namely that the line has arrived
and is not in its write cycle, as the RTL decides on its arrival counter. It
is not decided on the slot's content, which would hide an overwritten slot.

With the bypass, it has priority. It applies only to the line in the capture
register, and the read only to a line written in an earlier cycle, so at most
one of them takes place in a cycle.

Without the bypass, a line the pairing unit waits for is written, read,
staged and loaded, and ``pair_valid`` rises exactly five cycles after
``line_valid``, because no write blocks the read. The five-cycle check holds
at that value. With the latency bound lowered to four cycles by hand, the
model reports the latency error, so the check is reached. A ray whose line is
already in the fetcher waits at most three cycles for it to be staged, which
sets the stall bound.

Unused fields (empty slots, staging registers, queue entries, the capture
register, the read data and the pair register) are undefined, and the age of a
wait is cleared when the wait ends.

6.4 Results
~~~~~~~~~~~

``make model-formal`` runs the model at the derivative's sizes with four
variants. Other depths, with and without the bypass, and a larger size with
one more slot and two more queue entries, were run by hand with the same
flags. The table lists the runs, all of which found no error.

=======  ======  =====  =====  =========  ======  ============
STAGING  BYPASS  SLOTS  QUEUE  States     Time    Run
=======  ======  =====  =====  =========  ======  ============
3        0       5      4      336,262    n/m     make
2        1       4      3      14,416     1 s     by hand
3        1       5      4      185,956    5 s     by hand
4        1       6      5      229,168    6 s     by hand
2        1       5      5      199,516    5 s     by hand
3        1       6      6      664,816    18 s    by hand
4        1       7      7      4,127,776  108 s   by hand
=======  ======  =====  =====  =========  ======  ============

``make model-formal`` runs all eleven checks of this section and section 5 in
under a minute. The time of the first row was not taken from its log.

6.5 Omissions
~~~~~~~~~~~~~

The model leaves out all that the model of section 5.2 leaves out. In
addition, the RTL decides a read one cycle ahead of the line buffer access,
while the model decides it in the cycle of the access, as the model of
section 5.2 does. The unknown data of a colliding read is not modelled,
because the invariant stops the run in that state. One line quarter stands
for all four. The small match queue limits a burst of returns to STAGING + 1
lines ahead of the current one, which the larger runs of section 6.4 extend
by two. Depths above 4 were not run.

6.6 Variants and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists the results of ``make model-formal`` for the model and its
variants, each of which changes one constant.

==================  ===============================  =====================================================
Model               Variant                          Result
==================  ===============================  =====================================================
two-port pairing    as designed                      no error, 336,262 states
two-port pairing    read in the write cycle          invariant ``read meets write in one slot`` failed
two-port pairing    stall bound of 2 cycles          pairing stalls with its ray and line in the fetcher
two-port pairing    no valid bit at the requester    ray without a new-line flag while no line is held
two-port pairing    forget keeps the valid bit       ray without a new-line flag while no line is held
==================  ===============================  =====================================================

The two requester variants fail as described in section 5.3. In the variant
that reads in the write cycle, a line that the pairing unit already waits for
returns while staging has room, and the read of its slot is issued in the
cycle of its write. The stall variant shows that a ray with its line in the
fetcher waits three cycles without the bypass: the line is written, read and
staged before the pair register can take it.
