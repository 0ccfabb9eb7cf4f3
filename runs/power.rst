Power by group and clock gating
===============================

The power of release 1.0 (commit 940ad22, release run R1 with
partition layout P12 and top layout T14) is split by cell group at each level. The
figures are sign-off's estimate at the typical corner (1.20 V, 25 C) on the
gate-level ``+test=workload`` run, counted from 49,733 to 131,652 ns of the
run. The activity comes from a simulation without cell delays, so glitch
power is left out.

The groups follow the cell classes of ``make LEVEL-cell-classes`` (Runs, Cell
classes of the final layouts). The script lists each instance's class and
joins that list to sign-off's power of each instance. One split goes across
the classes: the clock gates and clock muxes that the RTL instantiates are
logic to the classes, and they are counted with the clock tree here. At the
top, each partition counts at the 41.085 mW of the partition's own sign-off
run, as sign-off counts it. The targets are ``make vre_channel-power-groups``
and ``make vre_top-power-groups``. Each fails when an input is missing, when
an instance has no class or no power row, or when the groups do not add up to
sign-off's ``power_mw`` within 0.0005 mW.

Partition
---------

``vre_channel``, run P12:

================================  =======  ========  =========  =======  ======  =====
group                             cells    internal  switching  leakage  total   share
                                           (mW)      (mW)       (uW)     (mW)
================================  =======  ========  =========  =======  ======  =====
clock tree                        1,651    13.782    6.209      1.9      19.993  48.7%
- buffers and inverters           1,503    13.469    6.195      1.8      19.665  47.9%
- clock gates and mux (RTL)       148      0.313     0.015      0.1      0.328   0.8%
registers (scan and other flops)  3,858    11.626    0.286      2.7      11.914  29.0%
SRAMs                             2        7.551     0.007      0.4      7.558   18.4%
combinational logic (synthesis)   12,243   0.200     0.493      1.4      0.694   1.7%
repair buffers                    3,229    0.272     0.653      0.6      0.925   2.3%
- electrical repair               2,255    0.109     0.586      0.3      0.695   1.7%
- hold cells                      680      0.149     0.027      0.3      0.176   0.4%
- port buffers                    261      0.010     0.031      0.0      0.041   0.1%
- setup repair                    33       0.005     0.008      0.0      0.013   0.0%
tie cells and antenna diodes      3,402    0.000     0.000      0.2      0.000   0.0%
fill cells                        101,217  0.000     0.000      0.0      0.000   0.0%
sum of groups                     125,602  33.431    7.647      7.1      41.085
sign-off ``power_mw``                                                    41.085
================================  =======  ========  =========  =======  ======  =====

The registers are 3,826 scan flops and 32 plain flops (0.235 mW). The design
has no latches.

Top
---

``vre_top``, run T14:

================================  =======  ========  =========  =======  =======  =====
group                             cells    internal  switching  leakage  total    share
                                           (mW)      (mW)       (uW)     (mW)
================================  =======  ========  =========  =======  =======  =====
clock tree                        1,849    34.308    17.166     2.4      51.477   19.6%
- buffers and inverters           1,847    34.303    17.158     2.4      51.464   19.6%
- clock muxes (RTL)               2        0.005     0.008      0.0      0.014    0.0%
registers (scan and other flops)  7,697    44.022    0.263      5.3      44.290   16.9%
SRAMs                             4        0.174     0.000      0.8      0.175    0.1%
partitions (4 x 41.085 mW)        4        133.725   30.587     28.3     164.341  62.6%
combinational logic (synthesis)   26,153   0.193     0.408      2.9      0.604    0.2%
repair buffers                    8,205    0.340     1.187      1.7      1.529    0.6%
- electrical repair               7,097    0.292     1.119      1.3      1.413    0.5%
- hold cells                      669      0.006     0.001      0.3      0.008    0.0%
- port buffers                    376      0.041     0.067      0.0      0.108    0.0%
- setup repair                    63       0.000     0.000      0.0      0.001    0.0%
tie cells and antenna diodes      8,570    0.000     0.000      0.4      0.000    0.0%
fill cells                        867,275  0.000     0.000      0.0      0.000    0.0%
sum of groups                     919,757  212.762   49.613     41.8     262.416
sign-off ``power_mw``                                                    262.416
================================  =======  ========  =========  =======  =======  =====

At both levels the groups add up to sign-off's ``power_mw`` (41.0852 and
262.4163 mW) to within 0.000001 mW. The target printed:

::

   PASS sum: the groups add up to 41.0852 mW, sign-off gives 41.0852 mW (-0.000000 mW, tolerance 0.0005 mW)
   PASS sum: the groups add up to 262.4163 mW, sign-off gives 262.4163 mW (-0.000000 mW, tolerance 0.0005 mW)

The registers also equal sign-off's ``sequential_power_mw`` at both levels,
and the partition's clock tree equals its ``clock_power_mw`` (19.993 mW). The
top's clock tree is 0.061 mW below sign-off's ``clock_power_mw`` of
51.538 mW. The difference is one long-wire buffer on ``core_clk``
(``wire28668``, ``sg13g2_buf_16``, 0.061 mW), which the cell classes count as
electrical repair.

Over the whole design, the four partitions and the top, the clock trees take
131.4 mW (50.1%), the registers 91.9 mW (35.0%), the SRAMs 30.4 mW (11.6%),
the repair buffers 5.2 mW (2.0%) and the synthesized logic 3.4 mW (1.3%).

Release 1.1, run R2
-------------------

The same targets on R2 (commit 56ad45f). The groups add up to sign-off's
``power_mw`` at both levels (39.2014 and 253.0865 mW, to within
0.000001 mW); at the top each partition counts at the 39.201 mW of its own
run. Figures in mW, R1 against R2:

================================  ===========  ===========  ===========  ===========
group                             partition    partition    top's own    top's own
                                  R1 (P12)     R2           R1 (T14)     R2
================================  ===========  ===========  ===========  ===========
clock tree                        19.993       18.104       51.477       49.724
registers (scan and other flops)  11.914       11.915       44.290       44.270
SRAMs                             7.558        7.558        0.175        0.175
combinational logic (synthesis)   0.694        0.701        0.604        0.595
repair buffers                    0.925        0.924        1.529        1.516
- electrical repair               0.695        0.705        1.413        1.397
- hold cells                      0.176        0.160        0.008        0.011
- port buffers                    0.041        0.041        0.108        0.099
- setup repair                    0.013        0.018        0.001        0.010
tie cells and antenna diodes      0.000        0.000        0.000        0.000
partitions (4 copies)             \-           \-           164.341      156.805
total                             41.085       39.201       262.416      253.086
================================  ===========  ===========  ===========  ===========

The partition's clock tree lost 1.9 mW with its dummy loads; the rest of
its groups moved by less than 0.02 mW. The top's own power fell from 98.08
to 96.28 mW, 1.75 mW of it in the clock tree. The clock gating report of
R2 finds the same 92 ungated registers of 16 bits and more at the top
(7,069 bits, 66.6 mW of clock power) and 40 in the partition (15.4 mW).

Clock gating
------------

The top has no clock gate. Synthesis inserts none (the flow has no clock
gating step, and ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` are on its
don't-use list), and the top's RTL instantiates no ``vre_clock_gate``. Its
only clock cells are the clock muxes of ``core_clk`` and ``cfg_clk``. The
partition has 147 gates (``sg13g2_slgcp_1``), three for each of the 49
reorder table entries.

``make vre_top-clock-gating`` (and ``vre_channel-clock-gating``) traces each
flop's clock pin back through buffers and inverters to its root, a port or
a clock mux output, and notes the gates on the way. It reads the toggle
rates that sign-off annotated for the power run. A register is the set of
flops that share a name apart from the last bit index. The efficiency is 1
less the mean toggle rate at the register's clock pins over the root's rate
(2.80e8 toggles/s for ``core_clk``). The clock power of a register is its
flops' internal power plus an even share of the power of the cell that drives
each clock pin. Q/cycle is the busiest bit's Q toggles per root cycle, a lower
bound on the share of cycles in which the register must load.

Wide registers (16 bits and more) behind a gate, partition:

=================================  ====  =====  ==========  ========  ========
register                           bits  gates  efficiency  Q/cycle   clock
                                                                      (mW)
=================================  ====  =====  ==========  ========  ========
``u_reorder_table.entry_number``   833   49     99.99%      0.0002    0.0074
``u_reorder_table.entry_time``     392   49     99.99%      0.0002    0.0083
``u_reorder_table.entry_tag``      147   49     99.99%      0.0001    0.0014
=================================  ====  =====  ==========  ========  ========

Each gate passes at most 0.05% of the root's edges, and 84 of the 147 pass
none in the window. The 1,372 flops of these three registers take 0.017 mW
of clock power. The gates themselves are clocked every cycle and take
0.311 mW, about 0.18 uW for each of the 1,715 gated flops, against about
9.4 uW of clock power for each ungated flop of a wide register.

Wide registers without a gate, top (92 registers, 7,069 of the top's 7,697
flops, root the ``core_clk`` mux unless marked):

====================================================  =======  =======  ======
register                                              bits     Q/cycle  clock
                                                                        (mW)
====================================================  =======  =======  ======
``u_directory.g_bank[*].u_bank.queue_q``              4 x 368  0.0000   14.244
``u_arbiter.g_channel[*].data_q``                     4 x 260  0.0255   8.817
``u_tracker.g_entry[*].mask_q``                       6 x 128  0.0001   7.313
``u_directory.g_bank[*].u_bank``, entry copies        16 x 37  0.0000   5.832
``u_directory.g_bank[*].u_bank.d1_q`` to ``d3_q``     12 x 46  0.0000   5.329
``u_directory.flush_buffer_q``                        304      0.0000   2.925
``u_tracker.report_image_q`` and ``arrival_image_q``  2 x 136  0.0000   2.660
``channel_counters``                                  256      0.0001   2.474
``u_arbiter.g_channel[*].in_data_q``                  4 x 64   0.0935   2.342
``u_tracker.g_entry[*].image_q``                      6 x 34   0.0001   2.049
``partition_gen_limit`` and ``partition_vault_base``  96, 92   0.0000   1.849
``u_axi_write.table_address_q``                       184      0.0013   1.648
``u_axi_write.u_w_slice.entry_data_q``                130      0.1833   1.294
other 32 registers (5 on ``cfg_clk``)                 851      0.0054   7.369
all 92                                                7,069             66.146
====================================================  =======  =======  ======

The entry copies are ``sram_read_data``, ``d4_entry_q``, ``e1_entry_q`` and
``e2_entry_q`` of each bank. Of the 66.146 mW, 40.450 mW is the flops'
internal power and 25.695 mW their share of the leaf clock buffers.

Wide registers without a gate, partition (40 registers, 1,547 bits,
14.773 mW). The largest are ``u_chunk_out.fifo_data_q`` (4 x 64 bits,
2.315 mW), ``u_reorder_table.sweep0_view_q`` (133 bits, 1.456 mW, its
busiest bit toggling in 75% of cycles),
``u_reorder_table.reissue_candidate_q`` (119 bits, 1.233 mW, no Q toggle),
``u_staging.queue_data_q`` (2 x 64 bits, 1.149 mW) and the elastic buffer's
boundary FIFO entries on ``ch_rclk`` (4 x 28 bits, 0.742 mW).

Where power could be recovered
------------------------------

These are estimates from R1's figures. No change was built or run.

* Clocks of idle wide registers at the top. 83 of the 92 ungated wide
  registers (5,643 bits) have no bit that toggles in 1% of the cycles, and
  they take 53.7 mW of clock power, 55% of the top's own 98.1 mW. The
  directory banks' ``queue_q`` alone take 14.2 mW and the tracker masks
  7.3 mW. Gated as the reorder table entries are, most of this would go. The
  configuration copies (``partition_gen_limit``, ``partition_vault_base``,
  ``partition_timeout``, ``cfg_gen_limit``, ``cfg_vault_base``,
  ``restore_frame_base`` and ``restore_dir_base``) show no Q toggle in the
  window and take 3.1 mW together.
* Clocks of idle wide registers in each partition. 26 of the 40 ungated wide
  registers (806 bits) are under 1% of cycles and take 7.6 mW, 30.4 mW over
  the four partitions.
* Repair buffers. The electrical repair buffers take 1.413 mW at the top
  and 0.695 mW in each partition, but most of it is the switching of the nets
  they drive (1.119 and 0.586 mW), which the original drivers would carry
  without them. Their own internal power is 0.292 mW at the top and
  0.109 mW in each partition, 0.73 mW in all. The partition's hold cells take
  0.176 mW, and 258 of its 680 have hold to spare (Runs, Cell classes of the
  final layouts), so at most 0.18 mW in each partition. The top's hold cells
  take 0.008 mW.
* Idle directory SRAMs. The four directory banks are not accessed in the
  window (``A_MEN`` stays low), and their clock pins take 0.175 mW.
* Tie cells and diodes. The tie cells leak 0.2 uW in each partition and
  0.4 uW at the top, 1.2 uW in the design, and the diodes nothing. Sharing tie
  cells would save area (24,081 um2 in each partition, 47,436 um2 at the top)
  but no power worth counting.

What was not checked
--------------------

* The savings are upper bounds. The gates' own power, their enable logic and
  the clock tree above the leaf buffers are not counted, and no gated netlist
  was timed or simulated.
* Q/cycle counts loads that change a bit. A register whose enable is high
  while its data stays the same counts as idle, so the RTL enable of a gate
  may be high more often than Q/cycle shows.
* The figures cover only the workload window. Registers that load at the
  start of a restore, at the directory flush or on host access are idle in it.
* The flops' internal power includes a small part that data changes cause.
* Flops without a register name (7 at the top, 2 in the partition) are in
  no register.
* The bad input was run by hand. A copy of the partition's instance power
  table cut inside a row failed with ``FAIL instances:
  .../instances_cut.tsv:46883 is not a whole row (4 fields)``. The same table
  cut after its first 1,000 lines, a class list with one instance marked
  ``unknown``, a missing database and a wrong partition figure at the top also
  failed. Only the new lines of ``test-own-checks`` were run, not the whole
  target.

Run times on R1 (one thread each): the partition's groups 3.5 s and clock
gating 2.9 s, the top's groups 19 s and clock gating 9 s.
