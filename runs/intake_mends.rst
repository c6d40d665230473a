.. ============================================================================
.. intake_mends.rst : layouts of the intake, run former and snapshot mends
.. ============================================================================

==========================================================
Intake, run former and snapshot mends (runs R16 to G7)
==========================================================

Commit 1b13531 mends three faults of the base RTL, which every configuration
carries: the idle close compares for at least ``IDLE_CLOSE``, each skid slot
of the intake keeps the ``RUN_LEN`` of the edge that accepted its ray, and
the snapshot crossing delays the outstanding count by two edges. The
mends add 12 flops to the intake and 16 to the snapshot crossing. Because
all four configurations were signed off on layouts of the old RTL, each is
laid out again from its own synthesis rather than patched: the ECO and
metal revisions are made again by their flows on the new base, as in every
release. Runs R16a to R16c and their revisions are trials in one build
folder of a fresh clone. R16, E16 and M16 are the layouts of commit c7b052c
that the sign-off runs below judge, and G7 the grade of commit 39fdaf0, made
in a copy of that folder, whose base final DEF stayed byte for byte that of
c7b052c when that commit's flow ran again. The metal revision of R16a did not
run, since two make calls raced on the base's stage stamps. Timing is the
flow's final report at SS, with hold at SS and FF.

Testbench
=========

Three tests were written from the interface description for the mends. The
following table gives their results before and after the mends, in the
simulator and in Verilator, on all five configurations.

========================= ======================================================== ==========
Test                      RTL before commit 1b13531                                After
========================= ======================================================== ==========
``+test=idle_lowered``    ``8 of 8 rays still inside 164 cycles after IDLE_CLOSE   pass
                          fell to 10 below an idle count of 300``, and the same
                          after a ring reset (idle count 272)
``+test=run_length_skid`` ``pair 195 carries ray 765ae000fc07df16, expected        pass
                          09311000f107df16`` and four more
``+test=snapshot_edge``   3 of 8 snapshots fail, e.g. ``rays=1394 pairs=1119       pass
                          requests=290 fit one edge, which had 7 requests
                          outstanding, but OUTSTANDING reads 8``
========================= ======================================================== ==========

Layout trials
=============

The following table gives the trials and the final layouts.

====== =================================== ======== ============= ====== ============ ======================
Run    Flow                                WNS (ps) Hold (ps)     Limits Placed cells Note
====== =================================== ======== ============= ====== ============ ======================
R16a   release 1.4's                       +98.9    +12.3 / +2.2  295    47,738       slews up to 374 ps
E16a   release 1.4's                       +74.6    +12.3 / +2.2  356    47,951
G7a    release 1.4's                       +33.9    +9.4 / +4.9   0      46,828
R16b   load split at placement             +107.3   +14.2 / +2.0  0      47,539       sign-off hold FF +1.29
E16b   load split at placement             +38.9    +14.2 / +2.0  2      47,752       ECO cell at 363 ps
M16b   load split at placement             +105.9   +14.2 / +2.0  11     47,539       spare cells to 391 ps
R16c   spares halfway, routed margin 3 ps  +94.7    +10.3 / +3.6  0      48,092       2,450 hold cells
E16c   the same, ECO limit repair          +78.6    +10.3 / +3.6  0      48,309       over 48,241
M16c   the same                            +94.6    +10.3 / +3.6  0      48,092
R16    tree hold margin at lanes 0 and 1   +108.7   +8.0 / +3.7   0      47,734       2,076 hold cells
E16    the same                            +83.5    +8.0 / +3.7   0      47,951
M16    the same                            +106.7   +8.0 / +3.7   0      47,734
G7b    the same, no tree margin            +42.0    +5.2 / +4.2   0      47,561       sign-off hold FF +1.43
G7     pair quarters padded 6 ps more      +42.0    +5.2 / +4.2   0      47,567
====== =================================== ======== ============= ====== ============ ======================

Select nets over their slew limit (R16a)
----------------------------------------

Synthesis of the mended RTL ties three pins of each of about 70 OA332 cells
to two of the merge's head load nets, which drive the head registers of one
bank each. Those nets are ECO A's taps and held by dont_touch, so repair left
them whole: 211 and 217 load pins, 317 slew violations at placement up to
514 ps against 320 ps, and 295 after routing. Placement now splits the loads
of every net still over its limit after the first legal placement into
groups of at most 48 pins behind BUFx4f buffers, ordered by x with each
cell's pins together, and repairs again. A tap keeps its name and driver,
and its dont_touch is lifted only for the split. On R16a's placement this
left no violation, 21 more cells and the same setup slack (+42.9 ps).

Spare cells and ECO cells over their limit (E16b, M16b)
-------------------------------------------------------

Placement had put the requester's ready flop at the south edge (y 6.5 um,
against 42.7 um in release 1.4), and the requester's spare clusters, which
stood 30 um east of it, with it. The metal revision then drove 72 um of
wire up to the open-request count and the ring's cap register from
single-drive spare cells: 11 slew violations, the worst 390.5 ps at
``spare_requester_0_AOI22x1_0/A2``. The requester's clusters now stand
halfway between the open-request count and the ready flop (276.0, 47.7 um
and 276.0, 39.7 um in R16c), which left none. In the ECO revision a new
full adder drove 60 um at 363 ps; the ECO flow now runs repair_design on the
new cells and nets, with everything else held, before its setup repair.

Hold at FF and the cell count (R16b, R16c)
------------------------------------------

On R16b sign-off read hold at FF +1.29 ps on a scan input
(``u_sorter.u_run_former.g_entry[8].stored[63]`` to a line lane stage's SI)
where the flow read +2.0 ps, under the +1.9 ps kept. The routed repair now
keeps 3 ps, and sign-off read +3.5 ps on R16c.

R16c had 2,450 hold delay cells against the 1,689 of release 1.4, and its
ECO revision 48,309 placed cells against the 48,241 allowed. Three cells
stood at each input of line lanes 0 and 1, where release 1.4 had two. On
global routes the hold at FF before repair fell to -20.2 ps, and the global
route stage added 608 cells at 597 ends, against 7 on a rebuild of release
1.4's base. A margin of 3 ps more at the tree stage
changed nothing (1,842 hold cells at the tree, 621 on global routes). With
20 ps more at the two west lanes' capture registers alone, given as hold
uncertainty on their clock pins for the tree's repair, the same placement
took 87 more cells at the tree and 143 instead of 621 on global routes,
47,732 cells after global routing against 48,102. The grade added 41 cells
on global routes and keeps no such margin.

The following table gives the hold delay cells of the final layouts, from
``make check-hold-cells``.

=============================== ============ =========
Ends                            Release 1.4  R16
=============================== ============ =========
line lanes 0 and 1 capture      1,024        1,112
line lanes 2 and 3 capture      513          512
all others                      152          452
all                             1,689        2,076
=============================== ============ =========

Sign-off
========

In a clone of commit 333624e, on the layouts above, the sign-off command
ran once whole on each configuration with ``--record``, one run at a time
with 10 cores (``signoff run signoff/NAME.toml -j 10 --record``). Beside
them, ``make signoff SIGNOFF_RUN=true`` ran every own check and equivalence
run of ``make signoff`` without the sign-off command. The ECO netlists'
equivalence gave no answer there (INCONCLUSIVE, exit 2) with the base's
synthesis hints; with the hints of the ECO tree's own synthesis (commit
53ede23) ``make equiv-eco_a`` and ``make equiv-eco_b`` proved them. The
metal revision's own checks refused its hand-off netlist as older than its
final DEF, which a make call had written again with the same bytes; the
hand-off views were made again (netlist, Liberty and SPEF equal to the old
ones) and the checks passed. The first attempt, a whole ``make signoff`` on
commit b5700fa, failed the base's design check with 15 bench runs against at
most 12 and was stopped; commit 333624e joins the three new tests into one
run.

The following table gives the sign-off figures (``runs/signoff.csv``).

========================= ============ ============ ============ ============
Figure                    R16          E16          M16          G7
========================= ============ ============ ============ ============
verdict (checks passed)   PASS (27)    PASS (28)    PASS (28)    PASS (28)
setup WNS at SS           +113.8 ps    +101.4 ps    +112.2 ps    +45.6 ps
hold WNS at SS            +8.1 ps      +8.1 ps      +8.1 ps      +6.2 ps
hold WNS at FF            +3.34 ps     +2.67 ps     +2.74 ps     +3.29 ps
cell power                13.105 mW    13.199 mW    13.114 mW    14.487 mW
placed cells              47,734       47,951       47,734       47,567
port register spread      46.7 ps      46.8 ps      46.7 ps      33.6 ps
static IR drop            2.54%        2.55%        2.55%        2.92%
========================= ============ ============ ============ ============

The base's run ended with the following lines.

::

    PASS  clocks       16 of 16 items passed, 1806 s
    PASS  constrained  19 of 19 items passed, 1806 s
    PASS  sdc          21 of 21 items passed, 1808 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run ended with the following lines.

::

    PASS  constrained  19 of 19 items passed, 1662 s
    PASS  sdc          21 of 21 items passed, 1664 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The metal revision's run ended with the following lines, its frozen check
against the base of the same build among them.

::

    PASS  frozen       10 of 10 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 1788 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS node_fetcher_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The grade's run ended with the following lines.

::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  clocks       16 of 16 items passed, 1598 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks of all four passed: floorplan and scan targets, scan shift
(2,435 and 2,453 shift cycles), four-state reset of RTL and netlist, the
rate scan of 400 seeds, the simulator comparison (17 runs agree), the ECO
rule check (217 cells added, 0 moved), the metal revision's clock wiring
(1,048 nets as the base's), the grade's floorplan rules and ring phases, and
the equivalence of every netlist with its RTL.

Grade hold at FF
----------------

Before the pair quarter margin, sign-off's slack check on G7b read hold at FF +1.43 ps at ``u_fetch.u_line_lane_3.pair_quarter[66]``, where
the flow read +8.03 ps: the capture clock behind the pair gate arrived
6.3 ps later in sign-off's extraction. Over the 363 ends under 12 ps at
sign-off, the pair quarter registers of lanes 3 and 1 read 6.3 and 4.4 ps
less at the median and up to 7.3 ps less, and every other register end at
most 3.4 ps less. The grade's routed repair now pads those registers 6 ps
further, and sign-off's slack check then read +3.29 ps (14 cells added by
the routed repair).

Listed misses by run length
---------------------------

The following table gives the three listed figures at every ``RUN_LENGTH``
from 16 to 48, measured with the testbench's ``rate_burst``, ``rate_ones``
and ``capacity`` runs on copies of the base's mended RTL and bench with
``RUN_LENGTH`` changed. No make target repeats it. The burst cases ran at
their own late-line latencies (49, 49 and 51 cycles) and the one-ray cases
at data latencies of 24, 42, 60 and 78 cycles. Over late-line latencies of
24 to 55 cycles, tried at every ``RUN_LENGTH`` for five of them and at seven
values for the rest, no burst case lost more than 8 pairs, and at 34 cycles
none lost any. The capacity column is the count of the capacity case at its
own addresses, not the least count, which the record of the pending bank
capacity derives as ``41 x RUN_LENGTH + 2``.

=========== ================ ==================== ========== ========
RUN_LENGTH  Burst cases lost One-ray cases lost   Worst rate Capacity
=========== ================ ==================== ========== ========
16          no figure        16/11/16/12          0.996988   786
17          6/1/1            14/12/14/8           0.997319   835
18          7/1/1            33/35/33/33          0.993315   884
19          7/1/1            35/35/30/37          0.993063   933
20          8/1/1            37/36/34/36          0.992936   922
21          8/0/0            39/39/36/39          0.992591   863
22          8/0/0            45/37/44/70          0.986759   904
23          8/0/0            43/43/47/47          0.991309   945
24          8/0/0            49/45/45/58          0.989169   986
25          8/0/0            51/45/48/73          0.986158   1,027
26          8/0/0            52/47/47/83          0.984526   1,068
27          8/0/0            53/49/54/102         0.981274   1,109
28          8/0/0            54/61/59/101         0.981616   1,150
29          8/0/0            58/55/62/110         0.980126   1,191
30          8/0/0            57/58/52/64          0.987844   1,232
31          8/0/0            58/61/53/74          0.986582   1,273
32          8/0/0            57/64/71/128         0.976949   1,314
33          8/0/0            64/64/70/128         0.976815   1,355
34          8/0/0            65/73/110/129        0.976434   1,396
35          8/0/0            65/58/84/119         0.977962   1,437
36          8/0/0            67/60/92/127         0.976163   1,478
37          8/0/0            74/71/93/142         0.974382   1,519
38          8/0/0            80/83/114/134        0.975326   1,560
39          8/0/0            87/93/107/132        0.976516   1,601
40          8/0/0            96/85/109/161        0.970843   1,642
41          8/0/0            90/84/106/148        0.972413   1,683
42          8/0/0            87/111/140/163       0.970662   1,724
43          8/0/0            107/89/119/144       0.973179   1,765
44          8/0/0            111/89/139/119       0.974873   1,806
45          8/0/0            103/113/131/149      0.972149   1,847
46          8/0/0            108/117/138/156      0.971723   1,888
47          8/0/0            104/146/144/135      0.974236   1,929
48          8/0/0            105/102/134/191      0.965196   1,970
=========== ================ ==================== ========== ========

Not done
========

The grade's tree margin was not tried, and the margin of 20 ps at the two
west lanes was not varied. The hold delay cell count stays over the 728 of
release 1.2 and is listed (``hold_cells``).
