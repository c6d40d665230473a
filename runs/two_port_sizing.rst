.. ============================================================================
.. two_port_sizing.rst : staging depth of the two-port derivative
.. ============================================================================

====================================
Staging depth of the two-port design
====================================

The derivative's line buffer has a read port beside its write port, so a
burst of returned lines no longer holds off the reads that fill staging. The
staging depth and the bypass from the capture register were set with the
cycle-level throughput model before any RTL, by
``python3 model/nf_throughput.py --two-port --seeds 22000 --jobs 10
--run-lengths 16,48`` (run S1, 92,062 runs in 2,126 s). Each attempt ran the
varying-L1 workload at seeds 1 to 22,000 (attempts with two registers stop at
1,000), the model's form of the testbench's three directed burst cases and
the four order runs, at the smallest and largest run length that the ring
can program. Every run was checked against the reference model.

The model reads a slot only from the cycle after its write. A read is issued
in any cycle for the next line to stage and lands in staging two cycles
later. The bypass and the read data share the staging input, as in the
released RTL.

Result
======

The following table gives the output of run S1. A burst case reads its
bubbles less those of an unbounded line path (two ports, 64 staging
registers, bypass of the next line), which follow the late line's own
arrival and occur at any depth.

================================= ====== ====== ============ ========== ============= ========= ========
Attempt                           Run    Seeds  Seeds with   Lost pairs Burst cases   Order     Line to
                                  length        a loss                                runs      pair
================================= ====== ====== ============ ========== ============= ========= ========
2 registers, bypass               16     1,000  993          4,551      5-1 5-1 3-3   0 0 0 0   3
2 registers, bypass               48     1,000  996          5,070      5-1 5-1 3-3   0 0 0 0   3
2 registers, no bypass            16     1,000  993          4,561      5-1 5-1 4-3   18 27     5
                                                                                      27 35
2 registers, no bypass            48     1,000  996          5,076      5-1 5-1 4-3   25 19     5
                                                                                      19 22
3 registers, bypass               16     22,000 8            8          1-1 1-1 3-3   0 0 0 0   3
3 registers, bypass               48     22,000 10           10         1-1 1-1 3-3   0 0 0 0   3
3 registers, no bypass (chosen)   16     22,000 0            0          1-1 1-1 3-3   0 0 0 0   5
3 registers, no bypass (chosen)   48     22,000 0            0          1-1 1-1 3-3   0 0 0 0   5
================================= ====== ====== ============ ========== ============= ========= ========

Three staging registers without a bypass lose no pair. With the bypass,
three registers lose one pair at 8 seeds of run length 16 (the first 4,252,
6,175, 6,932 and 13,557) and at 10 seeds of run length 48 (the first 336,
4,892, 8,541 and 11,154). The cause of those losses was not traced. Without
the bypass every line takes the same path, line return to first pair is five
cycles, the limit of the specification, and the staging input needs no
multiplexer, so it is the simpler design as well. Two registers lose pairs at
almost every seed with or without the bypass.

Three registers in place of six free 3,072 flops and their clock gates,
which return as run former depth through ``RUN_LENGTH``.

Final run length
================

The RTL was then written with three registers and no bypass, and its
synthesis set ``RUN_LENGTH`` 30 (specification, section 17.5). Run S2
repeated the sizing there, with ``--run-lengths 30`` (46,031 runs in 975 s on
eight jobs). The following table gives its output.

================================= ====== ====== ============ ========== ============= ========= ========
Attempt                           Run    Seeds  Seeds with   Lost pairs Burst cases   Order     Line to
                                  length        a loss                                runs      pair
================================= ====== ====== ============ ========== ============= ========= ========
2 registers, bypass               30     1,000  997          4,733      5-1 5-1 3-3   0 0 0 0   3
2 registers, no bypass            30     1,000  997          4,734      5-1 5-1 4-3   37 31     5
                                                                                      31 30
3 registers, bypass               30     22,000 8            8          1-1 1-1 3-3   0 0 0 0   3
3 registers, no bypass (chosen)   30     22,000 0            0          1-1 1-1 3-3   0 0 0 0   5
================================= ====== ====== ============ ========== ============= ========= ========

The chosen depth loses no pair at 16, 30 and 48. On the RTL at
``RUN_LENGTH`` 30 the testbench's rate scan reads 1.000 at seeds 1 to 400,
and the four listed seeds and the three burst cases, which lose 5 and 9
pairs on the grade, lose none (``make check-two-port-rtl`` at commit
c24d41c).

Unchecked
=========

The model's burst cases do not reproduce the released RTL's losses: with one
port and six registers the model loses no pair held in the line buffer,
where the testbench loses 9. The testbench's burst cases on the derivative's
RTL are therefore the acceptance, with the listed seeds of the workload.
``make model-two-port`` runs all three run lengths in one run, which was not
made in that form: runs S1 and S2 were made by hand with the commands above.
