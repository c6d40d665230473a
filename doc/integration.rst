.. ============================================================================
.. integration.rst : notes for chip integration of the node fetcher
.. ============================================================================

=========================
Node fetcher integration
=========================

1 Block
=======

The node fetcher ``node_fetcher`` is one flat hard block, placed once in each
of the 96 ray-tracing units in the slot between the traversal scheduler to the
north and the node L1 cache to the south. It has one supply pair (VDD, VSS),
two asynchronous clocks and one parameter, ``RUN_LENGTH``, which is 19 in the
hard block. Its function, ports and registers are given in the node fetcher
interface description, and its floorplan and clocking in the node fetcher
specification.

2 Placement in the slot
=======================

The block is placed unrotated, with its long edges north and south, as the
following table gives.

=============================== ======================
Item                            Value
=============================== ======================
die                             429.84 x 109.08 um
core                            427.68 x 106.92 um
core offset from the die edge   1.08 um on every side
aspect of the core              4.0
signal layers used inside       M2 to M7
supply layers                   M8 and M9, supply only
=============================== ======================

The block uses every signal layer up to M7 over its whole area, so the chip
routes no signal across it. M8 and M9 over the block carry only the block's
own supply mesh.

3 Pins
======

The pins stand on the die edge, on the routing tracks of their layer, as the
following table shows. The line quarters follow the four line buffers, so the
L1 and the intersection units see each 256-bit quarter at the same place on
both edges.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Pins
     - Edge
     - Layers
     - Position (x or y from the die origin)
   * - ``ray_valid``, ``ray_ready``, ``ray_data[63:0]``
     - north
     - M5, M7
     - x = 202.3 to 214.8 um
   * - ``pair_valid``, ``pair_ready``, ``pair_data[63:0]``
     - north
     - M5, M7
     - x = 215.0 to 227.5 um
   * - ``pair_data[64+256q +: 256]`` for *q* = 0 to 3
     - north
     - M5, M7
     - 24.5 um spans from x = 5.8, 46.1, 359.6 and 399.9 um
   * - ``req_valid``, ``req_ready``, ``req_addr[23:0]``, ``line_valid``,
       ``line_credit``
     - south
     - M5, M7
     - x = 212.3 to 217.5 um
   * - ``line_data[256q +: 256]`` for *q* = 0 to 3
     - south
     - M5, M7
     - 24.5 um spans from x = 5.8, 46.1, 359.6 and 399.9 um
   * - ``scan_in``, ``scan_en``, ``test_mode``, ring, ``clk``, ``rst_n``,
       ``ring_clk``, ``ring_rst_n``, ``scan_out``
     - east
     - M4, M6
     - y = 11.5 to 97.6 um, clocks and resets at mid-height

Line pins stand at a pitch of 0.096 um and the other north and south pins at
0.192 um. Pins alternate between their two layers.

4 L1 rules
==========

The line return is credited and has no ready, so the L1's return side must
keep the following rules (the node fetcher interface description, section
3.3).

* The L1's return side is reset by the same ``rst_n`` as the block. A reset
  cancels every request the L1 has accepted and not answered, misses in
  flight included, and every credit it holds. No line of a request from before
  a reset is sent after it, and no line arrives while ``rst_n`` holds the
  block in reset.
* Each pulse of ``line_credit`` grants one credit, and the L1 sends one line
  for each credit, by ``line_valid`` high for one cycle. A line without a
  credit breaks the protocol.
* Lines return in request order, so the *n*-th line after a reset belongs to
  the *n*-th request after it.
* At most ``CREDIT_CAP`` (8) credits are unused at the L1 at any time.
* The L1 sends a line at most ``L1_CREDIT_LATENCY`` (8) cycles after the
  later of its credit pulse and its data becoming ready. The block's rate of
  one pair a cycle holds only when this is met, because the credit loop is
  then 10 cycles and 8 credits supply 0.8 lines a cycle (the node fetcher
  specification, section 6).

The first credit after a core reset leaves in the fifth cycle after the reset
ends. ``req_valid`` and ``req_addr`` follow the usual valid and ready rules,
and ``req_ready`` may be held low at any time.

5 Resets
========

Each domain has its own active-low reset, taken through a two-flop
synchronizer of its clock, so both clocks must run while a reset is asserted.
The core is in reset from the second edge of ``clk`` after ``rst_n`` falls to
the second edge after it rises, and ``rst_n`` must stay low for at least 4
cycles of ``clk``. During a core reset ``ray_ready``, ``req_valid``,
``pair_valid`` and ``line_credit`` are low. During a ring reset
``ring_out_valid`` is low and arriving frames are dropped.

At power-up ``ring_rst_n`` must act for at least 4 cycles of ``ring_clk``
before ``rst_n`` is released, because a core that leaves reset first loads
its configuration from ring registers that are not yet reset (the node
fetcher interface description, section 8.1). After power-up the two resets
may be released in either order. After the core reset ends
the core asks the ring for its configuration and keeps ``ray_ready`` low
until the copy has arrived, which takes at most 64 cycles of ``clk`` once both
domains are out of reset. Either reset may also be asserted alone in
mid-traffic, with the outcomes given in the node fetcher interface
description, section 8. A core reset alone needs the L1's return side reset
with it, which the shared ``rst_n`` gives.

6 Control ring
==============

The block is one node of the 8-bit daisy-chained control ring, entered on
``ring_in_valid`` and ``ring_in_data`` and left on ``ring_out_valid`` and
``ring_out_data``, all on the east edge and on ``ring_clk``. Every byte leaves
one ``ring_clk`` cycle after it arrives. A frame reaches this block when its
hop count is 0 on arrival, so the ring master addresses the block by the
number of nodes ahead of it in the chip's chain. The frame format and the
register map are given in the node fetcher interface description, section 6.

7 Scan
======

The block has 24 chains, each from ``scan_in[i]`` to ``scan_out[i]``, as the
following table shows. In shift ``scan_en`` and ``test_mode`` are high and
both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so
the tester drives each reset directly on its own clock.

========= ============ ================================
Chain     Clock        Flops
========= ============ ================================
0 to 22   ``clk``      776 or 777 each
23        ``ring_clk`` 165, 14 of them spares
========= ============ ================================

Chain 23 shifts on ``ring_clk`` and must be hooked to a tester channel timed
on that clock. The chains are stitched by placed location after the first
placement, so ``scan_out`` is tied low in the RTL and driven only in the
netlist from the layout. The lengths above are those of the base's
delivered layout. The ECO revision adds 3 flops (ECO A) to chain 13 and 7
flops (ECO B) to chain 17 and to chain 23, which then holds 172
(section 11). In the functional mode ``scan_en`` and ``test_mode``
must be held low. While the chains shift, the tester holds ``rst_n`` and
``ring_rst_n`` released and drives and samples every port 4 ns from the
clock.

8 Supply
========

The chip's supply reaches the block on M9 alone. The block's supply pins are
M9 straps as tall as the core, 1.6 um wide, in pairs 5 um apart, as the
following table shows. The chip's grid must meet every strap along its
length.

===== ========== ======================================================
Net   Straps     x of the strap centres (um)
===== ========== ======================================================
VDD   20         31.08 and 36.08, then a pair every 40 um up to 391.08
                 and 396.08
VSS   22         11.08 and 16.08, then a pair every 40 um up to 411.08
                 and 416.08
===== ========== ======================================================

The block's static IR limit is 3% on each rail, counted from the feed points
under the chip's bumps. The analysis feeds each rail on M9 in two rows 54 um
apart, at y = 19 to 35 um and 73 to 89 um, with three points 8 um apart under
each 16 um pad, on every strap of both rails, 120 points on VDD and 132 on
VSS.
The chip's own drop down to these points adds to the block's and must come
from the chip's share. The 13 SRAMs take 38 mW at full activity, 11.4 mA of it
under the two line buffers at each end of the block. The block's total power
at the workload's activity comes from the sign-off power run.

9 Clocks and port timing
========================

The clocks are given in the following table. They are asynchronous to each
other, and both enter on the east edge at mid-height.

============ ============== ============== ================================
Clock        Functional     Scan shift     Loads
============ ============== ============== ================================
``clk``      1.111 ns       10 ns          every unit but the ring
``ring_clk`` 10 ns          10 ns          ring node, registers, chain 23
============ ============== ============== ================================

The port budgets are external delays counted from the mean arrival of the
clock at the block's registers, with a minimum of 0 ps, so the chip must
deliver each clock to the block with the insertion delay that its own timing
assumes. Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every
output as loaded by 4 fF. The budgets are given in the following table.

=========================================== ========= =========
Ports                                       Input     Output
=========================================== ========= =========
ray intake (``ray_*``)                      445 ps    445 ps
node request (``req_*``)                    445 ps    445 ps
line return (``line_valid``, ``line_data``) 500 ps
credits (``line_credit``)                             445 ps
pair output (``pair_*``)                    555 ps    555 ps
control ring (``ring_in*``, ``ring_out*``)  4 ns      4 ns
=========================================== ========= =========

The block's clock tree brings its port registers within 46.7 ps of the mean
arrival at the slow corner in the base and 46.8 ps in the ECO revision, with
a mean insertion delay of 353.3 ps to its registers on the routed base (run
R16). The line capture registers stand earliest, since
their gates hang about 40 ps up the tree to shorten the ``line_data`` hold
repair. ``rst_n`` and ``ring_rst_n`` are asynchronous to both
clocks.

10 Hand-off views
=================

``make handoff`` builds the views for the chip from the final layout into
``build/handoff``, and ``make gds`` writes the layout with its macros to
``build/layout/final.gds``, as the following table shows. The views are
generated and not kept in the repository.

=========== ================================================================
View        Content
=========== ================================================================
GDS         layout with macros (``final.gds``)
LEF         abstract with pins and obstructions (``node_fetcher.lef``)
Liberty     timing model of the block at SS and at FF
netlist     final netlist with the stitched scan chains (``node_fetcher.v``)
SPEF        extracted parasitics at SS and at FF
SDC         copies of the clock, functional and shift constraints
=========== ================================================================

11 Revisions
============

Two revisions of the block are delivered. The base is built by ``make gds``
and ``make handoff`` into ``build/layout`` and ``build/handoff``. The ECO
revision, which adds the rotating tie priority (ECO A) and the cap on open
node requests (ECO B) of the node fetcher specification, section 11, is built
by ``make eco-gds`` and ``make eco-handoff`` into ``build/eco/layout`` and
``build/eco/handoff``, with the same set of views. The two share the outline,
pins and pin order, the macros and their places, the supply grid and the
clock tree, so one floorplan, supply and clock plan of the parent serves
both. The following table gives what differs.

=============================== ================================ ====================================
Item                            Base                             ECO revision
=============================== ================================ ====================================
ring register 0x03              reserved, reads 0                ``REQUEST_CAP``, resets to 0x40
equal head addresses            lowest-numbered bank first       first bank after the tie pointer
open node requests              up to 131, the match queue's     at most ``REQUEST_CAP``
                                128 and the 3 rays read ahead
                                of it
scan chains                     section 7                        section 7, chain 23 at 172 flops
placed cells                    47,734, 506 of them spares       47,951
timing views                    the base's Liberty and SPEF      the revision's own, of the same arcs
=============================== ================================ ====================================

A chip whose L1 shares its miss buffers with a second client takes the ECO
revision, and its ring master writes ``REQUEST_CAP`` to the share agreed with
the L1 owners. Software that writes 0x03 on the base changes nothing, and a
read returns 0. Each revision's timing views must be used with its own
layout, and a tester takes the chain lengths of the revision it tests. The
two revisions' pair orders differ only where heads tie on an address, which
the interface description, section 4.3, states.
