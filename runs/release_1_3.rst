Release 1.3 runs
================

Release 1.3 gates the clocks of the top's idle wide registers (Design
review, Release 1.3 plan review; Implementation plan, Clock gating at the
top). The partition is release 1.2's, and the top is built from synthesis
of the new RTL on release 1.2's floorplan. T17 is the first trial of the
whole top; the release run has not been made.

=====  =======================================================  ==========================================
run    what                                                     result
=====  =======================================================  ==========================================
T17    the top from synthesis of commit fb7840e with the flow   SIGNOFF FAIL: 28 checks pass; slack (setup -0.417 ns), levels
       of commit 01f31ed, on a copy of R4's partition
       (byte-identical to its digests), 8 threads
=====  =======================================================  ==========================================

Function
--------

The reference port traces were written from the folded 1.2 RTL (commit
83efe14) with the locked bench before any enable went in. The enables
(commit 218ee16) and then the gates (commit fb7840e) each passed ``make
check-port-trace`` in all eight runs: every port equal at every rising
``core_clk`` and ``cfg_clk`` edge, outputs from the second edge after the
resets (10.713 ns). The check failed in all eight runs on the planted D4
enable fault (``tests/cases/port_trace_d4_enable.patch``). A planted fault
on the E2 enable changed no port in any run (Design review, Release 1.3
plan review).

``signoff run --only lock,design,bench,coverage,mutants`` on commit fb7840e
passed: the bench's eight runs (73 s in all, over the 40 s guide), coverage
and mutants at 27 of 30 and 19 of 20 (the review table answers the
survivors).

Trial T17
---------

T17 built the top in the main checkout's build on 8 threads, with a copy
of R4's partition results, which ``make check-partition`` found equal to
R4's digests (8 of 8 files). Synthesis gives 30,210 cells (1.2: 38,071),
1,780 of them buffers, with 7,703 flops and 132 clock gates.

=====================  ==============================  ==========================================
stage                  setup / hold (ns, slow corner)  notes
=====================  ==============================  ==========================================
placement              +0.071 / \-                     ideal clocks, repair without margin;
                                                       cell area 737,336 um2 (R4: 788,139)
clock tree             -1.080 / -0.049                 ``s_axil_rdata`` from the core counters,
                                                       with ``cfg_clk`` 3.6 ns ahead of the core
                                                       sinks until the post-route balance
global route           -0.826 / \-                     no overflow (17.4% of the resources);
                                                       84 endpoints short, most of them the same
                                                       ``cfg_clk`` paths
ECO after routing      -0.290 / -0.218                 extracted, after balancing and repair
closure round          -0.259 / -0.026                 after its mending round
last sizing            -0.291 (not kept)               the closure's database stands
final repair           -0.345 / +0.049                 extracted after routing again
shift hold             \- / +0.017                     shift mode
=====================  ==============================  ==========================================

The tree builder put the gates' clock pins on the macro tree with the
partitions and SRAMs, built a tree below each gate and inserted 234 delay
buffers to balance every sink, the partitions' flops counted through their
views' insertion. On the placement estimate the ungated flops came to 5.22
to 5.50 ns and the gated ones to 4.99 to 5.65 ns. On the routed, extracted
top the gated flops spread from 4.34 to 5.21 ns, so ``balance_top`` now
delays each early gate and SRAM clock pin into the window (commit 01f31ed,
from which T17's ECO stage ran). It delayed three gates and the four SRAM
clock pins in its first pass and two gates in its second, and the closure
round found the top's sinks at 4.649 to 5.198 ns.

The worst setup paths after the final repair end at the burst table entries
(``u_axi_write.g_table_entry[*].address_q[19:22]``), from the arbiter's
header pointer through the header multiplexer and the 23-bit adder of the
frame base. The table entries are gated, and their flops are clocked
0.42 ns before the pointer's, where in release 1.2 both stood on the
register tree. That path was already 1.2's worst at global routing
(-0.085 ns in R4). The next step is to place the eight table gates late in
the skew window, or to register the frame base sum a cycle earlier, and
to repair the routed database by a scripted ECO.

Sign-off and checks of T17
--------------------------

``signoff run signoff/vre_top.toml --record`` on T17's layout, with the
partition's sign-off folder of R4 (the partition is byte-identical),
passed 28 checks and failed two. ``slack``: setup -0.417 ns in ``func`` at
the slow corner, from ``u_arbiter.grant_q[3]_reg`` to
``u_axi_write.g_table_entry[0].address_q[22]_reg``, 32 of 16,104 endpoints
short by 8.911 ns in all; hold +0.019 ns (``scan``, fast corner), setup at
the typical and fast corners +1.427 and +2.056 ns. ``levels``: the
partition's folder is R4's and predates the RTL files that the design
description lists. Among the passes are ``equiv``, ``gatesim`` (16 items),
``rtl``, ``crossings``, ``clocks``, ``electrical``, ``drc`` (the kit's main
rules, 2012 s), ``lvs`` and ``ir`` (0.519%, 6.23 mV). Power is 196.32 mW
with the partitions (typical corner, workload window, estimate), 39.51 mW
of it the top's own (R4: 253.12 and 96.31 mW). The run wrote 18 figures
to ``runs/signoff.csv``.

The project's checks on T17, 1.2's figures from R4 beside them:

==========================================  =============================  =============================
check                                       T17                            R4 (release 1.2)
==========================================  =============================  =============================
``core_clk`` insertion and skew, flat       4.905 ns, 0.581 ns             3.990 ns, 0.601 ns
``cfg_clk`` balanced to ``core_clk``        0.581 ns over both clocks      0.601 ns
``ch_rclkN`` insertion and skew             1.463 to 1.464 ns, 0.217 ns    1.463 to 1.464 ns, 0.217 ns
SRAM and partition clock pins (leaves)      20 items pass, none behind a   (no check)
                                            gate
partition against R4's digests              8 of 8 files equal             (12 of 12 against R2)
DR-24 check                                 0 of 138 clear pins live       0 of 138
channels                                    39.84 um each, 37.80 south     39.84 um each
scan shift, 12 chains                       every chain its traced length  every chain
==========================================  =============================  =============================

Flat timing with the partitions' netlists on sign-off's extraction
(``make vre_top-check-flat-timing``) agrees with sign-off: in ``func``,
setup -0.417 ns at the slow corner (TNS -8.908 ns), +1.394 ns at the
typical and +2.028 ns at the fast corner, and hold +0.148, +0.093 and
+0.048 ns. The three ``scan`` sessions had not finished when this record
was written. START's resolution time is +1.875 ns over its 132 endpoints,
none of them a gate enable pin (R4: +2.536 ns). The three ``scan``
sessions passed at the slow corner (setup +23.865 ns, hold +0.148 ns). The
stricter antenna deck on T17's GDS (``make vre_top-check-antenna-strict``)
finds one net over its limit, two gate pins near (1,890, 1,725) um with a
cumulative ratio of 201.2 against 200 on Metal4 to TopMetal2 (8 markers),
where sign-off's own antenna check passes. The partition's unchanged checks
were still running when this record was written.

Power over the whole workload run, from its start to its end after the
directory flush (0 to 394,064 ns, with the 180 us write stall and the two
CRC re-reads of channels 1 and 2 inside it), from the same gate-level
activity (``make vre_top-power-whole-run``): 195.54 mW with the
partitions, 38.74 mW the top's own (R4: 251.46 and 94.66 mW). Sign-off's
workload window (49,733 to 131,652 ns, the streaming phase) gives 196.32
and 39.51 mW.

Power by group, the top's own (``make vre_top-power-groups``; R4 in
brackets): clock tree 25.09 mW (49.74), of which the 132 gates and the two
clock muxes 0.29 mW; registers 12.11 mW (44.28); synthesis logic 0.58 mW
(0.60); repair buffers 1.56 mW (1.52); SRAMs 0.18 mW (0.18). The clock
gating report (``make vre_top-clock-gating``) finds 111 gated registers of
16 bits and more (5,158 bits, 0.06 mW of clock power in the window) and 22
ungated ones (1,763 bits, 15.81 mW), each with its reason from
``scripts/vre_top_ungated.txt``: the arbiter's channel data and headers,
the W slice, the sequencer's START copies and the partition status
inputs. The gates block 99.92% of the clock edges on average, 108 of them
100.00% in the window, the lowest 94.58% (``u_regs.u_read_gate``).

Cells and area
--------------

``make vre_top-cell-classes`` on T17's final database (R4's in brackets):
42,968 placed cells (47,394) and 905,885 um2 of cell area (905,291). The
whole block places 42,968 + 4 x 21,463 = 128,820 cells, under release 1.1's
130,000. The top's cell area is 594 um2 over release 1.2's, against the
release's target of not above it: synthesis logic fell from 235,232 to
191,100 um2 with the hold multiplexers gone, while the clock tree rose
from 75,312 to 109,782 um2 (the 234 ``sg13g2_buf_16`` delay buffers of the
tree builder's balancing and the trees below the gates) and hold cells from
17,231 to 32,391 um2.

=====================  ==============  ==============
class                  T17             R4
=====================  ==============  ==============
logic (synthesis)      20,717          26,155
scan flops             7,695           7,689
other flops            8               10
clock tree             2,462           1,680
setup repair           224             80
electrical repair      6,137           7,017
hold cells             1,989           1,059
port buffers           394             379
antenna diodes         1,511           1,252
tie cells              1,831           1,844
functional ECO logic   0               229
placed cells           42,968          47,394
=====================  ==============  ==============

The clock gates count with the synthesis logic.

Mends before the release run
----------------------------

Four defects of the partition's return handling were driven at the top's
ports with legal input, and three items concern the synchronizers and the
written reasons of the constraints. All of them change the RTL, the flow
or the constraints of both levels, so the partition is no longer release
1.2's and both levels are laid out again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - defect
     - mend (commit)
   * - a channel reset cleared the returns due, so a failure after the reset gave a good chunk up
     - the count is kept, and only a request that the reset withdrew before the PHY took it is taken off (d559a31)
   * - the entry timeout fired at the TIMEOUT-th tick boundary, up to a tick early
     - it fires when the age exceeds TIMEOUT, between TIMEOUT and TIMEOUT + 1 ticks after the issue, on a nine-bit tick count (d559a31)
   * - a re-issue waited in the request port's skid stage and was offered after its entry had ended
     - no skid stage: a request is decided only into an empty output register and offered at the next edge (d559a31)
   * - a held copy of one restore passed as the same chunk of the next restore
     - the drain after a core reset runs at every START too, on the new partition input ``cmd_start``, and the PHY rule bounds any copy to 256 ticks (d559a31)
   * - synchronizer second stages became scan flops, and the cfg clear synchronizer had no wrapper
     - stages named after their wrapper in synthesis and picked out by it, and ``vre_clear_sync`` (264e6db to 469cf64)
   * - four core reset synchronizers merged into one
     - ``keep`` on the synchronizer flops (b73cb7f)
   * - the boundary FIFO reason misstated the write order
     - reason corrected (c71bff1)

The new bench run ``+test=returns`` drives the four return cases at the
ports. On the RTL before the mends it failed in each of them, and on the
mended RTL it passes (``signoff run --only design,bench`` on both levels):

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - case
     - before the mends
     - after
   * - returns due across a channel reset
     - 17 mismatches, CH1_BAD and CH2_BAD 1, two chunks never written, image torn
     - passes, each chunk taken three times
   * - timeout window, TIMEOUT 3
     - 20 re-issues at 1,770 to 2,868 cycles, under the 3,072 minimum
     - 20 at 3,177 to 4,301 cycles
   * - timeout window, TIMEOUT 1
     - CHn_BAD 6, STRAYS 23, RETRIES 30 a channel
     - 24 at 1,792 to 2,507 cycles
   * - re-issue after the end
     - 18 mismatches (a request offered 12,234 ns after its chunk was written)
     - passes
   * - restore boundary
     - vault A's copy written as vault B's chunk 0, CH0_STRAYS 1, image torn
     - held copy dropped in the drain, B's own copy taken 18.3 us later, image merged

The upper bound of the timeout window allows for the time that a
re-issue waits behind another request on a port held not ready, so a
timer late by less than one such wait would pass. A request that a reset
withdraws before the PHY takes it is not driven by the run. The flash
model fails any copy that it begins more than 256 ticks after taking the
read, which was seen failing once with the bound cut to 2 ticks.

The bench's older timeout check allowed a re-issue from TIMEOUT - 1 ticks
and now requires TIMEOUT ticks at least. The restore in scan mode now
waits three ticks after its channel resets, since a START within two ticks
of a return waits for the drain.

The port trace references were written again, from release 1.2's RTL
(commit fcec1b4) with the partition's mends and the top's ``cmd_start``
wiring applied (``tests/trace/release_1_2_mends.patch``, ``make
port-traces``), for all nine runs of the bench of commit 9154c42. The
current RTL, with its clock gates, the clear synchronizer's wrapper and the
precomputed burst address, matches them in every run (``make
check-port-trace``). Its gate record saw each of the 724 gate enables high
and low (136 of the top's own, 147 in each partition), after the corners
run gained a case with six images in flight: before it, entry 5 of the
image tracker was never used and its two gates never opened. The record
fails on a copy of the RTL with the tracker's first mask gate held open,
which changes no port. ``signoff run --only lock,design,bench,coverage``
on commit 5ed6f5e passed (bench 17 of 17, runs 124 s in all, coverage 3 of
3).

Synthesis of the mended RTL (both levels from commit 904393f, in P13 and T18):

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
partition synchronizer stages kept     32              60 (all)
partition scan flops                   3,826           3,888
top synchronizer stages kept           8               18 (all)
top scan flops                         7,695           7,787
top cells at synthesis                 30,210          30,745
top flops / clock gates                7,703 / 132     7,805 / 136
=====================================  ==============  ==============

The partition's scan flops change with the mends (an offered bit and a
ninth time bit in each of the 49 entries, less the request port's skid
stage) and the 28 synchronizer second stages now kept off the chains, and
the top's with the 96 head address flops and the stages kept. The four core
reset synchronizers each clear their region (1,481, 210,
66 and 262 flops), where one drove all 2,019 before. The burst address of
each channel's head chunk is now registered when the head changes (96
flops and four gates), so that the grant selects a stored sum and the
adder is off the path into the burst table that failed T17's setup.

Trial P13, the mended partition
-------------------------------

P13 built the partition from synthesis of commit 904393f (the same
partition sources and flow as 9154c42) on 8 threads in a build of its own,
beside the CI dry run and the function checks. It ran 1 h 52 min to its
views, slower than R4's 49 min, on a machine shared with four other jobs.
The flow's figures at the slow corner:

=====================  ==============================  ==========================================
stage                  setup / hold (ns)               notes
=====================  ==============================  ==========================================
placement              +0.070 / \-                     after repair; -0.176 ns before it
clock tree             +0.418 / +0.080                 after the tree's repair
global route           no overflow                     setup repaired to 0 TNS
ECO after routing      +0.244 / +0.005                 extracted, before the hold strip
hold strip             +0.338 / +0.056                 117 hold cells stripped, 436 kept
=====================  ==============================  ==========================================

The final database places 22,119 cells (R4: 21,463), 3,948 of them
sequential and 147 clock gates, in 454,562 um2 of standard cells (R4:
444,702). ``signoff run signoff/vre_channel.toml --record`` on P13 passed
every check that it reached before it was stopped, among them ``slack``
(36 items; setup +0.262 ns at the slow corner, hold +0.055 ns at the fast
corner in both modes), ``equiv``, ``lvs``, ``electrical``, ``bench``,
``coverage`` and ``power``, and failed ``clocks``: one register clock pin,
``u_chunk_out.fifo_data_q[3][33]_reg/CLK``, at 156.21 ps of slew at the
typical corner against 150 ps. That flop hung on a level-6 trunk net
(``clknet_6_56_0_core_clk_regs``) beside the five leaf buffers that the net
drives, with the trunk's long wire to itself. On P13's tree 27 flops sat on
trunk nets. ``clock_balance::leaf_strays`` (commit b2b7d98) moves each of
them to the nearest leaf on its net with room under the fanout limit of 8,
right after the SRAM clock pins are hung, and P14 rebuilds the partition
from its clock tree with it. The run was stopped after ``power`` to free
its threads for P14; ``drc``, ``gatesim``, ``mutants`` and ``ir`` did not
run on P13.

Trial T18, the mended top
-------------------------

T18 builds the top from synthesis of commit 904393f (flow inputs equal to
9154c42) on P13's partition views, on 8 threads. Synthesis gives 30,745
cells, 1,816 of them buffers, with 18 synchronizer stages kept plain. The
figures so far, at the slow corner:

=====================  ==============================  ==========================================
stage                  setup / hold (ns)               notes
=====================  ==============================  ==========================================
placement              +0.085 / \-                     -0.372 ns before repair
clock tree             -1.125 / +0.080                 225 delay buffers (T17: 234), 2,101 hold
                                                       buffers; ``cfg_clk`` ahead of the core
                                                       sinks until the post-route balance, as
                                                       in T17
global route           -0.677 / \-                     no overflow (17.09% of the resources);
                                                       16 endpoints short after repair, the
                                                       worst ``s_axil_rdata`` from the core
=====================  ==============================  ==========================================

On T18's global route (OpenSTA on ``5_1_grt.odb`` with the flow's
constraints and the global-route estimate), the burst table entries that
failed T17's sign-off now have +0.28 ns (``u_axi_write.g_table_entry[6]
.address_q[22]``), and the new head address registers of the arbiter
+0.13 ns (``u_arbiter.g_channel[3].address_q[22]``), both gated. In T17
that path was already 1.2's worst at global routing. T18 was stopped in
detailed routing, since it could not reach its GDS and sign-off in this
session and stands on P13's views, which P14 replaces; its threads went
to P14.

Function on the mended RTL
--------------------------

``signoff run --only design,bench,coverage,mutants`` on both levels (the
partition at commit 07ed92a, the top at 21008a5, whose RTL is the same)
passed: the top's bench 17 of 17 (runs 202 s in all on a loaded machine),
coverage, and mutants 28 of 30 and 18 of 20; the partition's bench 14 of
14 (158 s), coverage, and mutants 26 of 30 and 16 of 20. Before the
withdrawn and taken request cases the partition's draw caught 23 and then
25 of 30, under the bar of 26: the PHY's take into the table and the
offered bit of entries 38 and 44 survived.

The survivors of this draw, with what would catch each:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - answer
   * - partition 23
     - entry 21's control gate enable held open
     - the entry's flops then load their own next state in every cycle,
       which holds their value but for the overflow mark of a free entry,
       cleared at its allocation; no port sees it (a power-saving enable)
   * - partition 27
     - the report's good flag stuck at 0 in the timeout branch
     - that branch loads 0 already, so the change is equivalent
   * - partition 96
     - entry 42's withdrawal decrement taken only when no return is due
     - a request withdrawn at entry 42; the bench withdraws at entries 0, 38
       and 44 only (open)
   * - partition 97
     - bit 1 of entry 20's decremented count stuck at 0
     - shows only when three returns are due at a withdrawal, which no
       run reaches (open)
   * - partition 98
     - entry 5's returns-due count without its reset
     - the count is set at allocation before it is read, so no output can
       see its start value
   * - partition 1, 4, 107
     - as in earlier draws
     - Design review, Mutation survivors
   * - top 19
     - ``u_ch1.request_hold_q`` stuck at 0
     - channel 1's first requests are never held for full staging or a
       busy elastic buffer; not yet traced to a test (open)
   * - top 30
     - channel 1's entry 12 withdraws at every channel reset
     - a channel 1 reset while entry 12's request has been taken and its
       copy is due (open)
   * - top 96, 101
     - channel 1's entry 20 counts an issue even beside a match; entry 28's
       offered bit never cleared by a take
     - a re-issue decided in the cycle of a header match at entry 20, and a
       taken request at entry 28 followed by a channel reset (open)

Trial P14, the partition with its trunk flops on leaves
-------------------------------------------------------

P14 rebuilt P13's partition from its clock tree with commit b2b7d98's
rule, in a copy of P13's build on 8 threads. ``leaf_strays`` moved 27 flops
from trunk nets to leaves and left none. The flow's figures at the slow
corner:

=====================  ==============================  ==========================================
stage                  setup / hold (ns)               notes
=====================  ==============================  ==========================================
clock tree             +0.413 / +0.080                 after the tree's repair (P13: +0.418)
ECO after routing      -0.298 / -0.004 before,         33 buffers and 10 drivers sized up on 47
                       +0.265 / +0.056 after           nets near their limits
hold strip             +0.265 / +0.056                 141 hold cells stripped, 431 kept
shift hold             \- / +0.057                     shift mode, setup +23.519 ns
=====================  ==============================  ==========================================

The final database places 22,097 cells in 454,439 um2 of standard cells
(P13: 22,119 and 454,562; R4: 21,463 and 444,702). Its sign-off run
(``signoff run signoff/vre_channel.toml --record``) started at 20:17. By
20:35, when this record was written, 21 checks had passed and none had
failed: ``clocks`` (13 items, the check that P13 failed), ``slack`` (36
items; setup +0.241 ns at the slow corner, hold +0.057 ns at the fast
corner in both modes), ``equiv``, ``lvs``, ``electrical``, ``routing``,
``macros``, ``bench``, ``coverage``, ``constrained``, ``sdc``,
``exceptions``, ``antenna``, ``crossings``, ``grid``, ``parasitics``,
``corners``, ``structure``, ``placement``, ``size`` and ``design``.
``drc``, ``gatesim``, ``mutants``, ``power``, ``ir``, ``levels`` and the
record were still running, so P14 is not signed off here. By 20:44
``power`` (4 items), ``ir`` (2) and ``rtl`` (6) had passed and ``gatesim``
had failed 2 of 20 items: the ``resets`` run, from the second of its
random starts, on both the synthesized and the final netlist, reads
IMAGES_WRITTEN as 0x57fa just after the power-on reset where 0 is
expected (``MISMATCH IMAGES_WRITTEN after reset reads 000057fa``). The
register is the top's directory counter, simulated as RTL in the
partition's gate-level runs. The same run of the RTL bench of that commit
failed in the same way. The cause, reasoned and then borne out by its mend:
the counter's clock is gated, so its ``negedge rst_n`` process runs only on
an edge of the directory's reset or on a gated clock edge, and a reset
synchronizer whose random start is already 0 gives no edge when the pin
falls. The counter kept its start value in simulation, where the reset pin
holds it in silicon. With its gate also enabled in reset (Mends after P14)
the run passes. P14's layout is unchanged by that mend, and its sign-off
with the mended top RTL is in Sign-off of the main line. OpenSTA on its
sign-off netlist and typical extraction puts the flop that failed P13's
check at 24.6 ps of clock slew, now on a leaf, and the slowest register
clock pin at 48.1 ps.

Mends after P14
---------------

Commits 2b30fc2 and bae3a4f enable each clock gate of the top that clocks
registers with an asynchronous reset while that reset is asserted: the
directory's window data and four image counters, ``images_torn``, the
tracker's entry masks, the AW slice entries, the AXI error count and
record, the sequencer's 16 channel counters, the partition configuration
copies and the AXI4-Lite read data (Implementation plan, Clock gating at
the top). Only top RTL changes; the partition's sources, and so P14's
layout, are those of b2b7d98. Checks on bae3a4f, on the machine beside the
runs below:

- the ``resets`` run from random start seed 2, which failed before, and
  seeds 1 and 3 to 6 pass on the RTL bench;
- all nine bench runs from random starts 11 to 16 (54 runs) pass on the
  RTL bench;
- ``make check-port-trace``: every run matches its reference, and all 724
  gate enables are seen high and low. ``make test-port-trace`` fails on
  both bad inputs, after the tied mask gate's patch was brought in line
  with the gate's new enable (86f3855);
- ``signoff run signoff/vre_top.toml --only lock,design,bench,coverage,mutants``:
  bench 17 of 17 (runs 166 s in all), coverage 3 of 3, mutants 27 of 30
  and 18 of 20 (bars 26 and 14), one more mutant set aside by rule.

The partition's reorder table has gated control registers with a reset
(``state_q``, ``due_q`` and the entry flags behind ``u_control_gate``)
whose gate does not take the reset term, since the mend leaves the
partition's sources unchanged. No run has failed there. By reasoning, not
shown in a run: in a random start that leaves the partition's reset
synchronizer at 0, an entry that starts in a state other than free opens
its gate through ``reset_hit`` once its group stops running and is reset,
while a free entry keeps random flag values until its allocation. It stays
open.

The top's mutant survivors of this draw: 17 (the partition configuration
copies' gate held open by the new reset term stuck, so the copies load in
every cycle; by reasoning, not proved, the sequencer's copies change only
at START, so the extra loads hold the same values and no port sees them), 20 (channel 1's
``request_hold_q`` stuck at 0, as survivor 19 of the earlier draw), and
30, 96 and 101 as before (Function on the mended RTL). All are open but
17, which is a power-saving enable.

Sign-off of the main line
-------------------------

``make signoff NUM_CORES=8`` ran from 21:56 in a clean clone of commit
bae3a4f, with the partition's build copied from P14 and dated so that make
took it as current: the partition's sources, flow and constraints at
bae3a4f equal those of b2b7d98, from which P14 was built (P13's stages up
to placement come from 904393f, whose partition inputs differ only in the
bench's run list). The partition's views were therefore not written again,
and its sign-off ran beside the top's flow; the top, trial T19, was built
from synthesis of bae3a4f. One bad input of the project's checks was
brought in line with the RTL during the run (86f3855), before the checks
stage; no input of a flow stage changed.

The partition, P14's layout with the top RTL of bae3a4f in its benches:
SIGNOFF PASS with ``--record`` (28 checks, 60 min on 6 threads; not
applicable: lock, frozen, rebuilt, levels, faults and record, where
``lock`` finds no lock folder beside the clone). Setup +0.241 ns and hold
+0.057 ns, worst over both modes and three corners; ``gatesim`` 20 of 20;
``mutants`` 26 of 30 and 16 of 20 (survivors 1, 4, 23, 27, 96, 97, 98 and
107, as in Function on the mended RTL); ``drc`` 3 of 3 (the kit's main
rules); ``lvs`` 11 of 11; power 38.70 mW (typical corner, workload
window, estimate; R4: 39.20 mW); 454,442 um2 of cell area. Its figures are
in ``runs/signoff.csv``.

The top, trial T19, from synthesis of bae3a4f on P14's views, 8 threads.
Synthesis gives 30,649 cells, 1,822 of them buffers, with 18 synchronizer
stages kept plain. The flow's figures at the slow corner:

=====================  ==============================  ==========================================
stage                  setup / hold (ns)               notes
=====================  ==============================  ==========================================
placement              +0.060 / \-                     -0.943 ns before repair
clock tree             -0.264 / +0.080                 206 delay buffers (T18: 225), 1,836 hold
                                                       buffers (T18: 2,101)
global route           -0.070 / \-                     -0.546 ns before repair; no overflow
                                                       (17.24% of the resources)
detailed route         \-                              no violation left, 27 min on 8 threads
ECO after routing      -0.644 / -0.059 before,         extracted; repaired to +0.108 / +0.051 on
                       -0.269 / -0.085 after           the old routes, then routed again
closure round 1        +0.227 / +0.052 repaired,       one slew miss after routing (bank 0's SRAM
                       -0.398 / +0.046 after routing   ``A_DIN[26]``, 1.03 ns against 0.6) and a
                                                       fanout of 10 on ``eco_buffer_60``
=====================  ==============================  ==========================================

Each ECO and closure round repairs on the extraction of the old routes,
with the nets it touched timed without wires, and then takes up all of the
top's 42,000 wires and routes them again (20 to 25 minutes a round). The
slack it repairs to (+0.108 and +0.227 ns) has not survived the new
routes (-0.269 and -0.398 ns). OpenSTA on the database of closure round 1
(slow corner, OpenRCX extraction with 1.12 times its capacitance) gives
the worst path from the tracker's ``arrival_image_q[101]`` to
``g_entry[3].torn_q``, -0.398 ns: the launching x1 scan flop drives 8 loads
and 0.185 pF with 1.17 ns of slew, two more x1 cells on the path switch
at 1.0 and 1.3 ns, and the capturing flop's clock arrives 0.30 ns before
the launching one's. The next path, to ``g_entry[4].torn_q``, is -0.22 ns;
all others of ``core_clk`` meet. Recovery into the partition configuration
copies, whose gates now carry the reset term, has +0.53 ns.

Closure round 2 was routing when the session's runs ended, so T19 has no
final database, GDS or sign-off, and the top's ``make signoff`` steps after
it (sign-off, the project's checks, the reports) did not run.

Trial T20: the closure with parasitics for new nets
---------------------------------------------------

T19's closure repaired without an estimated parasitic source in the
resizer (EST-0027 in its log), so every net that repair made was timed
without wires until the next routing. In its round 1, ``repair_design``
split the fanout of the inverter after ``arrival_image_q[101]`` with a
``sg13g2_buf_1`` (``fanout28629``) on eight loads, which read as fast;
routed, it drove 0.196 pF with 1.0 ns of slew, on the path that then
failed by 0.398 ns.

Commits a61a6bc and c4e0293 give the top's closure and final repair a
source. Trials on T19's databases, in OpenROAD sessions of their own:

- the global-route estimate alone (``estimate_parasitics -global_routing``
  after ``global_route -start_incremental``) reads the worst path of the
  round-1 database at -0.086 ns against -0.398 ns from the extraction, so
  it is short of the extraction here;
- the extraction read over that estimate gives back -0.398 ns, and
  ``repair_timing`` then times resized nets without EST-0027;
- in the closure itself the global routes served for no estimate: set
  before the closure's own database edits (hold cell strip, electrical
  mends), ``repair_design`` stopped with EST-0104 (inconsistent parasitics
  state); set after them, with EST-0005 (no global routes); with the edits
  routed globally first, ``repair_timing`` stopped with RSZ-0074 (a global
  route that reaches one of a net's two pins).

The closure now sets ``estimate_parasitics -placement`` after its edits and
reads its saved extraction over it: unchanged nets keep their extracted
wires, and every net that the edits or repairs make is timed on a Steiner
tree of its pins. Since the estimates read short of the extraction, setup
is repaired with 0.35 ns in hand (0.2 before).

Trial T20 is T19 from its ECO database on (the same commit's design,
P14's partition), with the closure of commit c4e0293, 8 threads:

=====================  ==============================  ==========================================
stage                  setup / hold (ns)               notes
=====================  ==============================  ==========================================
closure, before        -0.269 / -0.085                 T19's ECO database, extracted
closure round 1        +0.335 / +0.050 repaired,       81 endpoints repaired (59 cells sized up,
                       +0.173 / +0.027 after routing   1 buffer); 8 hold cells taken off paths
                                                       short of setup, 398 with hold to spare
mending round          +0.093 / +0.024 after routing   fanout of 8 over on three nets, diodes
                                                       counted; no slew or capacitance miss
sizing, final repair   +0.093 / +0.024                 neither stage had a miss to mend, so the
                                                       closure's database stands
shift hold             +0.024 (hold) before and after  setup 24.981 ns in shift
=====================  ==============================  ==========================================

The repair's +0.335 ns came out at +0.173 ns once routed, a loss of
0.16 ns within the 0.35 ns margin (T19: +0.227 to -0.398 ns). The mending
round, which adds buffers on nets near a limit and runs no timing repair,
took 0.08 ns more. Each round took about 30 minutes, most of it in
detailed routing and antenna repair.

The closure's script file was replaced during the run by a copy whose
comments were rewrapped, and the run stopped at its last statement, which
deletes the saved extraction files once the database is written, with a
Tcl error (``invalid command name "}"``); the file as committed is a
complete Tcl script (``info complete``). The database had been written;
the files were deleted by hand, and ``make`` went on from the sizing
stage.

T20's final database, GDS and diode netlists then came from ``make
vre_top-final`` (final report and GDS, about 7 minutes). ``signoff run
signoff/vre_top.toml -j 14 --record`` on it, with the partition's sign-off
folder of the same clone (below), took 52 minutes:

**SIGNOFF PASS vre_top: 29 passed; not applicable: lock, frozen, rebuilt,
faults, record.** Its figures, worst over modes and corners with sign-off's
extraction:

- setup +0.060 ns (``func``, slow corner, ``u_axi_write.u_w_slice.lane_read_q[5]``
  to ``m_axi_wdata[44]``); register to register +0.140 ns, from the
  tracker's ``arrival_image_q[13]`` to ``g_entry[4].torn_q``, the path that
  failed T19; +1.383 ns at the typical and +2.123 ns at the fast corner;
- hold +0.024 ns (fast corner, both modes, directory bank 0's
  ``d4_entry_q[30]`` into its SRAM's ``A_DIN[30]``); +0.146 ns at the slow
  corner; recovery +0.663 ns into the partition configuration copies, whose
  gates carry the reset term; removal +0.469 ns;
- ``crossings`` 5 of 5, with the reset term in the gate enables;
  ``gatesim`` 18 of 18 from seeds 1 to 3 and all ones, on the synthesized
  and the final netlist; ``equiv`` 6 of 6; ``bench`` 17 of 17;
  ``coverage`` lines 99.87% and branches 99.51%; ``mutants`` 27 of 30 and
  18 of 20 (one set aside);
- ``clocks``: clock-pin slew at most 83.9 ps at the typical corner, port
  register skew at most 0.193 ns (``core_clk``, slow); ``electrical`` 19 of
  19 (antenna diodes are not counted as fanout there, so the three nets of
  the closure's last report over 8 with their diodes pass);
- ``drc`` 3 of 3 (590 rules of the kit's main deck, 3,092 s), ``lvs`` 11
  of 11, ``antenna`` no net over a rule, ``ir`` 0.538% (VSS, 6.45 mV);
- power 193.53 mW with the four partitions at their own 38.70 mW each
  (typical corner, workload window, estimate), so 38.73 mW of the top's
  own (T17: 196.32 and 39.51 mW);
- 30,641 cells at synthesis, 28,817 of them logic; cell area 911,881 um2,
  over release 1.2's 905,291 um2 by 6,590 um2 (0.7%; T17: 905,885 um2).

The flow's final report counts 42,855 placed cells of the top's own
besides its 8 macros and 873,723 fill cells: 20,259 combinational,
7,805 sequential, 2,457 inverters, 7,327 timing repair buffers, 1,128
buffers, 2,411 clock buffers, 136 clock gates and 1,332 antenna diodes.
With four partitions of P14's 22,097 cells the block holds 131,243 cells,
over release 1.1's 130,000 (a trial figure; ``signoff/pending`` keeps the
row).

The partition's sign-off folder in this clone was first overwritten by an
unintended start of the partition's sign-off (a dry run of ``make
signoff``, whose recipe line holds ``$(MAKE)`` and so runs), which was
stopped. ``signoff run signoff/vre_channel.toml -j 6 --record`` then ran
again on P14 in full, beside T20's closure: SIGNOFF PASS, 28 checks, with
the same 18 figures in ``runs/signoff.csv`` as the run at bae3a4f.

The project's post-layout checks on T20 and P14 (``make -k -j 3 checks
test-own-checks`` in the same clone) pass but one:

- ``vre_channel-check-utilization`` fails its start item: the partition's
  cells fill 55.01% of the core at P13's floorplan (20,045 cells, 389,733
  um2), against the plan's 54 +- 1%; after placement and repair 55.16%,
  inside the allowed 53 to 57%. R4's partition stood at 54.17%. The
  outline is the plan's and at its die-area limit, and P14 was not laid
  out again for it (open);
- flat timing with the partitions' netlists on sign-off's extraction, six
  sessions: ``func`` setup +0.094, +1.427 and +2.162 ns and hold +0.146,
  +0.075 and +0.024 ns at the slow, typical and fast corners; ``scan``
  hold +0.125, +0.075 and +0.024 ns;
- clocks, flat: ``core_clk`` insertion 4.508 ns and skew 0.540 ns over
  22,276 sinks (limits 5.1 and 0.7 ns), ``cfg_clk`` balanced within them,
  ``ch_rclkN`` 1.010 to 1.014 ns and 0.047 ns; the partition alone 1.957
  ns and 0.252 ns;
- START's resolution time +1.214 ns over 132 endpoints, none of them a gate
  enable pin; the Gray buses of both levels, the channels (39.84 um, 37.80
  um south), pins and pin order, the DR-24 check (0 of 138), reset
  outputs, SRAM and partition clock leaves, and the scan chains (every
  chain flushed at its traced length, 12 at the top) pass;
- ``check-port-trace``: all nine runs match their references and all 724
  gate enables are seen high and low; ``test-own-checks``: every own check
  fails on its bad input;
- the stricter antenna deck finds no marker on the partition's GDS. On
  the top's GDS (38 minutes) it finds one net over its limit: two gate pins
  near (3,058.6, 1,128) um with a cumulative ratio of 200.6 against 200, on
  Metal4 to TopMetal2 (8 markers), where sign-off's own antenna check
  passes (T17: 201.2 at another net). Open.

Mends after T20
---------------

Two more inputs, each legal as the interface specification stands, lose a
good image on the RTL that P14 and T20 were built from.

Count of returns due. One restore of one slot with TIMEOUT 13: channel 2
keeps the first read of chunk 38, its timeout re-issue spends the retry
and the PHY takes it (two due), and two 40 ns pulses of ``ch2_rst_n``, each
50 cycles after the PHY took the chunk's latest request, re-issue it twice
more (four due). The PHY returns the four copies back to back, the first
read last; the three re-reads fail their CRC and the first read is good.
``due_q`` had two bits and stopped rising at 3, so the third failing copy
brought the count to zero and was counted: CH2_BAD 1, the good copy
dropped as a stray (CH2_STRAYS 1), the image torn. Each channel reset adds
its re-issue, so legal input can reach any count. The count now has three
bits, and one that reaches seven stays there until the entry ends: no
failure of the chunk counts then, and the entry ends on a good copy or at
its timeouts. ``check_copies_due`` in the bench's ``returns`` run drives
the case, and again with six channel resets (eight copies due, one more
than the count holds), which partition mutant 104 of CI's draw at
2210b40 (the saturated count let fall at a match) survived before. On a
copy of the RTL with that mutant the ``returns`` run fails in the
eight-copy case (IMAGES_TORN 1, CH2_BAD 1, CH2_STRAYS 1), and on the RTL
all nine runs pass (bench 17 of 17, 206 s of runs on a shared machine).

CI's draw at 2210b40, with the four-copy case only: the partition 26 of 30
and 17 of 20 (survivors 1, 4, 23, 27, 96, 104 and 105; 96, ``due_q``
never reset, changes nothing that an input can reach, since every
allocation loads the count), the top 27 of 30 and 18 of 20 (survivors 20,
30, 31, 99 and 102, two set aside). The CI dry run at 78263a3, with the
eight-copy case, passed in 52 minutes: the partition 26 of 30 and 18 of
20 (104 caught), the top as before.

Drain. Restore 1 reads a slot of vault A (generation 5) and channel 0
returns chunk 0 twice, keeping the second copy. At DONE the host points
VAULT_BASE at vault B (generation 6) and starts again. The PHY sends
nothing until a return of the next restore's reads has ended on channel
0, and then sends the kept copy right behind it, as the PHY rule allows
(it follows the return before it within two ticks, and begins within 256
ticks of its read). The same follows a 40 ns core reset in the middle of a
restore of two slots, with the PHYs keeping their reads. The drain ends
two quiet ticks after the last return, so vault A's copy is written as
vault B's chunk 0 in both cases (beat 0 ``a5b48000000a004e`` where vault B
holds ``a5b48000000c004e`` at START), CH0_STRAYS counts vault B's own copy
and the image is torn. The cases are the bench's run ``+test=drain``
(``check_late_copy_start``, ``check_late_copy_core_reset``, with a
``held_copies_late`` mode of the flash model that drops a kept copy which
no return let go by its 256th tick).

The runs, each ``signoff run signoff/vre_top.toml --only design,bench`` in
a scratch clone with the bench below:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - before the count's mend (5ebffdf)
     - ``returns`` fails in ``check_four_due``: IMAGES_GOOD 0, IMAGES_TORN 1,
       CH2_BAD 1, CH2_STRAYS 1, chunk 38 never written; the other eight
       runs pass
   * - with it
     - 17 of 17 items; the runs took 144 s in all (was 124 s in T20's
       sign-off); restore rate 800 MB/s and directory latency 157.1 ns as
       before
   * - with it, run ``+test=drain``
     - fails in both cases as above (14 mismatches)
   * - with a drain of more than 256 ticks (below), run ``+test=drain``
     - passes: in both cases the kept copy reaches its 256th tick during
       the drain (1,779.5 and 1,828.2 us after START) and is never sent;
       vault B's image is merged. 7.75 ms simulated in 192 s; the run's
       restore of vault A waits 1.88 ms after the power-on reset

A drain that lasts more than 256 ticks after the PHY last accepted a read
(nine-bit count of ticks, from the core reset after one, held at 0 while a
request is on the port), with the two quiet ticks as well, was written
and is not in the tree. The bench's restore limits and waits assume a
drain of about three ticks, so with it every run of the bench failed on its
limits or watchdog. An instrumented copy of the bench of commit 5ebffdf
(not in the tree) summed at each START the time left until 257 ticks after
the latest accepted read or core reset: 171 ms over the nine runs, 80 ms
of it outside ``review_top``, many of whose 50 restores a core reset cuts
before they would wait; the runs simulate about 6.4 ms in all today, at 40
to 50 us a second. That drain is therefore held back until the bench can
drive restore boundaries without that wait at each, or the PHY rule's
bound is made smaller; README, Open.

Returns due at every entry
--------------------------

Top mutants 30 and 99 of CI's draw change one reorder entry of channel 1
each (entry 12: a channel reset withdraws its request although the PHY
took it; entry 20: a re-issue adds nothing to its count of returns due).
The cases of the ``returns`` run each load one chunk, in one entry, so
neither reached them. ``check_reset_keeps_due_all`` in that run loads
every entry of every channel at once: each channel takes the first reads
of two slots until its reorder table is full (49 chunks a channel), the
PHYs hold them, all four channels are reset, and the PHYs take the 196
re-issues. Then each entry's kept read fails its CRC while the reset's copy
is still due, and the reset's copy is good. No retry, bad chunk or stray
may count, every held chunk is taken twice and the 60 others once, and
with TIMEOUT 80 ticks, about twice the test's length, no chunk may time
out.

Each copy below carries one of the mutants at that entry index in every
channel, and runs the case alone on a bench built from the same sources:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - as committed
     - passes (300 us simulated)
   * - mutant 99 at entry 20 (a re-issue adds nothing)
     - fails: CHn_RETRIES 1 and CHn_STRAYS 1 on every channel, entry 20's
       chunk taken three times
   * - mutant 30 at entry 12 (a reset withdraws a taken request)
     - fails in the same way at entry 12

