Vault restore engine: implementation plan
=========================================

The vault restore engine (``vre_top``) reads back the vault images that a
power-loss dump left in flash, checks every 512-byte chunk, writes the good
chunks to DRAM over AXI4 and rebuilds the cache directory in four SRAM banks.
It is built in IHP SG13G2 for a 140 MHz core clock at the slow corner (1.08 V,
125 C) as four copies of one hardened channel partition (``vre_channel``,
instances ``u_ch0`` to ``u_ch3``) and a top. Ports, registers and behaviour are
given in the interface specification and are not repeated here.

Data flow
---------

Data flows north from the PHY pins on the south edge. In each partition the
PHY beats are captured on the channel's recovered clock, packed two to a 32-bit
word and written into a two-clock elastic buffer. On ``core_clk`` the chunk
check reads one word a cycle, runs the CRC and compares the header with the
request, while the chunk is written into staging. A chunk leaves staging only
after a good verdict, and streams north to the top as 64 words of 64 bits. The
reorder table holds every chunk in flight. It sends the read requests,
matches returns by their stamp and decides retries.

In the top, the write arbiter takes whole chunks round robin from the four
partitions and the directory flush, and the write master sends each as one
64-beat AXI4 burst. Each partition also reports every chunk once to the image
tracker, which collects the 128 chunks of an image from the four channels and
passes each complete good image to the directory merge. The merge keeps the
newest generation of each segment.

Units of the partition
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - ``vre_phy_capture``
     - ``ch_rclk``
     - Registers the PHY beats at the pins, packs two beats into a 32-bit
       word, finds chunk boundaries and flags short and long chunks.
   * - ``vre_elastic_buffer``
     - both
     - 2P 256x32 SRAM, two chunks deep, written on ``ch_rclk`` (port A) and
       read on ``core_clk`` (port B), with 9-bit Gray write and read pointers.
       A four-entry boundary FIFO in flops carries each chunk's start pointer,
       header word (captured even when the data overflows) and framing and
       overflow flags. Its Gray count is published one ``ch_rclk`` cycle
       before the chunk's first word pointer, so the core side always knows
       which chunk a word belongs to.
   * - ``vre_chunk_check``
     - ``core_clk``
     - Reads one 32-bit word a cycle, runs CRC-32 over 32 bits a cycle,
       checks stamp, chunk index and generation, and gives the verdict on the
       trailer word.
   * - ``vre_staging``
     - ``core_clk``
     - 1P 256x64 SRAM with four chunk slots. Holds a chunk until its verdict,
       queues good chunks for output and frees bad ones. Output reads win over
       writes and the check waits.
   * - ``vre_reorder_table``
     - ``core_clk``
     - ``REORDER_DEPTH`` entries, one per chunk in flight, each behind its own
       clock gate. An entry keeps the channel chunk number, its state, the
       returns still due, whether its request still waits in the port, the
       retry flag, the tick of its request (nine bits) and the image tag.
       Stamp, slot, chunk index and flash address are computed from the chunk
       number. Returns are matched by stamp in all entries at once.
   * - ``vre_request_port``
     - ``core_clk``
     - Registered ``req_valid`` and ``req_addr``, placed beside the pins. A
       request is decided only while the output register is empty and is
       offered at the next edge. The port tells the table when the PHY has
       taken a request.
   * - ``vre_chunk_out``
     - ``core_clk``
     - Streams good chunks from staging to the top with their slot and chunk
       index.

The SRAMs, clock gates, synchronizers and clock muxes sit behind wrappers:
``vre_sram_2p_256x32``, ``vre_sram_1p_256x64``, ``vre_clock_gate``
(``sg13g2_slgcp_1`` with its test enable on ``scan_en``), ``vre_sync`` (two
flops), ``vre_reset_sync``, ``vre_clear_sync`` (the cfg clear, asserted and
released on ``cfg_clk`` edges) and ``vre_clock_mux``.

Units of the top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - ``vre_axil_regs``
     - ``cfg_clk``
     - AXI4-Lite slave, control and status registers, counters, directory
       read window and ``irq``. Holds accesses to the core side while the
       core is in reset.
   * - ``vre_sequencer``
     - ``core_clk``
     - Walks the slots from ``FIRST_SLOT`` to ``LAST_SLOT``, sends one
       command a slot to each channel and allocates a tracker entry a slot.
   * - ``vre_image_tracker``
     - ``core_clk``
     - Six images in flight, each with a 128-bit mask of reported chunks.
       Takes segment and generation from the first report and marks the image
       torn on a bad chunk, a mismatch or a chunk reported twice.
   * - ``vre_directory``
     - ``core_clk``
     - Four 1P 256x64 banks (bank ``segment[1:0]``, index ``segment[9:2]``).
       Clears them at start, merges updates, serves the read window and
       copies the 1024 entries to DRAM at the end.
   * - ``vre_write_arbiter``
     - ``core_clk``
     - Round robin by whole chunk over the four channels and the flush, one
       64-bit word a cycle.
   * - ``vre_axi_write``
     - ``core_clk``
     - AXI4 write master, one burst a chunk, up to eight bursts outstanding
       with their slot and chunk. Its register slice (``vre_axi_slice`` on
       each AXI channel) is placed in the routing channel between partitions
       1 and 2.

Directory pipeline
~~~~~~~~~~~~~~~~~~

Each bank has its own pipeline of five stages.

=====  ==================================================================
stage  action
=====  ==================================================================
D0     queue of eight: tracker updates, clear, flush and window reads
D1     bank read, skipped when D2, D3 or D4 holds the same index
D2     read data registered beside the SRAM pins
D3     24-bit generation compare, valid qualify, forward from D4 and from
       the write register for the same index, decide
D4     bank write if the entry changed
=====  ==================================================================

A read in D1 and a write in D4 on the same bank stall D0 and D1 for one cycle.
These are the only stall and the only bypasses. Updates to one entry therefore
go at one a cycle, and updates that change distinct entries of one bank go at
one per two cycles. The single-port macro sets that limit, because the kit has
no two-port 256x64 macro. The queue absorbs such bursts, since images complete
about every 82 us. D3 has a whole cycle from registered data, and this path is
checked in placed timing.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The
modes are ``func`` and ``scan`` (scan shift).

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 10 50

   * - clock
     - period (ns)
     - setup unc. (ns)
     - hold unc. (ns)
     - source and relation
   * - ``core_clk``
     - 7.1428
     - 0.2143
     - 0.05
     - chip clock unit, 140 MHz, west edge
   * - ``cfg_clk``
     - 14.2856
     - 0.4286
     - 0.05
     - chip clock unit, 70 MHz, west edge, synchronous 1:2 with ``core_clk``
       (rising edges aligned) and timed both ways
   * - ``ch_rclk0`` to ``ch_rclk3``
     - 10.0
     - 0.30
     - 0.05
     - recovered clock of each PHY, south edge under its partition,
       asynchronous to all other clocks (``ch_rclk`` in the partition)
   * - ``scan_clk``
     - 40.0
     - 1.2
     - 0.05
     - test pad, west edge, ``scan`` mode only

Clock trees
~~~~~~~~~~~

The ``core_clk`` tree may take at most 5.1 ns from the block pin to any flop or
SRAM, partitions included, with a skew of at most 0.7 ns. The plan splits it at the
partition pins.

=====================================  ==========  ========
part of the ``core_clk`` tree          insertion   skew
=====================================  ==========  ========
west pin to each partition pin (top)   2.4 ns      0.3 ns
partition pin to every sink            2.4 ns      0.4 ns
total (limit)                          4.8 ns      0.7 ns
spare                                  0.3 ns      0
=====================================  ==========  ========

The top skew budget covers the difference between the four partition pins and
the top's own sinks. The top's own flops and directory SRAMs are delayed to
the partitions' arrival of about 4.8 ns, so that the boundary registers on
both sides see one clock. The 0.3 ns spare is kept for the top, whose trunk
spans the 3.8 mm die.

The ``cfg_clk`` tree is balanced to the arrival of ``core_clk`` at
``vre_axil_regs``, about 4.8 ns, because paths between the two clocks are
timed as synchronous in both directions. The skew between them at those
registers counts in the 0.7 ns of ``core_clk``.

Each ``ch_rclk`` tree takes at most 2.7 ns from the partition pin with a skew
of at most 0.6 ns. In the top it is only a short branch from the south pin to
the partition pin directly above it. The PHY inputs are source synchronous and
are timed against the clock at the pin. The capture flops sit in the south
band on a short branch, and with their clock latency ``L`` the data path from
the pin must lie between ``L + t_hold - 0.35 ns`` and ``L + 5.7 ns - t_setup``
(4.0 ns valid, 0.4 ns held, 0.30 ns and 0.05 ns of uncertainty). The flow adds
the hold delay that this lower bound asks for.

Clock structure
~~~~~~~~~~~~~~~

* ``core_clk`` and ``cfg_clk`` each pass a ``vre_clock_mux`` at the west entry,
  which selects ``scan_clk`` when ``scan_mode`` is 1. The muxes count in the
  top's 2.4 ns.
* Each partition has one ``vre_clock_mux`` that feeds its ``ch_rclk`` side
  from ``ch_rclk``, or from its own ``core_clk`` pin in scan mode. The top
  drives that pin from ``scan_clk`` during shift, so every flop shifts on
  ``scan_clk``. The partition's own SDC therefore names the clock on its
  ``core_clk`` port ``scan_clk`` in the ``scan`` mode.
* Every reorder table entry has its own ``vre_clock_gate``. The gate is
  placed beside its entry's flops, so the enable path loses little of the
  period to the branch after the gate.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the top's idle wide registers are clocked through
``vre_clock_gate`` cells (``sg13g2_slgcp_1``). A gate's enable is the
register's whole load condition, synchronous clears included, so the hold
multiplexer goes and the flop takes its data input directly. ``test_enable``
is ``scan_en``, so shift sees every edge and capture uses the functional
enable. Registers whose contents are read only while their stage is valid
load only behind that valid bit (the bank stages, the tracker's report and
arrival registers and masks, and the partition copies). Their contents are
then the same as before wherever a later stage or a port reads them, which
the port trace comparison checks in every bench run. A gate drives at least
16 flops, and registers spread over the die get one gate per bank, entry or
channel.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 8

   * - register
     - bits
     - enable
     - gates
   * - bank queue entries (``g_queue_entry[i].entry_q``)
     - 46 each
     - a push that writes the entry
     - 32
   * - bank stage D1 (``d1_q``)
     - 46
     - ``queue_pop``
     - 4
   * - bank stages D2 and D3 with their match bits
     - 49 each
     - ``d1_advance``, ``d2_valid_q``
     - 8
   * - bank stage D4 (``d4_entry_q``, index, operation)
     - 47
     - ``d3_valid_q``, since D3 forwards from D4
     - 4
   * - bank results E1 and E2
     - 37 each
     - ``d4_valid_q``, ``e1_valid_q``
     - 8
   * - bank read data at the SRAM pins (``u_sram.rdata``)
     - 37
     - ``d2_valid_q``
     - 4
   * - directory copy buffer entries
     - 38 each
     - a copy result that writes the entry
     - 8
   * - directory window data
     - 32
     - a window result while the request is up
     - 1
   * - image counters of the directory and ``images_torn``
     - 16 each
     - the counter clear or an event of that counter
     - 5
   * - tracker report and arrival registers, per channel
     - 43 each
     - ``rpt_valid``, ``report_valid_q``
     - 8
   * - tracker entry masks (``mask_q``)
     - 128 each
     - allocation or a report for the entry
     - 6
   * - tracker entry images (``image_q``)
     - 34 each
     - the entry's first good report
     - 6
   * - tracker directory update (segment, generation, slot)
     - 46
     - a finished image taken while the output is free
     - 1
   * - arbiter head chunk burst address (``g_channel[n].address_q``)
     - 23 each
     - the cycle after the channel's head header changes, or the clear
     - 4
   * - burst table entries (address, slot, directory bit)
     - 36 each
     - an allocation that writes the entry
     - 8
   * - AW slice entries
     - 23 each
     - a push that writes the entry
     - 2
   * - AXI error count and error record
     - 16, 36
     - the clear or a failed response (and the first one for the record)
     - 2
   * - channel counters (``g_channel[n].g_counter[k].count_q``)
     - 16 each
     - the counter clear or an event below saturation
     - 16
   * - partition configuration copies (``g_partition_cfg[n]``)
     - 55 each
     - ``counter_clear``, which follows START by one cycle
     - 4
   * - cfg parameters (vault, frame and directory bases, generation limit)
     - 23 or 24
     - a write of the register or the clear
     - 4
   * - AXI4-Lite read data (``s_axil_rdata``)
     - 32
     - a read response load
     - 1

In all 136 gates clock 5,537 of the top's 7,805 flops.

The cfg parameters keep their clear through the D input. The clear term of
their gates' enables comes from the settled stage of the clear synchronizer
(the second stage of ``u_regs.u_clear_sync``) and not from ``clear_n``, which
also takes the first stage, so that no gate latch samples a stage that can be
metastable. The clear then reaches these four registers one cfg cycle after
START and the other cleared registers, while the slave is still held in reset
and no access is taken.

Registers behind a gate that also have an asynchronous reset (the directory
window data and image counters, ``images_torn``, the tracker's entry masks,
the AW slice entries, the AXI error count and record, the channel counters,
the partition configuration copies and the AXI4-Lite read data) have their
gate enabled as well while that reset is asserted. In silicon the reset pin
alone holds them. In simulation their process runs only on an edge of the
reset, and a reset synchronizer whose random start value is already 0 gives
none, so without the extra term such a register could keep its start value
through the power-on reset of a gate-level or RTL run. The partition's
reorder table has gated control registers with a reset that do not take
this term, since the partition's sources were not changed for it; no run has
shown a miss there.

The wide registers below stay ungated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register
     - reason
   * - sequencer copies of the vault base, generation limit, timeout, frame
       and directory bases and last slot (``cfg_*``, ``restore_*``,
       ``last_slot_q``)
     - they load on START's edge. START can go metastable when ``cfg_rst_n``
       falls at its launch edge, and a gate would sample it at its latch,
       earlier than any flop by the gate's setup and insertion, so a late
       resolution could clip the copies' load while the ungated state
       machine starts the restore (review case R1.3-3)
   * - arbiter channel data (``g_channel[n].in_data_q``, ``data_q``,
       ``header_q``, ``in_header_q``)
     - channel data that loads with every beat of its channel while a
       restore streams
   * - W slice entries (``u_w_slice``)
     - loads with every write beat, in most streaming cycles
   * - synchronizers, Gray pointers and the registers that they sample,
       reset synchronizers and the clear synchronizer
     - a gate would put a possibly metastable level or a reset release
       behind a latch
   * - registers under 16 bits (tracker slots, first and last slot, timeout,
       partition status inputs)
     - below the 16 flops that a gate must drive

Enable timing
  A gate's clock pin sits above its flops in the tree, so an enable path has
  the period less the setup uncertainty, the gate's setup (0.09 to 0.26 ns
  at the slow corner for the slews here) and the insertion between the gate
  and its flops. Enables come from flops through little logic. On trial
  T17's routed top every gate enable path meets setup at the slow corner,
  the worst with +0.458 ns (``u_tracker.g_entry[2].u_image_gate``, from
  ``arrival_tag_q[2]``). The insertion below a gate was about 0.6 ns on
  T17's placement estimate: the gate's cell 0.19 ns, its root buffer
  0.15 ns and one or two levels below it.

Clock tree through the gates
  The tree builder takes the gates' clock pins with the partitions and
  SRAMs, builds a tree below each gate, and balances the latency of every
  sink, gated or not, partition flops included, with delay buffers.
  On T17's routed top the tree builder's 234 delay buffers and the balance
  after routing left every ``core_clk`` sink of the top between 4.649 and
  5.198 ns on the flow's extraction, and the flat clock check read 4.905 ns
  of insertion and 0.581 ns of skew with the partitions (R4: 3.990 and
  0.601 ns). Each gate is moved to the centroid of its flops after global
  placement (``flow/gate_place.tcl``) and is not cloned. The step that hangs
  each SRAM clock pin on a copy of its nearest register leaf takes only
  leaves that reach the clock mux through buffers and inverters, and
  ``scripts/check_clock_leaves.tcl`` fails on any SRAM or partition clock
  pin behind a gate.

Ports of the partition
~~~~~~~~~~~~~~~~~~~~~~

Every ``core_clk`` port of the partition is registered on both sides of the
boundary, and the top places its own registers beside the partition's north
pins. The partition's SDC gives each of these ports half the core period
outside (3.57 ns in and out), against the mean clock arrival at the port
registers. The request ports carry the top's budget of 3.2 ns plus 0.3 ns for
the top's port buffer and the wire across the south strip (estimate). The PHY
data and ``ch_rclk`` cross the top through matched buffers, so the partition
sees the same window at its own pins.

Crossings and Gray buses
~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``ch_rclk`` and ``core_clk`` is inside a partition.

=========================  =====  ====================  =====================
signal                     bits   direction             kind
=========================  =====  ====================  =====================
elastic write pointer      9      ``ch_rclk`` to core   Gray bus
elastic read pointer       9      core to ``ch_rclk``   Gray bus
boundary FIFO count        3      ``ch_rclk`` to core   Gray bus
boundary FIFO entries      flops  ``ch_rclk`` to core   held data
channel reset state        1      ``ch_rclk`` to core   ``vre_sync``
core reset release         1      core to ``ch_rclk``   ``vre_reset_sync``
=========================  =====  ====================  =====================

The top has twelve Gray buses, three in each partition. The rule of the
requirements (item 7) applies to each of them at the slow and fast corners.

* The datapath from the launching flop to the first synchronizer stage is
  bounded by ``set_max_delay -ignore_clock_latency`` of one core period
  (7.1428 ns), with ``set_false_path -hold`` on the same paths. The clocks
  are asynchronous, so their latencies have no fixed relation and hold between
  them has no meaning. The bound keeps the synchronized pointer at most three
  cycles of the receiving clock old, which the elastic buffer's depth and the
  latency budget assume.
* The bit-to-bit spread of arrival times at the first synchronizer stage,
  clock latency at the launching flops included, must stay within 2.0 ns.
  Successive values of a pointer are launched at least one core period
  (7.14 ns) apart, so with this spread they arrive at least 5.1 ns apart and
  a sampling edge can see at most one changing bit. The synchronizer
  therefore reads either the old or the new value.

The pointer flops and their synchronizers are placed together in the south
band of the partition, so most of the 2.0 ns is left for the wires. Note that
``-ignore_clock_latency`` leaves the launching clock out of the bound, while
the spread includes it. The spread is reported per bus by a project script on
flat timing, because the ``core_clk`` tree of a partition begins in the top.
The boundary FIFO entries are written before the count that publishes them
and are held until read, so they get the same one-period bound without a
spread rule. The single-bit crossings get the same bound.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer (``vre_reset_sync``) in each domain that it clears.

===============  ====================================================  ==============================
reset            synchronized into                                     note
===============  ====================================================  ==============================
``core_rst_n``   ``core_clk`` at both levels, each partition's         both pointers of an elastic
                 ``ch_rclk`` side, and ``cfg_clk`` as the core         buffer restart together
                 reset state
``chN_rst_n``    channel N's ``ch_rclk`` side, and its core side       outstanding chunks are
                 through ``vre_sync``                                  requested again
``cfg_rst_n``    ``cfg_clk``                                           a restore goes on
===============  ====================================================  ==============================

While a domain is in reset its ports accept nothing. What each reset alone
does, and the minimum length of each, are in the interface specification,
section Resets. The DRAM controller's write port must be reset together with
``core_rst_n``, because a burst can be cut. In scan mode the synchronizer
flops are on ``scan_clk`` and in the chains like all others, and the reset pins
are held inactive during shift.

Memories
--------

======================================  =====  ==================  ===========  ==========================
macro                                   count  size (um)           area (um2)   use
======================================  =====  ==================  ===========  ==========================
``RM_IHPSG13_2P_256x32_c2_bm_bist``     4      702.83 x 136.97     96,267       elastic buffer, 2 chunks
``RM_IHPSG13_1P_256x64_c2_bm_bist``     4      784.48 x 118.78     93,181       staging, 4 chunks
``RM_IHPSG13_1P_256x64_c2_bm_bist``     4      784.48 x 118.78     93,181       directory bank, 256 entries
======================================  =====  ==================  ===========  ==========================

All pins of these macros are on the bottom edge on Metal2, and their supply
pins are upright Metal4 bars. The kit's slow-corner Liberty gives a clock to
output of 5.2 to 5.4 ns for the expected loads (5.1 to 5.6 ns over its whole
table). That leaves about 1.5 ns of the 7.14 ns period for the wire, the
register's setup and the clock skew, so every SRAM output is registered
beside its pins with no logic in between. BIST inputs are tied inactive and
``A_DLY`` and ``B_DLY`` are tied to 1.

The kit characterizes these macros at three points, and each corner is timed
with the nearest:

======================  ==========================  =========================
corner                  standard cells              SRAM view
======================  ==========================  =========================
slow                    1.08 V, 125 C               1.08 V, 125 C
typical                 1.20 V, 25 C                1.20 V, 25 C
fast                    1.32 V, -40 C               1.32 V, -55 C
======================  ==========================  =========================

The fast SRAM view is 15 C colder than the corner, so it is slightly too
fast. From the slow view to the fast one the address hold requirement falls
(0.85, 0.52 and 0.34 ns at the smallest slews), as does the clock to output
(5.15, 3.07 and 1.88 ns), while the address setup requirement rises (-0.74,
-0.42 and -0.24 ns). At the fast corner the view therefore errs as follows:

* hold into an SRAM input is optimistic, because the requirement at -40 C is
  somewhat above the -55 C figure;
* hold from an SRAM output is pessimistic, because the real clock to output
  is longer;
* setup into an SRAM input is pessimistic and setup from its output
  optimistic, which does not matter here, since fast-corner setup has more
  than 2 ns of slack at both levels.

The kit gives no -40 C view, so the size of the first error is unknown. It
is smaller than the step from the -55 C view to the typical one (0.18 ns on
the address hold at the smallest slews), and the flow's hold margin of
0.05 ns at the fast corner is meant to cover it. The worst hold slack at an
SRAM input is the figure to watch: +0.044 ns at the top (run T12) and
+0.042 ns in the partition (run P9).

Floorplan
---------

All sizes here are first estimates, to be redone from the first synthesis.
A partition starts at 54% utilization, counted as the standard-cell area after
scan insertion plus the macro area, over the core area. The die of the top
grows with the partitions.

Partition
~~~~~~~~~

The core area follows from the utilization rule::

    core area = (cell area after scan insertion + 189,447 um2) / 0.54

The width is set by the staging SRAM, which is 784.48 um wide and must leave
a routing pass of about 58 um at each side for the north pins, so the core is
about 900 um wide. A core of 900 x 1,300 um (1,170,000 um2) holds 631,800 um2
at 54%, of which 442,000 um2 is left for standard cells, or 27.6 um2 per cell
at 16,000 cells. An average of 20 um2 per cell (estimate) would give a core
area of 943,000 um2 and a height of about 1,050 um. The height is therefore
set from the synthesized area, and 1,300 um is the first estimate.

From south to north the partition holds:

* a south band of about 110 um with PHY capture, packing, both pointer sides,
  their synchronizers and the request port, next to their pins
* the elastic buffer SRAM, R0, pins facing the south band
* the chunk check and the reorder table in the middle
* the staging SRAM near the north edge, R0, pins facing the middle
* the north pins to the top, reached around the staging SRAM's sides

The two passes beside the staging SRAM carry the 228 north signals (command 17,
report 46, chunk data 86, configuration 66, status 5, clock, reset and test 8).
Each 58 um pass has 120 vertical tracks on Metal2 and 120 on Metal4 at the
0.48 um pitch, 480 in all, so these signals use 48% of them. No signal can
cross the SRAM itself, because it blocks Metal1 to Metal4 and TopMetal1
carries the grid.

This count left out the derating that global routing needs for pin access
among dense cells (Metal2 keeps 35% of its tracks), the local nets of the
logic in the passes and the horizontal run along the SRAM to each pin. The
first routed partitions overflowed there, so the core is 1,000 um wide with
108 um passes and a 100 um band above the SRAM, at the same area (the
implementation flow notes, Core size).

Top
~~~

The four partitions sit in a row along the south edge, 40 um apart, each at
most 40 um from the south edge and above its own channel's pins. The directory
banks sit in a row along the north edge, R0, with their pins facing south. The
top's logic fills the band between the two rows: sequencer and tracker in the
middle, the AXI write master above the channel between partitions 1 and 2, and
the AXI4-Lite block at the west end beside its pins.

====================================  ========================================================
dimension                             derivation
====================================  ========================================================
width, 4,240.80 um                    4 x 1,010.40 + 3 x 39.84 (channels) + 2 x 39.84 (ends)
height, 2,120.58 um                   2:1 outline
partition row                         37.8 + 1,069.74 = 1,107.5 um from the south
directory row                         4 x 784.48 = 3,138 um long, 119 um high
band for the top's logic              about 860 um high
====================================  ========================================================

The top's height is set by the outline rather than by its own cells (33,926 at
synthesis, see Budgets, Cells), so its band is lightly filled. The 969,000 um2
of standard cells placed in run T12 would fill about a quarter of it. If the
partitions come out shorter, the outline shrinks with them at 2:1.

AXI4 channel between partitions 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI fields that never change (``awaddr[8:0]``, ``awlen``, ``awsize``,
``awburst``, ``awcache``, ``awprot`` and ``wstrb``, 37 pins) are tied beside
their pins. The other 96 signals run about 1,340 um up the 40 um channel to
the write master: ``awaddr[31:9]`` (23), ``wdata`` (64), ``awvalid``,
``awready``, ``wlast``, ``wvalid``, ``wready``, ``bresp`` (2), ``bvalid`` and
``bready``.

The register slice sits at the south end of the channel, so that the 3.6 ns
port budget covers only a short wire. The run from the slice to the write
master is register to register and has a whole cycle. The slice is two
registers deep on each AXI channel, which is 186 flops (about 11,800 um2 after
scan insertion). At 60% density it takes the lower 500 um of the channel. The
plan puts one repeater every 400 um on the 840 um above it, which is two for each
signal and about 200 ``sg13g2_buf_4`` in all (2,900 um2, estimate).

Signals run north on the vertical layers Metal2 and Metal4. Metal3 and Metal5
take only the short jogs into the slice and the repeaters, and Metal5 also
carries the top's horizontal straps. The Metal1 rails of the channel's rows
connect to the straps only at the two edges of the channel, so the middle
36 um stays free of via stacks.

======================================================  ======
item                                                    tracks
======================================================  ======
Metal2 in 36 um at 0.48 um                              75
Metal4 in 36 um at 0.48 um                              75
vertical tracks in all                                  150
needed, one track for each signal on the long run       96
left for pin access of the slice and the repeaters      54
======================================================  ======

The bus takes 64% of the vertical tracks, and Metal2 keeps room for the cells'
pins, so it fits in 40 um.

Pins
~~~~

The south edge carries, from west to east: channel 0, channel 1, AXI4 write,
channel 2 and channel 3. Each channel's 54 pins (PHY 20, read request 34) sit
directly under their partition's south pins, with ``ch_rclkN`` among its PHY
pins. The 96 live AXI pins are centred on the channel between partitions 1 and
2, on Metal2 and Metal4, and the 37 tied pins lie at either end of them under
the corners of partitions 1 and 2. AXI4-Lite, ``irq``, ``core_clk``,
``cfg_clk``, ``core_rst_n``, ``cfg_rst_n`` and the test ports enter on the
west edge, above partition 0 and beside the AXI4-Lite block.

Power grid
----------

* Partitions: Metal1 rails, straps on Metal5 and TopMetal1, and supply pins on
  TopMetal1.
* Top: the same layers, and TopMetal2 straps that reach the partitions'
  TopMetal1 pins.
* SRAMs: their upright Metal4 supply pins are crossed by Metal5 straps, which
  connect to them at every crossing.

Static IR drop is limited to 3% of the supply on each rail. The drops of the
two levels add, because the partitions draw their current through the top's
grid, so the plan gives 1.0% to the inside of a partition and 2.0% to the top. Strap
widths and pitches are set from the first power figure of the workload run,
which is still to be measured.

Budgets
-------

Throughput
~~~~~~~~~~

=============================================  ==================  ============================
figure                                         value               status
=============================================  ==================  ============================
one channel, 2 bytes per 10 ns                 200 MB/s            requirement
four channels                                  800 MB/s            to be measured (workload)
top write path, 8 bytes per 7.14 ns            1,120 MB/s          design
DRAM write acceptance needed, 800 / 1,120      71.4%, planned 72%  estimate
words gathered during one 64-word output       23 of 256           estimate
buffering per channel, 2 + 4 chunks            3 KiB, 15.4 us      estimate
flash latency covered by 64 entries            164 us              estimate
one image, 64 KiB at 800 MB/s                  82 us               estimate
=============================================  ==================  ============================

Staging output reads win over staging writes, so a waiting chunk is offered on
every cycle and the write path loses none of the DRAM's acceptance. During one
64-word output (457 ns) a channel delivers 46 beats, or 23 words, into its
elastic buffer. Back-pressure longer than the 15.4 us of buffering overflows
the elastic buffer. An overflowed chunk is re-read without using its retry,
so back-pressure slows the restore but tears no image. New first requests are
held behind full staging or a busy elastic buffer, one core cycle after either
(Interface specification, Chunk requests and returns).

Each entry of the reorder table covers one chunk time of flash latency
(2.56 us at 200 MB/s). The accepted range of 48 to 96 entries covers 123 to
246 us. The table sets the chunks in flight, not the rate.

Latency
~~~~~~~

From the last PHY beat of a chunk to its directory write, uncontended:

========================================  ===============  ========
step                                      cycles           ns
========================================  ===============  ========
capture, pack and elastic write           3 ``ch_rclk``    30.0
write pointer synchronizer                up to 4 core     28.6
elastic read and read register            2 core           14.3
CRC and verdict                           2 core           14.3
report, boundary registers and tracker    3 core           21.4
directory queue (D0)                      1 core           7.1
directory D1 to D4                        4 core           28.6
total                                                      144.3
limit                                                      175.0
========================================  ===============  ========

The write pointer takes two stages after its synchronizer, since the channel
state that it must trail is registered once more for its copies (see
``vre_channel``). The margin of 31 ns is about four core cycles. The total is an estimate until
the latency run measures it.

Cells
~~~~~

===================  ============  =============  =====
level                requirements  planned cells  count
===================  ============  =============  =====
``vre_channel``      16,000        16,000         4
``vre_top`` (own)    15,000        33,926         1
total                79,000        97,926
===================  ============  =============  =====

``REORDER_DEPTH`` is set at the first synthesis to the value between 48 and 96
that brings the partition nearest 16,000 cells. The table keeps no field that
can be computed, so the partition may come out smaller. If 96 entries still
fall short, the planned size is corrected to the measured count, and the
design is neither padded nor cut.

The flow's synthesis (``flow/synth.tcl``, slow corner, ABC buffers left out)
counted the partition at 15,767 cells with 48 entries, 16,129 with 49, 17,360
with 56 and 19,407 with 66, about 200 cells an entry. ``REORDER_DEPTH`` is
therefore 49. With 49 entries in flight a channel covers 125 us of flash
latency at 200 MB/s, against the 164 us that the plan assumed for 64. The
frozen RTL counts 16,253 cells with 49 entries.

The top's planned size is its measured count. The flow's synthesis of the
frozen RTL (commit 374e37f) counts 33,926 cells of the top's own, ABC buffers
left out, which include the four directory SRAMs and the four partition
instances. That is 2.3 times the requirements' estimate of 15,000, and the top
is not cut to reach it. To see where the cells go, the same script was run
once more with the hierarchy kept at each unit:

========================================================  ======  =====
unit                                                      cells   flops
========================================================  ======  =====
``vre_directory``, four banks (queue, D1 to D4, SRAM)     9,973   2,752
``vre_directory``, clear, flush buffer and window         2,575   438
``vre_image_tracker``                                     9,796   1,483
``vre_write_arbiter`` with its four channel buffers       6,780   1,594
``vre_axi_write`` with its two register slices            2,694   550
``vre_sequencer``                                         2,549   459
``vre_axil_regs``                                         1,834   197
configuration copies, synchronizers and muxes of the top  271     260
partition instances                                       4
sum of the units                                          36,476  7,733
flow synthesis, flattened                                 33,926  7,697
========================================================  ======  =====

The units add up to 2,550 cells (7%) more than the flattened synthesis,
which removes logic across their ports, so each unit's figure is somewhat
high. The directory, tracker and arbiter take 80% of the top between them,
mostly in storage held in flops. The directory's four eight-entry queues
alone are 1,472 flops.

The placed design holds 151,549 cells, 24,372 in each partition and 54,061
in the top (final layouts of runs P9 and T12). The flow's tie cells, repair
and port buffers, clock trees, hold cells and antenna diodes make up the
rest, as the run record Cell classes of the final layouts shows.

Verification
------------

The interface specification and a SystemVerilog reference model come before
the RTL. Two Murphi models are checked with rumur before the reorder table,
tracker and directory RTL is written:

* ``chunk_protocol``: the chunk request and return protocol with retries,
  timeouts, overflows, channel resets, strays and the directory merge. A
  message that a state does not expect is an error.
* ``directory_pipeline``: the directory pipeline cycle by cycle, with its
  queue, the stall and the bypasses above and nothing more.

Both check ownership, data, order and deadlock at the smallest size at which
requests collide. ``make model`` runs them outside CI. The C that rumur writes
is compiled with ``-O2 -mcx16`` and idle fields are left undefined. A model that
runs past five minutes is cut down, and the interface specification says what
it leaves out. Every counterexample becomes a testbench case.

The top-level testbench is self-checking and written from the interface
specification, independently of the RTL. It tests each partition where it
stands. The sign-off command takes at most twelve runs, which must finish
within 40 s together.

The bench has four runs, since the design simulates at about 27 us of
core time a second and each run must cover many cases.

=================================  ==================================================
run                                checks
=================================  ==================================================
``+test=workload``                 sustained four-channel restore over two slots with
                                   out-of-order returns, the DRAM model taking write
                                   data on 72 of every 100 cycles and one CRC failure
                                   per image (DR-5, DR-6); prints ``FIGURE
                                   restore_mbps`` and gives the activity for power;
                                   then ``wready`` low for 180 us (DR-1); two images of
                                   one segment merged back to back while the window
                                   reads that entry (DR-8, DR-10)
``+test=errors``                   CRC, short, long, stamp, index and generation
                                   errors, fragments, drops, a late bad original
                                   before a good re-read and duplicates (DR-2), torn
                                   images; one channel reset longer than two timeouts
                                   (DR-9), at its minimum length and swept over
                                   consecutive beats across a chunk end
``+test=resets`` (random start)    every reset at its minimum length alone and
                                   together, AXI4-Lite accesses during a core reset
                                   and in the first cycle after each reset (DR-3), a
                                   cfg reset mid-restore, resets swept over the cycles
                                   of a window read and a core-side access, an
                                   uncontended image that prints ``FIGURE
                                   dir_latency_ns``, write errors and DONE after the
                                   last response (DR-7); every register's reset value
                                   and the timeout timing
``+test=table``                    every table entry in use, with lost, late,
                                   failing and duplicate returns, the request count
                                   and re-issue time of each chunk, and no first
                                   request while staging is full
=================================  ==================================================

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``vre_channel`` and for ``vre_top``. On every landing CI runs ``signoff run
--only lock,design,bench``, the ``--early`` run on every level, and the flow
through global placement of ``vre_channel``. ``make signoff`` rebuilds both
levels from a clean checkout to GDS and runs the full check. The project's own
scripts cover what the command does not: a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy with the Gray-bus report, and a
check of the placed design against the floorplan and scan targets. Until
sign-off passes, every miss stands in ``signoff/pending`` with its figure.
