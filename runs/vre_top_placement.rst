Placement of vre_top on the partition's abstracts
=================================================

This run took ``vre_top`` through global placement and design repair with
``make vre_top-place NUM_CORES=4``, on ``constraints/vre_top.func.sdc``. The
partition entered as the abstract of its placed database
(``REORDER_DEPTH`` = 49). That abstract has no clock tree, so every figure on
a partition pin is an estimate and most of them are set by the partition.

Causes and fixes
----------------

The first worst path ran from the ``m_axi_wready`` pin into the enables of
all 130 data flops of the write slice. A ready pin has 3.6 ns outside, and
``repair_design`` built that fanout as four levels of ``sg13g2_buf_1``.
``vre_axi_slice`` now keeps its two entries in place and selects the output
with a read pointer, one copy for each lane of eight bits. The ready input
then loads only the pointers and the fill flags. Occupancy, order and
``in_ready`` are cycle for cycle as before. Only the data lines while valid
is low differ.

The configuration ran from the sequencer's capture registers, above
partition 0, across 3 mm to the pins of ``u_ch3``. Each partition now has its
own copy of ``cfg_vault_base``, ``cfg_gen_limit`` and ``cfg_timeout``, one
cycle after the capture. The partitions read them only after the directory
clear, so that cycle is not seen. The placer put every copy beside its pins.
For example, ``partition_vault_base[20]`` reaches ``u_ch0`` 0.31 ns after the
clock.

``u_core_reset_sync`` released every core register of the top from the west
end, through ``buf_1`` chains across the die (recovery -1.6 ns). The
directory, the write arbiter and the write master now each have their own
``vre_reset_sync``, fed by ``core_rst_n``. Each register is cleared by
exactly one synchronizer. After these changes no recovery path fails.

The tracker's report registers take the partition pins. The tracker's logic
behind them spans the band, and the paths from those registers to the
entries missed by up to 3.3 ns. A second register stage
(``arrival_*_q``) now stands in front of the entries. It adds one cycle, and
the bench's directory latency rose from 153.1 to 160.1 ns (limit 175).

``repair_design`` alone leaves slack set by ``buf_1`` chains.
``flow/vre_top/resize.tcl`` runs one setup repair (``repair_timing``) on the
same estimated parasitics after it. The slack before that repair is logged
in ``3_4_place_resized.log``.

Results
-------

=================================  ==================  ==================
figure                             before              run 1
=================================  ==================  ==================
cells after synthesis (own)        37,342              38,111
cells without ABC buffers (own)    33,040              33,682
WNS after repair_design (ns)       -7.703              -6.947
TNS after repair_design (ns)       -5,748              -7,468
WNS after repair_timing (ns)       not run             -6.275
TNS after repair_timing (ns)       not run             -1,352
placed cells                       44,732              45,656
cell area (um2)                    680,387             702,124
overflowed placement tiles         51.5%               48.4%
=================================  ==================  ==================

"Before" is the committed RTL placed on the same day's partition. The first
record had -8.793 and -5,580 ns on an earlier partition. Run 1 also carried
per-channel copies of the command registers, which are taken out again (see
below). The RTL as it now stands has not been placed to the end.

The paths that still fail after the repair are mostly on partition pins. The
abstract takes 6.3 ns of partition clock tree off every input's required
time, because the partition's clock is an unbuffered net::

    u_ch3/req_ready      required -4.04   actual 0.54   slack -4.58  (out_ready)
    u_ch0/cmd_valid      required -2.87   actual 1.17   slack -4.04
    u_ch0/cfg_vault_base required  0.32   actual 0.31   slack  0.01
    chN_req_ready -> u_chN/req_ready                    slack -6.28

``chN_req_ready`` is a pin and one buffer, so no change in the top can
close it. The top's arrivals on these pins are 0.3 to 1.4 ns, inside the
3.57 ns budget. Top-internal misses left after the repair are the tracker's
entries (-3.3 ns, now pipelined), the completion into the directory queue
(-2.2 ns), ``read_q`` of the arbiter's buffers into the write slice
(-2.2 ns) and the slice's output select (-1.7 ns, now one copy for each
lane).

What failed or was not checked
------------------------------

* The target of -0.36 ns is missed. The figures on partition pins cannot be
  judged until the partition has a clock tree and its views are written from
  it.
* The floorplan does not hold units where the plan says. The write master's
  table stays at the west end (centre x = 1,022 um), and the AW slice stays
  at x = 1,007 um, not in the channel between partitions 1 and 2.
  Inclusive regions made global placement diverge (GPL-0304), and a region
  without a group was ignored, so no region is set.
* Per-channel copies of the command registers (``cmd_valid``, ``cmd_slot``,
  ``cmd_tag``) failed the bench's ``table`` and ``resets`` runs (chunks
  re-issued off their timeout). They are taken out, and the cause is not
  found.
* The bench passed 12 of 12 runs on the RTL as it stands.
* Placement checks fail, as before, on ``check_setup`` findings.
* Not checked: clock trees, hold, global routing, the scan mode and the
  sign-off crossing check of the new reset synchronizers.
