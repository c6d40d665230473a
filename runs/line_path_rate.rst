.. ============================================================================
.. line_path_rate.rst : rate attempts on the line path, L18 to L22 and R12
.. ============================================================================

==============================
Rate attempts on the line path
==============================

At ``RUN_LENGTH`` 22 with five staging registers (the RTL of commit 4ffa454,
signed off in run R11), the testbench's sustained workload lost one pair in
the steady state at two of 400 seeds. The requirement is one pair per cycle
on a workload that averages four or more rays per node line, so this was a
miss of the specification's rate.

Cause
=====

A trace of the pairing unit at seed 76 shows the sequence. Lines 92 to 95
arrived on consecutive cycles and went through the bypass, so every staging
register was taken, each holding a line of one or two rays. Line 96 arrived
with no register free and was written to the line buffer. Line 97 arrived
next and was written too, because it waits behind line 96 in staging order.
Line 96 was read in the following gap, and then lines 98 to 103 arrived on
six consecutive cycles. Writes win the single port, so no read was possible
while the staged lines ran out. The pair register waited one cycle for line
97, which had been in the line buffer for eleven cycles. The rule behind it
is derived in the specification, section 3.6: a burst of *K* lines that
begins while staging is full needs *K* + 2 pairs in the staged lines.

Attempts
========

Each attempt was judged on the RTL testbench first, with the workload after
a core reset at seeds 1 to 400, the run that ``make check-rate`` now makes,
and on the throughput model's rate scan over the same seed numbers. The model
draws its own rays and latencies from each seed, so its seeds are not the
bench's. The testbench figures are from Verilator builds of each RTL variant
in a scratch folder. Cells are the synthesis count of each variant at
``RUN_LENGTH`` 22, where synthesis itself varies by about 250 cells from one
small change to the next. The miss-burst rate is the ``orders`` run's L1
miss followed by hits, which is printed for the record and has no target.

================================== ========== =========== ============ ========= ========== ==========
Attempt                            Bench lost Bench seeds Model lost   Miss      Synthesis  Ports
                                   (1-400)    with a loss (1-400/3000) burst     cells
================================== ========== =========== ============ ========= ========== ==========
Before (R11 RTL)                   2          76, 139     0 / 4        0.991975  41,452     none
``CREDIT_CAP`` 6                   1          283         1 / 4        1.000000  41,463     fewer
                                                                                            credits
``CREDIT_CAP`` 4                   35         26 seeds    20 / 196     0.999101  n/m        fewer
                                                                                            credits
``CREDIT_CAP`` 3                   446        255 seeds   n/m          n/m       n/m        fewer
                                                                                            credits
One grant every other cycle        2          76, 139     0 / 4        1.000000  41,714     paced
                                                                                            credits
No grant while a line waits        3          76, 139,    n/m          1.000000  41,424     paced
in the line buffer                            275                                           credits
Any free register, no write        2          76, 139     0 / 4        0.991975  41,540     none
Six staging registers, ``RL`` 22   0          none        0 / 0        1.000000  42,529     none
Five staging registers, ``RL`` 19  1          114         0 / 4        0.984565  n/m        none
Six staging registers, ``RL`` 19   0          none        0 / 0        0.998576  41,030     none
================================== ========== =========== ============ ========= ========== ==========

Lowering ``CREDIT_CAP`` shortens the bursts but also the line supply, which
lost more pairs than it saved, and at 3 the L1 model could no longer answer
its bound request at the bound. Pacing the grants, or holding them while a
line waits in the line buffer, does not shorten a burst that the L1 sends on
credits it already holds. Loading an arriving line into any free staging
register ahead of a waiting one, and leaving out its write, changed nothing
at these seeds, because a line's register in staging order is still taken by
the line six places earlier when it arrives. Single-ray
lines ran at 0.868 pairs a cycle before, 0.696 at a cap of 6, 0.503 at 4 and
0.501 with paced grants.

A sixth staging register per line quarter reads 1.000 at every seed. At
``RUN_LENGTH`` 22 it raises the utilization after the scan swap to 47.07%,
outside the floorplan check's 46% +- 0.5, and the longest scan chain to 808
flops. ``RUN_LENGTH`` is therefore lowered to the largest value that keeps
the starting utilization, as the following table of placement trials shows
(specification, section 5.4). The trials (runs L18 to L22) ran the flow to
detailed placement in scratch folders.

=========== ================= ============= ================ =============
Run length  Synthesis cells   Start util.   Placed cells     Setup WNS (ps)
=========== ================= ============= ================ =============
22          42,529            47.07 %       stopped at scan  n/a
                                            stitch (808)
21          41,878            46.78 %       45,072           +41.7
20          41,447            46.54 %       45,620           +44.1
19          41,030            46.29 %       44,348           +39.6
18          40,441            46.00 %       43,927           +51.4
=========== ================= ============= ================ =============

Six staging registers at ``RUN_LENGTH`` 19 read 1.000 at the bench's seeds
1 to 2,000 and the model's 1 to 3,000. The design review of the change (rows
V-4 to V-9) scanned the bench's seeds 2,001 to 22,000: six registers at
``RUN_LENGTH`` 19 lost pairs at 4 seeds (2,787, 10,806 and 16,966 one pair
each, 15,365 two), six at ``RUN_LENGTH`` 22 at 2 seeds, and five at
``RUN_LENGTH`` 22 at 143 seeds (216 pairs). At seed 2,787 staging was full of
one-ray lines when lines 40 to 47 arrived on 8 of 9 cycles, line 40 waited
in the line buffer from the first of them, and its read came three cycles too
late. A directed case of the review, whose every generation averages exactly
four rays a line, loses 9 pairs with five registers, 7 with six and 5 with
eight. The 400 seeds are the acceptance of this change, and the rest stays
open (``rate_bursts`` in the sign-off record's pending list).

Unchecked
=========

The attempts other than the chosen one were run on the RTL and the model
only, without layout. Synthesis counts marked n/m were not measured. The
credit attempts would change the credit rules of the interface description,
section 3.3, which the chosen change leaves as they are.

Result
======

The clean build of RTL freeze 2 (run R12) and its ECO revision (run E12)
read 1.000 at every one of the 400 seeds in ``make check-rate``, and
``make check-rate-listed`` fails, as listed, with 5 pairs lost at the four
seeds of row V-4 and 9 in the three directed burst cases.
