.. ============================================================================
.. power_recovery.rst : power and hold cell attempts, runs C1 to C8, H1 to H6
.. ============================================================================

==============================================
Power and hold cell attempts (C1-C8, H1-H6)
==============================================

Release 1.2 asks for cell power at least 10% below run R12 (13.392 mW or
less), at most 728 hold delay cells, and fewer placed cells than R12's
48,242, with every requirement and both margins of release 1.1 kept
(specification, section 14). The baseline is in the power baseline record of
R12. Each run below took the RTL and synthesis of R12 (commit 7e8d359 with
the flow changes in the working tree) from placement to the final layout in
a scratch build folder, and its cell power is the sign-off command's power
check run alone on that layout (``--only power``). The flow's figures are
from its final stage report, on extracted wires.

1 Power
=======

The largest item of the baseline was the clock tree: 125 free-running leaf
buffers at 2.51 mW and 768 gate copies at 1.02 mW, so that every gated group
put its load on the part of the tree that switches in every cycle. Most
groups are open 3% of the time or less. Each run in the following table
changes one thing against the run it names.

=== ============================================ ====== ===== ===== ===== ===== ====== ====== =====
Run Change                                       Cell   Clock Seq.  Comb. Hold  Placed WNS SS Hold
                                                 mW     mW    mW    mW    cells cells  ps     FF ps
=== ============================================ ====== ===== ===== ===== ===== ====== ====== =====
R12 release 1.1                                  14.880 4.357 6.145 4.379 2,912 48,242 +59.2  +2.8
C1  no gate copies, a tree behind each gate;     13.522 3.102 6.126 4.295 3,104 47,973 +88.6  +2.0
    capture gates 40 ps early, line SRAMs 80
C2  C1, each level up the tree timed before a    13.350 3.111 6.125 4.115 2,798 47,597 +91.8  +2.4
    gate moves; capture gates among registers
C3  C2, 531 larger scan flops downsized on       13.321 3.111 6.095 4.116 n/m   47,669 +49.3  +2.8
    global routes where 50 ps stayed
C4  C2, ``BUFx8`` and ``BUFx6f`` in the tree     13.265 2.894 6.138 4.233 n/m   47,395 +79.4  +2.4
C5  C4, capture gates left where placed          13.442 3.234 6.135 4.073 1,875 46,769 +113.0 +4.6
C6  C4 in the committed form                     13.181 2.894 6.117 4.170 2,510 47,403 +86.3  +3.0
C7  C6, every gate among its registers           13.129 2.886 6.116 4.128 2,462 47,332 +85.4  +2.8
C8  C7 but the capture gates where placed        13.084 2.888 6.134 4.062 2,255 47,110 +60.2  +2.2
=== ============================================ ====== ===== ===== ===== ===== ====== ====== =====

Removing the gate copies (C1) saved 1.26 mW of clock power, 85% of the
target, and setup improved, since each gate's own tree is balanced by the
tree builder. The copy paths that the copies were made for in run R9
(collect to drain, bit for bit) kept their hold with the drain gates moved
25 ps up the tree as before. Smaller buffers at the leaves of the gated
trees (C4) took another 0.2 mW of clock power. A gate placed by the placer
stands by its enable logic, up to 187 um from the middle of its registers
for the pair quarters, and the tree behind it then starts there. Placing
every gate at the middle of its registers before the tree (C7) took clock
power to 2.886 mW. Downsizing the 552 larger scan flops (C3) saved only
0.03 mW, because most of them sit behind gates that are seldom open, and it
cost setup slack, so it was left out. ``repair_timing -recover_power`` with
a setup margin changed nothing in the router's repair (it took back every
move), so no general downsizing was made.

Moved among their registers, the line capture gates start their early move
(40 ps up the tree) from a later point, and their registers took about 200
more hold cells (C7 against C8). C8 was timed by the sign-off command alone
(``--only slack,clocks``) and read hold +1.1 ps at FF, below release 1.1's
+1.9 ps, which the stepping keeps. C7 read setup +110.0 ps at SS and hold
+2.2 ps at FF there (``--only slack,clocks,electrical``), so C7 is the flow
of release 1.2: its cell power is 13.129 mW, 11.8% below R12. Runs differ by
up to 0.3 mW for small changes of the tree (C4 to C6), so the release figure
is the one of its own sign-off run. The committed flow, rebuilt from
placement with the tree builder's gate copies left off by omitting the
option rather than by refusing them, gave C7 again to the cell.

The following table gives the cells that each stage adds in R12 and in the
clean build of the release 1.2 flow (run R13, which repeats C7 cell for
cell), from their databases.

========================= ================ ================
Cells added               R12              R13
========================= ================ ================
tree buffers              268              859
clock gate copies         768              0
SRAM clock cells          18               21
port buffers at the tree  59               46
hold cells at the tree    2,324            1,793
hold cells, global route  585              665
hold cells, routed        3                4
setup repair at the tree  -326             -409
final placed cells        48,242           47,332
========================= ================ ================

2 Hold delay cells
==================

2,582 of R12's 2,912 hold cells stand between the ``line_data`` pins and the
line capture registers. Their minimum input delay is 0 from the registers'
mean clock arrival, and the capture registers of the west line lanes stand
about 400 um from the clock pin on the east edge, which makes them among the
latest registers of the tree: at FF each of their bits needs about 38 to
60 ps of delay, two delay cells. An earlier clock for the capture registers
is paid by the capture paths' setup room and by the paths behind them: the
line SRAM writes (hold at the SRAM pins, met by an SRAM clock that is
earlier still), the staging registers through the bypass and the pair
registers behind them. Each attempt in the following table is a whole flow
unless the table says otherwise.

=== ================================================ ============= ===========================================
Run Change                                           Hold cells    Result
=== ================================================ ============= ===========================================
H1  gate copies kept; the capture gate copies moved  2,290 and     one tree level up gives 37 ps at SS, and
    40 and 60 ps up the tree                         2,257 at the  the longer wire from the higher buffer
                                                     tree          takes part of it back; 512 cells a lane
                                                                   stay
H2  no copies; capture gates 85 ps early, staging    3,412 at the  the capture gates reached the second level
    25 ps, line SRAMs 135 ps ahead of the mean       tree          over a 108 ps wire; the west SRAM taps
                                                                   missed their aim by 120 ps, so 401 SRAM
                                                                   write pins and 1,271 collect to drain
                                                                   ends missed hold
H3  capture gates copied into groups of 32           6,100 at the  the tree builder balanced the whole tree to
    registers with ``ICGx5``, moved to the mean      tree          the copies, 611 ps of insertion delay;
    less 40 ps                                                     setup -181.5 ps, stopped
H4  the tree builder asked to clock the capture      tree only     insertion delay 399 and 440 ps at SS
    registers 25 and 40 ps early                                   against 344: every other register is made
                                                                   later instead; not taken further
H5  hold repair with ``HB4`` alone                   1,770 at the  each west lane bit still takes two cells
                                                     tree          against 1,793
H6  capture gates 60 ps early, line SRAMs 100,       2,347 final   staging and pair ends of the east lanes
    RVT delay cells                                                missed instead (about 520 cells), and the
                                                                   west lanes kept two cells a bit
=== ================================================ ============= ===========================================

The best figure of the attempts is run C5's 1,875 hold cells, 36% fewer than
R12, with 1,624 of them on ``line_data``. C5 misses the power target, and
the flow of release 1.2 (C7) has 2,462, 1,814 of them on ``line_data``. The target of 728 stays open and is
listed: with the clock entering on the east edge and the line lanes at both
ends, the west capture registers can be clocked early only by making the
rest of the tree later, which costs clock power and OCV on every path, or by
a change of the line path's clocking in the RTL. H4 was run on the clock
tree stage alone; H1 to H3, H5 and H6 were stopped after the stage named.

3 Not done
==========

Gating the merge heads, the largest ungated group (512 flops, 0.6 mW of the
2.8 mW of ungated flops), needs an RTL change in the merge loop that ECO A
also changes. It was not made in this stepping. IR drop, the ECO revision and
the full sign-off were not run on the attempts; they were run on the release
build (run R13).
