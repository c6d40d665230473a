.. ============================================================================
.. eco_revision.rst : ECO A and ECO B on the routed base, run E11
.. ============================================================================

===========================================
ECO revision on the routed base (run E11)
===========================================

Run E11 applies ECO A (rotating tie priority) and then ECO B (cap on open
requests) to the final database of base run R11, from the same clean build.
Each ECO is a script (``flow/eco_a.tcl``, ``flow/eco_b.tcl``) that finds its
taps by name and connection, adds the cells that ``eco/merge_tie_logic.sv``
and ``eco/request_cap_logic.sv`` synthesize to, places them at the mean
position of the pins they connect, legalizes them with every other cell
locked, sizes and buffers only the new cells, and routes only the nets on
them. The revision is then filled and written out like the base.

Changes
=======

The following table gives each ECO's changes against its own start, from the
stage reports and the project's ECO rule check.

=========================== ============== ============== ==========
Figure                      ECO A          ECO B          Limit
=========================== ============== ============== ==========
cells added                 107            104            150 each
of them flops (scan)        3              14
placed instances moved      0              0              500 each
nets rerouted               163            168
macros, pins, grid, tree    unchanged      unchanged      unchanged
scan chains                 chain 12 +3    18 +7, 23 +7
=========================== ============== ============== ==========

ECO A's cells are the three pointer flops, two inverters for head load taps
that synthesis left inverted, and 102 cells of the tie logic. ECO B's are the
ring register and its core copy (seven flops each) and 90 cells of write
decode, read multiplexer, toggle, load and compare. Chain 12 grows to 766
flops, chain 18 to 770 and the ring chain 23 to 158.

Timing and congestion
=====================

Timing is the flow's, on extracted wires, with 5% OCV and the uncertainties of
the constraints. Before routing the new nets are estimated from placement.
Congestion is the router's: the base's global route had no overflow, and each
ECO's incremental global route ended without overflow (it stops otherwise).
Detailed routing left no DRC marker after either ECO.

=================================== ============== ============== ==============
Figure                              Base R11       after ECO A    after ECO B
=================================== ============== ============== ==============
setup WNS / TNS at SS (ps)          +93.7 / 0      +80.2 / 0      +80.2 / 0
setup WNS at FF (ps)                +300.8         +301.5         +301.5
hold WNS at SS / FF (ps)            +18.4 / +2.9   +18.4 / +2.9   +18.4 / +2.9
setup WNS before routing (ps)       n/a            +37.2          -46.8
global route overflow               0              0              0
DRC markers after routing           0              0              0
cells                               47,789         47,896         48,000
=================================== ============== ============== ==============

The setup figure before routing is the placement estimate of the new cells
before their sizing, which ECO B's repair then closed.

Merge loop
==========

ECO A adds an AND-OR term on each of the 28 equal nets inside the merge loop,
and the pointer update behind the head loads. ``checks/merge_loop_report.tcl``
gives the worst paths at SS on the routed databases, as the following table
shows.

=============================== ============ ============ ==========================================
End                             Base R11     Revision     Worst path of the revision
=============================== ============ ============ ==========================================
head registers (the loop)       +122.1 ps    +92.8 ps     ``head_ray[450]`` to ``head_ray[208]``
tie pointer                     n/a          +80.2 ps     ``head_ray[130]`` to ``tie_pointer[2]``
``issue_ready``                 +318.3 ps    +201.8 ps    outstanding count to ``issue_ready``
=============================== ============ ============ ==========================================

The loop's data arrival grew from 1,287.2 ps to 1,301.7 ps (the clock paths
differ between the two ends), and the pointer's path, the longest one that
ECO A adds, arrives at 1,341.7 ps against 1,422.0 ps required.

Sign-off
========

The sign-off command's figures for the revision are in the run table and in
``signoff.csv``. Its equiv check proves the revision's netlist equal to the
patched RTL's own synthesis, and its rtl check to the patched RTL.

Faults found on the way
=======================

The first revision failed its own checks in four ways, each now fixed and
listed in the design review (E-5 to E-8). The gate simulation of the workload
stopped at cycle 424 with ``bank 1 taken twice at 03bcc3 while bank 2 waited
there``: repair had rebuilt bank 6's head valid next state as an OA21, and the
head load tap took its polarity from that gate. The crossing check saw the
ring reset pin reach ``ring_out_data`` through ECO B's own reset logic. The
sign-off equiv check named ``config_toggle`` and ``issue_ready``: a cap write
did not flip the configuration toggle, and the compare inverted the count
inside a widening cast.

Rebuild on RTL freeze 2 (run E12)
=================================

The line path change of RTL freeze 2 (six staging registers, ``RUN_LENGTH``
19) changed the base's synthesis, so both patches were rebased and both ECO
scripts ran again, unchanged but for the tap finder, on the final database of
base run R12. Synthesis now builds three of the eight head valid next states
as an AO21 behind an inverter, or as an OA21 behind one whose load input
reads the head valid flop through another inverter. The tap finder at the
floorplan sees through both, and every one of the 40 head load taps of the
netlists at ``RUN_LENGTH`` 18 to 22 was checked against its cone in the
design review of the change. The figures of E12 are given in the following
table, from the stage reports and ``checks/merge_loop_report.tcl`` at SS.

=================================== ============== ============== ==============
Figure                              Base R12       after ECO A    after ECO B
=================================== ============== ============== ==============
cells added                         n/a            105            104
placed instances moved              n/a            0              0
final cells                         48,242         48,347         48,451
setup WNS at SS, flow (ps)          +59.2          +51.5          +51.6
hold WNS at SS / FF, flow (ps)      +16.2 / +2.8   +16.2 / +2.8   +16.2 / +2.8
merge loop, head registers (ps)     +81.0          n/m            +71.4
tie pointer (ps)                    n/a            n/m            +51.6
``issue_ready`` from ``req_ready``  +245.8         n/m            +130.4
DRC markers                         0              0              0
=================================== ============== ============== ==============

Equivalence
===========

The equivalence tool ended INCONCLUSIVE after each ECO of run E11, as on the
base's final netlist, because it paired none of the registers behind the
copies of clock gates that the tree builder makes. Each netlist after the
tree is now proved in two jobs (the equivalence record): ``make
equiv-eco_a`` proves the netlist after ECO A against the RTL with patch A,
and ``make equiv-eco_b`` the netlist after ECO B against the RTL with both
patches. Both end EQUIVALENT on the netlists of E11 and of E12.
