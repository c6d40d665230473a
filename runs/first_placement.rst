.. ============================================================================
.. first_placement.rst : first placement of the full netlist
.. ============================================================================

=====================================
First placement of the full netlist
=====================================

Runs P1 and P2 took the whole RTL at ``RUN_LENGTH`` 32 through synthesis,
floorplan, power grid, scan swap, global placement, scan stitching and
detailed placement, in 82 s on four threads. Both reached detailed
placement with positive setup slack at the slow corner and no congestion
hot spot that the router's estimate could not route.

Run P2 differs from P1 only in a keep attribute on the merge unit's 28 equal
nets, which the tie-rule change of the next stepping needs by name. The
slack moved from +77.8 ps to +41.4 ps, which is within the spread of one
placement draw. The worst paths of both runs end at the merge unit's head
registers (``u_sorter.u_merge.head_ray``), whose loop arrives at about
958 ps against the specification's placement budget of 800 ps.

The following table gives the figures of the two runs.

=================================== ============ ============
Figure                              P1           P2
=================================== ============ ============
synthesized cells                   43,623       43,670
placed cells (taps excluded)        47,326       47,247
core (um)                           430.92 x     430.92 x
                                    107.73       107.73
utilization after placement         46.94%       46.99%
setup WNS, SS (ps)                  +77.8        +41.4
setup TNS, SS (ps)                  0.0          0.0
scan chains, longest                24, 790      24, 790
=================================== ============ ============

Decisions
=========

``RUN_LENGTH`` stays at 32. The placed count of 47,247 is 753 cells under
48,000 before the clock tree and hold repair add their buffers. A step of
``RUN_LENGTH`` adds about 490 synthesized cells and 192 flops, and at 33 the
23 core chains of at most 800 flops would no longer hold the 18,303 scan
flops. The final placed count is read again after the clock tree.

The outline is 430.92 x 107.73 um of core, from 7,888 um2 of synthesized
cells, 1,334 um2 of scan growth and 12,123 um2 of macros at 46% starting
utilization and an aspect ratio of 4.

Not checked
===========

Clocks are ideal in these runs, so hold, the SRAMs' early clock and the port
register skew are not judged yet. No global or detailed route was run.
