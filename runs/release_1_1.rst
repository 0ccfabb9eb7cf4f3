Release 1.1 runs
================

Release 1.1 takes out of release 1.0's layouts what no final check needs:
tie cells for every tied pin, the tree's dummy loads, hold cells with hold
to spare in both modes, diodes beside partition pins that the abstract's
antenna figures show to be safe, and electrical repair buffers that no
limit needs. The RTL, testbench, constraints, outline and floorplan are
those of 1.0. The trial runs below were built in worktrees of their own on
the flow of the commits named, from 1.0's synthesized netlists (synthesis
is unchanged), with the stage outputs re-dated by hand where a flow file
changed under a finished stage. They are not the release run, which
``make signoff`` on an empty build makes from a clean checkout.

=====  ===========  ===================================================  =========================================
run    level        flow                                                 result
=====  ===========  ===================================================  =========================================
P13    vre_channel  shared ties only, to the ECO                         test bed for the hold stages, not signed off
P14    vre_channel  shared ties, no dummy loads, hold strip in both      SIGNOFF PASS, 28 checks (``--record`` in
                    modes, shift-hold stage, antenna figures, 20%        its worktree)
                    margins, no recovery
P15    vre_channel  as P14, with 40% margins and the recovery at         FAIL: electrical (two SRAM inputs),
                    placement (commit 7e0a99f)                           clocks (one trunk net), record
T15    vre_top      on P14: shared ties, no dummy loads, 40% margins     FAIL: slack (setup -0.006 ns), record;
                    and recovery, diodes from the antenna figures,       28 checks pass
                    two-mode hold strip in the closure
=====  ===========  ===================================================  =========================================

Partition
---------

Placed cells by class, ``make vre_channel-cell-classes`` on the final
databases:

============================  ==========  ==========
class                         P12 (1.0)   P14
============================  ==========  ==========
logic from synthesis          12,391      12,391
scan flops                    3,826       3,826
other flops                   32          32
tie cells                     3,318       861
electrical repair             2,255       2,255
clock tree                    1,503       1,157
hold delay cells and buffers  680         499
antenna diodes                84          91
port buffers                  261         261
setup repair                  33          42
placed cells                  24,383      21,415
cell area (um2)               469,740     444,145
============================  ==========  ==========

Sign-off of P14 against release 1.0's P12:

=========================  =========  =========
figure                     P12        P14
=========================  =========  =========
setup slack (ns)           +0.349     +0.202
hold slack (ns)            +0.039     +0.042
power, typical (mW)        41.085     39.177
clock tree power (mW)      19.993     18.102
static IR drop             0.115%     0.110%
=========================  =========  =========

The tie cells fell to 861: 401 shared ties for the registers' ``RESET_B``
pins and 460 that the SRAM pins keep. The tree lost its 363 dummy loads
(1.9 mW of clock power). The hold strip took 133 of 628 hold cells out,
kept 420 for the functional mode's hold, 71 for the shift mode's and 4 for
fanout or slew, and the shift-hold stage then found +0.030 ns and added
nothing. Setup fell from +0.349 to +0.202 ns, on a path that the placement
changed; it is not traced yet.

P15 placed the partition with 40% margins and the recovery. The recovery
took out 51 buffers and sized 90 cells down, and the final count was
21,417, two above P14. Sign-off then failed on two staging SRAM data inputs
(0.745 and 0.723 ns against 0.595 ns), driven by a long-wire
``sg13g2_buf_1`` that repair at global routing had put 600 um from the pin,
and on one clock trunk net at the typical corner (190 ps against 150 ps at
``u_elastic_buffer.u_write_gray_sync.sync_stage1_q[8]_reg``, which hangs on
a net of the tree's sixth level). The partition went back to P14's
placement settings, and its hold strip now mends nets into SRAM inputs over
0.5 ns as the top's closure does (commit 608cac9, first run in R2).

Top
---

T15 ran the top on P14's views. At placement the tie share kept 1,051 tie
cells for SRAM and partition pins and ports and shared the rest in 758
groups (4,727 removed), and the recovery took out 639 of 1,549 repair
buffers within the fanout limit and sized 842 cells down in 1,523 trials,
with the worst setup slack on the placement estimate at +0.003 ns (from
+0.004). Before global routing 644 diodes went beside top gates that
partition outputs drive, and after it 230 beside macro inputs over a ratio
of 180 and 12 from the repair with a 10% margin. ``check_antennas`` then
found no violation.

The flow's own figures on each stage's extraction:

=====================  ==========  ==========  ===============================================
stage                  setup (ns)  hold (ns)   note
=====================  ==========  ==========  ===============================================
ECO                    -0.102      -0.051
closure                +0.016      +0.012      844 of 1,915 hold cells out, 521 kept for shift
sizing                 -0.006      +0.041
shift hold             \-          +0.036      shift mode, no repair needed
=====================  ==========  ==========  ===============================================

Sign-off of T15 (on P14's ``--record`` run for the ``levels`` check) passed
28 checks, DRC, LVS, IR drop, electrical, clocks and levels among them, and
failed on setup, at -0.006 ns on two endpoints of the arbiter's grant into
the AXI4 address table (``u_arbiter.grant_q[3]_reg`` to
``u_axi_write.table_address_q[21]_reg``), and on the record's 1.0 figures.
The last sizing had taken the closure's +0.016 ns there, and it is now
undone in such a case (commit de2d5b0, first run in T16 and R2, where the sizing improved setup and was kept).

=========================  =========  =========
figure                     T14        T15
=========================  =========  =========
placed cells               52,474     47,039
cell area (um2)            942,540    903,531
setup slack (ns)           +0.124     -0.006
hold slack (ns)            +0.038     +0.041
power, typical (mW)        262.42     252.92
top's own power (mW)       98.08      96.22
clock tree power (mW)      51.54      49.73
static IR drop             0.952%     0.965%
=========================  =========  =========

The whole block places 132,699 cells (47,039 and four times 21,415), over
the 130,000 of release 1.1.

The stricter antenna deck (``make LEVEL-check-antenna-strict``) found one
net of P14 at 248, into the staging SRAM: P14's flow had no step that counts
an SRAM's own metal behind its pins. The hook that does so at the top
(``flow/antenna_margin.tcl``) now runs at the partition too; on P14's tree
database it put diodes beside 23 SRAM inputs whose estimate was over 180
(commit 3f32146). On T15's GDS the deck found 30 markers on three nets, each at two gates
and on five layers: the partition net at 248 (at (487.5, 886.1) um, inside
``u_ch0``) and two nets of the top, at 266.3 (gates at (608.7, 1,119.6) and
(608.7, 1,121.2) um) and 379.3 (at (3,487.7, 1,115.7) um). The two top nets
are partition outputs, ``u_ch0`` ``out_data[2]`` and ``u_ch3``
``out_slot[2]``, each driving the input of a long-wire buffer
(``wire31134``, ``wire31131``) that the ECO's ``repair_design`` put beside
the partition. The diode that the rule before global routing had placed
stayed on the gate that the buffer now drives, so the partition's net
itself kept no diode (traced on T15's databases: the buffers first appear
in the ECO's database). Since then ``route_changes`` in
``flow/eco_procs.tcl`` puts a diode again beside each top gate on a
partition output that has none within 20 um, before any ECO, closure,
sizing or shift change is placed and routed. On T15's final database that
rule finds 12 such gates, both traced nets among them. The deck took
about 40 minutes on the top with 4 threads.

The closure kept 224 hold cells for fanout or slew, because the check
stopped at the first diode on a net. Diodes now count as capacitance only,
as at sign-off (commit dac51b1, first run in T16 and R2).

Trial T16: partition-output diodes
----------------------------------

T16 ran the top of T15 again from its ECO on, with the diode rule of
``route_changes`` (commit e80adf8), on 6 threads in a worktree of its own,
with the stage outputs re-dated by hand. The ECO added 16 diodes beside
gates on partition outputs, the closure one more. The stricter deck then
found only P14's partition net at 248 (10 markers, one net on five layers):
both top nets of T15 were gone. The sizing took setup from -0.127 to
+0.024 ns after routing, at +0.035 ns of hold, on the flow's extraction.
T16 was not signed off.

Release run R2
--------------

How R2 ran:

1. ``make signoff NUM_CORES=8`` in a clean checkout of commit e80adf8 on an
   empty build built the partition (final database bit-identical to an
   earlier start of the same run at e402ae6, which had been stopped at the
   top's placement to take in the diode rule), its views, and the top up
   to its last sizing.
2. On the top's routed databases the flow's own figures were:

   ==========  ==========  ==========  ================================================
   stage       setup (ns)  hold (ns)   note
   ==========  ==========  ==========  ================================================
   ECO         -0.720      -0.242      17 diodes beside gates on partition outputs
   closure     -0.448      -0.229      4 + 776 of 1,804 hold cells out
   mending     -0.488      -0.238      2 nets over a limit or into an SRAM over 0.5 ns
   sizing      -0.081      -0.230      +0.152 ns on the extracted wires before routing
   ==========  ==========  ==========  ================================================

   The setup misses were on the AXI4 write master's ``m_axi_awready``
   input into ``u_aw_slice.lane_read_q`` (-0.448 ns after the closure,
   through the port buffer that the closure added, a hold buffer and a
   long-wire ``sg13g2_buf_1``) and on ``u_tracker`` entries'
   ``complete_q``. Hold missed on two data inputs of directory bank 2's
   SRAM (``A_DIN[22]`` and ``A_DIN[29]``, -0.23 ns slow, -0.10 ns fast),
   behind a ``load_slew`` buffer, while the closure's repair had read
   +0.052 ns on the extracted wires of its old routes. No later stage
   repaired either, so the run was stopped at the top's final report.
3. Commit 56ad45f adds ``flow/final_repair.tcl`` after the sizing, and
   a10ae1c mends the report path of the stricter antenna check, which
   KLayout took from the layout's folder (the deck ran, could not save its
   report and exited 0; the check then failed for want of the report). In
   the same checkout, moved to 56ad45f, ``make vre_top-final NUM_CORES=8``
   rebuilt the top from the new stage on. The final repair read setup
   -0.081 ns and hold -0.230 ns, sized and added hold cells on the
   extracted wires (+0.238 and +0.061 ns there), and after routing read
   setup +0.026 ns and hold +0.063 ns. A trial of the stage at 8 threads on
   a copy of the same database gave the same figures. The shift stage then
   repaired shift hold from -0.014 to +0.051 ns.
4. ``signoff run --record`` ran on the partition beside the top's last
   stages, then on the top, then the checks of ``make checks``, ``make
   test-own-checks`` and ``make reports``, ``make handoff``, and ``signoff
   run --release`` on each level.

Results:

=================================  =================  =================
figure                             vre_channel        vre_top
=================================  =================  =================
``--record`` run                   SIGNOFF PASS, 28   SIGNOFF PASS, 29
``--release`` run                  SIGNOFF PASS, 29   SIGNOFF PASS, 30
placed cells                       21,463             47,108
cell area (um2)                    444,702            902,731
setup / hold slack (ns)            +0.204 / +0.049    +0.042 / +0.065
power, typical (mW)                39.201             253.086
static IR drop                     0.108% (VDD)       0.802% (VSS)
stricter antenna deck              clean, 31 rules    clean, 31 rules
=================================  =================  =================

Placed cells by class (``make LEVEL-cell-classes``):

============================  ==========  ==========  ==========  ==========
class                         P12 (1.0)   R2          T14 (1.0)   R2
============================  ==========  ==========  ==========  ==========
logic from synthesis          12,391      12,391      26,155      26,155
scan flops                    3,826       3,826       7,689       7,689
other flops                   32          32          8           8
tie cells                     3,318       861         6,536       1,822
electrical repair             2,255       2,267       7,097       6,989
clock tree                    1,503       1,157       1,847       1,680
hold delay cells and buffers  680         502         669         1,059
antenna diodes                84          124         2,034       1,247
port buffers                  261         261         376         379
setup repair                  33          42          63          80
placed cells                  24,383      21,463      52,474      47,108
cell area (um2)               469,743     444,702     942,539     902,731
============================  ==========  ==========  ==========  ==========

The whole block places 132,960 cells, 2,960 over release 1.1's target of
130,000 (``signoff/pending``).

What was not run
----------------

* One uninterrupted ``make signoff`` at 56ad45f on an empty build. No input
  of a stage before the final repair differs between e80adf8 and 56ad45f.
* The kit's extra DRC rules at the top, as in 1.0.
