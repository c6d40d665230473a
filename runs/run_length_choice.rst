.. ============================================================================
.. run_length_choice.rst : full flows at four run lengths
.. ============================================================================

=================
Run length choice
=================

Five staging registers per line quarter add 2,061 flops, so at
``RUN_LENGTH`` 32 the scan flops no longer fit 23 core chains of at most 800
flops. Runs T20, T22, T23 and T24 took the RTL of commit 4ffa454 at run
lengths of 20, 22, 23 and 24 through the whole flow, each in its own build
folder on four threads, to find the value whose cell count after detailed
routing comes nearest 48,000.

The following table gives the figures of the four runs.

=================================== ========== ========== ========== ==========
Figure                              T20        T22        T23        T24
=================================== ========== ========== ========== ==========
core (um)                           424.44 x   427.68 x   428.76 x   429.84 x
                                    106.11     106.92     107.19     107.46
placed cells                        43,359     44,707     45,320     45,718
cells after detailed routing        46,221     48,036     48,284     49,188
utilization after routing           47.96%     47.91%     47.83%     48.01%
setup WNS, SS (ps)                  +118.9     +89.1      +67.2      +94.3
hold WNS, SS / FF (ps)              +17.5 /    +9.1 /     -2.0 /     +20.0 /
                                    +3.2       +2.2       +0.8       +3.1
router markers after clean-up       0          146        318        0
wiring faults                       0          0          0          1
stage reached                       final      detailed   detailed   detailed
                                               route      route      route
=================================== ========== ========== ========== ==========

The detailed routing report of T22 ends as follows.

.. code-block:: text

   cells          48036
   utilization    47.91 %
   setup WNS SS   89.1 ps
   hold WNS SS    9.1 ps
   DRC markers    148 after routing, 146 after 3 clean-up rounds
   Error: detail_route.tcl, 100 detailed route: 146 DRC markers, 0 antenna violations, 0 wiring faults

Decisions
=========

``RUN_LENGTH`` is 22, whose 48,036 cells lie 36 over 48,000. T23 lies 284
over, T24 1,188 over and T20 1,779 short. The routing stop of T22 came back at
22 in run R2, where it was traced to the match queue's pin edge and removed
by a floorplan rule (Router markers at the match queue).

Not checked
===========

The causes of the markers of T23 and of the wiring fault of T24 were not
traced. No run was repeated with another placement seed, so the spread of the
cell count between runs at one value is not known. T23 also misses hold by
2.0 ps at the slow corner.
