.. ============================================================================
.. metal_revision.rst : ECO B as a metal-only change, trials M1 to M6
.. ============================================================================

=========================================
Metal revision on the base (M1 to M6)
=========================================

The metal revision wires ECO B into the base's spare cells on the base's
routed final database of the same build (specification, section 15.2). Its
RTL is the base with ``eco/eco_b.patch`` alone. Trials M1 to M6 ran on the
spare pool trials of the same session; M6 runs on S11, whose flow is the one
of release 1.3. Timing is at SS.

Trials
======

The following table gives the cap path, from the open-request count and the
cap's core copy to the requester's ready flop, before and after routing.

=== ====== ========================================================== ============ ============
Run Base   Choice of spares                                           Placed (ps)  Routed (ps)
=== ====== ========================================================== ============ ============
M1  S2     nearest free spare of the type in any cluster              -866.3       not routed
M2  S6     requester clusters moved onto the way to the ready flop;    -393.1       not routed
           ECO B clusters only
M3  S6     compare cells kept in the requester's clusters; the one    -162.9       -142.7 (WNS)
           NAND2 they lack taken from a crossing cluster
M4  S6     that NAND2 split into an AND2 and an inverter in the       +303.5       +360.3
           requester's clusters
M5  S10    M4 on S10                                                  +192.1       +249.4
M6  S11    core copy free-running on a leaf, the ECO revision's       +221.6       +239.0
           patch with its hold multiplexer, routed on M1 to M4
=== ====== ========================================================== ============ ============

In M1 and M2 the adder's cells alternated between clusters 70 um apart, and
full adders drove 15 to 23 fF of wire with slews up to 825 ps. Keeping the
fan-in of the ready flop's next state in the requester's clusters (29 cells)
closed the path; its long nets are now only the inputs from the open-request
count and the cap copy, and the output to the ready flop. M3 to M5 loaded the
core copy through its spare gate, whose enable the change rewired; from M6 on
the core spares run free (spare pool record), and the copy holds its value
through the patch's multiplexer, as in the ECO revision.

Routing
=======

Only the changed nets are routed. A scratch DEF holds every other net as
special wiring (``flow/metal_route.py hold``), the router runs on the changed
nets alone (``flow/metal_route.tcl``), and their wiring is spliced into the
patched DEF, which fails if any held net's shapes differ
(``flow/metal_route.py splice``). On M2 and M3 alone M6 left 7 markers at one
spare cluster's pin access (end-of-line rules on M2), and on M2 to M4 the
same 7; with M1 allowed as well it routed clean. In M6:

================================ ===========================================
Figure                           M6
================================ ===========================================
patch cells                      94 and 9 tap inverters; one NAND2 split
spares rewired                   103 logic cells and 14 flops
nets changed, rerouted           196, 194 (two of one pin)
nets held                        49,504, all identical in the splice
layers of the new wiring         M1, V1, M2, V2, M3, V3, M4
longest new net                  ``net515``, 115.8 um
new wiring in all                4,553 um
global route of the change       161 edges short at first, 0 after; tightest
                                 gcell 65% (320.3, 85.5 um)
DRC markers, wiring faults       0, 0
setup WNS, TNS at SS             +89.0 ps, 0 (the base's +89.1 ps)
hold WNS at SS, FF               +5.3 ps, +2.4 ps (the base's)
clock nets                       1,017, connections and wiring as the base's
================================ ===========================================

The rerouted nets lose all their old wiring, which on the base reaches up to
M7. The frozen check therefore holds V7, M8, V8 and M9, besides the base's
cells, places and fill, its clock tree, ports, pins, pin order and outline,
and passed on M6. Keeping the old wiring of the taps that only gain loads,
and routing their new branches alone, would hold M5 to M7 as well; it was not
done.

Spares used and left
====================

The following table gives the spares by cluster. The spare flops of
``ring_1`` hold ``request_cap`` and those of ``crossing_1`` hold
``cfg_request_cap``.

=============== ========= ========================================
Cluster         Used      Left
=============== ========= ========================================
ring_0          25        15 logic, 7 flops
ring_1          27 and 7  13 logic
                flops
crossing_0      10        21 logic, 7 flops, gate
crossing_1      11 and 7  20 logic, gate
                flops
requester_0     22        17 logic
requester_1     8         31 logic
general (20)    0         200 logic, 8 flops, 2 gates
=============== ========= ========================================

.. image:: ../doc/metal_nets.png

*Wiring of the changed nets in M6 (purple): from the ring and crossing
clusters north of banks 6 and 7, through the channel between banks 3 and 4,
to the requester's clusters and the ready flop.*

The sign-off figures of the metal revision are in the record of release 1.3.
