.. ============================================================================
.. ring_phase.rst : ring clock phases of the 1 GHz grade's bench
.. ============================================================================

========================================
Ring clock phases of the 1 GHz grade
========================================

Design review finding GR-5 asks how many phases of the core clock the ring
clock's edges reach in the grade's crossing and ring reset tests. The grade's
bench is the ECO revision's, run at the 1.0 ns period with its ring clock at
10.001 ns (specification, section 16.5). The bench itself is unchanged.
A probe, ``checks/ring_phase/ring_phase_probe.sv``, is bound into
``node_fetcher_tb`` and notes for every rising edge of ``ring_clk`` the time
to the next rising edge of ``clk``. At the end of the run it prints the count
of edges, the distinct whole-ps phases, their least and greatest value and
the widest gap between reached phases.

Runs
====

The tests that cross between the domains or reset the ring are ``ring``
(ring frames and configuration writes), ``ring_reset``, ``core_reset`` (core
resets inside a ring reset, interrupted snapshots), ``cap`` (request cap
writes and a ring reset) and ``random`` at seed 1 (configuration changes and
ring resets at random). Each ran in the four-state simulator on the grade's
tree at ``+period_ns=1.0``. For contrast the same five ran on a copy of the
grade's tree, outside the repository and not kept, whose bench had
``RING_PERIOD`` set back to 10.0 ns. All ten runs end in ``BENCH PASS``.

The core clock rises at 0.5 ns and every 1.0 ns after. The ring clock's
first rising edge is at 3.3004 ns, so the first phase is 199.6 ps. At
10.001 ns each ring cycle takes 1 ps off the phase, and the walk passes
through the whole period in 1,000 ring cycles, or 10,000 core cycles. At
10.0 ns every edge lands at 199.6 ps.

============== =========== ======== ========== ======== ======== ===========
Test           Ring        Edges    Distinct   Min      Max      Widest
               period (ns)          phases     (ps)     (ps)     gap (ps)
============== =========== ======== ========== ======== ======== ===========
ring           10.001      2,467    1,000      0.6      999.6    1
ring_reset     10.001      922      922        0.6      999.6    79
core_reset     10.001      4,209    1,000      0.6      999.6    1
cap            10.001      2,683    1,000      0.6      999.6    1
random, seed 1 10.001      4,094    1,000      0.6      999.6    1
all five       10.001      14,375   1,000      0.6      999.6    1
ring           10.0        2,468    1          199.6    199.6    1,000
ring_reset     10.0        922      1          199.6    199.6    1,000
core_reset     10.0        4,211    1          199.6    199.6    1,000
cap            10.0        2,685    1          199.6    199.6    1,000
random, seed 1 10.0        4,117    1          199.6    199.6    1,000
all five       10.0        14,403   1          199.6    199.6    1,000
============== =========== ======== ========== ======== ======== ===========

The ``ring_reset`` run is the only one shorter than a full walk. Its 922
edges reach 0 to 199 ps and 278 to 999 ps, and no edge of that test falls
between 200 and 277 ps. The other four tests cover that band. The probe's
lines for ``ring_reset`` at the two periods read as follows.

.. code-block:: text

   RING PHASE test=ring_reset edges=922 distinct_ps=922 min_ps=0.6 max_ps=999.6 largest_gap_ps=79 period_ps=1000
   RING PHASE RANGES test=ring_reset ps=0-199,278-999

   RING PHASE test=ring_reset edges=922 distinct_ps=1 min_ps=199.6 max_ps=199.6 largest_gap_ps=1000 period_ps=1000
   RING PHASE RANGES test=ring_reset ps=199-199

``random`` at seed 2 and ``workload`` were run once with the probe as well.
They reach all 1,000 phases at 10.001 ns and one phase at 10.0 ns.

Check
=====

``make check-ring-phase`` runs the five tests on the grade's tree with the
probe and passes when every run passes, every run reaches at least 100
distinct phases, and the five runs together leave no gap wider than 10 ps.
A hundred phases is the fewest that can span the 1,000 ps period in 10 ps
steps. A step of 10 ps puts at least three reached phases inside any window
as wide as the grade's 33 ps setup uncertainty. A run without its bench pass
line or probe lines, a simulator error or a core period other than that of
the grade's design description fails the check. On the grade's tree it
passes.

.. code-block:: text

   RING PHASE all runs=5 distinct_ps=1000 largest_gap_ps=1
   RING PHASE PASS: every run at 100 or more phases, no gap over 10 ps

The same target, pointed at the copy with the 10.0 ns ring clock, fails.

.. code-block:: text

   RING PHASE all runs=5 distinct_ps=1 largest_gap_ps=1000
     ring.log: 1 distinct phases, fewer than 100
     ring_reset.log: 1 distinct phases, fewer than 100
     core_reset.log: 1 distinct phases, fewer than 100
     cap.log: 1 distinct phases, fewer than 100
     random.log: 1 distinct phases, fewer than 100
     the runs together leave a gap of 1000 ps, wider than 10 ps
   RING PHASE FAIL with 6 problems

Other runs at 1.0 ns
====================

The rate scan and the listed rate runs now take the period from the design
description's first clock, as the simulator comparison already did, so the
grade runs at 1.0 ns and the 900 MHz revisions stay at 1.111 ns. On the grade's tree the results are as
follows.

=============================== ====================================================
Target                          Result
=============================== ====================================================
``check-rate-1ghz``             ``RATE SCAN seeds 1 to 400: run=400 with_loss=0
                                lost_pairs=0 worst_rate=1.000000 worst_seed=1``
``check-simulators-1ghz``       ``SIMULATORS AGREE on 15 runs``, with ``rate_miss``
                                and ``rate_burst`` failing alike in both
``check-rate-listed-1ghz``      fails, as listed: ``rate_miss`` loses 5 pairs over
                                4 seeds and ``rate_burst`` 9 pairs over 3 cases
=============================== ====================================================

Not checked
===========

The probe counts every ring edge of a run, not only the edges that carry a
frame byte or end a ring reset, so the phases of those edges alone are not
known. It ran in the four-state simulator only and on the RTL, which has no
cell delays. There a phase changes only the order of events that come close
and how many core edges a ring cycle holds, 11 instead of 10 once in 1,000
ring cycles at 10.001 ns. The netlist with its timing was not run against the
phase walk. The bench passes at 10.0 ns as well, so none of its tests notices
a ring clock locked to one phase. The complete CI script was not run. Its
steps for the grade were run one by one. The grade's sign-off run of lock,
design and bench ran at four jobs instead of eight and passed all three.
