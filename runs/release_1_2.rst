.. ============================================================================
.. release_1_2.rst : sign-off of release 1.2, runs R13 and E13
.. ============================================================================

==============================
Sign-off of release 1.2
==============================

Release 1.2 is commit b18000a: the RTL and testbench of release 1.1, the
clock tree without gate copies and with each gate placed among its
registers, and the targets of section 14 of the specification as goals of
both sign-off configurations. ``make signoff SIGNOFF_FLAGS=--record`` ran on
that commit in a fresh clone with an empty build folder and an empty
``HOME``. It built both revisions from synthesis (runs R13 and E13), ran the
project's own checks and the sign-off command on each, and ended with exit 0
after 64 minutes on 8 jobs. The layout of R13 equals trial C7 of the
attempts record in every stage report.

Sign-off command
================

The base's run ended with the following lines (excerpt, times in seconds
from the start of the run).

::

    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  clocks       16 of 16 items passed, 1634 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended with the following lines, its frozen check
against the base and its seven goals among the passes.

::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable outside the project's folder, where
``signoff lock`` passes. The record check is not applicable in a run that
writes the record, ``runs/signoff.csv``.

Own checks
==========

The following table gives the project's own checks in the same run.

=============================== ====================================== ======================================
Check                           Base (R13)                             ECO revision (E13)
=============================== ====================================== ======================================
floorplan check                 all passed, start 46.29 %              all passed
scan shift                      24 chains, 2,429 shift cycles          24 chains, 2,450 shift cycles
four-state reset                RTL and netlist known from edge 3      RTL and netlist known from edge 3
rate scan, seeds 1 to 400       0 lost pairs                           0 lost pairs
simulator agreement             15 runs agree                          15 runs agree
ECO rules                       n/a                                    all passed, A 105 and B 104 cells,
                                                                       0 moved, 973 tree cells unchanged
equivalence                     ``equiv-final`` EQUIVALENT             ``equiv-eco_a``, ``equiv-eco_b``
                                                                       EQUIVALENT
=============================== ====================================== ======================================

With no gate copies in the netlists, the second equivalence job of each
netlist has nothing to join, and the netlist itself is the one proved.
``make check-hold-cells`` and ``make check-rate-listed`` are not part of
``make signoff``: the first fails on R13 (2,462 hold delay cells against
728), and both stand in ``signoff/pending``.

Sign-off figures
================

The figures of both revisions from the sign-off reports are given in the
following table, with those of release 1.1 for the base.

=============================== ============ ================= ==================
Figure                          R12          Base (R13)        ECO revision (E13)
=============================== ============ ================= ==================
cell power (mW)                 14.880       13.129            13.220
total power (mW)                88.641       86.891            86.995
clock / sequential /            4.357 /      2.886 /           n/m
combinational power (mW)        6.145 /      6.116 /
                                4.379        4.128
setup WNS SS / TT / FF (ps)     +74.5 /      +110.0 / +254.7 / +66.2 / +253.5 /
                                +242.8 /     +309.0            +308.4
                                +299.1
hold WNS SS / TT / FF (ps)      +16.3 /      +9.2 / +6.0 /     +9.6 / +6.4 / +2.2
                                +7.6 / +1.9  +2.2
shift setup SS, hold FF (ps)    +857.4, +1.9 +855.9, +2.2      +857.6, +2.2
port registers to mean (ps)     18.7         49.0              48.9
mean insertion delay SS (ps)    314.0        346.9             346.8
static IR drop                  2.55 %       2.54 %            2.54 %
cells, synthesis / final        41,030 /     41,030 / 47,332   41,215 / 47,541
                                48,242
hold delay cells                2,912        2,462             n/m
SLVT cells                      1,245        649 (1.37 %)      n/m
mutants caught, all / control   28 of 30 /   28 of 30 /        28 of 30 /
                                19 of 20     19 of 20          19 of 20
DRC violations                  0            0                 0
=============================== ============ ================= ==================

The port registers now stand up to 49.0 ps from the mean arrival, against a
bar of 55 ps, because the line capture gates hang 40 ps earlier on the tree.
The worst hold path at FF is a scan shift path from a pair quarter register
to a staging register of line lane 0 in both modes, and the worst setup path
at SS is the merge loop in the base (``head_ray`` to ``head_ray``) and ECO
A's tie pointer in the revision.

Release runs
============

``signoff run --release`` then ran on both configurations in the same clone,
on the same build, one after the other. Its record check compared the
figures with ``runs/signoff.csv`` (27 and 28 items), and it ended with the
following lines.

::

    SIGNOFF PASS node_fetcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_fetcher_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not closed
==========

The hold cell target of release 1.2 is missed (2,462 against 728, listed as
``hold_cells`` after the attempts of the attempts record). The rate bursts
of release 1.1 stay listed as ``rate_bursts``.
