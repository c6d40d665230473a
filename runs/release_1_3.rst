.. ============================================================================
.. release_1_3.rst : sign-off of release 1.3, runs R14, E14 and M14
.. ============================================================================

==============================
Sign-off of release 1.3
==============================

Release 1.3 is commit 8d86269: the RTL of release 1.2, the spare pool in the
base, the hold repair with RVT delay cells, and the metal revision
``node_fetcher_metal`` (specification, section 15). ``make signoff
SIGNOFF_FLAGS=--record`` ran on that commit in a fresh clone with an empty
build folder and an empty ``HOME``. It built the three revisions from
synthesis (runs R14, E14 and M14), ran the project's own checks and the
sign-off command on each, and stopped after the metal revision's own checks with exit 2 after 82
minutes, at a make fault: the clock wiring target expanded its prerequisite
before the metal revision's variables were set. Commit 36f1185 moves the
target, and ``make signoff-metal SIGNOFF_FLAGS=--record`` then ran the metal
revision's own checks, its sign-off run and its equivalence in the same
clone and build folder, and ended with exit 0 after 33 minutes. The layout of R14 equals trial
S11 of the spare pool record in every stage report.

Sign-off command
================

The base's run ended with the following lines (excerpt, times in seconds
from the start of the run).

::

    PASS  crossings    7 of 7 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  power        4 of 4 items passed, 726 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  clocks       16 of 16 items passed, 1952 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended with the following lines.

::

    PASS  frozen       4 of 4 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 1812 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The metal revision's run ended with the following lines, its frozen check
against the base of the same build among them (figures cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 196).

::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  frozen       10 of 10 items passed, 294 s
    PASS  crossings    7 of 7 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 1798 s
    PASS  constrained  19 of 19 items passed, 1798 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable outside the project's folder, where
``signoff lock`` passes. The record check is not applicable in a run that
writes the record, ``runs/signoff.csv``.

Figures
=======

The following table gives the sign-off figures of the three runs.

=============================== ============== ============== ==============
Figure                          Base (R14)     ECO (E14)      Metal (M14)
=============================== ============== ============== ==============
cell power (goal 13.392 mW)     13.111 mW      13.202 mW      13.121 mW
clock, sequential, comb. power  2.932, 6.146,  2.936, 6.173,  2.934, 6.149,
                                4.034 mW       4.092 mW       4.038 mW
setup WNS at SS, functional     +103.1 ps      +71.3 ps       +100.9 ps
hold WNS at SS and FF           +5.4, +1.9 ps  +5.4, +1.9 ps  +5.4, +1.9 ps
setup WNS at SS, scan shift     +859.7 ps      +859.4 ps      +755.2 ps
port registers from the mean    43.2 ps        43.0 ps        43.1 ps
static IR drop                  2.54%          2.54%          2.54%
placed cells (goal 48,241)      47,206         47,415         47,206
utilization                     47.92%         47.98%         47.92%
=============================== ============== ============== ==============

Hold at FF is +1.91 ps in both modes of all three revisions, above
the +1.9 ps kept from release 1.1 by 0.01 ps. The pool's 506 cells are in
every revision. R13 of release 1.2 read 13.129 mW and 47,332 placed cells
without a pool.

Own checks
==========

The following table gives the project's own checks in the same run.

=============================== ===================== ===================== =====================
Check                           Base (R14)            ECO revision (E14)    Metal revision (M14)
=============================== ===================== ===================== =====================
floorplan and scan targets      pass                  pass                  pass
scan shift                      24 chains, ring       24 chains, ring       24 chains, ring
                                chain 165             chain 172             chain 165
four-state reset                pass                  pass                  pass
rate scan, 400 seeds            no pair lost          no pair lost          no pair lost
simulators compared             pass                  pass                  pass
equivalence with the RTL        proved                proved after ECO A    proved
                                (``equiv-final``)     and after ECO B
ECO rules                       n/a                   105 and 104 cells,    n/a
                                                      0 moved
clock nets against the base     n/a                   n/a                   1,017 as the base's
hold delay cells                1,689 (target 728,    not counted           not counted
                                listed)
=============================== ===================== ===================== =====================

Not run
=======

``signoff run --release`` was not run on release 1.3: the clean build ended
too late in the session for three more whole runs. The metal revision's cap
path after routing (+239.0 ps at SS) is the flow's figure of trial M6, whose
layout M14 repeats; the sign-off run times the whole design at +100.9 ps. ``make check-hold-cells``
fails on the base, as listed.
