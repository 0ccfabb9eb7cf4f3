Partition timing after the RTL restructure
==========================================

The first placement (run P1) missed the core clock by 6.86 ns. Its worst
paths were short logic behind very wide fanout: the timer sweep index decoded
across every table entry, and the channel state flop driving the whole table
through two buffer trees in series. ``repair_design`` had strung
``sg13g2_buf_1`` chains over both.

Fixes
-----

* The sweep reads the table in two registered stages, first inside each group
  of eight entries and then across groups. A timeout fires one cycle later.
* The channel state is registered once more, in one copy for each group of
  eight entries, kept apart in synthesis. The pointer crossings take the same
  extra stage so that they never lead the channel state.
* Issue, verdict and match hits are combined once for each group. The free
  and re-issue searches are one-hot vectors.
* The stamp match is reduced in two registered stages.
* The CRC start value is preset, the elastic buffer reads on every cycle of a
  chunk, and ``cfg_vault_base`` is registered ahead of the address adder.

Every change adds latency only. The three bench runs pass on commit 0fbf080.

Results
-------

===  =======  ===============  ==========  ==========  ====================
run  commit   REORDER_DEPTH    WNS (ns)    TNS (ns)    worst endpoint
===  =======  ===============  ==========  ==========  ====================
P1   7f4c54a  66               -6.860      -3,951      ``sweep1_chunk_q``
P2   0fbf080  66               -3.918      -228.1      chunk check counters
P3   1237127  49               -1.547      -196.8      ``out_slot[11]``
===  =======  ===============  ==========  ==========  ====================

In P3 the worst paths start at ``u_chunk_out.skid_select_q`` and end at the
output registers ``out_slot`` and ``out_chunk``::

    Startpoint: u_chunk_out.skid_select_q_reg
    Endpoint: out_slot[11]_reg (rising edge-triggered flip-flop clocked by core_clk)
    worst slack max -1.547

One select flop steers every output bit (data, last, slot and chunk). It needs a copy for each group of
output bits, as the table's control registers have now. The slacks move by
about 1 ns between runs of similar RTL, because the remaining paths depend on
where a few long nets land.

Open
----

* The target of about -0.36 ns at placement is not met.
* No timing repair runs at placement in this flow, so these slacks are taken
  after ``repair_design`` alone.
* Clock trees, hold, routing and the scan mode are not checked.
