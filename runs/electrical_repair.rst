Electrical repair in R1
=======================

R1 places 16,117 electrical repair buffers: 2,255 in each partition and
7,097 in the top. Each of them is traced to the limit that it repairs with
``make LEVEL-electrical-trace`` (``scripts/electrical_trace.tcl``) on the
final databases of both levels. A buffer is taken out on trial inside an
ECO journal, the merged net is estimated from placement, and the journal is
undone. The buffer repairs:

* fanout, when its driver's net would have more than 8 loads (the library's
  ``default_max_fanout``), without any trial
* wire length, when the merged net would reach further than 1,471 um, the
  resizer's default length that timing-driven placement repairs to
* capacitance or slew, when a pin of the merged net would come within the
  margin of the level's configuration (20% in R1) of its limit at the slow or fast corner
* none, when no electrical limit needs it, so it serves timing or nothing

The checks are the timer's own, on the flow's constraints with the trees
propagated. A buffer that cannot be taken out or a net without slew checks
fails the target, and so does a design that differs after the trials in its
instance count or worst slack. Both levels passed with every buffer
classified. The target took 14 s on the partition and 43 s on the top.

Buffers by limit and origin
---------------------------

=========================  =====  ======  ====  =========  ==========  =====  ==========
vre_channel                place  fanout  wire  load_slew  eco_buffer  all    area (um2)
=========================  =====  ======  ====  =========  ==========  =====  ==========
fanout                     2,072  16      0     0          1           2,089  15,482
wire length                0      0       0     0          0           0      0
capacitance                8      0       0     0          0           8      60
slew                       30     0       1     0          0           31     258
none                       98     0       4     3          22          127    1,511
all                        2,208  16      5     3          23          2,255  17,311
=========================  =====  ======  ====  =========  ==========  =====  ==========

=========================  =====  ======  ====  =========  ==========  =====  ==========
vre_top                    place  fanout  wire  load_slew  eco_buffer  all    area (um2)
=========================  =====  ======  ====  =========  ==========  =====  ==========
fanout                     5,183  44      1     0          11          5,239  41,450
wire length                150    0       3     0          22          175    2,562
capacitance                33     0       3     0          0           36     519
slew                       237    0       0     0          0           237    2,723
none                       1,102  5       32    13         258         1,410  19,650
all                        6,705  49      39    13         291         7,097  66,904
=========================  =====  ======  ====  =========  ==========  =====  ==========

No ``max_cap`` buffer is left in either level. The fanout limit accounts for
93% of the partition's buffers and 74% of the top's. The trace counts a
buffer as a fanout buffer when its own removal would break the limit, so a
tree of such buffers can still be larger than it needs to be. In a trial on
the partition's placed database, the trees rebuilt as full clusters of 8
saved about 125 buffers and took the worst slack from +0.119 to -0.190 ns.

Of the 1,410 buffers at the top that no limit needs, 258 are the ECO's
mending buffers (``eco_buffer_*``). They were put in against the extracted
slew and capacitance, which the placement estimate does not see, so they are
evidence of the estimate's error rather than surplus. The other 1,102 are
mostly ``sg13g2_buf_1`` kept from the repair inside timing-driven placement.

The slew and capacitance counts depend on the margin. Over the buffers that
were traced by trial (166 in the partition, 1,858 at the top), those whose
merged net comes within each margin of a slew or capacitance limit, wire
length aside:

======  ===========  =======
margin  vre_channel  vre_top
======  ===========  =======
0%      20           149
10%     28           197
20%     39           273
30%     50           417
40%     57           544
50%     74           709
======  ===========  =======

Margins against extraction
--------------------------

Release 1.0 repaired slew and capacitance with 20% margins at placement, on
the grounds that sign-off extracts about 12% more capacitance than the
estimate. That is the average. The comparison below sets sign-off's extraction of R1 at the slow
corner (which carries the 1.12 scale) against the flow's placement estimate on
the same final database, net by net, each in a session of its own with the
slow corner only.

Wire capacitance, signal nets with at least 2 fF on the estimate:

===========  ======  ====  ====  ====  =====
level        nets    p50   p90   p99   max
===========  ======  ====  ====  ====  =====
vre_channel  12,996  1.07  1.35  2.12  6.11
vre_top      26,970  1.07  1.34  1.61  2.52
===========  ======  ====  ====  ====  =====

A margin only matters on a net that comes near its limit, so the margin is
derived from the nets that the estimate puts at 30% or more of a limit. For
each the table takes the worst pin's ratio of slew (or the driver's load) to its
limit, extracted over estimated. Away from the SRAMs means 20 um or more
between the net's pins and the nearest macro:

==========================================  =====  ====  ====  ====  ====  ====
nets at 30% of the limit or more            nets   p50   p90   p99   max   m
==========================================  =====  ====  ====  ====  ====  ====
vre_channel, slew                           230    1.02  1.29  1.99  2.29  50%
vre_channel, slew, away from the SRAMs      118    1.03  1.20  1.35  1.54  26%
vre_channel, capacitance                    215    1.05  1.41  1.89  2.75  47%
vre_channel, capacitance, away from SRAMs   147    1.02  1.18  1.38  1.48  28%
vre_top, slew                               1,085  1.00  1.28  1.58  1.69  37%
vre_top, capacitance                        1,243  1.08  1.32  1.62  1.69  38%
==========================================  =====  ====  ====  ====  ====  ====

Repair leaves a net at most at (1 - m) of its limit on the estimate, so a
net whose ratio is r stays within the limit after extraction when
m >= 1 - 1/r. The column m gives that margin for the 99th percentile. The
flow's 20% covers r up to 1.25. At the top, 138 of the slew nets and 210 of
the capacitance nets above are over 1.25, and in the partition 27 and 31.

The worst nets are detours. In the partition they cross an SRAM:

* ``staging_read_data[*]``, from the staging SRAM's output registers (which
  sit under the SRAM pins) to loads beyond the macro, are estimated at 31 to
  37 fF over 180 to 211 um and extracted at 157 to 213 fF, 4.9 to 6.1 times
  for the worst of them. The estimate keeps them well under 30% of the
  limit, so they do not appear in the table above. The ECO's own nets there
  (``eco_net_9`` and ``eco_net_15``) extract at 4.9 and 5.4 times.
* ``net9276`` (``place9277``, 384 um across the staging SRAM) goes from 0.31
  to 0.84 of its capacitance limit, 2.75 times, and ``_07066_`` from 0.32 to
  0.73 of its slew limit.

At the top the worst wire ratios are the ECO's own long nets along the
partitions (``eco_net_177`` to ``eco_net_197``, 1,120 to 1,250 um, 1.9 to
2.5 times). Near their limits the worst are ``_14075_`` (slew 0.47 to 0.79,
70 um from a directory SRAM) and ``net27210`` (capacitance 0.56 to 0.94, 946
um, beside a partition). At the top, the nets within 20 um of a macro (SRAM
or partition) are no worse than the rest: their 99th percentiles are 1.45
for slew and 1.60 for capacitance, against 1.59 and 1.63.

No net of either level is over its limit in the slow corner's extraction,
after the ECO's mending (291 buffers at the top, 23 in the partition).

Margin for release 1.1
----------------------

From release 1.1 the flow repairs with 40% for both the slew and the
capacitance margin (``SLEW_MARGIN`` and ``CAP_MARGIN``):

* It covers ratios up to 1.67, which is the 99th percentile of every group
  above except the partition's nets across an SRAM. At the top it leaves 1
  slew net and 5 capacitance nets over, against 138 and 210 at 20%.
* The nets across an SRAM reach 2.3 to 2.75 times near their limits and 6
  times on short estimates. Covering them would take a 64% margin on every
  net, so they are left to the ECO's mending, as today.
* It is cheap at placement. On R1's placed databases, ``repair_design`` at
  40% adds 33 buffers in the partition and 115 at the top (350 and 2,247
  um2), with the worst slack unchanged.

Release run R2
--------------

``make reports`` on R2 (commit 56ad45f) traced every electrical repair
buffer of the final databases, at the margins of each level's
configuration (20% in the partition, 40% at the top), by the tool that
made it (columns) and the limit that it repairs (rows)::

    limit                           place     fanout       wire  load_slew    max_cap eco_buffer     all  area (um2)
    fanout                           2070         19          0          0          0          5    2094       15560
    wire length                         0          0          0          0          0          0       0           0
    capacitance                         9          0          0          0          0          0       9          83
    slew                               29          0          0          0          0          0      29         270
    none (timing or nothing)          100          0          6          3          0         26     135        1664
    buffers                          2208         19          6          3          0         31    2267       17578
    area (um2)                      16558        138        127         24          0        731

    limit                           place     fanout       wire  load_slew    max_cap eco_buffer     all  area (um2)
    fanout                           5241         46          7          3          3         11    5311       39538
    wire length                       102          0         18          0          0         23     143        1965
    capacitance                       173          0         35          0         14          0     222        2716
    slew                              291          0         19          0          0          0     310        2956
    none (timing or nothing)          402          7        287         47          1        259    1003       15301
    buffers                          6209         53        366         50         18        293    6989       62475
    area (um2)                      50986        437       3547        443        151       6911

At the top the recovery at placement took out 652 of 1,599 repair buffers
and sized 924 cells down in R2, which keeps 6,989 against R1's 7,097. Of them
1,003 (15,301 um2) repair no electrical limit on the final database: 402
kept from placement, 287 long-wire buffers of repair after placement and
routing, and 259 of the ECO's mending. In the partition 135 of 2,267 repair
none. They were not recovered in R2.

What was not checked
--------------------

* The margin was not tried through the flow, so its effect on the ECO's
  mending and on sign-off is not known.
* The comparison is made on the final database. The nets change between
  placement and the end of the flow, and placement sees none of the final
  clock tree.
* Only the slow corner was compared. The fast corner's extraction was not
  read.
* The wire length test takes the longest driver to load distance, not the
  Steiner tree that ``repair_design`` measures, so it can only count fewer
  wire length buffers.
* The partition's slow and fast timing views share the library name
  ``vre_channel``, and the top's sessions warned about it (STA-1140) when
  they read the second one. That the fast corner took the fast view was not
  checked.
