.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. Their findings are DR-1 to DR-9 in the following table. A second reading
of the plan found DR-10 to DR-13, and the throughput and protocol models found
M-1 to M-6, each of which changed the design. The layout runs and the
project's own checks found L-1 to L-9, whose runs are named as in the layout
runs. A reading of the signed-off base before the ECO revision found C-1 to
C-6. The ECO plan was reviewed in the same way, by a reviewer who had only the
requirements and the plan, and its findings are E-1 to E-4. The ECO revision's
own checks found E-5 to E-8. After release 1.0, the project's own checks
found V-1 to V-3. The change to the line path that followed was reviewed in
the same way, by a reviewer who had only the requirements, the plan and the
change, and its findings are V-4 to V-9. The plan of release 1.3, a spare
pool in the base and ECO B as a metal-only change, was reviewed in the same
way, and its findings are MR-1 to MR-5. The plan of the 1 GHz grade was
reviewed in the same way, and its findings are GR-1 to GR-5. The plan of
the two-port derivative ``node_fetcher_2p`` was reviewed in the same way, and
its findings are TP-1 to TP-5. Bench runs are named by their
plusargs, and the models by the sections of Throughput and protocol models.

.. list-table::
   :header-rows: 1
   :widths: 9 37 8 26 20

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - DR-1 bank ports over-subscribed by the drain
     - At ``RUN_LENGTH`` 32 with a ray every cycle, run *k* of the next
       generation drains into bank *k* one write a cycle while the merge
       reads that bank about once in eight cycles and wins. The drain takes
       about 36 cycles, so ``ray_ready`` falls for 4 cycles in every 36, which
       gives 0.89 pairs a cycle on random addresses and 0.76 on descending
       ones.
     - high
     - Several drain buffers write different banks at once while reads win,
       and the merge starts a generation only when all its runs are
       written. The throughput model sized three drain buffers and a
       prefetch depth of 4.
     - ``+test=orders`` (random, ascending and descending rates),
       ``+test=workload``, model sections 2.2 and 3
   * - DR-2 idle-closed generations all in bank 0
     - Bursts of 24 rays with 8 idle cycles at ``IDLE_CLOSE`` 8 make every
       generation one run in bank 0, whose single port then carries every
       write and read. At most 0.5 pairs a cycle leave of 0.75 offered, and
       bank 0 fills while 1,792 entries stay free.
     - medium
     - Each generation starts in the bank after the previous generation's
       last run, and the run-length queues are tagged by generation instead
       of holding empty runs.
     - ``+test=bursts`` (at least 0.70 of 0.75), model section 3 (every bank
       written 1,536 times)
   * - DR-3 line buffer writes starve reads in return bursts
     - Lines of one ray each return on consecutive cycles while the pairing
       unit waits for line A. A is captured at edge 1 and written at 2, B and
       C win edges 3 and 4, and A is read at 5 and paired at 6, over the
       5-cycle limit. Unstaged read data is also lost under ``pair_ready``
       low, since the macro's output is unknown without a read.
     - high
     - Credits are paced by a cap, staged next lines wait in the line
       columns, a bypass runs from the capture register, and read data is
       registered when it appears. The credit rule is in the interface
       description.
     - ``+test=orders`` (single-ray lines, misses then hits), the bench's
       line-to-pair check in every run, pairing pipeline model
   * - DR-4 the kit's bank model ORs writes
     - The shipped 256 x 64 model writes ``wd_in | mem[addr_in]``. In four
       states the first ray read back has unknown bits and ``pair_valid``
       goes unknown, and in two states the 257th ray of a bank reads back
       ORed with the first.
     - medium
     - The project's own models of all three macros overwrite on a write and
       give unknown data without a read, and the sign-off configuration names
       them as the macro models.
     - every bench run on RTL, the sign-off gate simulation, the four-state
       reset simulation
   * - DR-5 a core reset alone breaks the credited port
     - The L1 holds 20 credits and owes 30 lines when ``rst_n`` pulses for 4
       cycles without resetting the L1. Four lines arrive in reset and are
       lost, the fetcher grants 64 new credits (80 held for 64 slots), owed
       lines pair with new rays, and the outstanding count wraps from 0 to
       230, which would stall ECO B's cap for good.
     - high
     - The L1's return side is reset by the same ``rst_n``, the first credit
       leaves a fixed 5 cycles after the reset ends, and credits and the
       outstanding count reset together.
     - line protocol model, ``+test=core_reset`` (reset with misses owed and
       credits held)
   * - DR-6 first ray at the reset value of the previous address
     - Both previous-address registers reset to 0 and the first ray after
       reset is at address 0, often the root node. No request is sent, the
       pairing unit does not advance, and every later ray is paired with the
       wrong slot or waits forever.
     - high
     - A valid bit beside each previous address, cleared by reset, makes the
       first ray after reset always new.
     - ``+test=core_reset`` (first ray at address 0), pairing pipeline model
       variant without the valid bit
   * - DR-7 a reset of one domain skips the reload
     - The ring writes ``RUN_LEN`` and then ``IDLE_CLOSE``, so the toggle goes
       0, 1, 0. A core reset returns the core's copy to its defaults and its
       toggle copy to 0, and no reload follows, so the core runs at run
       length 32 while the ring reads back 16. A ring reset after an even
       number of writes leaves the core with stale values.
     - medium
     - The ring flips the toggle once as its reset ends. After its own reset
       the core requests a reload and keeps ``ray_ready`` low until the
       configuration has arrived.
     - ``+test=core_reset`` and ``+test=ring_reset`` (after odd and even
       numbers of writes)
   * - DR-8 ECO A depends on equal nets that synthesis removes
     - With ties to the lowest bank, "*i* beats *j*" is head *i* <= head *j*,
       so flat synthesis builds one compare a pair and no equal net
       survives. ECO A would then rebuild 28 equality compares of 24 bits,
       about 870 gates against the 150 allowed.
     - medium
     - Each pair's compare is its own module ``nf_head_compare`` with
       less-than and equal outputs, kept through synthesis.
     - equal-net query of the synthesized netlist (28 distinct nets in the
       first full synthesis), ECO A's gate count in its sign-off run
   * - DR-9 SRAM input hold would need thousands of buffers
     - The macros took 275 um of the 410 um row and the merge region about
       80 um, leaving about 45 um for all channels, which then cannot hold
       cells. The 1,792 SRAM input pins each need 50 ps of hold, about five
       buffers a pin, roughly 9,000 buffers.
     - medium
     - Channels under 14 um carry routes only. The SRAM clock pins are
       planned about 50 ps before the registers' mean, paid from the read
       paths' slack. Clock-gate enable budgets count the gate's earlier
       clock pin and setup, about 100 ps.
     - floorplan check (every channel under 14 um free of cells and under a
       hard blockage), the SRAM clock lead and the fast-corner hold of runs
       R1 and R4
   * - DR-10 a burst ending on a run boundary is never issued
     - 64 rays at run length 32 are followed by idle time. The second run
       closes by length, so the idle close event finds no open run. If only
       a run closed by the event closed its generation, the generation of two
       runs would never close and its rays would never be issued.
     - high
     - A close event closes the generation when it holds at least one run,
       whether or not the event also closed a run.
     - ``+test=bursts`` (bursts of one to nine whole runs, each issued after
       the idle count)
   * - DR-11 old misses pair with new rays after a core reset
     - Request A is accepted by the L1 as a miss. ``rst_n`` pulses before A's
       line returns, the fetcher sends request B, whose number after reset
       equals A's, and grants its first credit. The L1 returns A's line
       against it, and the fetcher pairs it with B's rays.
     - high
     - ``rst_n`` cancels every request the L1 has accepted, misses in flight
       included. No line of a request from before a reset is sent after it.
     - line protocol model and its variant that keeps accepted requests,
       ``+test=core_reset`` (misses held across the reset)
   * - DR-12 two credits cannot carry the rate
     - With two credits unused at the L1 and a credit loop over eight
       cycles, fewer than 2 / 8 = 0.25 lines a cycle return. At the agreed
       8-cycle L1 latency the loop is 10 cycles, and the sustained workload
       runs at 0.56 to 0.58 pairs a cycle.
     - high
     - ``CREDIT_CAP`` is 8, and ``L1_CREDIT_LATENCY`` of 8 cycles is a rule
       for the L1, which gives 0.8 lines a cycle.
     - model section 2.4, ``+test=workload``, ``+test=orders`` (single-ray
       lines at 0.8)
   * - DR-13 the last line is reused after idle time
     - A ray at address X is paired and the fetcher goes idle while node
       memory at X changes between frames. The next ray at X equals the
       previous address, so it is not requested and gets the old line.
     - medium
     - After four cycles with no ray held anywhere, the requester and the
       pairing unit forget the previous address in the same cycle and the
       held slot is freed. The interface description leaves the outcome free
       within 8 cycles of the fetcher becoming empty.
     - ``+test=empty``, pairing pipeline model variant in which the forget
       keeps the valid bit
   * - M-1 two drain buffers stall the intake
     - With two drain buffers, descending addresses at run length 32 and 48
       stall the intake 23 times, because a closed run finds both drain
       buffers still writing.
     - medium
     - Three drain buffers.
     - model section 2.2, ``+test=orders`` (descending rate)
   * - M-2 bubbles at generation changes
     - A generation that becomes written while the merge is idle starts at
       once. The last run of a later generation, whose drain lost writes to
       merge reads of its bank, is then not written when the merge reaches
       it, which costs up to 27 bubbles at run length 32 on mixed orders.
     - medium
     - A generation that finds the merge idle waits ``RUN_LENGTH`` + 16
       cycles before its first issue.
     - model section 2.5, ``+test=workload``
   * - M-3 a later run overtakes an earlier one in its bank
     - With the pending banks full, a stalled drain is overtaken by the run
       eight places behind it, which goes to the same bank, so the bank holds
       a later generation first and the merge sees a head outside its
       generation.
     - high
     - A closed run does not move into a drain buffer while another drain
       buffer still writes the same bank, and space for a whole run is
       reserved when the run is assigned.
     - throughput model runs checked against the reference model, no bench
       run fills every bank yet
   * - M-4 two staging registers and a narrow bypass
     - After an L1 miss the waiting hits return back to back while both
       staging registers are full, so every line goes through the line
       buffer and 66 bubbles follow. A bypass only for the line the pairing
       unit waits for gives 9 to 11 cycles from line to pair in return
       bursts.
     - high
     - Five staging registers per quarter (three covered fixed-latency
       hits, five are needed when an in-order L1 with varying latency
       returns bursts), a bypass whenever capture holds the next line to
       stage and a staging register is free, and reads decided on counts at
       the start of the cycle.
     - model sections 2.6 and 2.8, pairing pipeline model and its variant
       without the bypass, ``+test=orders`` (misses then hits),
       ``+test=workload`` (L1 latency 16 to 48), the bench's line-to-pair
       check
   * - M-5 a cap of 4 loses cycles on short lines
     - At the agreed 8-cycle latency a cap of 4 carries the average 0.25
       lines a cycle but loses up to 4 cycles in local runs of short lines,
       and a cap of 3 up to 9.
     - medium
     - ``CREDIT_CAP`` 8, where 7 is the smallest cap without a bubble on six
       seeds.
     - model section 2.4, ``+test=workload``
   * - M-6 lines and credits in flight across a reset
     - A line already on the wires when ``rst_n`` is asserted arrives after
       the reset with no request outstanding, and the outstanding count
       wraps.
     - high
     - ``rst_n`` also clears the credits and lines in flight between the
       block and the L1, and cancels every request the L1 has accepted.
     - line protocol model, ``+test=core_reset``
   * - L-1 hold at the input ports
     - The minimum input delay of 0 counts from the mean clock arrival, so
       a capture register whose clock comes early by 5% OCV on about 360 ps
       of latency needs 60 to 80 ps of delay at the slow corner. In run R4
       ``line_data`` missed hold by 80.4 ps before repair.
     - medium
     - Hold cells at the input capture registers, 2,586 of them in the
       final netlist of run R4, inserted by the repair after the clock tree. The scan chains are
       reordered along the tree first, so that shift paths need few.
     - the flow's hold figures at both corners (run R4, +12.6 ps SS and
       +2.0 ps FF)
   * - L-2 power-up reset order
     - When the core leaves reset first at power-up, it loads its
       configuration from ring registers that are not yet reset, so its
       enable, run length and idle count are unknown. The four-state reset
       check found it.
     - high
     - The interface asks for ``ring_rst_n`` to act for 4 ``ring_clk``
       cycles before ``rst_n`` is released (interface description, section
       8.1).
     - ``make check-reset`` on the RTL and the final netlist
   * - L-3 match queue pin edge off the M5 tracks
     - At the outline of ``RUN_LENGTH`` 22 the match queue's pin edge fell
       0.024 um from an M5 track, and the router's access vias to its 31 M4
       pins landed inside the macro. Detailed routing stopped with 98
       markers after three clean-up rounds (run R2).
     - medium
     - Every macro takes the grid position whose pin edge lies 0.012 um
       inside the nearest M5 track. Run R4 routes with no marker.
     - floorplan check rule ``macro_pin_tracks``
   * - L-4 reset through the shift path
     - In the shift mode ``rst_n`` reached ``pair_valid`` through the test
       mode's reset bypass and the handshake gate, an input to output path
       that 5 ns in and 5 ns out of a 10 ns period cannot meet.
     - medium
     - The shift constraints hold both resets released by case analysis,
       since the tester applies resets only between shifts, and give the
       tester 4 ns in and out.
     - shift-mode timing of sign-off (run R4, +856.6 ps setup and +12.6 ps
       hold at SS)
   * - L-5 static IR drop over the SRAM row
     - The workload's activity gives 88 mW, and the first grid, sized for the
       SRAMs' 54 mA, dropped 6.43% on VDD and 6.04% on VSS at the match queue
       and the banks (run R5). The SRAM row's current ran 40 um sideways on
       0.288 um M6 straps, and the match queue met one M5 strap.
     - high
     - Wider M6 straps, M7 straps every 20 um, M8 every 10.8 um, M9 straps
       in pairs, and M5 straps of their own over the banks and the match
       queue (plan, section 8.4).
     - sign-off IR check, runs R5 to R8 (first sign-off runs)
   * - L-6 ports without a buffer
     - 29 ports met logic directly in run R4, where repair had put no cell
       between pin and logic, so the parent would see a gate's pin or drive
       there.
     - low
     - After each repair the flow puts a buffer beside every switching port
       that still meets logic.
     - sign-off electrical check
   * - L-7 scan chain traced through a clock inverter
     - Repair put a clock inverter (CKINVDCx12) on the scan input of chain 3
       in run R8. The chain was intact, but the tracers of the flow and of
       the own checks followed only buffers, inverters and delay cells, and
       found it empty.
     - low
     - The tracers take clock inverters too.
     - ``make check-final``, ``make check-scan``
   * - L-8 scan enable slews unseen by the flow
     - 29 scan enable pins of one net reached 0.328 ns against the 0.32 ns
       limit in the sign-off run on R8. The flow's timer gives no slew to a
       net held constant by case analysis, so neither its repair nor its
       reports saw them.
     - medium
     - Repair and limit reports run with ``scan_en`` and ``test_mode`` free,
       with 10% of each limit in hand at placement, and the routed stage
       repairs broken limits.
     - sign-off electrical check (run R9), the flow's limit reports
   * - L-9 ECO taps lost to repair
     - The equal net of banks 3 and 6 was gone from the routed database of
       run R9: timing repair had rebuilt the gate behind it. ECO A taps all
       28 equal nets and each bank's head load enable.
     - high
     - The floorplan stage finds the taps in the synthesized netlist and holds
       them by dont_touch through every repair. The ECO scripts find them by
       the same query.
     - ECO A script on run R10, ``make signoff-eco``
   * - C-1 outline outside the locked limits
     - The outline frozen with the RTL stood only in the plan, so a changed
       flow could move the die without a failing check.
     - medium
     - The die area joins the locked limits as a goal of 46,886 to
       46,887 um2.
     - sign-off lock and goal checks
   * - C-2 outline recomputed from synthesis
     - The floorplan stage derived the die from the synthesized area, so a
       change of synthesis, or the resynthesis of the ECO revision, would
       move the die, the macros and the pins.
     - high
     - The die and core are fixed numbers of the flow's settings, derived in
       plan section 5.1. The floorplan stage prints the starting utilization,
       and the floorplan check fails when the utilization after the scan swap
       leaves 46% by more than half a point (seen to fail on a report changed
       to 47.20%).
     - ``make check-floorplan``, ``make check-final``
   * - C-3 hold repaired on data paths
     - Run R7 added 1,639 and R9 1,597 delay cells after routing, most of them
       between the collect and drain registers of the run former, whose copy
       runs on a gated clock. A drain gate's leaf came later than the leaves
       of the registers that feed it, so every bit of the copy missed hold.
     - medium
     - Clock gates are cloned beside their registers, and each drain gate is
       moved up its branch to the tree net whose arrival is closest to its
       own less a lead.
     - clock tree record of run R10, ``checks/clock_tree_report.tcl``
   * - C-4 pair rate depends on the seed
     - ``pair_rate`` read 1.000 at seed 1 and less at some seeds, where the L1
       model's latency reached a new maximum inside the rate window.
     - medium
     - The interface states the steady state and its window (section 5), and
       the workload runs at nine seeds, each held to 1.000. A scan of 400
       seeds found two (76 and 139) that lose one pair in about 4,160 inside
       the window: a burst of 12 lines in 14 cycles holds the line buffer's
       port for writes while staging registers of one- and two-ray lines run
       dry. No RTL change is made after freeze for it.
     - ``+test=workload`` (nine seeds), ``make check-rate`` (fails, listed
       miss)
   * - C-5 pairing model smaller than the RTL
     - The pairing pipeline's Murphi model held three staging registers a
       quarter, the RTL five.
     - low
     - The model holds five, with 8 slots, and passes in 8 s.
     - ``make model``
   * - C-6 pair counter's upper bits untested
     - No short run reaches 2^29 pairs, so the counters' upper bits are never
       seen over the ring, and the mutant of bit 29 survives.
     - low
     - A directed run preloads the three counters below carries into bits 8,
       16, 24, 29 and 31 and below the wrap, and reads them over the ring. It
       needs a deposit into the design, which the sign-off bench does not
       allow, so it runs by hand with ``+define+NF_BENCH_DEPOSIT``, and the
       mutant still survives the sign-off mutant check.
     - ``+test=counters`` (by hand)
   * - E-1 tie pointer on the merge loop
     - The pointer's next state is built from the head loads, the tie detect
       and an encoder, about five gate levels behind the end of a loop that
       had 86.6 ps of flow slack at SS, and the plan gave it no budget.
     - medium
     - The ECO cells are synthesized against the loop's arrivals, and the
       ECO script sizes and buffers them alone. The pointer path is reported
       on the routed revision.
     - ECO A record of the revision, sign-off slack check
   * - E-2 cap bound after the cap is lowered
     - Cap 64 with 20 requests at the L1 and 4 queued, then a write of 10:
       the queued requests still leave, so the L1 holds 24, above the new
       cap, while the plan said the L1's count never exceeds the cap.
     - medium
     - The interface states that the bound holds while the cap stays or
       rises, and that after a lowering the count may stay above the new cap
       until it first falls to it and never rises while above.
     - ``+test=cap`` (cap lowered from about 50 open requests to 6)
   * - E-3 rate at the default cap unbounded
     - A latency of 100 cycles with 70 lines in 100 rays across a generation
       change brings the open requests towards 70, so the cap of 64 stalls
       the requester, while the plan claimed no loss of rate.
     - low
     - The interface gives the condition: no loss while the latency bound
       times the lines a cycle stays under 60.
     - ``+test=workload`` at the default cap (bound 56 cycles)
   * - E-4 port path lengthened by the cap term
     - The plan said no port path is lengthened, but ``issue_ready``'s next
       state is also reached from ``req_ready``, so the AND term adds a gate
       to that port's path.
     - low
     - The plan states it, and the routed revision's timing covers it.
     - sign-off slack check of the revision
   * - E-5 head load polarity after repair
     - The first ECO A netlist failed the workload on gates (bank 1 taken
       twice while bank 2 waited). Repair had rebuilt bank 6's head valid
       next state from an AOI21 into an OA21, which inverts the head load,
       and the taps took their polarity from the routed gate.
     - high
     - The taps and their polarity are found once, on the synthesized
       netlist at the floorplan, and listed for the ECO scripts.
     - sign-off gate simulation, equiv and rtl checks of the revision
   * - E-6 reset taken from the reset pin
     - ECO B rebuilt each domain's reset from the pin and the synchronizer,
       so the crossing check saw the pin reach the ring output register's
       data through logic.
     - medium
     - The ECO takes each domain's reset from the gate behind its
       synchronizer that every register of the domain reads.
     - sign-off crossing check of the revision
   * - E-7 cap writes did not flip the configuration toggle
     - A write of ``REQUEST_CAP`` left the toggle, so the core never loaded a
       new cap. Found as a differing next state of ``config_toggle``.
     - high
     - The ECO adds the cap write to the toggle's flip.
     - sign-off equiv and rtl checks, ``+test=cap`` on gates
   * - E-8 cap compare widened after inversion
     - The ECO cells inverted the flops' outputs inside a widening cast, which
       set the new high bits too, and the compare with the cap gave the wrong
       answer in 794 of 3,000 random states of the cells.
     - high
     - The outputs are inverted at their own width, then widened.
     - sign-off equiv and rtl checks of the revision
   * - V-1 pair lost at two workload seeds
     - At ``RUN_LENGTH`` 22 with five staging registers, the workload lost
       one pair in the steady state at seeds 76 and 139 of 400 (0.999759).
       Staging held lines of one and two rays when a burst of returned lines
       held the line buffer's port for writes, and the pair register waited
       for a line that was already in the line buffer.
     - high
     - Six staging registers per line quarter, with ``RUN_LENGTH`` lowered
       to 19 to keep the starting utilization of the locked outline. Credit
       pacing, lower caps and loading ahead into staging were tried and lost
       as many pairs or more.
     - ``make check-rate`` (seeds 1 to 400, both revisions), rate attempts
       record
   * - V-2 no proof after the clock tree
     - The equivalence check ended INCONCLUSIVE on the base's final netlist
       and after each ECO, pairing none of 10,586 registers, so neither ECO
       had a proof against its own patched RTL. The tree builder's 689
       copies of clock gates had no partner in the RTL.
     - high
     - Each netlist with copies is proved in two jobs: with every copy
       joined to its original against the RTL, and as built against the
       joined netlist with the first clock edges unseen.
     - ``make equiv-final``, ``make equiv-eco_a``, ``make equiv-eco_b``,
       equivalence record
   * - V-3 simulators disagree on the test-mode resets
     - The simulator failed ``+test=ring_reset`` at cycle 2,199 and accepted
       one ray more in ``+test=core_reset`` than Verilator. Verilator did not
       update the design's continuous logic after the bench's class wrote
       ``rst_n``, ``ring_rst_n`` or ``test_mode``, so with ``test_mode`` high
       the reset bypass followed the pin one edge late there.
     - medium
     - The bench drives the three pins from module processes, and its
       test-mode expectation follows the pin.
     - ``make check-simulators`` (every run in both simulators)
   * - V-4 pairs lost beyond the 400 seeds
     - Six registers at ``RUN_LENGTH`` 19 lost pairs at 4 of the seeds 2,001
       to 22,000 (2,787, 10,806, 15,365 and 16,966). At seed 2,787 staging was
       full of one-ray lines when lines 40 to 47 arrived on 8 of 9 cycles, and
       line 40 waited in the line buffer until cycle 2,160. A directed case
       whose every generation averages exactly four rays a line, with ten
       one-ray lines ahead of a late line, loses 9 pairs with five registers,
       7 with six and 5 with eight.
     - high
     - None in this freeze. It needs a second way into staging while writes
       hold the port, which costs a multiplexer input on every staging flop
       and does not fit the locked outline, or a burst rule that the L1's
       owners agree to. Listed as ``rate_bursts``.
     - ``+test=rate_miss`` at the four seeds, the directed burst run
   * - V-5 port bound overstated
     - The plan's table claimed that six registers cover a burst of four
       lines of one ray, but the directed case loses a pair in a burst of two
       and of three lines. A burst can begin with a register free but claimed
       by a read in flight, and after it every one-ray line needs a read.
     - medium
     - The bound in plan section 3.6 is restated without the table, with the
       directed case.
     - the directed burst run
   * - V-6 reset value of ``RUN_LEN`` documented as 22
     - The interface and the integration notes gave ``RUN_LENGTH`` 22, which
       is ``RUN_LEN``'s reset value, while the RTL resets it to 19. The bench
       only checked the range 16 to 48, so nothing failed.
     - medium
     - Both documents give 19, and the bench compares the reset value with
       the documented default.
     - ``+test=ring``
   * - V-7 figures of the old design in the documents
     - The plan's unit table, outline table, clock gate and chain tables and
       several documents still gave five staging registers, ``RUN_LENGTH``
       22 and the figures of run R11.
     - low
     - The documents give the figures of the rebuilt layout.
     - document reading against run R12
   * - V-8 model scan blind at 400 seeds
     - The model's rate scan lost no pair at 400 seeds on the design before
       the change, against 2 on the RTL, and passed whenever the chosen
       design lost none, so it also passed on the old design.
     - low
     - The scan runs 3,000 seeds, where the old design loses 4 pairs, and
       fails unless the old design loses some and the chosen one none.
     - ``make model-rate``
   * - V-9 run length choice unsupported
     - The plan said that ``RUN_LENGTH`` 19 gives the layout nearest 48,000,
       but 18 was only placed, and scaled from its placement it would be
       about as near.
     - low
     - The rule is stated as the largest value within the starting
       utilization of the outline.
     - plan section 5.4, placement trials of the rate attempts record
   * - MR-1 the incremental route of a metal change moves wires on held layers
     - Routed like the placed ECOs (incremental global route, wires of the
       touched nets destroyed, detailed route), ECO B's change would also
       reroute untouched neighbours and clock trunks on M4 to M7, failing the
       frozen layer comparison and shifting leaf arrivals while hold at FF has
       about 2 ps.
     - high
     - Only the changed nets are routed, in a scratch session from the DEF in
       which every other net is held as special wiring, on layers named
       before routing (M1 to M4), and their wiring is spliced into the base's
       DEF. The splice fails if a held net differs. The rerouted nets' old
       wiring reaches M7, so V7 to M9 are the held layers.
     - the metal revision's frozen check (``base_layers``, ``clock_tree``,
       layers V7, M8, V8, M9); ``make check-clock-wiring`` (all 1,017 clock
       nets as in the base); hold at FF of the metal revision's sign-off run
   * - MR-2 a spare flop with its clock tied off cannot be in a scan chain
     - The scan stitch stops on a flop with no clock, and joining its clock
       in metal adds a sink to the frozen clock tree and changes a chain.
     - high
     - Every spare flop is clocked and stitched into a chain of its own
       domain in the base: 14 ring spares in the ring's chain, 22 core spares
       in the core chains.
     - ``make check-scan`` on the base and on the metal revision (24 chains);
       the metal revision's frozen ``clock_tree``
   * - MR-3 free-running spare flops would spend the cell power room
     - About 125 free-running spare flops at 1.2 uW each would take most of
       the room under the 13.392 mW goal.
     - high
     - The spare flops are capped by need at 36. The core spares were first
       kept behind spare gates with the enable tied low, but behind a shut
       gate a flop has no clock for the timer in either mode, which left the
       scan input after it untimed (sign-off's ``constrained`` check failed
       in both modes) and sign-off's equivalence undecided on four of them.
       They are therefore hung on the nearest clock leaf after the tree is
       built, and their gates stay in the pool with tied inputs; the 36
       flops cost about 0.03 mW.
     - cell power of the base, the ECO revision and the metal revision at
       their sign-off runs (goal of 13.392 mW)
   * - MR-4 ECO B's open-count compare may miss setup on unsized spares
     - The open-request sum and compare read about -47 ps at SS in the placed
       ECO before sizing, and spares can be neither sized nor placed at the
       mean of their pins.
     - medium
     - The pool's types follow ECO B's repaired cells mapped onto the spare
       types, the requester's clusters stand on the way from the open count
       to the ready flop, and the compare's cells keep to them. In the first
       trials, with the compare spread over clusters 70 um apart, the cap
       path read -866 and -393 ps; with the compare kept together it reads
       about +240 ps routed.
     - the cap path at SS before and after routing in the metal revision's
       report (``metal_cap_path_placed.rpt``, ``metal_cap_path_routed.rpt``)
   * - MR-5 a 2% pool overruns the placed cell goal
     - About 950 spares and their ties exceed the room under the 48,241-cell
       goal in both configurations.
     - medium
     - The goal stays at 48,241; the pool holds 506 cells. The first trial
       with the pool read 48,572 cells in the base, since the pool's four
       gates in the tree reshaped it and the line inputs took 700 more hold
       cells. The spare flops now join the built tree, and the hold repair
       takes RVT delay cells too, which brought the base to about 47,200.
     - the placed cell goal of the base, the ECO revision and the metal
       revision in their sign-off runs
   * - GR-1 faster synthesis breaks the 46% starting utilization
     - The patched RTL starts near 46.35% of the fixed core, and the
       floorplan check holds the start to 46 +- 0.5%. Synthesis timed at
       1.0 ns, or a look-ahead compare in the merge loop (about 190 um2),
       would leave the band.
     - high
     - The grade's RTL is synthesized with the 900 MHz constraints, and the
       speed comes from placement, sizing, Vt and the repairs. No RTL patch
       was needed, so ``RUN_LENGTH`` stays at 19.
     - the floorplan check of the grade (46.34% after the scan swap)
   * - GR-2 scaled port budgets would relax the stated outside delays
     - Cutting the pair output's outside delay with the period would let the
       block sign off with less outside time than the chip's path takes.
     - medium
     - The grade's constraints keep the outside delays of 445, 500, 445 and
       555 ps and 4 ns absolute, against the mean clock arrival, and the
       inside budgets become 522, 467 and 412 ps (specification of the
       grade, section 16.1). The port classes close without a registered
       ``pair_ready``.
     - sign-off port budgets of the grade; the worst path of each port
       class in the grade's record
   * - GR-3 the merge loop's gap sized from sign-off, not the flow
     - The flow reads worse than sign-off, and placement worse again, so an
       RTL decision taken after a stopped route comes late.
     - medium
     - A placed trial of the grade's synthesis came first (G1). The flow read
       the merge loop at +106.1 ps at placement with ideal clocks, which
       decided on placement, sizing and Vt alone, before any tree or route.
     - the placed trial's path classes in the grade's record
   * - GR-4 decap in every free site leaves the routed repair no room
     - With decap in every free site the routed repair's cells find no legal
       site, and the stage fails or hold ends below +1.9 ps.
     - medium
     - Decap takes at most half of each row's free sites and keeps four
       sites free beside every cell. Trial G2 showed that this alone is not
       enough, since the repair's legalizer could not close a one-site gap
       beside a fixed decap cell and undid its round, which left hold at FF
       at -3.2 ps. The decap is therefore lifted for the routed repair and
       put back wherever its sites are still free, so every decap cell
       stands where the router saw it.
     - the routed repair's cell count, the decap given up and the hold at
       FF of trial G2 and of the grade's sign-off run; its DRC and LVS with
       decap in
   * - GR-5 the ring crossing tests run at a single phase at 1.0 ns
     - At a 10 ns ring and a 1.0 ns core clock every ring edge lands 199.6 ps
       before a core edge, so the crossing and ring reset tests cover one
       phase.
     - medium
     - The grade's bench runs the ring at 10.001 ns, so the phase walks by
       1 ps each ring cycle. The locked 900 MHz bench is unchanged.
     - ``make check-ring-phase`` (all 1,000 phases reached, no gap over
       1 ps; one phase at 10.0 ns, where the check fails)
   * - TP-1 the register files' IR power is half of the requirements' rate
     - The requirements' 4 mW for a 256-bit access of the 64x256 and 2 mW for
       a 64-bit read and write of the 128x64 both come to 15.6 uW a bit at
       900 MHz, against 7.8 uW for the planned 1.11 mW of a 64x64 register
       file at 1 GHz. At 2.22 mW a register file the line buffer draws
       35.5 mW and the SRAM load for IR is about 60 mW against 42 mW, which
       scales the grade's 2.89% to about 3.8% in a die 11% smaller.
     - high
     - Each 64x64 register file is taken at 2.22 mW in the derivative's
       sign-off configuration. The straps and feed points over the end
       quarters are designed for about 9 mW a quarter, and static IR is run
       on the placed trial before the outline and grid freeze.
     - static IR per rail on the placed trial and in the derivative's
       sign-off run, neither of which has been run yet
   * - TP-2 dropping the credit pacing changes the L1's interface
     - After a core reset the derivative could send a credit every cycle, and
       an L1 built to the released bound of unused credits, with a counter
       just wide enough for it, wraps and stops returning lines, which
       deadlocks the block once the match queue fills.
     - medium
     - The credit rules stay as the interface description gives them, with
       its bound on unused credits at the L1. The derivative's patch leaves
       the credit logic as it is.
     - the testbench's L1 model, which fails a run on more unused credits
       than the bound, in the reset tests and the rate runs of the
       derivative's RTL
   * - TP-3 a new line's first read can meet its own write
     - Line n is captured at cycle t and written at t+1. If its slot were
       readable from capture, a staging fill could read it at t+1, in the
       write cycle, and the register file's read data would be undefined.
       The grade's rule that writes win over reads hid this case.
     - medium
     - A slot is readable only from the cycle after its write. The
       derivative has no bypass, so no staging fill takes place in the
       capture or write cycle. The RTL asserts that no read and write address
       one slot in one cycle.
     - the throughput model's read rule (run S1); the two-port pairing
       model and its variant that reads in the write cycle; the line
       collision testbench (``make check-line-collision-rtl``, 45 cases with
       line n 0 to 4 cycles before the last pair of line n-1) on the
       derivative's RTL with the project's register file model
   * - TP-4 the staging depth is sized at one run length only
     - From six staging registers to fewer frees thousands of cells, which
       return as run former depth, so a result at ``RUN_LENGTH`` 19 says
       nothing at the new default, and the ring can program any run length
       from 16 to 48.
     - medium
     - The depth is sized at the smallest and largest run length that the
       ring can program, and again at the final default.
     - runs S1 at 16 and 48 and S2 at the default of 30 (three registers
       without a bypass, no lost pair at seeds 1 to 22,000), and the
       testbench's rate scan and listed rate cases on the derivative's RTL
   * - TP-5 the inherited hold margin is smaller than the gap it covers
     - The grade's routed repair holds 5 ps more at the line buffers' write
       data, where sign-off read up to 6.2 ps less hold, so a pin repaired to
       the flow's target can still read -1.2 ps at sign-off. The derivative
       has more register file inputs on a new pin geometry.
     - medium
     - At least 7 ps of routed hold margin at every register file input,
       until the derivative's own comparison of the flow's and sign-off's
       hold at FF on its first routed layout replaces it.
     - the comparison in the derivative's layout record and hold at FF in
       its sign-off run, neither of which has been run yet
