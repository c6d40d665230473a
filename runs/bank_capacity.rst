.. ============================================================================
.. bank_capacity.rst : least pending bank capacity, derived and simulated
.. ============================================================================

==============================================
Pending bank capacity from an empty fetcher
==============================================

The listed capacity of release 1.4, 933 rays at ``RUN_LENGTH`` 19 (838 with
ECO B), was the count of the testbench's capacity case at its own addresses.
Other addresses give fewer rays, down to 781, so the figure was the most
that the block takes rather than the least. This record derives the least
count from the RTL of commit c76f329 and checks it in simulation. The RTL is
unchanged, so no layout was made again.

Cause
=====

A bank controller frees a place in its queue of four waiting runs only when
it reads the first ray of its next run (``queued_next`` in ``nf_bank``). An
empty bank begins to read its first run at once, since its prefetch FIFO has
room. It begins its second run only after the merge unit has issued at
least ``RUN_LENGTH - 4`` rays of the first, because the rest fill its head
register and its four prefetch entries.

With ``pair_ready`` held low from an empty fetcher and a ray offered in every
cycle, the merge unit issues at most 132 rays in all, the match queue's 128
and four in the pairing unit's prefetch and pair registers (128 with ECO B on
new addresses, whose cap stops the requester at 64 open requests). A bank is
then read at most ``RUN_LENGTH + 9`` times,
so a drain buffer always finishes its run within three run times and the
intake never waits before the run former first finds a bank without a place.
Every run is therefore full and no idle close takes place. Runs go to the
banks in turn from the first generation's start bank, so the first bank that
has no place holds its first run and four waiting runs, and every other bank
holds at least as many. At that point at least 40 runs are in the banks, one full run
waits in the run former and two rays wait in the intake, which gives
``41 x RUN_LENGTH + 2``. No ray leaves while ``pair_ready`` is low, so the
count can only rise after that.

A bank that has begun its second run before the run former comes to it for
the sixth time takes a sixth run, and the run former stops at the first bank
in its order that has not. The count is therefore
``(41 + k) x RUN_LENGTH + 2``, where *k* (0 to 8) is the number of banks from
the start bank on that had begun their second run, up to the first that had
not. It is 2 or 4 rays more where the merge unit went on after the run former
had waited ``IDLE_CLOSE`` cycles, so that an idle close made a short run (a
request stall, or lines 3,000 cycles late). At ``RUN_LENGTH`` 16 and 17 with the
L1 taking every request at once, the merge issues so many rays that every
bank has begun its second run, but an L1 that holds ``req_ready`` low keeps
the merge unit at four rays, and the block then stays at the least count for
as long as ``req_ready`` stays low.

Simulation
==========

The capacity case ran on scratch copies of the testbench with plusargs for
the address seed, the L1 latency, a ``req_ready`` stall from the start of the
case and the cycle at which ``pair_ready`` falls, and a probe that prints the
bank queues, prefetch entries and issued count. The base was also copied at
``RUN_LENGTH`` 16, 17, 18 and 48. Each configuration ran 480 cases from
reset: address seeds 1 to 40, L1 data ready 2 to 25, 8 to 25, 1 to 3 or 3,000
cycles after the request, and ``req_ready`` held low for 0, 700 or 7,000
cycles. The count is read 2 cycles before the end of the 8,000-cycle stall,
which for the 7,000-cycle request stall is 1,000 cycles after ``req_ready``
rises. The following table gives the counts.

=========================== ========== ======= ======= ==========================
Configuration               RUN_LENGTH Least   Most    41 x RUN_LENGTH + 2
=========================== ========== ======= ======= ==========================
base                        19         781     933     781, read in 60 cases
ECO revision                19         781     933     781, read in 117 cases
two-port derivative         30         1,232   1,232   1,232, read in every case
base copy                   16         758     786     658
base copy                   17         805     835     699
base copy                   18         760     884     740
base copy                   48         1,970   1,970   1,970, read in every case
=========================== ========== ======= ======= ==========================

With ``req_ready`` held low for 7,000 cycles and the probe read at cycle
5,000, while the request stall still holds, the block held exactly
``41 x RUN_LENGTH + 2`` rays in every configuration of the table: 658, 699,
740, 781, 1,970, 781 with ECO B and 1,232 in the derivative, each with four
rays issued. At the case of 781 rays in the base (address seed 3), bank 0
had read all but one ray of its first run and had four runs waiting, and
banks 1 to 7 had begun their second runs.

Holds begun in traffic
======================

In 688 cases of the base with ``pair_ready`` falling 300 to 1,500 cycles
after reset (address seeds 1 to 4) and 636 cases of the base and the ECO
revision with seeds 1, 3 and 5 and request stalls of 0 or 500 cycles, the
lowest counts were 778 in the base, after three pairs had left, and 774 with
ECO B. The rays that left before the hold free no place in a bank's queue.
No least figure is derived for such a hold, and the interface description
says that its figure does not cover it.

Not done
========

The derivation rests on reading the RTL and was not proved by a formal tool.
The cases began from reset, not from a fetcher that had emptied after
traffic, and the copies at other run lengths were of the base only. The
scratch benches and their sweeps are not in the tree, and no make target
repeats them. The capacity case of ``make check-rate-listed`` keeps its
addresses and reads 933 in the base and 838 with ECO B.
