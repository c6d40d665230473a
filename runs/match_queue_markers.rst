.. ============================================================================
.. match_queue_markers.rst : router markers at the match queue pin edge
.. ============================================================================

==================================
Router markers at the match queue
==================================

Run R2 took the design at ``RUN_LENGTH`` 22 through the whole flow at the
smaller outline of 427.68 x 106.92 um. Detailed routing stopped with 98
markers after three clean-up rounds, all at the match queue's pin edge. The
report of the stage ended as follows.

.. code-block:: text

   cells          47726
   utilization    47.87 %
   setup WNS SS   103.3 ps
   hold WNS SS    10.8 ps
   DRC markers    119 after routing, 98 after 3 clean-up rounds
   Error: detail_route.tcl, 100 detailed route: 98 DRC markers, 0 antenna violations, 0 wiring faults

Cause
=====

Before the fix the distance from a macro's pin edge to the nearest M5 track
followed from the outline and the row's grid snapping. At the new outline the match queue's west pin edge fell 0.024 um from an M5 track. The
router's access vias to its 31 M4 pins then landed their M4 inside the macro,
where the match queue leaves M4 open between its signal and supply pins, and
the end-of-line markers there could not be cleared.

Fix
===

Every macro now takes the grid position whose pin edge lies 0.012 um inside
the nearest M5 track, whatever the outline, and the floorplan check holds it
with the rule ``macro_pin_tracks``. The rule fails on the placement of R2. The
match queue moved to x = 211.032 um. Run R4 is a clean build with the fix,
and R3 is its placed stage. Its detailed routing report reads as follows.

.. code-block:: text

   cells          48494
   utilization    47.99 %
   setup WNS SS   95.1 ps
   hold WNS SS    12.6 ps
   setup WNS FF   294.6 ps
   hold WNS FF    2.0 ps
   DRC markers    0 after routing, 0 after 0 clean-up rounds
   antennas       0

The following table compares the two runs.

=================================== ============ ============
Figure                              R2           R4
=================================== ============ ============
cells after detailed routing        47,726       48,494
utilization                         47.87%       47.99%
setup WNS, SS (ps)                  +103.3       +95.1
hold WNS, SS / FF (ps)              +10.8 / +2.1 +12.6 / +2.0
markers after routing               119          0
markers after clean-up              98           0
clean-up rounds                     3            0
stage reached                       detailed     final, GDS and
                                    route        hand-off views
=================================== ============ ============

The router's own iterations in R4 bring its markers from 6,563 to 0 within
the first pass, so no clean-up round runs.

Stages of run R4
================

The stages of R4 give the figures in the following table. Hold before the
clock tree is against ideal clocks.

============= ======== ======== =========== ============== ==================
Stage         Cells    Util.    Setup WNS   Hold WNS       Other
                                SS (ps)     SS / FF (ps)
============= ======== ======== =========== ============== ==================
floorplan     41,452   43.30%   +137.3      -14.0
placed        44,492   46.84%   +65.9       -8.1           routes clean
clock tree    47,480   47.82%   +96.7       +13.5 / +2.1   2,339 hold cells
global route  48,491   47.99%   +60.5       +12.1 / +2.0   overflow 0
detail route  48,494   47.99%   +95.1       +12.6 / +2.0   0 markers
shift mode    48,494   47.99%   +856.6      +12.6 / +2.0   10 ns, tester 4 ns
============= ======== ======== =========== ============== ==================

Not checked
===========

The router warns of metal too near
the die's edge for an abutting block in two places, the first on ``scan_en``
on M4, and no check of the project's holds edge spacing. After global routing
one scan enable pin misses its slew limit (347.7 ps against 320 ps), and only
the empty electrical report of detailed routing shows that it was repaired.
