.. ============================================================================
.. first_route.rst : first clock tree, routing and hand-off views
.. ============================================================================

===========
First route
===========

Run R1 took the netlist of commit bedd949, at ``RUN_LENGTH`` 32 and with
three staging registers per line quarter, through the clock tree, global and
detailed routing, fill, GDS and the hand-off views, with the flow scripts that
commit ff045e4 holds. It was the first run to build a clock tree, so it
decided how the SRAM clock pins and the scan chains stand on it.

The following table gives the figures of the run. Its reports were replaced
by later runs in the same build folder, so the figures are those recorded
when it was made, and no report lines are kept.

=================================== ============================
Figure                              R1
=================================== ============================
core (um)                           430.92 x 107.73
cells, final layout                 50,871
setup WNS, SS (ps)                  +91.2
hold WNS, SS / FF (ps)              +9.5 / +2.4
global route overflow               0
DRC markers after detailed routing  0
signal layers                       M2 to M7
insertion delay, SS                 about 364 ps
SRAM clock pins ahead of the mean   35 to 66 ps
port registers from the mean        within about 12 ps
hold cells                          about 2,800
=================================== ============================

The following table shows what reordering the scan chains along the clock
tree did to hold repair.

=============================================== ==================
Chains                                          Hold cells
=============================================== ==================
as stitched after global placement              over 20,000
reordered along the clock tree                  about 2,800
=============================================== ==================

Decisions
=========

The SRAM clock pins hang on the register tree, each behind a buffer of its
own, about 50 ps ahead of the registers' mean, which pays the SRAM inputs'
hold from the write paths' setup slack. The chains are reordered after the
clock tree. Every placement stage stops on a constraint that matches nothing,
an unconstrained endpoint, an illegal macro or a supply pin off the grid, and
each of these stops was seen to fail once on a spoiled input.

Not checked
===========

R1 ran the design before the five staging registers and at the outline of
``RUN_LENGTH`` 32, so none of its figures holds for the block as built. The
scan shift and reset simulations did not exist yet, and the shift constraints
changed after it (design review, row L-4).
