.. ============================================================================
.. release_1_4.rst : sign-off and release runs of release 1.4, runs R15, E15, M15 and G4
.. ============================================================================

==============================
Sign-off of release 1.4
==============================

Release 1.4 is commit fb1fa15: the three 900 MHz revisions of release 1.3
and the 1 GHz grade ``node_fetcher_1ghz`` of the next stepping. ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran on that commit in a
fresh clone with an empty build folder and an empty ``HOME``. It built the
four configurations from synthesis (runs R15, E15, M15 and G4), ran the
project's own checks and the sign-off command on each, one whole run at a
time, and ended with exit 0 after 228 minutes. The layouts of R15,
E15 and M15 equal those of R14, E14 and M14 in every stage report and every
sign-off figure of the tables below, and the layout of G4 equals trial G3.

Sign-off command
================

The base's run ended with the following lines (excerpt, times in seconds
from the start of the run).

::

    PASS  lvs          7 of 7 items passed, 497 s
    PASS  slack        36 of 36 items passed, 754 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  drc          3 of 3 items passed, 1203 s
    PASS  clocks       16 of 16 items passed, 2800 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended with the following lines.

::

    PASS  frozen       4 of 4 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 2848 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The metal revision's run ended with the following lines, its frozen check
against the base of the same build among them.

::

    PASS  frozen       10 of 10 items passed, 477 s
    PASS  clocks       16 of 16 items passed, 2725 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The grade's run ended with the following lines.

::

    PASS  slack        36 of 36 items passed, 394 s
    PASS  frozen       4 of 4 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  power        4 of 4 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  clocks       16 of 16 items passed, 2918 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable outside the project's folder, where
``signoff lock`` passes. The record check is not applicable in a run that
writes the record, ``runs/signoff.csv``.

Figures
=======

The following table gives the sign-off figures of the four runs.

=============================== ============= ============= ============= =============
Figure                          Base (R15)    ECO (E15)     Metal (M15)   1 GHz (G4)
=============================== ============= ============= ============= =============
core period                     1.111 ns      1.111 ns      1.111 ns      1.0 ns
cell power                      13.111 mW     13.201 mW     13.121 mW     14.215 mW
(goal)                          (13.392)      (13.392)      (13.392)      (15.40)
setup WNS at SS, functional     +103.1 ps     +71.3 ps      +100.9 ps     +71.1 ps
hold WNS at SS, functional      +5.4 ps       +5.4 ps       +5.4 ps       +17.0 ps
hold WNS at FF, both modes      +1.91 ps      +1.91 ps      +1.91 ps      +1.34 ps
setup WNS at SS, scan shift     +859.7 ps     +859.4 ps     +755.2 ps     +743.2 ps
port registers from the mean    43.2 ps       43.0 ps       43.1 ps       42.3 ps
static IR drop                  2.54%         2.54%         2.54%         2.89%
placed cells                    47,206        47,415        47,206        47,269
(goal)                          (48,241)      (48,241)      (48,241)      (49,786)
utilization                     47.92%        47.98%        47.92%        47.97%
=============================== ============= ============= ============= =============

The grade's placed cells leave out its 36,860 decap cells (9,964.4 um2),
which the flow places before detailed routing as spacers, like fill. Its
routed repair added 5 cells and gave up one decap cell.

Own checks
==========

Every own check of the four configurations passed in the same run: the
floorplan and scan targets, the scan shift through all 24 chains, the
four-state reset, the rate scan of 400 seeds, the simulator comparison, and
the equivalence runs ``equiv-final``, ``equiv-eco_a``, ``equiv-eco_b``,
``equiv-metal`` and ``equiv-1ghz``. The ECO rules passed with 105 and 104
cells added and 0 moved, the metal revision's 1,017 clock nets kept the
base's wiring, and the grade's macros, grid and pins equal the base's
(``make check-grade-floorplan``). The grade's bench reached all 1,000 ring
phases (``make check-ring-phase``). The grade started at 46.34% utilization
after the scan swap, with 841 SLVT cells of 47,269 (1.78%).

Release runs
============

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` then ran on the same
clean build, with an empty ``HOME``, after the clone was moved to commit
d1255fb, which adds only records and documents to fb1fa15 (the committed
``runs/signoff.csv`` equals the one the record run wrote). The revisions'
trees copy the documents, which the checkout made newer, so make applied the
patches to fresh copies and synthesized the trees again; the netlists
came out equal, and no layout stage ran. The sign-off inputs that the runs
list (synthesized netlists, final DEF and GDS) have the content hashes of
the record run. Make ran every own check and equivalence run again, and the
sign-off command on each configuration with the release bars, one whole run
at a time. It ended with exit 0 after 207 minutes. The
runs ended with the following lines; the record check compares each run's
figures with ``runs/signoff.csv``.

::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS node_fetcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS node_fetcher_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS node_fetcher_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS node_fetcher_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.3 had no release run: its clean build was not kept. Release 1.4's
release runs cover its three revisions in its place; they ran on release
1.4's build, whose 900 MHz figures are those of R14, E14 and M14 again, not
on a build of release 1.3's commit. ``make check-hold-cells`` fails on the
base, as listed.
