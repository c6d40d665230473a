.. ============================================================================
.. release_1_1.rst : sign-off of release 1.1, runs R12 and E12
.. ============================================================================

==============================
Sign-off of release 1.1
==============================

Release 1.1 is commit cbaa808: RTL freeze 2 (six staging registers per line
quarter, ``RUN_LENGTH`` 19), the testbench with the rate scan, the listed
rate misses and the simulator agreement, and the equivalence of the netlists
after the clock tree. ``make signoff SIGNOFF_FLAGS=--record`` ran on that
commit in a fresh clone with an empty build folder and an empty ``HOME``. It
built both revisions from synthesis (runs R12 and E12), ran the project's own
checks and the sign-off command on each, and ended with exit 0 after 75
minutes on 8 jobs.

Sign-off command
================

The base's run ended with the following lines (excerpt, times in seconds
from the start of the run).

::

    PASS  coverage     3 of 3 items passed, 60 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  rtl          6 of 6 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 1301 s
    PASS  clocks       16 of 16 items passed, 1822 s
    SIGNOFF PASS node_fetcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended with the following line, its frozen check
against the base and its five goals among the passes.

::

    SIGNOFF PASS node_fetcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable outside the project's folder, where
``signoff lock`` passes. The record check is not applicable in a run that
writes the record, ``runs/signoff.csv``.

Own checks
==========

The following table gives the project's own checks in the same run.

=============================== ====================================== ======================================
Check                           Base (R12)                             ECO revision (E12)
=============================== ====================================== ======================================
floorplan check                 all passed, start 46.29 %              all passed
scan shift                      24 chains, 2,429 shift cycles          24 chains, 2,450 shift cycles
four-state reset                RTL and netlist known from edge 3      RTL and netlist known from edge 3
rate scan, seeds 1 to 400       0 lost pairs                           0 lost pairs
simulator agreement             15 runs agree                          15 runs agree
ECO rules                       n/a                                    all passed
equivalence, two jobs           ``equiv-final`` EQUIVALENT             ``equiv-eco_a``, ``equiv-eco_b``
                                                                       EQUIVALENT
=============================== ====================================== ======================================

Sign-off figures
================

The figures of both revisions from the sign-off reports are given in the
following table.

=============================== ================= =================
Figure                          Base (R12)        ECO revision (E12)
=============================== ================= =================
setup WNS SS / TT / FF (ps)     +74.5 / +242.8 /  +64.3 / +243.0 /
                                +299.1            +299.1
hold WNS SS / TT / FF (ps)      +16.3 / +7.6 /    +16.3 / +7.7 /
                                +1.9              +1.8
shift setup SS, hold FF (ps)    +857.4, +1.9      +858.5, +1.8
port registers to mean (ps)     18.7              18.7
mean insertion delay SS (ps)    314.0             314.0
static IR drop                  2.55 % at 88.6 mW 2.55 % at 88.7 mW
cells, synthesis / final        41,030 / 48,242   41,215 / 48,451
coverage, lines and branches    100 % / 100 %     100 % / 100 %
mutants caught, all / control   28 of 30 / 19 of  28 of 30 / 19 of
                                20                20
DRC violations                  0                 0
=============================== ================= =================

Release runs
============

``signoff run --release`` then ran on both configurations in the same clone,
on the same build, one after the other, and ended with the following lines.
Its record check compared the figures with ``runs/signoff.csv`` (26 and 27
items).

::

    SIGNOFF PASS node_fetcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_fetcher_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not closed
==========

``make check-rate-listed`` is not part of ``make signoff``. It fails on both
revisions (5 pairs lost at the four seeds of design review row V-4, 9 in the
three directed burst cases), and it stands in ``signoff/pending`` as
``rate_bursts``.
