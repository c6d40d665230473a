.. ============================================================================
.. interface.rst : ports, ring registers and ordering rules
.. ============================================================================

==================================
Node fetcher interface description
==================================

1 Overview
==========

The node fetcher ``node_fetcher`` takes rays from the traversal scheduler,
sorts them by node line address, requests each node line once from the node
L1 cache and sends every ray together with its node line to the intersection
units. All data ports are synchronous to the core clock ``clk``. The control
ring runs on its own clock ``ring_clk``, which is asynchronous to ``clk``.

This document gives everything that is seen at the ports and the ring
registers. A testbench written from it can predict the exact pair order and
request sequence from the accepted rays, the cycles in which they were
accepted and the ring settings, except where a rule below says that the
order is free.

The block has one parameter.

============== ======= ======== ============================================
Parameter      Default Legal    Function
============== ======= ======== ============================================
``RUN_LENGTH`` 19      16 to 48 Largest run, and reset value of ``RUN_LEN``
============== ======= ======== ============================================

2 Data formats
==============

A ray is 64 bits and a pair is 1,088 bits, as the following table shows.

=========== ============ =====================================================
Item        Bits         Content
=========== ============ =====================================================
ray         23:0         node line address
ray         37:24        ray ID
ray         63:38        traversal state
pair        63:0         the ray, unchanged
pair        1087:64      the 128-byte node line, bit *k* of ``line_data`` at
                         bit 64 + *k*
=========== ============ =====================================================

The fetcher never reads or changes the ray ID or traversal state.

3 Ports
=======

3.1 Port list
-------------

The ports are listed in the following table. Directions are seen from the
block. All inputs are sampled on the rising edge of their clock, and all
outputs change only after it.

================== ===== ====== ========== ======================================
Port               Dir   Width  Clock      Function
================== ===== ====== ========== ======================================
``clk``            in    1      ..         core clock, 900 MHz
``rst_n``          in    1      ``clk``    core reset, active low
``ring_clk``       in    1      ..         ring clock, 100 MHz
``ring_rst_n``     in    1      ring_clk   ring reset, active low
``ray_valid``      in    1      ``clk``    ray intake, a ray is offered
``ray_data``       in    64     ``clk``    ray intake, the ray
``ray_ready``      out   1      ``clk``    ray intake, the ray is taken
``req_valid``      out   1      ``clk``    node request, an address is offered
``req_addr``       out   24     ``clk``    node request, node line address
``req_ready``      in    1      ``clk``    node request, the L1 takes it
``line_valid``     in    1      ``clk``    line return, a line arrives
``line_data``      in    1024   ``clk``    line return, the node line
``line_credit``    out   1      ``clk``    line return, one credit per pulse
``pair_valid``     out   1      ``clk``    pair output, a pair is offered
``pair_data``      out   1088   ``clk``    pair output, the pair
``pair_ready``     in    1      ``clk``    pair output, the pair is taken
``ring_in_valid``  in    1      ring_clk   ring input, a byte is present
``ring_in_data``   in    8      ring_clk   ring input byte
``ring_out_valid`` out   1      ring_clk   ring output, a byte is present
``ring_out_data``  out   8      ring_clk   ring output byte
``scan_en``        in    1      ..         scan shift enable
``test_mode``      in    1      ..         test mode, bypasses reset synchronizers
``scan_in``        in    24     ..         scan chain inputs
``scan_out``       out   24     ..         scan chain outputs
================== ===== ====== ========== ======================================

In the functional mode ``scan_en`` and ``test_mode`` are held low. Chains 0 to
22 shift on ``clk`` and chain 23 on ``ring_clk``.

3.2 Valid and ready ports
-------------------------

The ray intake, node request and pair output use the usual valid and ready
handshake. A transfer takes place on every rising edge of ``clk`` at which
both valid and ready are high. A sender that raises valid keeps it high, with
its data unchanged, until the transfer. Ready may rise and fall at any time
and does not depend on valid in the same cycle, because ``ray_ready`` comes
from a flop.

3.3 Line return and credits
---------------------------

The line return has no ready. The fetcher owns 64 line slots and grants them
to the L1 as credits, one pulse of ``line_credit`` (high for one cycle) for
each credit. The L1 may send one line for each credit it holds, by raising
``line_valid`` for one cycle with the line on ``line_data``. Lines return in
request order, so the *n*-th line after a reset belongs to the *n*-th request
after that reset.

The following rules hold for the credits.

* At most ``CREDIT_CAP`` credits are unused at the L1 at any time, where a
  credit is unused from its pulse until the line that spends it arrives.
  ``CREDIT_CAP`` is 8, and ``L1_CREDIT_LATENCY`` is 8 cycles (section 6 of
  the node fetcher specification derives both).
* The number of credits granted and not yet freed never exceeds 64. A slot is
  freed when the pairing unit has read its line and moved on to the next
  line.
* At most one credit is granted per cycle.
* The first credit after a reset is granted within 8 cycles after the core
  leaves reset (section 8).
* A line that arrives when the L1 holds no credit breaks the protocol, and
  the outcome is undefined.

The L1 owners agree to two rules, without which the port does not work.

* The L1's return side is reset by the same ``rst_n``. A reset cancels every
  request that the L1 has accepted and not yet answered, misses in flight
  included, and every credit that the L1 holds. No line that belongs to a
  request from before the reset is sent after it.
* The L1 sends a line at most ``L1_CREDIT_LATENCY`` cycles after the later of
  the credit pulse and the line's data becoming ready in the L1. The rate of
  section 5 holds only when this is met.

4 Function
==========

4.1 Runs
--------

Accepted rays are gathered into runs. A run holds up to ``RUN_LEN`` rays
(section 7), sorted by node line address in ascending order. The sort is
stable, so rays with equal addresses keep their arrival order.

A run closes when it holds ``RUN_LEN`` rays, where ``RUN_LEN`` is the value in
force when the run's first ray was accepted. A run also closes at an idle close
event, if it holds at least one ray.

An idle close event takes place at the first rising edge of ``clk`` at which
at least ``IDLE_CLOSE`` consecutive edges without a ray transfer have passed
since the last transfer, ``IDLE_CLOSE`` being the copy in force at that edge,
with the core out of reset. Cycles with ``ray_ready`` low count as cycles
without a transfer. The event is ordered after every ray accepted
before it and before every ray accepted after it. An event that finds no open
run and no open generation changes nothing, and only one event takes place in
each stretch of cycles without a transfer.

4.2 Generations and banks
-------------------------

Closed runs are grouped into generations. A generation closes when it holds
eight runs, or at an idle close event if it holds at least one run, whether or
not that event also closed a run. No empty run is ever written. A burst of
exactly one to seven full runs is therefore issued after the idle count.

Run *k* of a generation (counted from 0) is written into pending bank
(*s* + *k*) mod 8, where *s* is the generation's start bank. The first
generation after a reset starts at bank 0. Each later generation starts at the
bank after the previous generation's last run.

4.3 Issue order
---------------

The generations are issued strictly in order. Within a generation the rays
are issued by repeatedly taking the lowest node address among the heads of the
generation's runs. When two or more heads have the same address, the head in
the lowest-numbered bank is taken. The pair order is therefore a function of
the accepted rays, their transfer cycles and ``RUN_LEN`` and ``IDLE_CLOSE``
alone.

4.4 Node requests
-----------------

The fetcher sends a node request for an issued ray when its address differs
from the previous issued ray's address, or when the ray is the first issued
ray after a reset or after the fetcher was last empty (section 4.6). Other
rays share the line of the ray before them. An address that returns after
another address has been requested is requested again. Requests leave in issue
order on ``req_addr``.

4.5 Pairs
---------

Every accepted ray leaves exactly once on the pair output, in issue order,
together with the line returned for its request, or for the request of the
first ray of its group of equal addresses. A pair leaves at most 5 cycles
after its line arrived, counted from the edge that samples ``line_valid`` to
the edge that transfers the pair, when every earlier pair has left by the
edge that samples ``line_valid`` and ``pair_ready`` stays high from that edge
on.

While ``pair_ready`` is held low from a time at which the fetcher is empty
(section 4.6), at the default configuration (``RUN_LEN`` equal to
``RUN_LENGTH``, ``IDLE_CLOSE`` 16), and a ray is offered in every cycle, the
block takes at least ``41 x RUN_LENGTH + 2`` rays before ``ray_ready`` stays
low, counting every ray accepted and not yet paired. This holds for any
addresses and any L1 that keeps the rules of section 3.3.
It gives 781 rays at ``RUN_LENGTH`` 19.
A bank frees a place in its queue of four waiting runs only when it begins to
read its next run, so the run former can stop at the first generation's start
bank while every bank holds the run it reads and four waiting runs, with one
run more in the run former and two rays in the intake. Addresses and L1
timings that let banks begin their second run before the merge unit stops give
up to eight runs more. The eight pending banks therefore hold far fewer rays
than their 2,048 entries, and a scheduler that holds its pairs back must size
for the least figure.

A hold that begins while rays are inside is not covered by this figure. The
rays that left as pairs before the hold no longer count but free no place in a
bank's queue, and a run that an idle close ended short takes a whole place, so
fewer rays can be inside when ``ray_ready`` stays low.

4.6 Empty fetcher
-----------------

The fetcher is empty when every accepted ray has left as a pair. After it has
been empty for 8 cycles it forgets the previous address, so that the next ray
is requested even when its address equals the last one. This keeps a line from
outliving a change of node memory between frames. For a ray accepted within 8
cycles after the fetcher became empty, whether a request is sent for an equal
address is free, and the pair carries either the old line or the new one.

4.7 Meeting points
------------------

The following table gives the outcome wherever two requests meet on one
address or resource.

==================================== =======================================================
Case                                 Outcome
==================================== =======================================================
equal head addresses                 the head in the lowest-numbered bank is issued first
equal addresses in one run           arrival order is kept
equal consecutive issued addresses   one request, the later rays share the line
first ray after reset, address 0     requested, as every first ray is
bank read against drain write        the read wins, the write waits a cycle, no order change
line write against line read         the write wins, the read waits a cycle, no order change
credit grant against line arrival    both take effect in the same cycle
ring write against core use          section 7.4
reset of one clock domain alone      section 8
==================================== =======================================================

5 Throughput
============

The fetcher sustains one pair per cycle in the steady state. The steady state
holds while all of the following hold.

* The traversal scheduler offers a ray in every cycle, and ``pair_ready`` and
  ``req_ready`` are high.
* The rays average four or more per node line within each generation.
* The L1 answers within its latency bound. A line's data is ready in the L1 at
  most a fixed number of cycles after the transfer of its request, and the L1
  meets ``L1_CREDIT_LATENCY`` (section 3.3). The latency bound is that number
  plus ``L1_CREDIT_LATENCY``. The match queue holds 128 issued rays, which
  covers a bound of up to about 100 cycles at four rays per line.
* Since the core reset the L1 has answered one request at the bound, so that
  its line arrived exactly the bound after the request.

The issue side and the pair output each move at most one ray per cycle, so a
line that arrives later after its request than every earlier line may hold
the pair output for the difference. The eight credits of section 3.3 carry at
most 0.8 lines a cycle (specification, section 6), so a stretch of one-ray
lines longer than the credits in hand makes later lines arrive after the
bound, even when the generation averages four rays a line. Pairs are then
lost, and the sustained rate stays below 1.000 for such a workload.

The sustained rate is the number of pairs divided by the number of cycles over
a window of the steady state. The window opens at the 1,000th pair since the
core reset, or at the first pair that leaves after the line answered at the
bound arrived, whichever comes later. It closes at the 1,000th pair before the
last pair of the traffic. Both ends count. The sustained rate is 1.000.

6 Control ring
==============

6.1 Frames
----------

The ring carries frames of exactly four bytes on four consecutive cycles
with ``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a frame.

====== ==================================================================
Byte   Content
====== ==================================================================
0      command, bit 7 write (1) or read (0), bits 6:0 zero
1      bit 7 done, bits 6:0 hop count
2      register address
3      data, written value or read value
====== ==================================================================

Every byte leaves on ``ring_out_valid`` and ``ring_out_data`` one
``ring_clk`` cycle after it arrived. A node that sees byte 1 with done clear
and hop count 0 is the frame's target. The target sets done, so that byte 1
leaves as 0x80, performs the write, or replaces byte 3 with the register's
value for a read, and passes the other bytes unchanged. Any other node passes
a frame with done clear with its hop count decremented by one, and a frame
with done set unchanged. Done sits in byte 1 because byte 0 has already left
the node when the hop count arrives. The hop count reaches 127 nodes.

A burst of fewer than four bytes changes no register, although byte 1 is
changed as it passes. The write takes effect when byte 3 arrives. Bytes after
the fourth pass unchanged and change nothing. A ring reset ends a burst
(section 8.2).

6.2 Registers
-------------

The ring registers are listed in the following table. Unlisted addresses
read as zero and ignore writes.

========= ============= ====== ============== ====================================================
Address   Name          Access Reset          Function
========= ============= ====== ============== ====================================================
0x00      CONTROL       RW     0x01           bit 0 enables the ray intake, bits 7:1 read 0
0x01      RUN_LEN       RW     ``RUN_LENGTH`` run length, taken as 1 if 0 and as ``RUN_LENGTH`` if larger
0x02      IDLE_CLOSE    RW     0x10           idle close count in cycles, taken as 1 if 0
0x03      reserved      R      0x00           reads as zero and ignores writes
0x04      SNAPSHOT      RW     0x00           a write takes a counter snapshot, bit 0 reads 1 when it is complete
0x05      OUTSTANDING   R      0x00           outstanding requests at the snapshot
0x08-0x0B RAY_COUNT     R      0x00           rays accepted at the snapshot, byte 0 at 0x08
0x0C-0x0F PAIR_COUNT    R      0x00           pairs sent at the snapshot, byte 0 at 0x0C
0x10-0x13 REQUEST_COUNT R      0x00           node requests sent at the snapshot, byte 0 at 0x10
========= ============= ====== ============== ====================================================

``RUN_LEN`` and ``IDLE_CLOSE`` read back the written value, before it is
taken as 1 or as ``RUN_LENGTH``. Bits 7:1 of ``SNAPSHOT`` read 0.

6.3 Counters and snapshot
-------------------------

The counters count in the core domain, wrap at 2\ :sup:`32` and are cleared by
the core reset. The outstanding count is requests transferred minus lines
received since the last core reset. A write to ``SNAPSHOT`` clears its bit 0
and requests a snapshot. The core copies all four values as they stood at
one edge of ``clk``, and bit 0 of ``SNAPSHOT`` then reads 1. While the core is
out of reset, bit 0 reads 1 within 16 cycles of ``ring_clk`` after byte 3 of
the write. The values stay until the next snapshot. A snapshot that a core
reset interrupts may hold a mix of old and cleared values, and the next
snapshot is exact again. While the core is in reset no snapshot is taken,
and bit 0 of ``SNAPSHOT`` reads 1 only after the core has left reset and
copied the values.

7 Configuration in the core
===========================

7.1 Loading
-----------

The core uses a copy of ``CONTROL``, ``RUN_LEN`` and ``IDLE_CLOSE``. The copy
is loaded after every ring write to one of them, after the ring leaves reset,
and after the core leaves reset. It is loaded within 64 cycles of ``clk`` at
the functional clocks after the frame's last byte, or after the reset ends.

7.2 Intake enable
-----------------

``ray_ready`` is low while bit 0 of the core's ``CONTROL`` copy is 0, and
while the core has not yet loaded its copy after a core reset. Rays already
accepted are issued and paired as usual.

The copy crosses into the core through a two-flop synchronizer, so a new
value takes a few cycles to act. After a ring write that sets bit 0 of
``CONTROL`` while the core's copy of it is 0, ``ray_ready`` stays low up to
and including the third rising edge of ``clk`` after the rising edge of
``ring_clk`` that takes byte 3 of the frame. A load that skips the
synchronizer shows as ``ray_ready`` rising earlier.

7.3 Run length and idle count
-----------------------------

A run uses the ``RUN_LEN`` copy in force at the edge that accepts its first
ray, even when that ray waits inside the block before the run starts. The idle
count is compared at each edge with the ``IDLE_CLOSE`` copy in force at that
edge, so a copy lowered below the running count gives an idle close event at
once (section 4.1).

7.4 Ring write against core use
-------------------------------

For a run whose first ray is accepted within 64 cycles after a write to
``RUN_LEN``, the old value or the new one applies, and the order is free
between the two outcomes. After a write to ``IDLE_CLOSE`` the core takes the
new copy at a free edge within 64 cycles, and section 4.1 applies at each edge
with the copy in force there, so an idle close event that either value places
within those 64 cycles may take place at the edge that either value gives.
Outside these windows the outcome is exact.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` passes through a two-flop synchronizer. The core is in reset from
the second rising edge of ``clk`` after ``rst_n`` falls to the second rising
edge after it rises. That second edge after the rise is the last edge in
reset, and the third is the first out of it. ``rst_n`` must stay low for at
least 4 cycles of ``clk``. At power-up ``rst_n`` is released only after ``ring_rst_n`` has
been low for at least 4 cycles of ``ring_clk`` (40 ns), because the core otherwise
loads its configuration from ring registers that are not yet reset.

A core reset discards every ray, request, line and credit, and clears the
outstanding count and the counters. During it ``ray_ready``, ``req_valid``,
``pair_valid`` and ``line_credit`` are low. Rays accepted in the two cycles
after ``rst_n`` falls are discarded too. The ring registers keep their values.

After the core reset ends, the core requests its configuration from the ring
and keeps ``ray_ready`` low until the copy has arrived (section 7.1). Credits
are granted from the start (section 3.3). The first ray after the reset is
requested whatever its address, and its generation starts at bank 0.

8.2 Ring reset
--------------

``ring_rst_n`` passes through a two-flop synchronizer on ``ring_clk``. The
ring is in reset from the second rising edge of ``ring_clk`` after
``ring_rst_n`` falls to the second rising edge after it rises, and
``ring_rst_n`` must stay low for at least 3 cycles of ``ring_clk``. That
second edge after the rise is the last edge in reset, so a ring byte sampled
there is dropped, and the third is the first that takes a ring byte. A ring
reset returns every ring register to its reset value, and ``ring_out_valid``
is low during it. Frames that arrive during it are dropped. During a ring reset
the core may keep its copy or load the reset values. From 64 cycles of
``clk`` after the ring reset ends the reset values apply (section 7.1), so a
ring reset in mid-traffic changes the core's enable, run length and idle
count to their reset values, with the free windows of section 7.4. Rays in
the core are not affected.

When a core reset ends while the ring is in reset, the core loads its copy
only after the ring reset ends, and ``ray_ready`` stays low until then. The
64 cycles of section 7.1 then count from the end of the ring reset.

A ring reset cancels a pending snapshot, and ``SNAPSHOT`` and the values read
0 after it. A burst of ring bytes that runs through the end of a ring reset is
taken as a new burst from its first byte after the reset.

8.3 Scan
--------

With ``test_mode`` high, both reset synchronizers are bypassed and the pins
reset their domains directly. With ``scan_en`` high, every clock gate is open
and the chains shift.
