.. ============================================================================
.. spare_pool.rst : spare pool of release 1.3, trials S1 to S11
.. ============================================================================

==================================
Spare pool trials (S1 to S11)
==================================

Release 1.3 adds a pool of spare cells to the base (specification, section
15). The need was read from ECO B's cells in the ECO revision of release 1.2
and from ECO B's and ECO A's logic synthesized into a small set of LVT types.
The pool must fit, with its ties and clocks, under the goal of 48,241 placed
cells in every configuration, and the base must keep its cell power at or
below 13.392 mW, hold at FF at or above +1.9 ps and setup at SS at or above
+25 ps. Trials S1 to S11 were built in this session's build folder from the
RTL of release 1.2; their figures are the flow's final reports.

Need
====

The following table gives the need by type: ECO B as the ECO revision's
repair left it, and ECO B and ECO A's tie logic synthesized into the spare
types.

======================= ========================================================= ==========
Case                    Cells by type                                             Cells
======================= ========================================================= ==========
ECO B, ECO revision     31 INVx1 (2 more SLVT), 9 FAx1 (4 SLVT), 8 OA222x2, 8     90 and 14
                        AO21x1, 7 AND2x2, 6 OAI22x1, 4 AND4x1, 3 OR2x2, 3 NOR2x1, flops
                        3 INVx2, OR4x1, OA22x2, OA211x2, AO221x1, AND5x1, AND3x2
ECO B, spare types      28 AND2x2, 22 INVx1, 10 FAx1, 8 OA222x2, 8 AO21x1, 5      90, 9 tap
(the cap copy gated)    NOR2x1, 3 OR2x2, 3 NAND2x1, 2 AOI21x1, XNOR2x1            inverters
ECO B, spare types      26 INVx1, 24 AND2x2, 9 FAx1, 8 OA222x2, 8 AO21x1, 6       94, 9 tap
(release 1.3)           AO22x1, 5 NOR2x1, 3 OR2x2, 2 AOI22x1, XNOR2x1, NAND2x1,   inverters
                        AOI21x1
ECO A, spare types      31 AO21x1, 30 OA21x2, 23 INVx1, 21 AO22x1, 12 AND2x2, 11  129
                        OR2x2, NOR2x1
======================= ========================================================= ==========

The pool of section 15.1 holds 506 cells: 256 logic and 28 flops in the six
ECO B clusters, 200 logic, 8 flops and 2 spare gates in the 20 general
clusters, 2 spare gates at the crossing and 46 ties. The placed clusters are
shown below (blue general, red ring, orange crossing, green requester).

.. image:: ../doc/spares.png

Trials
======

The following table gives the trials of the base.

=== ================================================= ============ ======== ============ ===========
Run Change                                            Placed cells WNS (ps) Hold SS / FF Hold cells
=== ================================================= ============ ======== ============ ===========
S1  pool of 506, spare gates as sinks of the tree     48,572       +101.0   +17.1 / +2.0 n/m
S2  spare gates hung on the nearest leaf after the    48,237       +107.9   +8.1 / +3.0  n/m
    tree
S3  early gates' leads counted from the registers'    48,632       +75.0    +20.1 / +3.0 n/m
    mean
S4  S3 with the west capture gates 60 ps early        48,517       +97.3    +6.3 / +2.4  n/m
S5  S2, requester clusters on the way to the ready    48,352       +101.9   +5.3 / +3.3  n/m
    flop
S6  S5 and RVT delay cells in the hold repair         47,214       +106.6   +5.1 / +3.0  1,727
S7  mix re-derived from the spare-type synthesis      47,832       +108.0   +18.9 / +3.2 n/m
S8  S7 with 16 general clusters                       49,008       +51.4    +5.8 / +4.0  n/m
S9  S6, capture gates moved again on global routes    49,041       +3.8     +10.7 / +2.2 n/m
S10 S6, spare gates kept off the ring clock's leaves  47,197       +92.2    +4.3 / +2.6  n/m
S11 S10, core spare flops hung on the nearest leaf,   47,206       +89.1    +5.3 / +2.4  1,689
    their gates tied
=== ================================================= ============ ======== ============ ===========

S1 put the pool's four spare gates on the tree as sinks. The tree builder
clustered the whole tree anew, the line capture registers came later against
the registers' mean, and the hold repair at the line inputs took 747 more
cells at the tree stage. From S2 on the spare gates stay off the tree until
it is built. The hold cell count still moved by hundreds of cells with any
change of the pool's placement (S2 to S5, S7, S8), since the line capture
gates' place on the tree decides whether each line input takes one, two or
three delay cells. Counting the capture gates' lead from the registers' mean
(S3, S4) or correcting it on global routes (S9) did not steady it: on routed
wires the moved gates came later than placement estimated, and S9 lost its
setup margin to the capture registers' paths.

S6 let the hold repair take RVT delay cells, which give more delay a cell.
It took the base to 47,214 placed cells with the pool in, 1,727 of them
hold cells, against 2,462 in release 1.2 without a pool. S7 and S8 show that
the mix cannot change freely without another draw of the tree; the mix of S6
was kept, and the metal revision's script was made to fit it (run record of
the metal revision). S10 mended a fault of S6: the spare gates of the
crossing clusters had been hung on leaves of ``ring_clk``, which the
sign-off command's crossings check reported in the metal revision.

A sign-off run on S10 then failed two checks. Its ``constrained`` check
found four scan inputs untimed in both modes, each after a spare flop behind
a shut spare gate, since such a flop has no clock for the timer; and its
``equiv`` check left four such flops undecided. S11 keeps the core spares in
their chains and their places, but hangs each on the nearest clock leaf once
the tree stands, and ties its gate's inputs. The equivalence check then
passed on S11, and so did the ``constrained`` check, in a sign-off run of those two checks alone.

Cell power
==========

Cell power at sign-off is given in the release record. The 22 core and 14
ring spare flops switch their clocks in every cycle of their domain, about
1.2 uW each for the core ones; the logic spares and ties only leak.

Not done
========

The pool's mix stays that of S6. A pool derived from the release's own
synthesis of ECO B in the spare types (S7) would fit ECO B without the one
split cell of the metal revision, but it drew a worse tree, and the cause of
the hold cell spread at the line inputs was not removed.
