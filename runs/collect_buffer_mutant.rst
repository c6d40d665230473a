.. ============================================================================
.. collect_buffer_mutant.rst : proof that the last collect entry stays closed
.. ============================================================================

===========================
Collect buffer mutant proof
===========================

The run former's collect buffer holds up to ``RUN_LENGTH`` rays of the run
being formed. Entry i is ``occupied`` while it is valid and the run is not
closed, and ``at_end[i]`` marks the first free entry, where an insert places a
ray that is greater than every stored one. The control draw of the mutation
test leaves one survivor there, which changes the last term
``at_end[18] = !occupied[18] & occupied[17]`` into
``at_end[18] = occupied[17]`` at ``RUN_LENGTH`` 19. Node fetcher verification,
section 6 (Known weaknesses), argues from the RTL that ``occupied[18]`` is
never 1, so the mutant cannot change the design's behaviour. The proofs below
turn that argument into a k-induction proof on the RTL of commit 7e8d359. They
run with ``make model-collect-end`` in about 14 s.

Properties
==========

The run former is proved at ``RUN_LENGTH`` 19 with the parameters of the ray
sorter (3 drain buffers, 3 tag bits, 5 length bits). The checks are bound into
the module from a formal file, and the RTL is not changed. The following table
lists the assertions, which hold from the first clock edge on.

===================== =========================================================
Assertion             Claim
===================== =========================================================
last_entry_closed     ``occupied[18]`` is 0
mutant_term_equal     ``at_end[18]`` equals the mutant's term ``occupied[17]``
count_in_range        ``collect_count`` is at most 19
valid_from_count      ``collect_valid`` holds exactly the lowest
                      ``collect_count`` entries
limit_in_range        ``collect_limit`` is in 1..19 while entry 0 is valid
count_below_limit     ``collect_count`` is below ``collect_limit`` while
                      entry 0 is valid and the run is open
===================== =========================================================

The last four assertions strengthen the first two so that induction closes.
Without them induction fails even at a depth of 30 steps, because a start
state can hold a count that never reaches the limit. With them the first two
follow, since an open run with entry 18 valid would need a count of 19 below a
limit of at most 19.

The configuration crossing is proved on its own, with the assertion that
``cfg_run_length`` is in 1..19 from the first clock edge on. The register
resets to ``RUN_LENGTH`` and otherwise loads only ``run_length_clamped``, so
the claim holds for any value that the ring presents.

Assumptions
===========

The proofs rest on the following assumptions.

* ``rst_n`` (``core_rst_n`` in the crossing) is low at the first rising edge
  of ``clk``. It is free after that, so a later reset is covered.
* ``scan_en`` is 0 in every step. Scan shift is outside the property.
* In the run former, ``cfg_run_length`` is in 1..19 in every step after the
  first clock edge. The crossing proof discharges this.
* Every other input is free in every step. This includes combinations that
  the intake never presents, such as a ray and a lone close together.

The clocks are free inputs in the multiclock model, so each step may or may
not hold a rising edge. The clock gate cell is the testbench's model of it: a
latch that is open while the clock is low and holds ``ENA | SE``, and an AND
of the clock with the latch. The gated registers hold
only ray data, which is outside the cone of the assertions.

The assumption on ``cfg_run_length`` is discharged because the run former has
no other source for it. In the node fetcher, ``cfg_run_length`` is one wire
from the crossing's output register through the control ring's output port to
the ray sorter's input port, and the sorter passes its port straight to the
run former. The two modules share ``clk`` and ``core_rst_n``, so their first
reset edge is the same edge, and the crossing's guarantee covers every step in
which the run former's assumption applies.

Results
=======

The following table gives the result of each task, run on 4 threads at most.
Depth is in solver steps, and one clock cycle takes at least two steps.

================ ============ ====== =============================== ==========
Task             Mode         Depth  Result                          Time (s)
================ ============ ====== =============================== ==========
crossing         prove        6      proved, induction at 1 step     0
crossing_cover   cover        20     ``cfg_run_length`` 1 reached    0
                                     at step 9
former           prove        6      proved, induction at 1 step     1
former_cover     cover        50     entry 17 open at step 37, all   6
                                     19 entries in a closed run at
                                     step 39
former_wide      bmc          50     counterexample at step 39, as   4
                                     expected
================ ============ ====== =============================== ==========

The base case of each proof is a bounded check of steps 0 to 5. The cover
tasks show that the assumptions leave the interesting states reachable, so the
proofs are not vacuous. The make target passes only if every task reports its
expected status. A timeout, an error, an unknown result or a missing
counterexample makes it fail.

Widened clamp
=============

The task ``former_wide`` lets ``cfg_run_length`` reach 20 (``RUN_LENGTH`` + 1),
as a crossing whose clamp were one too wide would. The helper assertions are
widened to the same limit, so the failure is found at the property itself.
The counterexample runs as follows, counted in rising edges of ``clk``.

* Edge 1: ``rst_n`` is low and the run former resets.
* Edge 2: ``cfg_run_length`` is 20 and a ray arrives without ``ray_close``, so
  ``collect_count`` becomes 1 and ``collect_limit`` 20.
* Edges 3 to 19: one ray is inserted at each edge. ``full`` stays low, because
  the count never reaches 20, so the run stays open and nothing moves.
* Edge 20: the 19th ray fills entry 18 with ``collect_closed`` still 0.
  ``occupied[18]`` is 1, and ``at_end[18]`` (0) differs from the mutant's term
  (1), so both ``last_entry_closed`` and ``mutant_term_equal`` fail.

Tools
=====

The following table gives the tool versions.

============ ==================================================
Tool         Version
============ ==================================================
SymbiYosys   SBY v0.68
Yosys        0.69+post (git sha1 v0.69), with ``read_slang``
Solver       Yices 2.7.0 through ``yosys-smtbmc``
============ ==================================================

Not checked
===========

The proofs hold at ``RUN_LENGTH`` 19 only. They are on the RTL with the
testbench's model of the clock gate, not on the netlist or the ASAP7 cell. The crossing
proof treats each value that ``clk`` samples from ``ring_run_length`` as one
settled value. That the ring's held values are stable when the core takes
them is the crossing's handshake, which is not part of this proof. Scan shift
and any state reached through it are not covered.
