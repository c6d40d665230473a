.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

=============
Layout runs
=============

Up to R4 each row is one run of the flow from a clean build folder, except
R3, which is the placed stage of run R4 that CI stops at. From R5 on a run
starts again from the first stage whose inputs changed, in a build folder
that began empty in the same session; the stages repeat exactly at the
pinned thread count. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty. Until the clock
tree is built the clocks are ideal, so hold is reported against the 8 ps hold
uncertainty alone. From the clock tree on, hold is given at SS and at the
fast corner (FF). Figures that rest on the SRAMs' typical-only views are
estimates. Overflow before routing is the router's congestion estimate.
Runs T20 to T24 take the RTL of commit 4ffa454 at another ``RUN_LENGTH``,
with the flow of that time, before the pin-track rule. Runs R6 and R7 add
the supply grid steps of the sign-off record to commit 0204ebf in the working
tree. From R5 on, the figures are those of the flow's final report. R10 and R11
were each built from an empty build folder in a fresh clone, R11 with the
routed hold repair limited to the ends under its margin, and E11 is the ECO
revision made from R11 in the same build. Runs L18 to L22 are placement
trials of RTL freeze 2 (six staging registers) at five values of
``RUN_LENGTH``, in scratch folders. Runs C1 to C8 are trials of the clock
tree and hold repair for release 1.2 on R12's placement, in scratch build
folders, with their cell power in the record of the attempts; n/m marks a
figure whose report was overwritten by the next trial before it was read. R13
is the clean build of release 1.2 in a fresh clone, and E13 the ECO revision
made from it. Runs S1 to S11 are the spare pool trials of release 1.3 and M6
the metal revision made from S11, in one build folder, with the flow of the
working tree on top of the commit named. Runs G1 to G3 are the 1 GHz grade at a 1.0 ns
core clock, with its own constraints, so their slacks are against 1,000 ps;
G2 is a trial in a scratch folder. R15, E15, M15 and G4 are the clean build
of release 1.4 in a fresh clone. R16a to R16c are trials of the mended RTL in one build folder of a fresh
clone, and R16, E16, M16 and G7 the layouts that its sign-off runs judge, in
the same folder; their trial revisions are in that run's record. G5 is the grade with the line buffers'
routed hold margin in the working build folder, and G6 the same grade built
in a fresh clone of that commit, with the base it is checked against. R14 is the clean build of release
1.3 in a fresh clone, and E14 and M14 the ECO and metal revisions made from
it; at sign-off R14 read setup +103.1 ps at SS and hold +5.4 ps at SS and
+1.91 ps at FF. At sign-off R13 read setup +110.0 ps at SS and hold +9.2 ps at
SS and +2.2 ps at FF. R12 is the clean build of RTL freeze 2 in
a fresh clone, and E12 the ECO revision made from it. The sign-off figures of
the whole runs on R12 and E12 are in ``signoff.csv``, which the sign-off
command writes when ``make signoff`` is run with ``SIGNOFF_FLAGS=--record``.
At sign-off R11 read setup +105.7 ps at SS and hold +12.7 ps at SS and +2.0 ps
at FF, and R12 setup +74.5 ps at SS and hold +16.3 ps at SS and +1.9 ps at
FF.

==== ======================= ============== ======== ======== ============ ======== === ============ ======
Run  Commit                  Stage reached  WNS (ps) TNS (ps) Hold (ps)    Overflow DRC Placed cells Util.
==== ======================= ============== ======== ======== ============ ======== === ============ ======
P1   a2943eb                 detailed place +77.8    0.0      n/a          none     n/a 47,326       46.94%
P2   6d7b30b                 detailed place +41.4    0.0      -8.1         none     n/a 47,247       46.99%
R1   bedd949                 final          +91.2    0.0      +9.5 / +2.4  0        0   50,871       n/a
T20  4ffa454 + RUN_LENGTH 20 final          +118.9   0.0      +17.5 / +3.2 0        0   46,221       47.96%
T22  4ffa454 + RUN_LENGTH 22 detailed route +89.1    0.0      +9.1 / +2.2  0        146 48,036       47.91%
T23  4ffa454 + RUN_LENGTH 23 detailed route +67.2    0.0      -2.0 / +0.8  0        318 48,284       47.83%
T24  4ffa454 + RUN_LENGTH 24 detailed route +94.3    0.0      +20.0 / +3.1 0        0   49,188       48.01%
R2   ff045e4                 detailed route +103.3   0.0      +10.8 / +2.1 n/a      98  47,726       47.87%
R3   243f318                 detailed place +65.9    0.0      -8.1         none     n/a 44,492       46.84%
R4   243f318                 final          +95.1    0.0      +12.6 / +2.0 0        0   48,494       47.99%
R5   0204ebf                 final          +108.6   0.0      +12.1 / +2.5 0        0   48,519       48.37%
R6   0204ebf + grid step 1   final          +113.5   0.0      +15.5 / +2.3 0        0   47,578       47.79%
R7   0204ebf + grid step 2   final          +80.9    0.0      +8.1 / +1.3  0        0   49,640       48.25%
R8   a1709b9                 final          +109.9   0.0      +11.9 / +2.2 0        0   48,382       47.95%
R9   90af1a8                 final          +86.6    0.0      +29.9 / +9.2 0        0   49,701       48.13%
R10  f57a27a                 final          +93.6    0.0      +25.8 / +7.7 0        0   48,730       48.18%
R11  95fc59e                 final          +93.7    0.0      +18.4 / +2.9 0        0   47,789       48.06%
E11  95fc59e, ECO A and B    final          +80.2    0.0      +18.4 / +2.9 0        0   48,000       48.11%
L22  a9a0399 + RUN_LENGTH 22 scan stitch    n/a      n/a      n/a          n/a      n/a n/a          n/a
L21  a9a0399 + RUN_LENGTH 21 detailed place +41.7    0.0      -8.1         none     n/a 45,072       47.53%
L20  a9a0399 + RUN_LENGTH 20 detailed place +44.1    0.0      -8.1         none     n/a 45,620       47.41%
L19  a9a0399                 detailed place +39.6    0.0      -8.1         none     n/a 44,348       47.00%
L18  a9a0399 + RUN_LENGTH 18 detailed place +51.4    0.0      -8.1         none     n/a 43,927       46.74%
R12  cbaa808                 final          +59.2    0.0      +16.2 / +2.8 0        0   48,242       48.42%
E12  cbaa808, ECO A and B    final          +51.6    0.0      +16.2 / +2.8 0        0   48,451       48.47%
C1   7e8d359 + tree trial    final          +88.6    0.0      n/m / +2.0   0        0   47,973       n/m
C2   7e8d359 + tree trial    final          +91.8    0.0      n/m / +2.4   0        0   47,597       n/m
C3   7e8d359 + tree trial    final          +49.3    0.0      n/m / +2.8   0        0   47,669       n/m
C4   7e8d359 + tree trial    final          +79.4    0.0      n/m / +2.4   0        0   47,395       n/m
C5   7e8d359 + tree trial    final          +113.0   0.0      +13.1 / +4.6 0        0   46,769       47.88%
C6   7e8d359 + tree trial    final          +86.3    0.0      n/m / +3.0   0        0   47,403       n/m
C7   7e8d359 + tree trial    final          +85.4    0.0      +10.3 / +2.8 0        0   47,332       47.89%
C8   7e8d359 + tree trial    final          +60.2    0.0      +2.7 / +2.2  0        0   47,110       47.86%
R13  b18000a                 final          +85.4    0.0      +10.3 / +2.8 0        0   47,332       47.89%
E13  b18000a, ECO A and B    final          +50.2    0.0      +11.7 / +2.8 0        0   47,541       47.95%
S1   bcd54ef + spare pool    final          +101.0   0.0      +17.1 / +2.0 0        0   48,572       n/m
S2   bcd54ef + spare pool    final          +107.9   0.0      +8.1 / +3.0  0        0   48,237       n/m
S3   bcd54ef + spare pool    final          +75.0    0.0      +20.1 / +3.0 0        0   48,632       n/m
S4   bcd54ef + spare pool    final          +97.3    0.0      +6.3 / +2.4  0        0   48,517       n/m
S5   bcd54ef + spare pool    final          +101.9   0.0      +5.3 / +3.3  0        0   48,352       n/m
S6   bcd54ef + spare pool    final          +106.6   0.0      +5.1 / +3.0  0        0   47,214       n/m
S7   bcd54ef + spare pool    final          +108.0   0.0      +18.9 / +3.2 0        0   47,832       n/m
S8   bcd54ef + spare pool    final          +51.4    0.0      +5.8 / +4.0  0        0   49,008       n/m
S9   bcd54ef + spare pool    final          +3.8     0.0      +10.7 / +2.2 0        0   49,041       n/m
S10  bcd54ef + spare pool    final          +92.2    0.0      +4.3 / +2.6  0        0   47,197       n/m
S11  bcd54ef + spare pool    final          +89.1    0.0      +5.3 / +2.4  0        0   47,206       47.91%
M6   bcd54ef + metal change  final          +89.0    0.0      +5.3 / +2.4  0        0   47,206       47.91%
R14  8d86269                 final          +89.1    0.0      +5.3 / +2.4  0        0   47,206       47.92%
E14  8d86269, ECO A and B    final          +52.8    0.0      +5.3 / +2.4  0        0   47,415       47.98%
M14  36f1185, metal ECO B    final          +89.0    0.0      +5.3 / +2.4  0        0   47,206       47.92%
G1   4c7f6d3, 1 GHz grade    final          +57.4    0.0      +18.4 / +2.8 0        0   47,264       47.96%
G2   e71edd3 + ECO room      final          +46.4    0.0      +5.4 / +2.8  0        0   47,377       47.99%
G3   3389400, 1 GHz grade    final          +57.4    0.0      +18.4 / +4.6 0        0   47,269       47.97%
R15  fb1fa15                 final          +89.1    0.0      +5.3 / +2.4  0        0   47,206       47.92%
E15  fb1fa15, ECO A and B    final          +52.8    0.0      +5.3 / +2.4  0        0   47,415       47.98%
M15  fb1fa15, metal ECO B    final          +89.0    0.0      +5.3 / +2.4  0        0   47,206       47.92%
G4   fb1fa15, 1 GHz grade    final          +57.4    0.0      +18.4 / +4.6 0        0   47,269       47.97%
G5   d8fcd56, 1 GHz grade    final          +57.4    0.0      +18.4 / +4.6 0        0   47,307       47.97%
G6   d8fcd56, 1 GHz grade    final          +57.4    0.0      +18.4 / +4.6 0        0   47,307       47.97%
R16a 1b13531                 final          +98.9    0.0      +12.3 / +2.2 0        0   47,738       48.09%
R16b 4435e28                 final          +107.3   0.0      +14.2 / +2.0 0        0   47,539       47.98%
R16c 4435e28 + flow trial    final          +94.7    0.0      +10.3 / +3.6 0        0   48,092       n/m
R16  c7b052c                 final          +108.7   0.0      +8.0 / +3.7  0        0   47,734       48.05%
E16  c7b052c, ECO A and B    final          +83.5    0.0      +8.0 / +3.7  0        0   47,951       48.11%
M16  c7b052c, metal ECO B    final          +106.7   0.0      +8.0 / +3.7  0        0   47,734       48.05%
G7   39fdaf0, 1 GHz grade    final          +42.0    0.0      +5.2 / +4.2  0        0   47,567       48.03%
==== ======================= ============== ======== ======== ============ ======== === ============ ======

Records of the runs that decided something are listed below.

* First placement of the full netlist (runs P1 and P2).
* First route (run R1).
* Run length choice (runs T20 to T24).
* Router markers at the match queue (runs R2 to R4).
* First sign-off runs (runs R4 to R9).
* Clock tree skew and routed hold repair (runs R9 to R11).
* ECO revision on the routed base (runs E11 and E12).
* Rate attempts on the line path (runs L18 to L22, R12).
* Equivalence after the clock tree (runs R11, E11, R12 and E12).
* Sign-off of release 1.1 (runs R12 and E12).
* Collect buffer mutant proof (RTL of commit 7e8d359).
* Power and hold cell baseline of run R12.
* Power and hold cell attempts (runs C1 to C8, H1 to H6).
* Sign-off of release 1.2 (runs R13 and E13).
* Spare pool trials (runs S1 to S11).
* Metal revision on the base (runs M1 to M6).
* Sign-off of release 1.3 (runs R14, E14 and M14).
* 1 GHz grade (runs G1 to G3, G5 and G6).
* Ring phase spread of the grade's bench.
* Sign-off of release 1.4 (runs R15, E15, M15 and G4).
* Intake, run former and snapshot mends (runs R16a to R16c, R16, E16, M16 and G7).
* Pending bank capacity from an empty fetcher (testbench cases, no layout).
