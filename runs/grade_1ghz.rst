.. ============================================================================
.. grade_1ghz.rst : 1 GHz grade, runs G1 to G3
.. ============================================================================

==============================
1 GHz grade (runs G1 to G3)
==============================

The 1 GHz grade is the next stepping's RTL (both ECOs) at a 1.0 ns core
clock, built from synthesis in the 900 MHz base's outline, pins, macros and
grid (specification of the grade, section 16). Runs G1 to G3 were built in
this session's build folder from the commits named in the run table, and
their figures are the flow's reports unless a sign-off run is named.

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
passes, but the +1.9 ps kept from the 900 MHz revisions is missed by 0.56 ps
and listed as ``grade_hold_margin``. The two attempts were the routed hold
margins of 2 ps (G1, +0.86 ps) and 4 ps (G4, +1.34 ps). Sign-off reads these
SRAM write ends 2 to 3.3 ps below the flow, so a margin for them alone, or
a smaller clock lead for the line buffers' SRAMs in the grade, is the next
attempt. Neither was tried.

What was not done
=================

No RTL patch and no ``RUN_LENGTH`` change were needed. The decap share of
half the free sites was not varied. The grade's hold delay cells (2,001 in
G1) have no target of their own. The ECO room trial G2 was not taken to
sign-off.
