Runs
====

Runs P1 to P3 and T1 to T2 stopped at placement (``3_4_place_resized``,
global placement and ``repair_design``), with ideal clocks and estimated
parasitics at the slow corner. Their ``vre_top`` figures rest on the
partition's abstract from its placed database and are estimates. Runs P4 on
went through clock trees and routing to GDS, and were judged by
``signoff run`` on the final layout.

Placement runs
--------------

========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============
run       level        commit   stage               WNS (ns)    TNS (ns)     hold    overflow  DRC    cell area
========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============
P1        vre_channel  7f4c54a  3_4_place_resized   -6.860      -3,951       \-      \-        \-     378,110 um2
T1        vre_top      7f4c54a  3_4_place_resized   -8.793      -5,580       \-      \-        \-     681,124 um2
P2        vre_channel  0fbf080  3_4_place_resized   -3.918      -228.1       \-      \-        \-     \-
P3        vre_channel  1237127  3_4_place_resized   -1.547      -196.8       \-      \-        \-     338,106 um2
T2        vre_top      1237127  3_4 with repair     -6.275      -1,352       \-      48.4%     \-     702,124 um2
========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============

Records:

* P1 and T1: the first placement of both levels
  (*First placement of vre_channel*).
* P2 and P3: the partition's long paths after the RTL restructure
  (*Partition timing after the RTL restructure*).
* T2: the top after per-partition configuration copies, one reset
  synchronizer for each region, a rebuilt write slice and one
  ``repair_timing -setup`` pass at placement (``flow/vre_top/resize.tcl``).
  Its overflow is the share of global placement tiles over capacity. Most
  misses left are on partition pins, where the abstract of the placed,
  unclocked partition takes about 6.3 ns of clock tree off the required time
  (``chN_req_ready`` into ``u_chN/req_ready`` is one buffer and reads
  -6.28 ns). These pins can only be judged once the partition has a clock tree
  and its views are written from it. T2 ran on an RTL with per-partition
  command copies that were taken out again, and the tracker's second report
  stage came after it.

Routed runs
-----------

The flow figures are at the slow corner without the repair margins, the
sign-off figures the worst over every mode and corner with sign-off's own
extraction.

=====  ===========  =======  ==========  ==========  =========  ==========  ==========  =====  ===============
run    level        commit   WNS placed  WNS tree    overflow   sign-off    sign-off    DRC    verdict
                                                                setup       hold
=====  ===========  =======  ==========  ==========  =========  ==========  ==========  =====  ===============
P4     vre_channel  b9751df  -0.104      +0.055      0          -1.820      -2.249      0      FAIL
P5     vre_channel  65647ea  +0.119      +0.426      0          -0.006      -2.275      0      FAIL
P7     vre_channel  29da3c7  +0.119      +0.436      0          +0.069      +0.041      0      FAIL
P8     vre_channel  4f83165  +0.119      +0.436      0          +0.314      +0.042      0      FAIL (sdc)
T3     vre_top      65647ea  +0.003      +0.028      0          -0.191      -1.185      \-     partial
T4     vre_top      29da3c7  +0.001      -0.318      0          -0.408      -1.223      \-     FAIL
T5     vre_top      4f83165  +0.009      -0.138      0          -0.202      +0.033      \-     FAIL
P9     vre_channel  ef40712  +0.119      +0.436      0          +0.314      +0.042      0      FAIL (sdc)
T6     vre_top      ef40712  +0.019      -0.021      0          -0.060      +0.018      \-     FAIL
T7     vre_top      3fd5176  +0.019      -0.021      0          -0.019      +0.015      \-     PARTIAL
T8     vre_top      32cea8a  +0.019      -0.021      0          +0.132      +0.013      \-     FAIL (electrical)
T9     vre_top      18375f3  +0.019      -0.021      0          +0.119      +0.020      0      OPEN (levels, goals)
T10    vre_top      f74ce83  \-          \-          0          +0.008      +0.046      0      OPEN (levels, goals)
T11    vre_top      81c5801  \-          \-          0          +0.142      +0.045      0      FAIL (electrical)
T12    vre_top      4a8ab74  \-          \-          0          +0.121      +0.044      0      OPEN (levels, goals)
P10    vre_channel  \-       \-          \-          0          +0.349      +0.038      0      FAIL (antenna)
P11    vre_channel  9ce77eb  \-          \-          0          +0.349      +0.039      0      PASS
T13    vre_top      9ce77eb  \-          -0.019      0          +0.081      -0.189      0      FAIL (slack)
P12    vre_channel  77a6d27  \-          \-          0          +0.349      +0.039      0      PASS (release)
T14    vre_top      77a6d27  \-          \-          0          +0.124      +0.038      0      PASS (release)
T17    vre_top      01f31ed  +0.071      -1.080      0          -0.417      +0.019      0      FAIL (slack, levels)
P13    vre_channel  904393f  +0.070      +0.418      0          +0.262      +0.055      \-     FAIL (clocks)
T18    vre_top      904393f  +0.085      -1.125      0          \-          \-          \-     stopped in routing
P14    vre_channel  bae3a4f  \-          +0.413      0          +0.241      +0.057      0      PASS
T19    vre_top      bae3a4f  +0.060      -0.264      0          \-          \-          \-     stopped in closure
T20    vre_top      c4e0293  +0.060      -0.264      0          +0.060      +0.024      0      PASS
=====  ===========  =======  ==========  ==========  =========  ==========  ==========  =====  ===============

Records:

* P4 to P7: the partition to GDS, scan, the staging SRAM's channels, the
  post-route setup loss and the shift clock (*Partition to GDS*).
* P8: the SRAM clock pins on the register tree and the ECO on the routed
  database (*Partition to GDS*). It fails only ``sdc``, on the locked
  limit for ``phy_*``.
* T5: the top's clocks balanced on the extracted routes, and the ECO
  (*Top to GDS*).
* P9: the partition rebuilt from its routed database by the same ECO, whose
  procedures had moved to a file of their own. Its sign-off figures equal
  P8's (setup +0.314 ns, hold +0.042 ns, 41.1 mW).
* T6 to T8: the top rebuilt from synthesis on P9, with the closure round
  after the ECO (*Top to GDS*). Their sign-off runs left out DRC.
  T7 and T8 share T6's ECO database; T8's closure times each corner on its
  own RC.
* T9: T6's ECO database with the closure round and the mending round after
  it (*Top to GDS*): the first whole sign-off run of the top. Its
  DRC ran the kit's main rules; the extra rules are left out, as at a
  release.
* T10 to T12: the top rebuilt from its floorplan on the partition's views
  written without the constraints' input driving cells, then a last setup
  sizing after the closure (T11, T12) (*Top to GDS*). T10's
  sign-off run was made from a second checkout without the specification
  lock beside it, and run again with it (``lock`` passed). T11's and T12's
  flow figures at placement and after the tree were not read.
* P10, P11 and T13: every repair after routing on the corners' RC, the
  partition's views at each corner's RC, and the closure's hold cells with
  hold to spare taken out (*Top to GDS*). P10 ran the ECO with one round of antenna repair
  (uncommitted), P11 with up to three. T13's flow figures at
  placement were not read.
* Placed cells by class of P9 and T12 (*Cell classes of the final layouts*).
* T3 and T4: the top to GDS on the routed partition's views
  (*Top to GDS*). T3 ran on the views of P5 and had no GDS merge
  of the partition, so its sign-off run left out DRC, LVS, the bench and
  power. T4's LVS passed; its DRC was still running when these notes
  were written.
* P12 and T14: release run R1 (section below).
* T17: release 1.3's gated top from synthesis of commit fb7840e, with the
  flow of commit 01f31ed, on R4's partition (*Release 1.3 runs*). Its
  flow figures at placement and after the tree are on the placement
  estimate without margins; after the tree the worst paths are
  ``cfg_clk`` registers fed from the core, before the ``cfg_clk`` tree is
  balanced after routing. Its sign-off run recorded its figures.
* P13 and T18: both levels from synthesis of commit 904393f, with the
  mends of the return handling and the synchronizers (*Release 1.3 runs*).
  P13's sign-off failed ``clocks`` on one flop left on a trunk net and was
  stopped after ``power``; T18 ran on P13's views and was stopped in
  detailed routing.
* P14: P13's partition rebuilt from its tree with the flops on trunk nets
  moved to leaves (flow of b2b7d98), signed off inside ``make signoff`` at
  commit bae3a4f, whose partition inputs are b2b7d98's; its first sign-off,
  with the earlier top RTL in its benches, failed ``gatesim`` (*Release 1.3
  runs*, Sign-off of the main line).
* T19: the top from synthesis of bae3a4f on P14's views in the same ``make
  signoff``; stopped in its second closure round after routing, at -0.398
  ns of setup after the first (*Release 1.3 runs*, Sign-off of the main
  line).
* T20: T19 from its ECO database on, with the closure of commit c4e0293,
  whose repairs time the nets they make on Steiner trees; SIGNOFF PASS with
  ``--record``, 29 checks (*Release 1.3 runs*, Trial T20).

Release run R1
--------------

R1 is ``make signoff NUM_CORES=8`` on an empty build, started at commit
270724d with the flow files of commit 77a6d27. The flow's later scripts
(the shift-hold stage, the closure without its extra derate, the flat
check's insertion figures) were committed while the partition was still
being built, before the stage that reads each of them ran, so every file
that R1 read equals its content at 77a6d27. P12 came out with the same
netlist, LEF and Liberty views as P11.

The run's sign-off step was started twice and run once. The first start
asked for ``--record`` and ``--release`` together, which sign-off refuses,
and was stopped; ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` then found
both layouts up to date and ran sign-off with ``--record`` and the checks.
The top's run failed only on five rows of ``signoff/pending`` for checks
that then passed (``gatesim``, ``rtl``, ``slack``, ``electrical``,
``levels``). With the rows removed (commit 3fda57d), ``signoff run
signoff/vre_top.toml --release`` was SIGNOFF PASS, 30 checks, and the
partition's ``--release`` run, at 77a6d27, SIGNOFF PASS, 29 checks.
``lock`` is not applicable in a checkout without the specification's lock
beside it, and passed on both levels in the main checkout. ``make
handoff`` then built every view.

A ``make`` after commit 7bdc69f ran the sizing, shift-hold and final
report stages again, since the two stages had copied their input with its
date. The final database came out bit-identical (MD5) to the one that
sign-off had judged.

============================  ===============  ===============
figure                        P12              T14
============================  ===============  ===============
setup, worst                  +0.349 ns        +0.124 ns
hold, worst                   +0.039 ns        +0.038 ns
placed cells                  24,383           52,474
IR drop                       0.115% (VDD)     0.952% (VSS)
power (typical, estimate)     41.1 mW          262.4 mW
DRC rules                     862              590 (main deck)
mutants                       26/30, 18/20     29/30, 19/20
============================  ===============  ===============

Top stages in R1, from its logs:

==========================  ==========  ==========  ====================
stage                       setup (ns)  hold (ns)   note
==========================  ==========  ==========  ====================
ECO, extracted              -0.104      +0.053      clocks balanced
closure, before routing     +0.188      +0.057      1,510 hold cells out
closure, routed             +0.083      +0.047
mending round, routed       +0.068      +0.052      3 nets still flagged
sizing                      +0.068      +0.052      nothing to do
shift hold (scan mode)      \-          -0.027      before repair
shift hold, routed          \-          +0.035      17 hold cells in
sign-off                    +0.124      +0.038      shift, fast corner
==========================  ==========  ==========  ====================

The shift stage's reference register was 0.003 ns from sign-off's in T14,
against 0.121 ns in T13, so the inputs' move was small.

The 20 worst setup endpoints of T14's sign-off run (``func``, slow corner),
by start and end unit:

==================  ================================  =====  ==================
start unit          end unit                          paths  slack (ns)
==================  ================================  =====  ==================
``u_tracker``       ``u_tracker`` (``complete_q``,    6      +0.124 to +0.323
                    ``torn_q``)
``u_directory``     ``u_directory`` (bank 1's         8      +0.203 to +0.239
                    ``d4_valid_q`` into
                    ``flush_buffer_q``)
``u_arbiter``       ``u_axi_write``                   6      +0.316 to +0.338
                    (``table_address_q``)
==================  ================================  =====  ==================

The grant paths that led in T12 are now third. The directory's eight run
from one bank's last merge stage into the flush buffer, which the copy to
DRAM reads; at +0.203 ns they were not moved.

Flat timing of R1 (``make checks``), worst slack:

==========  ==================  ==================  ==================
mode        slow                typical             fast
==========  ==================  ==================  ==================
``func``    setup +0.124 ns     setup +1.450 ns     setup +2.048 ns
            hold +0.138 ns      hold +0.080 ns      hold +0.042 ns
``scan``    setup +24.113 ns    setup +25.934 ns    setup +26.972 ns
            hold +0.138 ns      hold +0.080 ns      hold +0.042 ns
==========  ==================  ==================  ==================

Not run on R1: the kit's extra DRC rules at the top. The stricter antenna
deck (Integration notes, Known limits) was run on T14's GDS and found two
nets over 200 (244.6 and 200.2).


Release 1.1 trials and release run R2
-------------------------------------

Runs P13 to P15 and T15 tried the recovery of release 1.1 on the partition
and the top (*Release 1.1 runs*). P14, with shared ties, no dummy clock
loads and the two-mode hold strip, is SIGNOFF PASS with 21,415 placed cells
(24,383 in P12) at +0.202 ns of setup and 39.18 mW. P15 added 40% margins
and the recovery at placement and failed on two SRAM inputs' slew and one
clock trunk net. T15 built the top on P14 to GDS.

The records of release 1.0's repair buffers, power and top views, on which
release 1.1 is planned: *Electrical repair in R1*, *Power by group and clock gating* and
*Clock insertion in the top's views*.

Release run R2 (commit 56ad45f, *Release 1.1 runs*, section Release run
R2) is release 1.1: both levels SIGNOFF PASS with ``--release`` (29 and 30
checks), 21,463 and 47,108 placed cells, 444,702 and 902,731 um2, 39.20 and
253.09 mW, setup +0.204 and +0.042 ns, hold +0.049 and +0.065 ns. T16 ran
T15's top again from its ECO with the diode rule for partition outputs.

Release 1.2 trials and release runs R3 and R4
---------------------------------------------

Trials E1 to E5 ran the functional ECO of the cfg reset on copies of R2's
routed top, and B1 rebuilt the 1.1 base with one ``make signoff`` on an
empty build (*Release 1.2 runs*). E3 adds 285 cells to R2's top, routes
499 touched nets with no other net changed, and ends at +0.043 ns of setup
and +0.065 ns of hold; the DR-24 check fails on R2's netlist (138 clear
pins) and passes on E1's and E3's. E5 takes the ECO's antenna step with a
10% margin, after which the stricter deck is clean on the top.

Release run R3 (*Release 1.2 runs*, section Release run R3) first made
release 1.2: one ``make signoff`` on an empty build, started at f0501bb and
mended during the run (da1dc86, d9f3b7a), then ``make handoff`` and
``--release`` at both levels. Both levels are
SIGNOFF PASS with ``--release`` (29 and 31 checks); the partition and the
base top equal R2's files (12 of 12), and the ECO's final database equals
E5's. The top places 47,394 cells (1.1's 47,108 and 286 of the ECO) in
905,291 um2, at +0.043 ns of setup, +0.065 ns of hold, 253.12 mW and
0.802% of IR drop; sign-off's ``[frozen]`` counts 281 cells added, none
removed, resized or moved, and 517 nets rerouted.

Release run R4 (release commit 8bb4bf9, *Release 1.2 runs*, section
Release run R4) is release 1.2: the same ``make signoff`` at the commit
that carries R3's mends, on an empty build in a clean clone, with no stop
and no hand (17:10 to 22:32), then ``make handoff`` and ``--release`` at
both levels, SIGNOFF PASS with 29 and 31 checks. Every database, netlist,
check report and sign-off figure equals R3's (GDS apart from header
dates, SPEF apart from ``*DATE``), so R3's figures above are R4's.
