.. ============================================================================
.. power_baseline.rst : power, gating and hold cells of run R12
.. ============================================================================

=========================================
Power and hold cell baseline of run R12
=========================================

Release 1.1 is run R12 (commit cbaa808), signed off in a fresh clone with an
empty build folder. This record measures it before any change for release
1.2. Every figure below was read from that build: the sign-off command's
report and power tables of the base (``build/signoff/node_fetcher``), its
workload activity, and the flow's databases and stage reports. The scripts
that read them were scratch scripts and are not part of the project.

1 Power by group
================

The sign-off command computes power at the typical corner on the workload
run ``test=workload`` of the final netlist, with extracted parasitics. Its
figures for R12 are given in the following table.

======================= ========= ============================================
Figure                  mW        Content
======================= ========= ============================================
``power_mw``            88.641    everything
``macro_power_mw``      73.761    13 SRAMs: 35.761 from their Liberty, and the
                                  fixed 38.0 of ``[power.macro_mw]``
``clock_power_mw``      4.357     tree buffers, clock gates and their copies
``sequential_power_mw`` 6.145     scan flops
``combinational_power`` 4.379     logic, repair buffers and hold delay cells
``leakage_power_mw``    1.788     all instances, 1.676 of it in the SRAMs
======================= ========= ============================================

The cell power of the stepping targets is ``power_mw - macro_power_mw``,
which is 14.880 mW for R12. The SRAMs' fixed 38 mW is only a part of the
macro figure: their Liberty adds 35.8 mW of internal power, so the cells take
14.9 mW and not the 50.6 mW that the sum of internal, switching and leakage
power (50.641 mW) suggests. The target of at least 10% below R12 is therefore
13.392 mW or less.

2 Power by unit
===============

The instance table ``power/instances.tsv`` was summed by the unit in each
instance name. Synthesis flattens the design, so about 20,000 logic cells
carry no unit name. Cells that the flow inserted are counted by kind. The
following table gives every group above 0.1 mW.

============================== ======= ======= ===========================
Group                          Cells   mW      Main content
============================== ======= ======= ===========================
clock tree buffers             286     3.216   125 leaf buffers (2.513)
logic without a unit name      20,351  2.463   flattened logic
line lanes (four)              8,224   2.101   capture, staging, pair flops
merge unit                     4,630   1.330   682 ungated flops (0.853)
repair and port buffers        4,098   1.241   setup repair buffers
run former                     5,033   1.127   collect and drain flops
clock gate copies              768     1.021   copies beside the registers
bank controllers (eight)       568     0.642   pointers, length queues
hold delay cells               2,912   0.568   mostly on ``line_data``
pairing unit                   338     0.298
intake                         144     0.218   ungated skid registers
match queue                    214     0.171
generation queue               138     0.156
node requester                 139     0.152
event counters                 99      0.117
============================== ======= ======= ===========================

By cell kind, the 17,523 ``SDFHx1`` flops take 5.56 mW, almost all of it
internal power at their clock pins, and the 429 larger scan flops
(``SDFHx2`` to ``SDFHx4``) another 0.52 mW. The 9,040 inverters at the flops'
``QN`` outputs take 1.62 mW, most of it switching.

3 Clock gating on the workload
==============================

The fraction of cycles that a gate is open is the toggle rate of its gated
clock over that of ``clk``, from the workload's activity. The following
table gives it for each group of gates, with their copies.

================================ ====== ======= =========
Gate group                       Gates  Flops   Open
================================ ====== ======= =========
line lane staging registers      384    6,144   3.4%
merge prefetch entries           156    2,208   2.6%
run former collect entries       153    1,216   23.7%
run former drain buffers         23     3,741   0.0%
line capture registers           52     1,024   20.6%
line lane pair registers         60     1,024   20.6%
pairing prefetch                 12     195     27.9%
pair register, ray part          4      64      83.8%
requester output                 2      24      39.6%
snapshot registers               15     208     0.2%
================================ ====== ======= =========

2,336 flops have no gate and take a clock edge in every cycle. The
following table lists the largest ungated groups with the rate at which
their bits change, also from the workload's activity.

=========================================== ===== ====================
Register group                              Flops Bit changes a cycle
=========================================== ===== ====================
merge heads (``head_ray``)                  512   0.018
match queue line flags                      128   0.001
generation queue masks and totals           128   0.000
intake skid registers                       128   0.155 and 0.000
merge issue and spare rays                  128   0.109
bank length queues (eight)                  160   0.000
merge prefetch pointers and counts          112   0.026 to 0.085
event counters                              96    0.006 to 0.026
=========================================== ===== ====================

The merge heads are the widest group that is clocked in every cycle and
loads on few. Gating them needs an RTL change in the merge loop (section 7).

4 Cells by stage
================

The following table gives the cells that each stage added, from the
databases of R12 (taps and fillers are not counted).

========================= ======== ===========================================
Stage                     Cells    Added
========================= ======== ===========================================
synthesis                 41,030
scan swap                 41,031   one tie cell; flops replaced, not added
global placement          44,215   3,184 repair buffers and resized logic
scan stitch, detail place 44,348   chain inverters and repair
clock tree                47,636   268 tree buffers, 768 gate copies, 18 SRAM
                                   clock cells, 59 port buffers, 2,324 hold
                                   delay cells, setup repair -326
global route              48,239   585 hold delay cells, repair
detailed route            48,242   3 hold delay cells
========================= ======== ===========================================

5 Hold delay cells
==================

Hold repair names every cell it adds ``hold<N>``. R12 has 2,912 of them:
2,882 delay cells (1,403 ``HB3``, 893 ``HB4``, 518 ``HB2``, 68 ``HB1``) and
30 buffers. The following table gives where they stand.

=================================== ===== ===================================
Path                                Cells Clock branch of the endpoint
=================================== ===== ===================================
``line_data`` to line lanes 0 and 1 1,547 copies of the capture gates
``line_data`` to line lanes 2 and 3 1,035 copies of the capture gates
``ray_data`` and intake logic       323   ungated leaves
scan inputs and other registers     7     copies of other gates
=================================== ===== ===================================

The ``line_data`` ports carry a minimum input delay of 0 ps counted from the
registers' mean clock arrival. At FF a capture register's clock arrives
about 25 ps after the mean (behind a copy of its gate at a leaf of the
tree), and the path from the pin to its D input is about 1 ps. With 8 ps of
hold uncertainty and 6 ps of hold time, each bit needs about 38 ps of delay,
which the repair builds from two or three delay cells. Lanes 0 and 1 at the
west end, farthest from the clock pin, take about half as many again.

6 Worst paths at sign-off
=========================

The following table gives the worst setup and hold path of each mode at the
slow and fast corners, from the sign-off command's timing reports.

===== ====== ====== ======== ============================================== =====================
Mode  Corner Check  Slack    Path                                           Class
===== ====== ====== ======== ============================================== =====================
func  SS     setup  +74.5    ``head_ray[129]`` to ``issue_ray[35]``         merge loop
func  SS     hold   +16.3    drain ``rays[156]`` to ``g_entry[5]`` scan in  shift path in capture
func  FF     setup  +299.1   ``pair_ready`` to a pair gate copy's enable    input to clock gate
func  FF     hold   +1.9     ``pair_ready`` to ``pair_armed_empty``         input, 0 ps minimum
shift SS     setup  +857.4   ring ``run_length[3]`` to ``cfg_run_length``   ring to core, held
shift FF     hold   +1.9     ``pair_ready`` to ``pair_armed_empty``         input, 0 ps minimum
===== ====== ====== ======== ============================================== =====================

7 Causes, largest first
=======================

The measurements point at the following causes.

1. The clock tree takes 4.24 mW in buffers and gate copies. Its 125 leaf
   buffers switch in every cycle and drive the 768 copies of the 93 gates,
   which were made so that copy paths share more of the tree. Most gated
   groups are open 3% of the time or less, so the wire and buffers ahead of
   the copies cost far more than a tree behind each gate would.
2. The 2,912 hold delay cells (0.57 mW and about 260 um2) come from the
   ``line_data`` minimum delay against late capture clocks.
3. 429 scan flops were sized up by repair, at 0.52 mW together.
4. The 2,336 ungated flops take 2.80 mW. The merge heads (512 flops) are the
   largest group, and the RTL is the cause there. Gating them would need a
   new RTL freeze, a change to the merge loop that ECO A also changes, and a
   rebase of both ECO patches. This stepping leaves them as they are.
