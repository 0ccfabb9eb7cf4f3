Cell classes of the final layouts
=================================

The placed cells of both levels are counted by class on the final databases
of runs P9 (``vre_channel``) and T12 (``vre_top``) with
``make LEVEL-cell-classes`` (``scripts/cell_classes.tcl``). A cell's class is
taken from its master for macros, fill, diodes, tie cells and flops, and
otherwise from the name that the tool which made it gives it. Synthesis cells
keep their yosys numbers or RTL names. No cell was left unclassified at
either level, and the classes add up to each database's instance count.
The target takes about 2 minutes on the partition and 11 on the top.

Placed cells by class
---------------------

============================  ===========  =======  ============
class                         vre_channel  vre_top  whole design
============================  ===========  =======  ============
logic from synthesis          12,391       26,219   75,783
scan flops                    3,826        7,689    22,993
other flops                   32           8        136
tie cells                     3,318        6,536    19,808
electrical repair             2,248        7,225    16,217
clock tree                    1,503        1,821    7,833
hold delay cells and buffers  680          2,069    4,789
antenna diodes                80           2,048    2,368
port buffers                  261          391      1,435
setup repair                  33           55       187
unclassified                  0            0        0
placed cells                  24,372       54,061   151,549
cell area (um2)               469,505      969,398  2,847,418
macros, not counted           2            8
fill cells, not counted       101,283      859,894
============================  ===========  =======  ============

The whole design is four partitions and the top. The other flops are the
synchronizer and reset synchronizer stages that scan replacement leaves
plain. Of the electrical repair, 2,208 buffers in each partition and 6,761 in
the top are kept from ``repair_design`` inside timing-driven global placement
(``place*``, mostly ``sg13g2_buf_1``). The rest come from the repair after
placement and after global routing, and from the mending in the ECO and the
closure round. The flow's diodes beside the partition pins are 1,728 of the
top's 2,048 antenna diodes.

From 79,000 to 151,549
----------------------

The requirements estimate 79,000 cells, 16,000 in each partition and 15,000
in the top. The synthesis counts include the macros and the one tie cell of
each kind that synthesis leaves, so the tie cells below are those the flow
added (19,808 less 10).

======================================================  =======
step                                                    cells
======================================================  =======
requirements' estimate                                  79,000
top's own synthesis above 15,000 (33,926)               +18,926
partitions' synthesis above 16,000 (4 x 16,253)         +1,012
macros and partition instances in the synthesis counts  -16
tie cells                                               +19,798
electrical repair                                       +16,217
clock trees                                             +7,833
hold delay cells and buffers                            +4,789
antenna diodes                                          +2,368
port buffers                                            +1,435
setup repair                                            +187
placed cells                                            151,549
======================================================  =======

Synthesis accounts for 19,938 cells of the 72,549 above the estimate, almost
all of them the top's own logic (Implementation plan, Budgets, Cells). The
flow adds the other 52,627 to 98,922 synthesized standard cells. They are
35% of the placed cells but only 24% of the cell area, since most are small
buffers, ties and diodes.

The tie cells are the largest class. The floorplan's ``repair_tie_fanout``
gives every tied pin a tie cell of its own, and every tie cell in both
databases drives exactly one pin. Every flop of the kit has a reset pin, so
each register without a reset ties its ``RESET_B`` high (2,856 in each
partition, 5,481 in the top), and each SRAM ties its BIST and mask inputs.
The floorplan logs of the partition and the top:

::

   [INFO RSZ-0042] Inserted 331 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 2989 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 772 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 5768 tie sg13g2_tiehi instances.

The electrical repair buffers are kept by timing-driven global placement
(first line the partition, second the top):

::

   [INFO RSZ-0038] Inserted 2406 buffers in 328 nets.
   [INFO RSZ-0038] Inserted 6474 buffers in 1079 nets.

Hold cells
----------

The script also times every hold cell in ``func`` and ``scan`` at the slow
and fast corners, on the level's constraints and the flow's final SPEF, and
takes the worst hold path through the cell. A cell counts as recoverable
when that slack less the cell's own delay stays above 0.1 ns in every mode
and corner. The stricter count takes off the delay of every hold cell on the
same path, which matters for strings of delay cells. Both are estimates.

====================================================  ================  =============
figure                                                vre_channel (P9)  vre_top (T12)
====================================================  ================  =============
hold cells                                            680               2,069
in the clock tree stage's database                    379               2,019
no hold path through the cell in either mode          1                 4
slack less the cell's delay above 0.1 ns              267               1,827
slack less every hold delay on the path above 0.1 ns  152               1,065
delay of the cells above 0.1 ns, sum                  65.9 ns           466.7 ns
====================================================  ================  =============

In the partition, the recoverable cells sit mostly on paths from the reorder
table (116) and from the PHY data inputs (60), where strings of four delay
cells leave about 1.1 ns of hold slack at the fast corner. Timed on the flow's
own constraints instead, the partition gives 268 and 153, so the surplus is
not the difference between the flow's and the sign-off constraints.

In the top, 1,474 of the 1,827 start at registers of the top level. In a
trial session of ``scan`` alone, the worst paths of the recoverable cells
start mostly at the partition configuration copies (856 cells) and the
configuration registers. Most of the top's hold cells were placed by the hold
repair at the clock tree, before the ECO balanced the clocks, and the closure
round takes a cell off only where setup is short (7 of 38 candidates in its
log). Which clock moved on these paths has not been traced.

If a trial confirms the estimate, the top would lose 1,065 to 1,827 delay
cells (about 17,000 to 30,000 um2) and each partition 152 to 267. That is a
flow change and was not tried.

Bad input
---------

With ``CLASSES_ODB`` naming a database that does not exist, the script
printed ``FAIL cell_classes: cannot read .../missing.odb`` and exited with 1.
A file that is not a database (``README.md``) and a missing constraints file
also ended with ``FAIL cell_classes`` and exit code 1.
``test-own-checks`` now ends with the missing database as its case. Only that
line of the target was run.

What was not checked
--------------------

* The hold estimate is not a trial. No cell was taken out and nothing was
  timed again, and the driver's new load is not counted.
* It reads the flow's extraction at both corners, not sign-off's extraction
  with each corner's RC.
* The top is timed on the partition's timing views, so its hold cells on
  paths into a partition are judged against the views' arcs.
* The partition's figures are from P9's database. The script's last version,
  which times the whole design before the first search through a cell, ran
  on T12 and, for the partition, only on a later database, where it gave the
  same hold figures as the version before it.
* The top's clock tree log reports 1,225 hold buffers inserted, while the
  tree's database holds 2,019 hold cells. The databases were counted.

Release run R1
--------------

The same target on the final databases of R1 (P12 and T14):

============================  ===========  =======  ============
class                         vre_channel  vre_top  whole design
============================  ===========  =======  ============
logic from synthesis          12,391       26,155   75,719
scan flops                    3,826        7,689    22,993
other flops                   32           8        136
tie cells                     3,318        6,536    19,808
electrical repair             2,255        7,097    16,117
clock tree                    1,503        1,847    7,859
hold delay cells and buffers  680          669      3,389
antenna diodes                84           2,034    2,370
port buffers                  261          376      1,420
setup repair                  33           63       195
unclassified                  0            0        0
placed cells                  24,383       52,474   150,006
============================  ===========  =======  ============

Against T12, the top's hold cells fell from 2,069 to 669: the closure took
out 1,510 with hold to spare or on paths short of setup, and the repairs
after it put back what the balanced clocks and the shift mode need. Of the
669, the target's estimate finds 97 whose path keeps more than their own
delay and 0.1 ns of hold slack at every corner and mode, 26.9 ns of delay in
all, which the closure's stricter test kept. In the partition the same
estimate finds 258 of 680; the partition has no closure stage, and they
were not taken out. Most of the growth over the specification's 79,000
stays as in T12: one tie cell for each tied pin (19,808), the placement's
repair buffers for slew and fanout (6,705 at the top and 2,208 in each
partition) and the clock trees.

