Top to GDS
==========

These runs took ``vre_top`` from its synthesized netlist through scan,
clock trees and routing to GDS on the routed partition's abstracts, with
``make vre_top-final NUM_CORES=8``. T3 ran on the views of partition run P5,
T4 on those of P7. Global placement takes about 7 minutes, the tree 4 to 8,
global routing 6 and detailed routing 18.

Placement and global routing
----------------------------

With timing-driven global placement and setup repair at a 0.4 ns margin,
the placed top met setup (+0.003 ns in T3), where T2 had read -6.275 ns on
the unclocked partition's views. The worst paths at the tree ran from the
write arbiter's header select to the burst table of ``u_axi_write``, with a
string of 12 ``rebuffer`` cells (1.5 ns) left on one of them by repair.
``flow/buffer_chains.tcl`` now strips such strings, 96 cells in T3.

The first global route of the top overflowed by 149 edges at the north
mouth of the AXI4 channel between partitions 1 and 2. The partitions block
every routing layer, and the global derating of Metal2 (0.65) left the 96
bus signals about 26 Metal2 tracks there. The channel and 60 um above it now
get the plan's capacity (``flow/vre_top/fastroute.tcl``), and global routing
had no overflow in T3 and T4.

What T3's sign-off run showed
-----------------------------

T3 had no GDS of the partition merged, so its sign-off run left out DRC,
LVS, the bench, power and IR drop. Of the rest:

* ``structure`` named the tied request and AXI4 address bits, the fixed AXI4
  burst fields and response bits, and the ignored AXI4-Lite address bits and
  strobes. Each is now listed under ``[[allow]]`` with its reason.
* ``crossings`` found ``core_rst_n`` reaching the partition pins, which are
  no flip-flops. A crossing of its own now names them.
* ``macros`` found the partition LEF changed since the layout was made, as
  expected for T3, which was built on P5's views.
* ``slack``: setup -0.191 ns on the arbiter to burst table path, hold
  -0.190 ns at the fast corner into ``u_ch2/cfg_gen_limit[23]``, and
  ``output_hold`` in ``scan`` down to -1.185 ns on 41 AXI4-Lite outputs.
  In shift the ``cfg_clk`` tree reaches its registers about 1.2 ns before
  the mean of all registers, against which the scan mode times every port.
* ``electrical``: 13 antenna diodes beside partition inputs sit on nets with
  up to 5.4 ns of slew, and two repair buffers drive up to 321.5 fF.

The flat clock check on T3 (``make vre_top-check-clocks``, partition P5's
netlist and SPEF on each copy) read:

===================  ===========  ==========  =========================================
tree                 insertion    skew        earliest and latest sink
===================  ===========  ==========  =========================================
``core_clk``         3.992 ns     2.122 ns    directory SRAM clock pin at 1.870 ns,
                                              partition flops at 3.992 ns
``ch_rclkN``         1.536 ns     0.656 ns    the elastic buffer SRAM's clock pin
``cfg_clk``          \-           2.740 ns    together with ``core_clk``
===================  ===========  ==========  =========================================

The tree builder puts the SRAMs and the partition pins on a macro tree of
their own and balances it only coarsely with the register tree, so the
directory SRAMs are clocked about 2 ns before the partitions' flops. The
``cfg_clk`` tree is not balanced to ``core_clk`` at all. Both want the
SRAM clock pins hung on the register tree after the tree is built and a
delay on the ``cfg_clk`` root. They were not done in these runs.

T4
--

T4 placed with +0.001 ns of setup after repair, left -0.318 ns of setup and
-0.482 ns of hold after the tree (flow figures), routed globally with no
overflow and in detail with no violation. Its sign-off run (on commit
29da3c7 with the partition of P7) read:

=================  ==========================================================================
check              result
=================  ==========================================================================
``slack``          setup -0.408 ns in ``func`` at the slow corner (72 endpoints, the write
                   arbiter's grant into the burst table of ``u_axi_write``), hold -0.019 ns
                   in ``scan`` at the fast corner (``ch0_req_ready`` into ``u_ch0``), and
                   ``output_hold`` in ``scan`` down to -1.223 ns on 41 AXI4-Lite outputs
``clocks``         port registers in ``scan`` up to 1.866 ns from the mean (limit 1.2 ns),
                   the ``cfg_clk`` registers, for the reason above
``constrained``    in ``scan`` the partitions' ``ch_rclk`` pins had no clock. The scan
                   constraints now hold the recovered clocks at 0 in shift, which the early
                   run passes; the whole run was not repeated
``electrical``     12 pins over the slew limit (antenna diodes beside partition inputs, up to
                   5.256 ns) and three repair buffers up to 306.9 fF against 300
``gatesim``        every run fails on the synthesized and the final netlist alike, from the
                   directory clear on: the bench's bank-write check sees images with random
                   slots written at indices 1 to 255. The RTL passes the same runs
``power``, ``ir``  could not run, since their workload is the failing gate-level run
``lvs``            passed, 11 of 11 items; ``drc`` was still running when these notes
                   were written
=================  ==========================================================================

The flat clock check on T4 read ``core_clk`` 4.113 ns and 2.319 ns of skew,
each ``ch_rclkN`` 1.501 ns and 0.636 ns, and ``cfg_clk`` 2.943 ns off
``core_clk``.

It passed ``structure``, ``bench``, ``equiv``, ``rtl``, ``lvs``, ``crossings``, ``antenna``,
``placement``, ``coverage``, ``parasitics``, ``corners``, ``grid``,
``exceptions``, ``sdc``, ``routing`` and ``macros``.

The gate-level failure is the most serious open item. It appears on the
synthesized netlist already, ``equiv`` shows the final netlist equal to it,
and ``rtl`` proves the final netlist equal to the RTL (6 of 6 items), so it
lies in how the gate-level bench sees the directory banks rather than in the
netlist. It was found at the end of this work and is not explained yet.

T5: balanced clocks and the ECO
-------------------------------

T4 showed that the top's clocks were far apart once extracted: the
directory SRAMs at 1.79 ns on the macro tree, the top's flops at 3.08 to
3.33 ns, the partitions' flops at 3.43 to 4.10 ns behind pins that the tree
reached 0.32 ns apart, and ``cfg_clk`` at 1.2 ns. T5 was built on the
partition of P8 with three changes:

* The SRAM clock pins hang on the register tree after the tree is built, as
  in the partition.
* The ECO balances the trees on the extracted routes. Placement estimates
  could not be used for it: on T4's tree they put the partition pins 1.4 to
  1.8 ns later than extraction, while the register tree came out right
  only with Metal5's resistance for the clock wires.
* The ECO repairs setup, hold, slew, capacitance and fanout on the
  extracted routes.

The ECO ran two rounds, each followed by a complete detailed route:

============================  ==================  ==================  ==================
arrival (ns), slow corner     routed, before ECO  after first round   final
============================  ==================  ==================  ==================
partition ``core_clk`` pins   2.246 to 2.354      2.197 to 2.496      2.306 to 2.553
``core_clk`` flops, SRAMs     3.391 to 3.799      3.784 to 4.191      3.965 to 4.369
``cfg_clk`` flops             1.360 to 1.447      4.114 to 4.201      4.254 to 4.341
setup, hold (flow, ns)        +0.076, -0.008      -1.560, -0.188      -0.112, +0.049
============================  ==================  ==================  ==================

The first round put one buffer before three partition pins, four
(0.477 ns) before the register tree and 27 (2.708 ns) behind the
``cfg_clk`` mux. Routing the design again moved the partition pins by up to
0.15 ns, so the second round added five more at the pins, two at the
register tree and one at the ``cfg_clk`` mux, before it mended 194 nets
(151 repeaters sized up, 31 buffers) and repaired setup and hold. The flat
clock check then read:

===================  ===========  ==========  =======================
tree                 insertion    skew        limit
===================  ===========  ==========  =======================
``core_clk``         4.161 ns     0.615 ns    5.1 ns and 0.7 ns
``cfg_clk``          \-           0.615 ns    0.7 ns with ``core_clk``
``ch_rclkN``         1.436 ns     0.209 ns    2.7 ns and 0.6 ns
===================  ===========  ==========  =======================

against 4.113 ns and 2.319 ns for ``core_clk`` in T4.

One fault of the ECO as it ran: the buffer it put on ``scan_out[10]`` took
the port to a new net while the old net kept the port's name, so the
written netlist tied that name to both nets. Sign-off's ``structure`` and
``equiv`` found a loop through ``scan_out[10]``. The two nets' names were
swapped on the routed database before the final report, which changes no
geometry, and ``flow/eco.tcl`` now keeps a port's name on its net itself.
That fix in the script has not been run through a whole top yet.

T5's sign-off run (on commit 4f83165, whose port-name fix came after T5's ECO, with partition P8) passed ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``routing``, ``structure``,
``equiv``, ``bench``, ``gatesim`` (now on both netlists), ``power``,
``coverage``, ``crossings``, ``placement``, ``grid`` and ``macros``. Hold
passes in both modes at every corner, the shift-mode output hold included.
It failed:

* ``slack``: setup -0.202 ns at the slow corner in ``func`` on 28 endpoints
  (2.03 ns in all), ``first_slot[5]_reg`` into ``u_sequencer.state_q[2]``.
  The path carries six ``sg13g2_dlygate4sd3_1`` cells (0.7 ns each) that
  hold repair after the tree put on the ``cfg_clk`` to ``core_clk`` paths,
  while ``cfg_clk`` still came 2.3 ns early. The ECO balanced the clocks
  after that repair, so the padding is now surplus. The balance belongs
  ahead of the tree's hold repair, or the ECO must take out delay cells
  with hold to spare.
* ``electrical``: 11 pins over the slew limit, up to 5.032 ns. Nearly all
  lie on the ``scan_mode`` input net (the clock mux selects, the partitions'
  ``scan_mode`` pins and their diodes). The flow's ``buffer_ports`` passes
  over inputs held by case analysis, and the ECO mends only nets with a
  cell driver, so ``scan_mode`` drives its whole load from the pin.
* ``antenna``: two nets on Metal3 into ``partition_gen_limit`` registers
  (ratios 751.3 and 341.6 against 200). The ECO runs one round of antenna
  repair after its last detailed route.

LVS passed (11 of 11 items). DRC was still running when these notes were
written, so the top's DRC result and the run's power figure, which sign-off
reports only at the end of a run, are not recorded here.

T6: a rerun from synthesis and the closure round
------------------------------------------------

A change to the ECO's shared procedures (``flow/eco_procs.tcl``) made
``make`` rebuild the partition from its routed database (run P9, whose ECO
read the same slack as P8's: +0.507 ns setup and +0.052 ns hold on its own
extraction) and the top from synthesis (T6), on commit ef40712. T6's ECO
read +0.140 ns setup and +0.046 ns hold on its own extraction, with
``scan_mode`` still over the slew limit.

The new closure round (``flow/closure.tcl``) then took four hold delay
cells off paths short of setup (in a trial on T5's ECO database, taking out
eight such cells on the ``cfg_clk`` to ``core_clk`` paths took the worst
setup there from -0.112 to +0.117 ns), put an
``sg13g2_buf_16`` on ``scan_mode`` at its port, mended 147 nets and
repaired setup at a 0.2 ns margin. After one round it read +0.156 ns setup,
+0.044 ns hold and no slew miss.

T6's sign-off run, without DRC (``--only`` every other check), passed
``electrical`` and ``antenna`` for the first time, and ``power`` reported
262.4 mW on the workload run. It failed:

* ``slack``: one endpoint, -0.060 ns, ``u_tracker.arrival_image_q[26]`` to
  ``u_tracker.g_entry[3].torn_q``: a string of small drivers on long nets
  (a ``sg13g2_nor3_1`` at 1.04 ns of slew), where sign-off read 0.216 ns
  below the closure's own extraction.
* ``routing``: 8,180 Metal2, 1,200 Metal3 and 404 Metal4 minimum-area
  shapes and 17 Metal2 spacings. The detailed router had ended with no
  violation, but the closure extracted the routes before it wrote the
  database, and extraction drops the router's patches (the fault that
  ``flow/eco.tcl`` had already been mended for).

The closure now writes its database after each round's routing, before it
extracts, and repairs setup at a 0.3 ns margin (T7).

T7: the closure round with its database written before extraction
------------------------------------------------------------------

T7 is T6's ECO database with the mended closure round (commit 3fd5176): six
hold cells off paths short of setup, ``scan_mode`` buffered at its port,
147 nets mended, setup repaired at a 0.3 ns margin, one antenna round, and
the database written before the extraction. The round read +0.265 ns setup,
+0.050 ns hold and no slew miss on its own extraction.

T7's sign-off run left out DRC (``--only`` every other check). Routing,
electrical and antenna pass; the router's patches are in the database. It
failed:

* ``slack``: setup -0.019 ns on the same one endpoint as T6,
  ``u_tracker.arrival_image_q[26]`` to ``u_tracker.g_entry[3].torn_q``,
  whose cells the round left as they were: a ``sg13g2_buf_2`` drives
  199 fF and a ``sg13g2_nor3_1`` 52 fF at 1.03 ns of slew. Sign-off reads
  this path at least 0.28 ns slower than the round's own extraction, which
  uses the kit's single OpenRCX model. The way left open is a round on
  sign-off's own parasitics.
* ``levels``: the partition's report fails ``sdc`` on the locked limit.

The flat checks on T7's final netlists and SPEF: ``core_clk`` 4.008 ns of
insertion and 0.550 ns of skew over every ``core_clk`` and ``cfg_clk``
sink, ``ch_rclkN`` 1.426 ns and 0.209 ns, all Gray buses, scan shift on all
12 chains and the four-state reset pass. Flat timing fails: -0.138 ns setup
in ``func`` (``ch2_req_ready`` into the partition), -0.050 ns hold in
``scan`` at the slow corner (AXI4-Lite and ``scan_in[11]`` inputs into
``cfg_clk`` registers) and -0.027 ns at the fast corner (the write-pointer
synchronizers' first stages inside the partitions).

A DRC run on T7's GDS was started with the others and stopped unfinished
after an hour, to free its cores for T8.

T8: the closure round on each corner's RC
-----------------------------------------

Sign-off extracts the slow corner with its capacitance scaled by 1.12 and
the fast corner by 0.88 (its maximum and minimum RC), from the same OpenRCX
rules as the flow; the ECO and the closure of T7 timed both corners on the
nominal extraction. For T8 the closure round reads each corner's scaled
extraction and repairs setup at a 0.2 ns margin (commit 32cea8a). On
T6's ECO database it read -0.014 ns setup before repair (the nominal
extraction had read +0.140 ns), took four hold cells off, mended 266 nets
and read +0.132 ns setup, +0.045 ns hold, one slew and one capacitance
miss after its routing. Its second round then stopped in ``repair_timing``
with RSZ-0074 (the global route of a routed net no longer reached its
pins); T8 is the first round's database, written before that round's
extraction, and the script now runs one round.

T8's sign-off run left out DRC. ``slack`` passes: setup and hold are met
in both modes at every corner (worst setup +0.132 ns, equal to the round's own figure, and hold +0.013 ns).
It failed ``electrical`` on two pins, the ones the round had seen:
``u_directory.g_bank[3].u_bank.u_sram.u_macro/A_DIN[31]`` at 0.616 ns of
slew against the SRAM pin's 0.595 ns, and ``place27401/X`` at 310.1 fF
against 300 fF. LVS, IR drop (0.372% on VSS), power (262.5 mW), gate-level simulation, mutants and routing pass; ``levels`` reads the partition's ``sdc`` failure.

The flat checks on T8: ``core_clk`` 3.990 ns and 0.550 ns of skew over
every ``core_clk`` and ``cfg_clk`` sink; flat timing on the flow's nominal
SPEF -0.171 ns setup (``func``, slow) and -0.071 ns and -0.027 ns shift
hold.

T9: the mending round, and the first whole sign-off run
-------------------------------------------------------

T9 is T6's ECO database with the closure round of commit 18375f3. The
round also mends nets into SRAM inputs whose slew is over 0.5 ns (the SRAMs
allow 0.595 ns at the slow corner): it mended 270 nets where T8's had
mended 266, and read +0.089 ns setup, +0.051 ns hold and no slew miss
after its routing. A mending round without ``repair_timing`` then mended
244 nets near a limit (35 drivers sized up, 189 buffers) and routed again:
+0.119 ns setup, +0.047 ns hold on its own scaled extraction. The fanout of
two buffers that it reports over 8 counts the antenna diodes on their nets,
which sign-off does not count.

A DRC run on T8's GDS with the kit's main rules (the extra rules left out,
``[decks] extra_rules = false``) passed in 25 minutes: 590 rules, no marker.

T9's sign-off run is the top's first in full (``signoff run
signoff/vre_top.toml -j 8 --record``): SIGNOFF OPEN, 28 checks passed.

==============  ==============================================================
check           T9
==============  ==============================================================
slack           setup +0.119 ns, hold +0.020 ns, worst over both modes and
                every corner, 34,519 endpoints timed
electrical      19 of 19 (T8's SRAM input and load misses mended)
drc             3 of 3, the kit's main rules (590), 1,811 s
lvs             11 of 11
ir, power       pass; 262.5 mW at the typical corner (estimate)
mutants         pass, 7 survivors listed by sign-off
levels          OPEN: the partition's report fails ``sdc`` on the locked
                ``phy_*`` limit
goals           OPEN: restore rate 793.8 MB/s against 800
==============  ==============================================================

The own checks on T9's final results (``make -k checks``): clock trees
(top ``core_clk`` 4.032 ns of insertion and 0.593 ns of skew over every
``core_clk`` and ``cfg_clk`` sink, each ``ch_rclkN`` 1.426 ns and
0.209 ns), all 20 Gray buses at both corners, channels, scan shift and the
four-state reset (17 outputs) pass. Flat timing fails: ``func`` setup
-0.187 ns at the slow corner (``chN_req_ready`` into the partition),
``scan`` hold -0.056 ns slow and -0.027 ns fast.

The flat setup miss is the partition's timing view. Its views were written
from constraints with a driving cell on every input, and
``write_timing_model`` counts that cell's delay into every arc: the
``sg13g2_buf_4`` takes 0.39 ns to drive the partition's clock input
(0.307 pF), so the view's setup arc for ``req_ready`` was 0.385 ns where
the partition's own timing gives 0.723 ns, and its hold arc 0.687 ns for
0.349 ns. T9's sign-off figures rest on those views, and its interface
setup is read optimistic by up to about 0.34 ns at the slow corner.

T10: the top on views without driving cells
-------------------------------------------

For T10 (commit f74ce83) the partition's views were written again from its
final constraints without ``set_driving_cell``; the partition itself (P9)
is unchanged. The new views give ``req_ready`` a setup arc of 0.723 ns and
a hold arc of 0.349 ns, and clock-to-output 0.36 ns earlier at the slow
corner (0.11 ns at the fast). The top was built again from its
floorplan. Its ECO ended at +0.031 ns setup on the nominal extraction; the
closure round read -0.218 ns before repair on the scaled extraction,
+0.179 ns after it and -0.003 ns after its routing, and its mending round
(222 nets) ended at +0.008 ns setup and +0.046 ns hold.

T10's sign-off run (from a second checkout with no specification lock
beside it, so ``lock`` printed N/A; run again from a checkout with it,
where ``lock`` passed and every figure but the simulation time was the same) is OPEN on ``levels`` and ``goals``,
like T9: setup +0.008 ns and hold +0.046 ns, worst over both modes and every
corner, electrical, DRC (590 main rules, 1,957 s), LVS, IR drop (0.459% on
VSS) and power (262.4 mW) pass.

Flat timing on T10 reads -0.014 ns setup in ``func`` at the slow corner,
where T9 read -0.187 ns, on the same path (``ch2_req_ready`` into the
partition's request port). Its data still passes a 0.62 ns hold delay cell
that the top's hold repair put at the input, whose minimum delay is 0 ns
against the partition's hold arc of 0.349 ns. Shift hold at the slow corner now passes;
at the fast corner -0.028 ns stays, from each partition's write-pointer
register into its synchronizer's first stage, two registers inside one
partition that flat timing clocks through both of its clock pins.

T11: a last setup sizing
------------------------

``flow/sizing.tcl`` (commit 81c5801) extracts the closure's database with
each corner's RC and, under 0.05 ns of setup, lets ``repair_timing`` only
size cells and swap pins. On T10's closure database it resized 4 cells:
setup +0.163 ns before routing, +0.142 ns after, hold +0.045 ns. Its
sign-off run passed ``slack`` and failed ``electrical`` on one net: the
reroute took ``place27285`` (``sg13g2_buf_1``, two registers about 1,000 um
apart) from 289.4 fF to 303.8 fF against its 300 fF. Flat timing read
-0.007 ns setup on ``ch2_req_ready``.

T12: sizing without new buffers
-------------------------------

A first attempt mended the nets near a limit with ``mend_electrical``
before sizing: 178 new buffers, timed without wires until routed, read
+0.163 ns before routing and -0.440 ns after it, so it was not signed off.
``flow/sizing.tcl`` of commit 4a8ab74 instead sizes each small buffer
(``sg13g2_buf_1``, ``_2``, ``_4``) that drives a net within 20% of a slew or
capacitance limit up to ``sg13g2_buf_8`` in place (21 of them; drivers of
the other nets near a limit, most of them over the flow's fanout count,
which takes in the antenna diodes, are listed and left), then sizes and
swaps pins on the setup paths. On T10's closure database: +0.121 ns setup
and +0.044 ns hold after routing.

T12's sign-off run (``signoff run signoff/vre_top.toml -j 10 --record``) is
SIGNOFF OPEN, 28 checks passed; ``levels`` and ``goals`` are open as on T9.

==============  ==============================================================
check           T12
==============  ==============================================================
slack           setup +0.121 ns, hold +0.044 ns, worst over both modes and
                every corner
electrical      pass
drc             3 of 3, the kit's main rules (590), 1,903 s
lvs             11 of 11
ir              0.459% on VSS (5.51 mV), 0.081% on VDD
power           262.4 mW at the typical corner (estimate)
mutants         26 of 30 and 17 of 20 caught
==============  ==============================================================

The own checks on T12 (``make -k checks``): flat timing passes ``func``
setup and hold at both corners (setup +0.000 ns at the slow corner on the
nominal SPEF) and ``scan`` at the slow corner, and fails ``scan`` hold at the
fast corner by 0.028 ns (TNS -0.641 ns) inside the partitions, as on T10.
Clock trees (``core_clk`` 4.054 ns and 0.576 ns of skew with ``cfg_clk``,
each ``ch_rclkN`` 1.426 ns and 0.209 ns), all 20 Gray buses, channels
(39.84 um), partition utilization, scan shift on all chains and the
four-state reset (17 outputs) pass.


Flat timing at the sign-off corners (T12)
-----------------------------------------

The flat check read the flow's nominal SPEF at two corners. It now reads
sign-off's extraction of each level (``parasitics/CORNER.spef``, the
partition's on each copy's instance path) at the slow, typical and fast
corners, in both modes. On T12 and P9:

==========  ==================  ==================  ==================
mode        slow                typical             fast
==========  ==================  ==================  ==================
``func``    setup -0.185 ns     setup +1.444 ns     setup +2.114 ns
            hold +0.146 ns      hold +0.085 ns      hold +0.042 ns
``scan``    setup +23.692 ns    setup +25.715 ns    setup +26.802 ns
            hold +0.100 ns      hold +0.037 ns      hold -0.040 ns
==========  ==================  ==================  ==================

The setup misses (TNS -0.423 ns) are the four ``chN_req_ready`` inputs into
``u_request_port.skid_valid_q`` inside each partition::

   3.20    7.24 v input external delay
   0.62    7.86 v hold29244/X (sg13g2_dlygate4sd3_1)
   0.13    7.99 v input6600/X (sg13g2_buf_1)
   0.11    8.10 v u_ch2/input3415/X (sg13g2_buf_1)
   0.29    8.39 ^ u_ch2/_23544_/Y (sg13g2_nor2_1)
   1.47    9.86 v u_ch2/_24596_/Y (sg13g2_nand2_1)
   0.42   10.28 ^ u_ch2/_24597_/Y (sg13g2_a21oi_1)
          -0.18   slack (VIOLATED)

Two causes add up. The partition's timing views were written on the flow's
nominal extraction, while sign-off and the flat check time the slow corner
with 1.12 times the capacitance, so the top was told of a shorter path into
``req_ready`` than the partition has at that corner. And each
``chN_req_ready`` port keeps a 0.62 ns hold delay cell that the top's hold
repair put there: at the fast corner the same path has 0.49 ns of hold
slack, so the cell serves no check. The closure's surplus-hold step did not
take it, since it only took cells on paths short of setup, and never one on
a port's net.

The shift-mode hold miss (TNS -1.108 ns on sign-off's fast extraction) is
not a timing fault. Both registers sit inside a
partition (the write-pointer register and the synchronizer's first stage),
and the partition's own shift constraints cut every hold check into a
synchronizer first stage, because no chain passes one and what it captures
in shift is never used. The top's copy of that line names the top's own
cells only, so the flat run had left it off the partitions. The flat check
now sets it on each partition copy, as it already set the functional
crossings (28 registers a copy). T12's shift hold at the fast corner then
reads +0.031 ns.

Fixes, all in T13:

* the partition's views are written one corner a session on the
  extraction with that corner's capacitance (1.12, 1.0, 0.88);
* every repair after routing, the ECO included, times each corner on its
  own scaled extraction, as the closure round already did;
* the closure's surplus-hold step takes out every hold cell whose hold
  slack clears its own early delay, the hold margin and 0.1 ns more, ports'
  nets included. On T12's ECO database it took 1,504 of 2,072 hold cells in
  12 s and left the worst hold slack at +0.045 ns before the hold repair
  that follows it.

Worst paths and floorplan (T12)
-------------------------------

The 20 worst setup endpoints of T12's sign-off run (``func``, slow corner)
all run from the write arbiter's grant register into the AXI4 write
master's address table:

==================================  =======================================  =====  ===================
start unit                          end unit                                 paths  slack (ns)
==================================  =======================================  =====  ===================
``u_arbiter`` (``grant_q[2]``)      ``u_axi_write`` (``table_address_q``)    20     +0.121 to +0.197
==================================  =======================================  =====  ===================

The path selects one channel's address by the grant, adds the burst
offset and writes the table. About 1.2 ns of it is wire: a buffer driving
195 fF and a ``nor4_2`` at 0.89 ns of slew. The arbiter's buffers stand
beside each partition's north pins, across 3,400 um, while ``u_axi_write``
is centred 570 um west of the AXI4 pins in the channel between ``u_ch1`` and
``u_ch2``. Directory bank read and merge paths are not among the 20.

A trial at placement pulled ``u_axi_write`` and the grant registers into a
region above that channel (786 instances, 700 x 380 um, then 1,200 x
700 um). Global placement diverged on both at its first iteration
(GPL-0304), so the region guide is not in the flow and the floorplan stands
as in T12.

P10, P11 and T13: corner RC after routing, and hold cells taken out
-------------------------------------------------------------------

P10 is the partition of P9 with its ECO timed on each corner's scaled
extraction (commit 6f0a52d). Before the ECO that extraction read hold at
+0.007 ns, which the nominal one had not shown, and the ECO repaired it.
P10's sign-off run failed ``antenna`` on one net (``net9759`` on Metal3,
ratio 213.03 against 200): the ECO had run one round of antenna repair. With
up to three rounds (a second was needed) the same ECO gave P11, whose whole
sign-off run (``signoff run signoff/vre_channel.toml -j 5 --record``) is
SIGNOFF PASS, 29 checks, on the current limits:

==============  ==============================================================
check           P11
==============  ==============================================================
slack           setup +0.349 ns, hold +0.039 ns (shift, fast corner)
sdc             23 of 23, ``phy_*`` against the clock at the pin
antenna         pass
drc, lvs        3 of 3, 11 of 11
ir              0.115% (1.37 mV)
power           41.1 mW at the typical corner (estimate)
bench           13 of 13; restore 800.0 MB/s, 788.7 MB/s with the re-reads
mutants         26 of 30 and 18 of 20 caught
goals           die area 1,080,865 um2 against 1,081,000 um2
==============  ==============================================================

T13 is the top rebuilt from its floorplan on P10's views, which were written
one corner a session on that corner's scaled extraction; its closure and
sizing read P11's, and its GDS holds P11's. The top's make stopped after the
final GDS, when the step after it began to rebuild the top on P11's newer
views; the results of T13 were kept.

==============================  ===========  ===========  ====================
stage                           setup (ns)   hold (ns)    note
==============================  ===========  ===========  ====================
tree (``4_1_cts``)              -0.019       -0.483       before hold repair
ECO, extracted before           -0.229       -0.048       corner RC
ECO, routed and extracted       -0.028       +0.049
closure, before routing         +0.189       +0.055       1,398 hold cells out
closure, routed and extracted   +0.106       +0.048
mending round                   +0.071       +0.033       194 buffers
sizing                          +0.071       +0.033       passed over
==============================  ===========  ===========  ====================

The closure's surplus-hold step took out 6 hold cells on paths short of
setup and 1,392 with hold to spare, of 1,961, and kept 563.

T13's first sign-off run failed four checks:

* ``slack``: shift hold at every corner, -0.189 ns at the slow corner, on 64
  endpoints, all from AXI4-Lite inputs (``s_axil_wdata`` 53 of them). The
  cause is in the next section. It was first put down to the derate, which
  the functional constraints carry as well.
* ``electrical``: ``place27404`` drives 313.9 fF against 300 fF at the slow
  corner. The sizing stage, which mends such nets, was passed over because
  setup was above its 0.05 ns target.
* ``routing``: 9,757 minimum-area errors on Metal2 to Metal4 and 11 spacing
  errors. The idle branch of the sizing stage wrote the database after its
  extraction, which drops the router's patches.
* ``bench``, ``gatesim``, ``coverage`` and ``mutants``: ``+test=review_top``
  fails on the RTL that T13 holds, which decides an empty walk on the live
  slot registers (DR-23). The sequencer was mended after T13 was built.

Flat timing of T13 on sign-off's extraction (first run, the partition's of
P11):

==========  ==================  ==================  ==================
mode        slow                typical             fast
==========  ==================  ==================  ==================
``func``    setup +0.081 ns     setup +1.545 ns     setup +2.131 ns
            hold +0.138 ns      hold +0.080 ns      hold +0.033 ns
``scan``    setup +24.849 ns    setup +26.328 ns    setup +27.207 ns
            hold -0.078 ns      hold +0.023 ns      hold +0.016 ns
==========  ==================  ==================  ==================

``func`` setup at the slow corner went from -0.185 ns (T12) to +0.081 ns:
the hold cell at each ``chN_req_ready`` port is gone and the views carry the
slow corner's capacitance. Shift hold fails on the same AXI4-Lite inputs as
sign-off.

T13's database was then taken once more with the closure's database as the
sizing result, which is what the idle branch does since commit 59e9b19,
through the final report and GDS, and given a second whole sign-off run
(``signoff run signoff/vre_top.toml -j 8 --record``), on the RTL and bench
of commit daac251. It is SIGNOFF FAIL, 24 checks passed:

==============  ==============================================================
check           T13, second run
==============  ==============================================================
slack           setup +0.081 ns; shift hold -0.189 ns (slow), -0.090 ns
                (typical), -0.079 ns (fast), on 64 AXI4-Lite inputs
electrical      ``place27404`` at 313.9 fF against 300 fF
routing         pass
drc             3 of 3, the kit's main rules, 2,270 s
lvs             11 of 11
ir              0.323% (3.87 mV)
power           262.4 mW at the typical corner (estimate)
placed cells    52,848, against T12's 54,061
bench           16 of 16 on the RTL; restore 800.0 MB/s
gatesim         ``+test=review_top`` fails on T13's netlists (old sequencer)
rtl             the synthesized netlist differs from the mended RTL
mutants         29 of 30 and 19 of 20 caught
levels          open: the partition's report predates the sequencer change;
                the partition's run on commit 0a07a77's files is SIGNOFF PASS
goals           failed only on a pending row whose figure now passes
                (``bench_restore_mbps``); the row was removed
==============  ==============================================================

The sizing stage now also runs on any slew or capacitance miss, and its
idle branch copies the closure's database (commit 59e9b19).

Shift hold at the AXI4-Lite inputs
----------------------------------

In shift, sign-off times every port against the mean ``scan_clk``
arrival, which falls on a ``core_clk`` register
(``partition_vault_base[27]_reg`` at the slow corner). The ``cfg_clk``
registers take ``scan_clk`` through their own mux and the 30-buffer
balancing chain that matches ``cfg_clk`` to ``core_clk`` in func, and in
shift they come about 0.35 ns after that register before the derates and
0.84 ns after it with them::

    4.3439 ^ partition_vault_base[27]_reg/CLK   (launch reference, early)
    4.8087   data arrival time                 (s_axil_wvalid)
    5.1845 ^ s_axil_awready_reg/CLK             (capture, late)
   -0.1887   slack (VIOLATED)

The functional constraints time the same inputs against the ``cfg_clk``
tree itself, so neither the tree's hold repair nor the closure saw this
path. A stage was added after the sizing (``flow/shift_hold.tcl``, commit
c0ed7de and the two after it) that reads the design with the shift-mode
constraints alone. Tried on T13's final database, with four threads:

==================================================  ===========
step                                                shift hold
==================================================  ===========
constraints read before the tree is declared built  -4.533 ns
two corners loaded, reference 0.121 ns late         -0.074 ns
inputs moved earlier by that offset                 -0.195 ns
repair, port nets free, after routing               -0.057 ns
repair, port nets held, before routing              +0.050 ns
same, after routing and extraction                  +0.028 ns
==================================================  ===========

Sign-off read -0.189 ns on this database, so the stage's view with the
offset is within 6 ps of it. With the port nets free, repair tried a
buffer on ``s_axil_wdata[12]``'s net, which then lost its extraction and
was timed on an estimate of 0.214 pF against its extracted 0.120 pF; the
path read as mended and was not. With the port nets held, 57 hold cells
went in after the port buffers. The trial was not taken through sign-off:
the release run builds the top again with the stage in its flow.
