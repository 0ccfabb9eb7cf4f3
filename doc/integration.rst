Vault restore engine: integration notes
=======================================

The vault restore engine is handed over as one hard block, ``vre_top``, of
4,240.80 x 2,120.58 um in IHP SG13G2. Four copies of the channel partition
``vre_channel`` (``u_ch0`` to ``u_ch3``) stand in a row along its south edge,
and four directory SRAMs along its north edge. The block has one supply pair,
VDD and VSS, and runs ``core_clk`` at 140 MHz at the slow corner (1.08 V,
125 C). Its ports, registers and behaviour are given in the interface
specification.

Every figure below names the run it comes from. The release is 1.2, run
R4 at commit 8bb4bf9: both levels SIGNOFF PASS with ``signoff run
--release``. R4 repeats run R3, which first made release 1.2, with every
database, view and sign-off figure equal to R3's. Release 1.2 changes the
top's cfg reset by a functional ECO on the routed 1.1 top; the partition
and every base cell of the top are 1.1's (run R2 at commit 56ad45f), and
R4 rebuilt them equal to R2's files, so a figure of R2 that the ECO does
not touch stands for 1.2. Figures of release 1.0 (run R1 at commit 77a6d27, with the
partition's layout P12 and the top's layout T14) are marked as such where
they were not measured again.

Release 1.3, in progress on the main line, gates the clocks of the top's
idle registers and mends the partition's return handling. It keeps release
1.2's top pins, pin order and outline. The partition gains the input
``cmd_start``, and the ports differ from release 1.2 only where the mends
act (Interface specification, Chunk requests and returns and Reads in
flight at a restore's start). Both levels' layouts, and with them their
timing views, are new. The views and figures of release 1.3 will come from
its release run, which has not been made; until then these notes give
release 1.2's.

Views
-----

``make handoff`` writes the views of each level to a folder of its own,
``build/handoff/vre_top/`` and ``build/handoff/vre_channel/``. The chip team
reads the top's folder. The partition's folder holds the views that the top
was built and signed off with.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - content
     - made by
   * - ``LEVEL.gds``
     - layout, at the top with the partitions and SRAMs merged in
     - the flow's final GDS
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions
     - ``flow/write_lef.tcl`` at the top, ``make vre_channel-abstract`` in
       the partition
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
     - one OpenROAD session for each corner, from the final constraints
       without their driving cells
   * - ``LEVEL.v``
     - final netlist without supply pins, antenna diodes kept, fill left out
     - sign-off's export of the final database
   * - ``LEVEL.pg.v``
     - the same netlist with VDD and VSS on every cell
     - sign-off's export of the final database
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics with the RC of each corner
     - sign-off's extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.scan.sdc``
     - constraints of the functional and the shift mode, with the reason of
       every exception written above it
     - copies of ``constraints/``
   * - ``LEVEL_pins.csv``
     - every port with its interface, edge, layer, position and size in um,
       and each supply strap
     - ``scripts/pin_order.py`` on sign-off's DEF

The top's timing views are written as the partition's, through the installed
flow's abstract step with the ``set_driving_cell`` lines taken out of the
final constraints. Each corner reads sign-off's extraction of that corner, and
its own partition view. The partition's views are written on the flow's
final extraction with each corner's capacitance (1.12, 1.0 and 0.88 times
nominal, as sign-off scales it).

The target takes sign-off's output from ``build/signoff/vre_top`` (in release
1.2, ``build/signoff/vre_top_eco``, the ECO's top) and ``build/signoff/vre_channel``
(``vre_top_SIGNOFF`` and ``vre_channel_SIGNOFF``). It builds nothing of the flow. It stops when an
input is missing or empty, when a sign-off folder was not run on the level's
final database (the two databases are compared byte for byte), when a LEF
lacks its VDD or VSS pin on the level's top supply layer, or when a view comes
out empty. In R4 ``make handoff`` ran after sign-off, took about 2 minutes
on 4 threads and wrote all 13 files of each level (R2: about 5 minutes).

``make vre_top-gds-summary`` reads the top's GDS with KLayout. In R4, as in R2, the
cell ``vre_channel`` holds 322,918 instances and 203,581 shapes of its own
and is placed four times, as are the directory SRAMs (25 instances and
2,570 shapes of their own). The kit's SRAM layouts are merged as well, and
the only empty cells are eight edge and corner cells of the SRAMs'
bit-cell kit. R4's LVS found no macro that differs from its own GDS.

Note that the SDC files take their port budgets from the mean clock arrival
through ``at_mean_arrival``, a procedure of the sign-off command that names
the register nearest that mean as the reference pin. A tool without it must
set the same budgets against the mean arrivals given under Port timing.

Pins
----

Every wide interface is on the south edge, and the rest on the west edge. The
pin check (``scripts/pin_order.py``) read the ECO's final DEF of R4 and found
every port in one interface, on its edge, and the south edge in the order of
the interface specification.

===============  =====  =====  ===================================  ==============
interface        edge   ports  position (um)                        layer
===============  =====  =====  ===================================  ==============
channel 0        south  54     x 245.28 to 844.80                   Metal2
channel 1        south  54     x 1,295.52 to 1,895.04               Metal2
AXI4 write       south  133    x 2,076.48 to 2,155.68               Metal2, Metal4
channel 2        south  54     x 2,345.76 to 2,945.28               Metal2
channel 3        south  54     x 3,396.00 to 3,995.52               Metal2
clocks           west   3      y 1,137.36 to 1,298.64               Metal3
scan             west   26     y 1,143.24 to 1,281.84               Metal3
resets           west   2      y 1,287.72 to 1,304.10               Metal3
AXI4-Lite        west   114    y 1,309.98 to 1,937.46               Metal3
interrupt        west   1      y 1,943.34                           Metal3
===============  =====  =====  ===================================  ==============

Channel N holds ``chN_*`` and ``ch_rclkN``, each pin straight below the
partition pin that it feeds. The AXI4 write group has 96 live pins in the
channel between ``u_ch1`` and ``u_ch2`` and 37 constant ones beside them.
Signal pins are 0.26 x 0.78 um. The interrupt is ``irq``, and the clocks are
``core_clk``, ``cfg_clk`` and ``scan_clk``.

The check fails on a line of the DEF that it cannot read, a port that no
interface claims, a port off its interface's edge, a supply pin off the
level's top supply layer, and a south edge out of order. On the bad inputs
that ``tests/cases/pin_order_broken.py`` writes from the top's DEF it failed
``south_order`` and ``claimed`` (channels 1 and 2 swapped, a port
``spare_out`` added) and ``parse`` (a placement cut short).

Clocks
------

==============  =====================================  =========================================
pin             edge                                   clock
==============  =====================================  =========================================
``core_clk``    west, y 1,293.18                       140 MHz (7.1428 ns)
``cfg_clk``     west, y 1,298.64                       70 MHz (14.2856 ns), synchronous 1:2
``ch_rclkN``    south, x 245.28 + 1,050.24 N           100 MHz PHY clock, asynchronous to all
``scan_clk``    west, y 1,137.36                       25 MHz shift clock
==============  =====================================  =========================================

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is measured from the clock pin to every register and
SRAM clock pin, the partitions' included, as the latency midway between
early and late. The flat timing check of R4 (``make
vre_top-check-flat-timing``) prints it in each ``func`` session: sign-off's
netlists of both levels read flat in OpenSTA with sign-off's extraction of
each corner, one corner for each session, with propagated clocks and the
derates set to 1. The constraints' ``sg13g2_buf_4`` drives each clock pin.

===========  ======  ======  ========  ======  ======
clock        corner  sinks   earliest  mean    latest
===========  ======  ======  ========  ======  ======
core_clk     slow    21,810  3.514     3.807   4.132
core_clk     typ     21,810  2.257     2.472   2.743
core_clk     fast    21,810  1.560     1.723   1.957
cfg_clk      slow    201     3.672     3.691   3.743
cfg_clk      typ     201     2.313     2.326   2.361
cfg_clk      fast    201     1.588     1.597   1.623
ch_rclkN     slow    284     1.297     1.451   1.524
ch_rclkN     typ     284     0.810     0.912   0.975
ch_rclkN     fast    284     0.541     0.611   0.671
===========  ======  ======  ========  ======  ======

Figures are in ns, from R4 (R2: ``core_clk`` 0.001 to 0.002 ns earlier at each
point; ``cfg_clk`` with 199 sinks before the ECO's two synchronizer flops,
mean 3.686, 2.323 and 1.596 ns). The four ``ch_rclkN`` trees agree within
0.001 ns.

The top's timing views carry one insertion figure for ``core_clk`` and
``cfg_clk``: the mean arrival at the top's own ``core_clk`` registers, to
which the ``cfg_clk`` tree is balanced, measured on sign-off's extraction
of each corner without the constraints' driving cell (``make handoff``,
``scripts/top_views.tcl``). Both pins must be driven aligned, and a chip
tree must balance them as one. The views give no figure for ``ch_rclkN``,
with a note that its data are timed at the pin, so its insertion is not for
balancing. In R4 the figure is 3.458, 2.238 and 1.569 ns rising at the
slow, typical and fast corners (R2: 3.457, 2.238 and 1.568 ns; Runs, Clock
insertion in the top's views).
The table above, with the driving cell and the partitions' sinks included,
is the one for clock planning. The views' figure lies
below the flat mean by the driving cell (0.237, 0.127 and 0.066 ns at the
slow, typical and fast corners in release 1.0) and by the partitions'
later sinks (0.112, 0.112 and 0.095 ns).

Release 1.0's views gave ``core_clk`` a minimum above its maximum (3.443
and 2.338 ns rising at the slow corner) and each ``ch_rclkN`` 0.0006 ns,
because ``write_timing_model`` writes only the network delay to the
earliest and latest sink and leaves out a partition's own insertion.

Phase of cfg_clk
~~~~~~~~~~~~~~~~

``cfg_clk`` must run at half the rate of ``core_clk`` from the same source,
each of its rising edges at the ``cfg_clk`` pin aligned with a rising edge at
the ``core_clk`` pin. The constraints time the two clocks against each other
both ways with no exception, and inside the block the ``cfg_clk`` tree is
balanced to the mean of the ``core_clk`` sinks. An offset between the two
pins moves every path between them. A later ``cfg_clk`` takes the offset
off the hold of ``core_clk`` to ``cfg_clk`` paths and off the setup of
``cfg_clk`` to ``core_clk`` paths, an earlier one off the other two. The
flat check prints the room in each functional session. In R4 the fast
corner sets it (R2: 0.194 and 0.303 ns; R1: 0.183 and 0.286 ns):

===========================  =========  ===============================================
``cfg_clk`` at its pin       allowed    path that sets it
===========================  =========  ===============================================
later than ``core_clk``      0.195 ns   hold, ``core_clk`` to ``cfg_clk``, fast corner
earlier than ``core_clk``    0.302 ns   hold, ``cfg_clk`` to ``core_clk``, fast corner
===========================  =========  ===============================================

At the typical corner the room is 0.333 and 0.541 ns, at the slow corner
0.530 and 1.002 ns (R4).

Shift clock
~~~~~~~~~~~

``scan_clk`` comes from the tester on a pin of its own. With ``scan_mode``
high, the west clock muxes ``u_core_clock_mux`` and ``u_cfg_clock_mux`` put
it on the ``core_clk`` and ``cfg_clk`` trees, and the mux ``u_ch_clock_mux``
of each partition puts the partition's ``core_clk`` pin on its ``ch_rclk``
side. One clock then shifts every flop, and ``ch_rclkN`` must be held low.
Each mux is a plain ``sg13g2_mux2_2``, not a glitch-free mux, so
``scan_mode`` must only change while both of its clocks are stopped.
Sign-off's mean arrival of ``scan_clk`` at the top's registers is 3.977,
2.573 and 1.805 ns at the slow, typical and fast corners (R4).

Resets
------

Every reset is asserted asynchronously and released through a two-flop
synchronizer in each domain that it clears. All clocks must run while a reset
is asserted. While a domain is in reset, its ready and valid outputs are low.
After the release, the first access may come in the first cycle, and a port
that is not yet out of its synchronizer holds its ready low. With
``scan_mode`` high, the synchronizers pass the reset pins straight through.

.. list-table::
   :header-rows: 1
   :widths: 13 9 39 39

   * - reset
     - minimum
     - during the reset
     - after it
   * - ``core_rst_n``
     - 40 ns
     - Every ``core_clk`` register of the top and the partitions and every
       channel's ``ch_rclk`` side are cleared, a restore ends and the
       directory is lost. ``m_axi_awvalid``, ``m_axi_wvalid`` and
       ``m_axi_bready`` are low, so the DRAM controller must be reset with
       it. Each ``chN_req_valid`` is low. AXI4-Lite stays up, holds
       core-side accesses with ready low and ends one caught by the reset
       with SLVERR.
     - Each channel takes no command until its PHY has drained, that is
       until more than 256 ticks have passed since its last read request
       and no return has come for two ticks (14.6 us): 1.88 ms after the
       release. Each START drains the same way, counted from the channel's
       last request and last return.
   * - ``chN_rst_n``
     - 40 ns
     - Channel N's ``ch_rclk`` side is cleared. Its core side fails the chunk
       in progress, empties the elastic buffer's read side, stops the
       channel's timers and holds ``chN_req_valid`` low. Good chunks already
       in staging still go out.
     - Every outstanding chunk of the channel is requested again without
       using its retry. The restore goes on.
   * - ``cfg_rst_n``
     - 43 ns
     - The AXI4-Lite slave, IRQ_ENABLE and IRQ_STATUS are cleared at once,
       so ``irq`` is low. START, the parameters and the window request and
       address are cleared at the second or third rising ``cfg_clk`` edge.
     - A restore in progress goes on with the parameters captured at its
       start. The slave's ready rises at the fifth rising ``cfg_clk`` edge
       after the release at the earliest (the sixth close to an edge).

The minimum lengths and the drain are derived in the interface
specification, section Resets, with the AXI4-Lite side of a core reset in
its subsection Core reset on the AXI4-Lite side.

The host may assert ``cfg_rst_n`` at any time, during a START write too. The
registers that the core reads are cleared on a ``cfg_clk`` edge (review case
DR-24), and an access caught by the reset gets no response. For a START
write the host then sees one of two outcomes. When the reset falls before
the write handshake edge, no restore starts. When it falls after that edge,
the restore runs in full on the parameters written before the reset. STATUS
read soon after the reset shows which occurred (interface specification,
section Resets). A window read caught by the reset does not disturb the next
one, which returns its own entry. In release 1.1 the host must not assert
``cfg_rst_n`` while a START write is in progress.

Port timing
-----------

The budgets below are the specification's limits, as the top's locked
sign-off limits hold them (``[[timing.port]]``). The outside time counts from
the reference edge to the pin for an input, and from the pin to the next
reference edge for an output. For an input the minimum is the earliest
change after the reference edge, and for an output the hold time that the
chip's register may need after it. The block keeps the rest of the period, less the setup
uncertainty. Every input is driven by an ``sg13g2_buf_4`` and every output
drives 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 8 26 24 14 8 20

   * - mode
     - ports
     - reference
     - outside, in / out (ns)
     - min (ns)
     - left inside (ns)
   * - func
     - ``chN_phy_*``
     - ``ch_rclkN`` at the pin
     - 4.0 / none
     - 0.4
     - 5.70
   * - func
     - ``chN_req_*``
     - mean arrival of ``core_clk``
     - 3.2 / 3.2
     - 0
     - 3.73
   * - func
     - ``m_axi_*``
     - mean arrival of ``core_clk``
     - 3.6 / 3.6
     - 0
     - 3.33
   * - func
     - ``s_axil_*``, ``irq``
     - mean arrival of ``cfg_clk``
     - 7.0 / 7.0
     - 0
     - 6.86
   * - func
     - ``scan_in``, ``scan_out``
     - mean arrival of the chain's clock
     - 1.0 / 1.0
     - 0
     - 5.93 on ``core_clk``
   * - scan
     - every port but the clocks
     - mean arrival of ``scan_clk``
     - 10.0 / 10.0
     - 0
     - 28.8

The mean arrival is that of the clock over the top's own registers, as the
latency of the register nearest it, which sign-off measured in R4:

=============  ======  =======  ======
clock          slow    typical  fast
=============  ======  =======  ======
``core_clk``   3.703   2.369    1.637
``cfg_clk``    3.691   2.326    1.598
``scan_clk``   3.977   2.573    1.805
=============  ======  =======  ======

In release 1.0 (T14) the port registers lay within 0.076 ns of that mean
at the slow corner; the spread of R2, R3 and R4 was not measured. The
chip's registers on the other side of these interfaces must therefore be
clocked at the same arrival, or the difference comes off their budget.

The PHY inputs are source synchronous and timed against ``ch_rclkN`` at the
pin, so the data must be stable from 4.0 ns after a rising edge at the pin
until 0.4 ns after the next one. In functional mode the scan ports carry
nothing. They are timed so that no endpoint is left open, on ``ch_rclkN``
for chain 2N, on ``cfg_clk`` for chain 11 and on ``core_clk`` for the rest.

The resets are asynchronous. Their release is bounded by one core period
from the pin to the synchronizers, clock latency ignored, with no hold check.
The derivation of each budget and every exception are in the timing
constraints note, sections Port budgets and Exceptions.

Flash PHY
---------

The block relies on these rules of the PHY (interface specification, sections
Framing and Reads in flight at a restore's start):

* Every return must start within two ticks (2 x 1024 core cycles, 14.6 us) of
  the PHY accepting its read, or of the end of the return before it, and in
  every case within 256 ticks (1.87 ms) of accepting its read. The drain
  that follows a core reset or a START lasts until more than 256 ticks after
  the channel's last request and two ticks after its last return, so it
  outlasts every read that the PHY may still return, a kept copy sent right
  behind a later return included. A read held longer than the rule allows
  can come back after the drain and would then be taken for the next
  restore's (interface specification, section Reads in flight at a
  restore's start).
* The PHY ends every chunk that it starts with its 256th beat or a later
  ``chN_phy_start``. ``chN_phy_valid`` may drop between beats.
* ``chN_req_valid`` stays high with ``chN_req_addr`` stable until
  ``chN_req_ready`` is seen high on a rising edge of ``core_clk``. The low
  nine address bits are always 0.

The PHYs are not cleared by ``core_rst_n`` and keep their reads through it.

AXI4 write master
-----------------

The master (``rtl/vre_axi_write.sv``) writes 512-byte chunks and the
directory copy to DRAM.

* It has no ID signals, so responses must return in address order.
* Every write is one INCR burst of 64 beats of 8 bytes, 512-byte aligned, so
  no burst crosses a 4 KB boundary.
* At most 8 bursts are outstanding (address accepted, response not yet
  received), as its burst table holds 8 entries.
* The write data of a burst may come before, with or after its address, and
  bursts complete their data in address order. The AW and W channels leave
  through register slices.
* ``m_axi_bready`` is high at all times outside reset.
* These outputs never change: ``awlen`` 63, ``awsize`` 3, ``awburst`` 1
  (INCR), ``awcache`` 4'b0011, ``awprot`` 0, ``wstrb`` 8'hFF, and
  ``awaddr[8:0]`` 0.

A response with ``bresp[1]`` set (SLVERR or DECERR) marks its burst as
failed. OKAY and EXOKAY count as success. A failed burst is not retried, and
the restore goes on. It counts in AXI_ERRORS, which stops at 0xFFFF, and the
first failure of a restore sets STATUS.ERROR and records its address in
AXI_ERROR_ADDR and its slot, or the directory burst number with bit 31 set,
in AXI_ERROR_SLOT. The restore then ends with IRQ_STATUS.ERROR. START clears
the record.

Power
-----

The block has one domain with the rails VDD and VSS. Its supply pins are the
top grid's TopMetal2 straps, 5 um wide, which run west to east across the
whole die at 50 um for each net, VDD and VSS in turn 25 um apart. VSS has 42
straps from y 27.56 um, and VDD 42 from y 52.56 um and a shorter one at
y 14.0 um. The pin table lists every strap. Below them, the top's TopMetal1
straps feed its own cell rails, and over the partitions the TopMetal2 straps
drop onto the partitions' TopMetal1 supply pins through vias. The LEF
obstructs Metal1 to TopMetal2 over the block, so the chip's grid joins the
straps at the west and east edges.

Sign-off computes IR drop statically at the typical corner from the activity
of the workload run, with each level's supply pins held ideal:

==========  ======  ==================  =================  =================
level       share   run                 VDD                VSS
==========  ======  ==================  =================  =================
top         2.0%    R4                  0.099% (1.18 mV)   0.802% (9.62 mV)
partition   1.0%    R4                  0.108% (1.30 mV)   0.082% (0.98 mV)
==========  ======  ==================  =================  =================

The shares split the 3% of each rail that the block may drop. Note that the
top's figure holds every strap ideal along its whole length. A strap fed only
at its ends adds its own drop. One strap is 848 squares of TopMetal2 at
0.0145 ohm, 12.3 ohm end to end, and carries about 5.2 mA at the power
below, which gives about 8 mV (0.67%) in its middle under an even load. This
is an estimate of release 1.0 and was not run.

Sign-off estimates 253.1 mW for the top at the typical corner on the workload
run (R4: 253.12 mW, against 253.09 mW of 1.1 in R2), each partition counted
at the 39.2 mW of its own run (release 1.0: 262.4 and 41.1 mW). That is about 211 mA at 1.20 V. The activity comes from a simulation without cell
delays, so glitch power is left out.

Scan
----

There are 12 chains. Each holds the flops of one clock domain, so shift needs
no lockup latch.

=========  ===============  ===============  ========
chain      where            clock in func    flops
=========  ===============  ===============  ========
2N         ``u_chN``        ``ch_rclkN``     269
2N + 1     ``u_chN``        ``core_clk``     3,557
8          top              ``core_clk``     2,499
9          top              ``core_clk``     2,499
10         top              ``core_clk``     2,498
11         top              ``cfg_clk``      193
=========  ===============  ===============  ========

The lengths are those stitched in R2, 22,993 flops in all, as in R1; the
ECO's two clear synchronizer flops of release 1.2 are on no chain. The scan
shift check of R4 traced all 12 chains from ``scan_in[N]`` to
``scan_out[N]`` and shifted a pattern through each in simulation, which came
out after exactly the traced length. A load of the longest chain takes
3,557 cycles, 142.3 us at 25 MHz.

To shift, the tester holds ``scan_mode`` and ``scan_en`` high, every reset
released and every ``ch_rclkN`` low, and clocks ``scan_clk``. Both are 0 in
functional use. Only shift is constrained and signed off. Capture (``scan_mode``
high, ``scan_en`` low) has no constraints of its own and was not timed.
Synchronizer stages are plain flops on no chain.

SRAM test pins
--------------

The block has no SRAM test ports. Each of the 12 SRAMs (four directory banks
at the top, and the elastic buffer and staging SRAM in each partition) has
its BIST port tied off in ``rtl/vre_sram_1p_256x64.sv`` and
``rtl/vre_sram_2p_256x32.sv``:

* ``A_BIST_EN``, and ``B_BIST_EN`` of the two-port SRAM, at 0, so the
  functional pins are always selected
* ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
  ``*_BIST_ADDR``, ``*_BIST_DIN`` and ``*_BIST_BM`` at 0
* ``*_DLY`` at 1 and the bit masks ``*_BM`` all ones

The arrays can therefore be tested only through the functional paths. The
SRAM output registers are on the scan chains, and the SRAM inputs are not
observed in shift.

What sign-off has judged
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - judged
   * - top GDS
     - yes, on R4, by DRC on the kit's main rules, LVS and the comparison of
       the GDS with the database; ``[frozen]`` held it to the 1.1 base
   * - top netlists and SPEF
     - yes, written and extracted by sign-off from the database that it
       judged in R4, and used by its timing checks
   * - SDC files of both levels
     - yes, by the ``sdc``, ``constrained`` and ``exceptions`` checks of each
       level's run
   * - top LEF, top timing views, pin tables
     - no. ``make handoff`` writes them after sign-off
   * - partition LEF and timing views
     - in part, at the top (R4). The LEF is the one the top was made with,
       and the pins of the timing views and model match it. Sign-off does
       not judge the timing values of the views against the partition's
       layout
   * - partition GDS, netlists and SPEF
     - yes, by the partition's own run in R4, SIGNOFF PASS with
       ``--release``. The top's LVS in R4 found each copy equal to its GDS

Known limits
------------

* A directory bank takes updates to distinct entries at one per two cycles,
  and a queue of eight absorbs bursts (interface specification, section
  Where requests meet).
* The kit has no SRAM view at the fast corner's -40 C. Sign-off and the flow
  time the SRAM paths with the ``slow_1p08V_125C`` view at the slow corner,
  ``typ_1p20V_25C`` at the typical corner, and ``fast_1p32V_m55C``, 15 C
  colder, at the fast corner. At 1.32 V a colder SRAM is a faster one. In
  the kit's views, as the SRAM gets faster its hold requirement shrinks
  (``A_ADDR`` 0.849, 0.525 and 0.341 ns from slow to fast at the smallest
  transitions) and so does its clock-to-output (``A_DOUT`` 5.15, 3.07 and
  1.88 ns), while its setup requirement grows (``A_ADDR`` -0.737, -0.417 and
  -0.237 ns). For hold at the fast corner, the -55 C view is therefore
  optimistic into the SRAMs and pessimistic out of them. For setup it is
  pessimistic into the SRAMs and optimistic out of them, but fast-corner
  setup has over 1.9 ns of slack (R2). The size of the error is not known,
  since the kit gives no -40 C view. It matters because sign-off's worst
  ``func`` hold slack of each level at the fast corner was at an SRAM
  address input in release 1.0, +0.060 ns at ``A_ADDR[5]`` of directory
  bank 3 in T14 and +0.042 ns at ``A_ADDR[2]`` of the staging SRAM in P12;
  R2's worst endpoints were not traced.
* The top's DRC ran the kit's 590 main rules only (``[decks] extra_rules =
  false`` in ``signoff/vre_top.toml`` and ``signoff/vre_top_eco.toml``).
  The extra rules (latch-up LU.c and LU.c1 and the extra front-end deck)
  had not finished after 180 minutes on T5's layout; for their runs on the
  release 1.2 top GDS see Runs, Release 1.2, Extra DRC rules. The partition's ``--record`` run in R4
  ran 862 rules, the extra ones included.
* In release 1.0 neither LEF carries antenna figures. From release 1.1 the
  partition's abstract gives each input its gate area and the partition's
  own metal and cut area per layer, and each output its diffusion area
  (``flow/antenna_lef.py``); OpenROAD's checker reads the gate and diffusion
  areas but not the metal. Release 1.1's top LEF carries none. From release
  1.2 the top's LEF gives the same figures from its routed layout, and an
  input that reaches a partition pin adds that pin's figures from the
  partition's LEF. On R4's top 495 signal pins have figures, 172 inputs
  with gate area and 323 with diffusion; nine inputs that join nothing
  have none. On R2's top (the hand-off target run on its results, with
  the same counts) 46 inputs, 37 of them without diffusion, have metal
  over gate area above 200 (for
  example ``s_axil_wdata[21]``, 210.6 um2 of Metal3 on a 0.181 um2 gate,
  and ``cfg_clk``), so the driver that the integrator connects to such an
  input must bring diffusion to its net, or a diode.
* Release 1.0's top views carry unusable clock tree attributes; from 1.1
  they give one figure for ``core_clk`` and ``cfg_clk`` (see Clocks).
* In release 1.1 the assertion of ``cfg_rst_n`` reaches the START capture
  unsynchronized, so the host must not assert it during a START write
  (review case DR-24). Release 1.2 clears the registers that the core reads
  on a ``cfg_clk`` edge (see Resets).
* Sign-off's antenna check does not see gates that a diode joins only
  through a higher metal. A stricter copy of the kit's antenna deck, in
  which such a diode does not count, is a check of each level (``make
  LEVEL-check-antenna-strict``). On R4's GDS it found no marker at either
  level (on R2's neither, in 12 minutes on the partition and 43 on the
  top). In release 1.0 (R1)
  the top had two nets over the ratio of 200, 244.6 at a gate inside the
  SRAM of directory bank 2 and 200.2 at
  ``u_arbiter.g_channel[0].in_data_q[22]_reg``, which the 1.1 flow mends by
  rule.

``signoff/pending`` held no sign-off row at release 1.0: no sign-off check
of either level was open. Release 1.1 adds one row of the project's own,
for the whole block's cell count.

Rebuilding the views
--------------------

From a clean checkout, two targets rebuild every view::

    make signoff
    make handoff

``make signoff`` builds both levels from the RTL to GDS, takes the top
through the functional ECO of release 1.2, runs sign-off into
``build/signoff/vre_channel``, ``build/signoff/vre_top`` (the 1.1 base)
and ``build/signoff/vre_top_eco``, and then the project's own post-layout
checks and reports. ``make handoff`` then writes ``build/handoff/``. In R4
on 8 threads the partition took 49 minutes to GDS and its views, the
top's base 2 h 47 min, the ECO 15 minutes, sign-off 21 to 31 minutes a
run, and the checks 36 minutes three at a time; ``make signoff`` took
5 h 22 min in all and ``make handoff`` about 2 minutes.
