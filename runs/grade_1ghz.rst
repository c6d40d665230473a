.. ============================================================================
.. grade_1ghz.rst : 1 GHz grade, runs G1 to G3, G5 and G6
.. ============================================================================

==========================================
1 GHz grade (runs G1 to G3, G5 and G6)
==========================================

The 1 GHz grade is the next stepping's RTL (both ECOs) at a 1.0 ns core
clock, built from synthesis in the 900 MHz base's outline, pins, macros and
grid (specification of the grade, section 16). Runs G1 to G3 and G5 were
built in a working build folder from the commits named in the run table, and
their figures are the flow's reports unless a sign-off run is named. G4 is
the grade in the clean build of release 1.4, and G6 the grade rebuilt from a
fresh clone of commit d8fcd56.

Starting point
==============

The ECO revision of release 1.3 (run E14) is the 900 MHz grade of the same
RTL. Timed at 1.0 ns on its own extracted wires, with the grade's
constraints, ``checks/path_classes.tcl`` reads its merge loop at -58.2 ps
(``tie_pointer[2]``), against +52.8 ps at 1.111 ns. ECO A's tie pointer was
added there by a script on the routed base, beside the merge unit rather
than in it.

Placed trial and decision (G1)
==============================

The grade's RTL was synthesized with the 900 MHz constraints, which keeps
the netlist at 41,228 cells and the start at 46.34% after the scan swap, and
placed with the 1.0 ns constraints and no ECO room in the merge region. The
flow's figures at placement, with ideal clocks and wires estimated from the
placement, decided the route before any tree or routing run. The worst path
of the merge loop read +106.1 ps, so placement, sizing and Vt were kept as
the only levers and no RTL patch was made. The worst path of the whole
design at placement was a scan output (+15.1 ps), whose 500 ps budget
inside a 1.0 ns period is met by the buffers that repair places later.

The following table gives the worst setup path of each class at SS, at
placement and on extracted wires after routing, from
``make grade-report-path-classes``.

============== =========== ============= ============= ====================================
Class          E14 at      G1 placed     G3 routed     Worst end in G3
               1.0 ns (ps) (ps)          (ps)
============== =========== ============= ============= ====================================
merge loop     -58.2       +106.1        +68.4         ``u_merge.head_ray[449]``
SRAM read      +550.6      +543.6        +573.7        line lane 1 staging register
SRAM write     +70.5       +97.8         +120.0        bank 7 write data
``pair_ready`` +34.1       +155.2        +71.5         ``u_pairing.candidate_valid``
``line_valid`` +49.1       +167.1        +83.8         ``u_requester.outstanding[6]``
``req_ready``  +76.8       +195.8        +140.8        ``u_requester.outstanding[7]``
line capture   +199.3      +414.9        +178.4        line lane 0 capture register
pair output    +63.6       +92.6         +89.6         ``pair_valid``
============== =========== ============= ============= ====================================

The port-side enables close without a registered ``pair_ready``, so the
interface description is unchanged.

Routing (G1 and G3)
===================

The following table gives the timing and congestion before and after
routing. Global routing leaves no overflow. Its tightest area is at
(388.7, 30.8) um beside the east line buffers, at 118% of what detailed
routing can fill, with 1.3% of the die above 100%.

=============================== ================ ================ ================
Figure                          Global route,    Global route,    Extracted,
                                before repair    after repair     after repair
=============================== ================ ================ ================
setup WNS at SS                 -17.2 ps         +38.2 ps         +57.4 ps
setup TNS at SS                 -62.6 ps         0                0
hold WNS at SS                  -3.2 ps          +14.1 ps         +18.4 ps
hold WNS at FF                  -7.8 ps          +2.2 ps          +4.6 ps (G3)
overflow                        0                0                0 DRC markers
=============================== ================ ================ ================

Sign-off read hold at FF +0.86 ps on G1, where the flow read +2.8 ps. The
worst end is line buffer 0's write data from its capture registers, whose
gate hangs 40 ps early on the tree while the SRAM clock pin stands late
(``wd_in[79]``, 50 ps of library hold). G3 therefore sets the grade's routed
hold margin to 4 ps, and the routed repair adds 5 cells for it.

Decap and the routed repair (G2)
================================

Decap takes at most half of each row's free sites and keeps four sites free
beside every cell: 36,860 cells with 9,964 um2 in G1 and G3. G2 repeated G1
with the ECO room of the 900 MHz base kept in the merge region. It read
setup +46.4 ps at SS, 11 ps below G1, and hold -3.2 ps at FF on extracted
wires. Its routed repair inserted 2 hold buffers, but the round was undone,
since the legalizer could not close a one-site gap beside a fixed decap cell::

    [ERROR DPL-0002] Could not fill gap of 1 sites (0.05x0.27 um) at (204.55, 83.97) um between decap_307_3746 and hold10991
    [INFO RCX-0970] The rounds end short of the target (setup, hold), since round 1 was undone.

The decap is now lifted for the routed repair and put back wherever its
sites are still free, so every decap cell stands where the router saw it.
G2 then repaired with 2 cells, gave up 1 decap cell and ended at +2.8 ps at
FF with 0 DRC markers. G3 repairs with 5 cells and gives up 1 decap cell.

Hold at sign-off
================

The clean build's run G4, whose layout equals G3, signed off with hold at FF
at +1.34 ps, where the flow reads +4.6 ps. The worst end moved to line
buffer 1's write data from its capture registers (``capture[166]`` to
``wd_in``), with the SRAM's 50 ps of library hold. Sign-off's hold check
passed, but the +1.9 ps kept from the 900 MHz revisions was missed by
0.56 ps. The first two attempts were the routed hold margins of 2 ps (G1,
+0.86 ps) and 4 ps (G3 and G4, +1.34 ps): each ps of margin gained sign-off
only a quarter of a ps, since the ends that sign-off reads worst are not
the flow's worst.

Third attempt (G5 and G6)
-------------------------

G4's hold ends were compared one by one: the flow's timer on its own
extraction of G4's final database, at FF, against the slack of every hold
end in sign-off's timing report of the same layout. Over the ends under
30 ps in the flow, sign-off reads the following amounts lower.

========================================= ====== ========== ============ =========
Ends                                      Count  Median gap  5% of ends   Largest
                                                              beyond       gap
========================================= ====== ========== ============ =========
line buffers' SRAM write data             279    1.88 ps    4.17 ps      6.15 ps
register data inputs                      4,092  0.98 ps    4.38 ps      8.03 ps
scan inputs                               17,101 0.42 ps    1.05 ps      4.95 ps
other SRAM inputs                         74     -0.05 ps   1.34 ps      2.11 ps
========================================= ====== ========== ============ =========

On the worst end the two timers agree on the cells' libraries and the
clock's uncertainty. They differ in the wires: sign-off's extraction gives
the two short data nets 4 to 8% less capacitance (the capture register's and
the inverter's delays are 2.7 ps shorter), and the SRAM's clock branch
2.2 ps more delay after the tree's last shared buffer, against 0.9 ps on
the capture registers' branch. That costs the
line buffers' write data more than any other class, while its 50 ps of
library hold keeps its slack the smallest. Sign-off's four ends under
3 ps were all line buffer write data; its lowest other end read +3.84 ps.

The routed repair therefore pads these ends alone further: the clock pins of
the line buffers' SRAMs take their own hold uncertainty during the repair,
the constraints' 8 ps plus 5 ps, which is removed again before the stage's
reports (``routed_hold_extra`` in the grade's settings). With the routed
margin of 4 ps that asks 9 ps of the flow at these ends, over 1.9 ps at
sign-off at the largest gap seen. The 900 MHz grade names no macro, and its
layouts are unchanged (the base's final DEF of the fresh clone of d8fcd56
equals release 1.4's).

================================ ============== ============== ==============
Figure                           G3 and G4      G5 and G6      Change
================================ ============== ============== ==============
routed repair cells              5              43             +38
placed cells                     47,269         47,307         +38
flow hold at FF, before repair   +2.8 ps        -2.2 ps        the line buffers' ends 5 ps lower
decap cells given up             1              4              +3
flow hold at FF, final           +4.6 ps        +4.6 ps        0
flow setup at SS, final          +57.4 ps       +57.4 ps       0
sign-off hold at FF              +1.34 ps       +3.84 ps       +2.50 ps
sign-off setup at SS             +71.1 ps       +71.1 ps       0
================================ ============== ============== ==============

Sign-off's hold at FF on G5 first came from a run of its slack check alone
(``--only slack``). G6 is the same layout built in a fresh clone of d8fcd56
with an empty build folder and an empty ``HOME``: its final DEF equals G5's,
and the base's, the ECO revision's and the metal revision's final DEF and
GDS built there equal release 1.4's. The grade's own checks (floorplan,
scan shift, four-state reset, rate scan of 400 seeds, simulator comparison,
``make check-grade-floorplan``, ``make check-ring-phase``) and ``make
equiv-1ghz`` passed on that build, and then ``signoff run
signoff/node_fetcher_1ghz.toml -j 14 --record`` wrote the grade's rows of
``runs/signoff.csv``. It ended after 43 minutes with the following lines
(excerpt).

::

    PASS  slack        36 of 36 items passed, 342 s
    PASS  frozen       4 of 4 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 531 s
    PASS  power        4 of 4 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  clocks       16 of 16 items passed, 2548 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS node_fetcher_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

G6 reads hold +3.84 ps at FF in both modes and +17.0 ps at SS, setup
+71.1 ps at SS and +743.2 ps in scan shift, cell power 14.220 mW (G4
14.215 mW), 47,307 placed cells, port registers within 42.3 ps of the mean
and 2.89% static IR drop. The worst hold end at sign-off is now a scan input
of the run former (``g_entry[9].stored[50]``), and the line buffers' write
data no longer lead.

``signoff run signoff/node_fetcher_1ghz.toml -j 14 --release`` then ran on
the same build, with the clone moved to commit 38f4348, which adds only
records and documents (the committed ``runs/signoff.csv`` holds G6's rows).
It ended after 47 minutes with the following lines.

::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS node_fetcher_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What was not done
=================

No RTL patch and no ``RUN_LENGTH`` change were needed. The flow's own
extraction was not brought closer to sign-off's; the margin at the line
buffers stands in for the gap measured on G4. The decap share of
half the free sites was not varied. The grade's hold delay cells (2,001 in
G1) have no target of their own. The ECO room trial G2 was not taken to
sign-off.
