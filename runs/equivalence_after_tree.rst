.. ============================================================================
.. equivalence_after_tree.rst : equivalence of the netlists after the tree
.. ============================================================================

====================================
Equivalence after the clock tree
====================================

The equivalence check proved the synthesized and the placed netlists equal to
the RTL, but ended without an answer on every netlist written after the clock
tree: the base's final netlist and the netlists after ECO A and after ECO B.
``make signoff`` therefore ended non-zero at its last step in release 1.0,
and neither ECO had a proof against its own patched RTL.

Cause
=====

The tree builder copies clock gates beside their registers (689 copies of
the 92 gates at run R11, 768 of 93 at run R12). The checker pairs no copy with
the RTL's gate, and the registers behind the copies are then left without a
partner. The check of the base's final netlist of release 1.0 ended with the
following lines.

::

    diagnosis: registers without partner (none found): golden _5644_[27], golden _5644_[30], ...
    diagnosis: 10586 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
      name the reset, if there is one: ...

Its report gave the undecided points as ``ladder: budget-exhausted: 22768
compare points are not decided: _5661_[0]@1, ...``, where ``_5661_`` holds
``u_sorter.u_run_former.g_entry[0].stored``. The only decided bits of that
register were the seven still clocked by the original gate, and the others
sit behind its six copies. A simulation of every register's D and scan
enable pin, every copy's enables and every output, with registers matched by
name, found the placed and final netlists in agreement, so the copies alone
kept the proof from closing.

Attempts
========

The attempts on the base's final netlist of release 1.0 are given in the
following table.

============================================== ================ ==========
Attempt                                        Verdict          Time
============================================== ================ ==========
both resets named, 6 reset cycles              INCONCLUSIVE     40 min
first edge of each clock unseen, one job       INCONCLUSIVE     15 min
reset and registers free after it              stopped          about 15 min
all synthesis stages as hints                  stopped          about 17 min
each copy joined back to its original          EQUIVALENT       14 s
============================================== ================ ==========

Fix
===

A netlist with copies is proved in two jobs, and both must end with exit 0.
``tools/eqcheck/join_gate_copies.py`` writes the netlist with each copy
removed and its clock net tied to its original's output. The first job
proves that netlist equal to the RTL as before. The second proves the real
netlist equal to the joined one, with the first edge of each clock after
power-up unseen, because a copy may power up open while its original is
shut, so that the registers behind the two load apart once. The run fails
when a copy has no original. A netlist without copies is proved by the first
job alone. ``make equiv-final`` checks the base's final netlist, and ``make
signoff`` runs it with ``make equiv-eco_a`` and ``make equiv-eco_b``.

The two jobs were seen to fail on bad inputs. A netlist with one gate changed
(an AO32 on the D input of ``g_entry[3].stored[5]`` made an AOI32) ended the
first job with ``Verdict: NOT-EQUIVALENT (exit 1)``. A netlist with one copy's
enable tied to another gate's enable passed the first job, which drops that
copy, and ended the second with ``NOT-EQUIVALENT``, naming the copy.

Results
=======

The following table gives the verdicts of both jobs on the netlists of
release 1.0 (runs R11 and E11, checked from their saved netlists) and of
runs R12 and E12 (the clean build of commit cbaa808, inside ``make
signoff``), with the wall time of each target.

=============== ========== ============== ============== ==========
Target          Netlist    Against RTL    Copies job     Time
=============== ========== ============== ============== ==========
``equiv-final`` R11        EQUIVALENT     EQUIVALENT     40 s
``equiv-eco_a`` E11        EQUIVALENT     EQUIVALENT     137 s
``equiv-eco_b`` E11        EQUIVALENT     EQUIVALENT     134 s
``equiv-final`` R12        EQUIVALENT     EQUIVALENT     51 s
``equiv-eco_a`` E12        EQUIVALENT     EQUIVALENT     150 s
``equiv-eco_b`` E12        EQUIVALENT     EQUIVALENT     141 s
=============== ========== ============== ============== ==========

The passes rest on the two assumptions that each verdict line names:
``scan_en`` held at 0, and, in the copies job, the first edge of ``clk`` and
then of ``ring_clk`` after power-up unseen. The base's synthesis hints do
not serve on the ECO netlists, whose first job the checker's own search
proves in about 100 s. No open tool stood in, since the equivalence tool
itself closed every proof.
