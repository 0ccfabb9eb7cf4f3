Release 1.2 runs
================

Release 1.2 changes the top's cfg reset as a functional ECO on the routed
1.1 top (review case DR-24; Design review, Release 1.2 plan review). The
registers that ``core_clk`` flops read lose their asynchronous clear and
are cleared through their data inputs by a second reset that a two-flop
``cfg_clk`` synchronizer asserts and releases; the partition, the
floorplan and every base cell of the top stay as they are (Implementation
flow, Functional ECO at the top). E1 to E5 and B1 are trials; R3 made
release 1.2 with two mends during its run, and R4, at the commit that
carries them, is the release run (next section).

=====  =======================================================  ==========================================
run    what                                                     result
=====  =======================================================  ==========================================
E1     ECO stages on a copy of R2's routed top (release 1.1),   routed with 0 router violations and 0
       in a worktree, flow of commit be639f2                    other nets moved; sign-off partial
E2     E1's routed database through the repair stage of         FAIL: equiv, rtl (START's clear missing),
       commit a86ee21 (antenna diodes), final report, GDS       record (no row); 28 checks pass
E3     the ECO stages of commit 8898c32 on R2's top             30 checks pass; record has no row
                                                                (FAIL), lock not applicable
E4     E3's stages through their make targets (``make           databases and netlist equal to E3's,
       vre_top-functional-eco``) on R2's top, in a second       GDS equal apart from dates
       worktree
E5     E4's routed database through the repair stage of         stricter antenna deck clean on the top
       commit 1bad7f0 (10% antenna margin), final report, GDS   (31 rules); not signed off
B1     ``make signoff NUM_CORES=8`` of commit 99c3081 on an     see Base
       empty build: the 1.1 base from committed files
R3     ``make signoff NUM_CORES=8`` on an empty build in a      SIGNOFF PASS with ``--release`` at both
       clean clone, started at f0501bb, mended during the run   levels (29 and 31 checks)
       (da1dc86, d9f3b7a)
R4     release run: ``make signoff NUM_CORES=8`` on an empty    SIGNOFF PASS with ``--release`` at both
       build in a clean clone, release commit 8bb4bf9, with     levels (29 and 31 checks); every
       no stop and no hand                                      database equal to R3's
=====  =======================================================  ==========================================

Release run R4
--------------

R4 is the release run of release 1.2: R3 again at commit 8bb4bf9, which
carries R3's two mends (da1dc86 and d9f3b7a) and only records after them,
so that one ``make signoff`` at one commit, on an empty build and with no
hand, stands behind the release.

How R4 ran:

1. ``make signoff NUM_CORES=8`` started at 17:10 in a clean clone of
   commit 8bb4bf9 on an empty build and ran to its end with no stop and no
   change to the checkout (it ended at 22:32, 5 h 22 min from the start, with no error). The partition's GDS
   and views were done at 17:59, the base top's GDS at 20:47 (3 h 37 min
   from the start, with the partition's sign-off runs beside the top's
   flow) and the ECO's GDS at 21:02; ``build/eco/design.json`` was built
   by the signoff target at 21:02.
2. Inside ``make signoff``: ``signoff run --record`` on the partition
   (17:59 to 18:20, SIGNOFF PASS, 28 checks), the base top without
   ``--record`` (20:47 to 21:18, SIGNOFF PASS, 30 checks, with R2's
   figures), the ECO's top with ``--record`` (21:18 to 21:46, SIGNOFF
   PASS, 30 checks), then ``make -k -j 3 checks test-own-checks`` (21:46 to 22:22, passed; every own check failed on its bad input)
   and ``make reports`` (22:22 to 22:32, passed).
3. Beside it: the partition's ``signoff run --release`` once its
   ``--record`` run had ended (18:20 to 18:33, SIGNOFF PASS, 29 checks),
   the ECO top's ``--release`` run once its ``--record`` run had passed
   (21:46 to 22:15, SIGNOFF PASS, 31 checks, ``frozen`` 11 of 11 and ``equiv`` 6 of 6 among them; the bench runs took 47 s), and ``make handoff`` after ``make signoff`` (22:32 to 22:34, all 13 files of each level).
   Sign-off's DRC with the extra rules ran on R3's ECO GDS, equal to R4's
   apart from dates, from 17:11 (Extra DRC rules, below). A run of the
   test command (``.ci/run``, in a clean clone of 8bb4bf9 with an empty
   ``HOME``) passed from 17:10 to 17:43, at a lower priority.

R4 against R3, file by file (MD5; GDS by ``scripts/base_check.py``'s
digest, which leaves out the dates in its header; SPEF without its
``*DATE`` line):

- every stage database, netlist, DEF and SDC of both levels, from
  synthesis of the partition to the ECO's final database, and the ECO's
  change lists and frozen exceptions: 163 files byte-identical; the ECO's
  ``6_final.odb`` is MD5 4c08fb25..., that of R3 and trial E5;
- the GDS of both levels (base and ECO, merged and final) equal apart
  from the dates, and their SPEF apart from ``*DATE``;
- the hand-off: each level's 13 files equal to R3's, GDS and SPEF as
  above; the partition's hand-off GDS byte-identical to its base GDS, and
  its LEF, Liberty views and netlists byte-identical to R2's hand-off;
- the post-layout check reports and logs (flat timing, Gray buses, clock
  trees, pins, scan, reset, DR-24, base, stricter antenna deck) and the
  reports (cell classes, power groups, GDS summary, layer XOR): equal,
  except the electrical repair trace's line of its own run time and the
  power group test's table, which has the class that d9f3b7a added;
- the sign-off figures of every run (``--record`` and ``--release``, both
  levels, and the base top) equal line for line; the checks and their
  item counts the same.

So every figure of R3 in this record, its tables and the README is R4's
too: the ``--record`` runs' figures are equal line for line (top: 905,291
um2 of cell area, setup +0.043 ns, hold +0.065 ns, 253.12 mW), and the
base top's run repeats R2's (902,731 um2, +0.042 / +0.065 ns, 253.09 mW).
``make check-base`` found 12 of 12 files equal to R2's, and the DR-24
check 0 of 138 clear pins on the ECO's netlist.

Release run R3
--------------

How R3 ran:

1. ``make signoff NUM_CORES=8`` started at 09:16 in a clean clone of
   commit f0501bb on an empty build. The partition's GDS and views were
   done at 10:00, the base top's GDS at 13:06 (3 h 50 min in all, with
   the partition's two sign-off runs beside the top's flow), and the ECO's
   GDS at 13:21.
2. The ECO's sign-off configuration reads ``build/eco/design.json``, which
   the signoff target of f0501bb did not build (the trials had made it
   with ``make eco-sources``). Commit da1dc86 adds it to the target's ECO
   step. While the base's sign-off ran, the checkout was moved to da1dc86
   (this change and wording in the documents; no file that the flow or
   sign-off reads besides the Makefile) and ``make build/eco/design.json``
   built it by the committed rule, at 13:29, before the ECO's sign-off
   started at 13:38. Every file that R3 read equals its content at
   da1dc86, the release commit; ``make signoff`` itself ran without a stop.
3. Inside ``make signoff``: ``signoff run --record`` on the partition
   (beside the top's flow, 09:59 to 10:23), on the base top without
   ``--record`` (13:07 to 13:38) and on the ECO's top with ``--record``
   (13:38 to 14:07), then ``make -k -j 3 checks test-own-checks`` (passed)
   and ``make reports``, which failed on the top's power groups (see the
   cell classes below), so that ``make signoff`` ended at 14:56 with exit
   status 1. Commit d9f3b7a mends the class script; the checkout was moved
   to it and ``make -k reports`` passed from 14:58 to 15:08. It changes
   only the two report scripts, which no layout, sign-off run or check
   reads.
4. Beside it: the partition's ``signoff run --release`` once its
   ``--record`` run had ended (10:23 to 10:38), the ECO top's ``--release``
   run once its ``--record`` run had passed (from 14:07), and sign-off's DRC
   with the extra rules on the ECO's GDS (below). ``make handoff`` ran after
   ``make signoff``.

Results:

=================================  =================  =================
figure                             vre_channel        vre_top (ECO)
=================================  =================  =================
``--record`` run                   SIGNOFF PASS, 28   SIGNOFF PASS, 30
``--release`` run                  SIGNOFF PASS, 29   SIGNOFF PASS, 31
placed cells                       21,463             47,394
cell area (um2)                    444,702            905,291
setup / hold slack (ns)            +0.204 / +0.049    +0.043 / +0.065
power, typical (mW, estimate)      39.201             253.117
static IR drop                     0.108% (VDD)       0.802% (VSS)
stricter antenna deck              clean, 31 rules    clean, 31 rules
=================================  =================  =================

The base top's run (``signoff/vre_top.toml``, no ``--record``) passed 30
checks with R2's figures (47,108 cells, 902,731 um2, +0.042 / +0.065 ns,
253.09 mW), and its record check held it to R2's rows.
``make check-base`` found all 12 of its files equal to R2's
(``eco/base_1_1.txt``), and the ECO's final database and netlist came out
byte-identical to E5's (MD5), so the trials' figures of E5 stand for R3.
``lock`` is not applicable in a clone without the specification's lock
beside it; ``signoff lock`` passes in the main checkout.

The ECO's top, from the stage's change list and sign-off:

=============================================  ===============================
figure                                         R3
=============================================  ===============================
cells added (``eco_changes.txt``)              286: 138 ``sg13g2_and2_1``
                                               clear gates, 66 cone gates, 2
                                               flops, 25 port ``buf_2``, 28
                                               buffers on new nets, 22 ties,
                                               5 diodes
register pins changed                          284
base fillers removed                           840 (``eco_removed_fillers.txt``;
                                               sites taken by new cells)
nets routed by the ECO                         499, then 4 in the antenna
                                               round; 0 violations; 0 of
                                               46,732 and 0 of 47,227 held
                                               nets changed
``[frozen]``: cells added / removed /          281 / 0 / 0 / 0 (diodes not
resized / moved                                counted)
``[frozen]``: nets rerouted                    517
``[frozen]``: ports, pins, pin order,          0 changes each
outline, placement, clock tree, TopVia1,
TopMetal1, TopVia2, TopMetal2
``equiv``                                      7,699 registers, 302 outputs
                                               and 1,576 macro inputs proved
                                               equal to the patched RTL's
                                               synthesis (scan_en = 0)
START's setup to the core (resolution time)    +2.536 ns (R2: +2.532 ns)
=============================================  ===============================

Worst slack at the changed registers' data pins (``eco_paths_after.txt``,
flow's extraction) is the same as E3's in the table under Timing, but
for ``u_regs.state_q[*]`` (+1.430 ns), ``u_directory.window_entry[*]``
(+1.532 ns) and ``u_directory.window_half`` (+2.524 ns), which moved by up
to 5 ps with E5's fifth diode.

Layer by layer against the base's GDS of the same run (``make
vre_top-eco-xor``; the top cell's own shapes), 4 of 38 layers differ:

==========  ==============  ============  ==============
layer       XOR (um2)       added (um2)   removed (um2)
==========  ==============  ============  ==============
Metal1      0               0             0
Metal2      2,899.3         2,376.5       522.8
Metal3      6,741.1         5,611.7       1,129.4
Metal4      559.4           334.1         225.3
Metal5      484.0           23.5          460.5
TopMetal1   0               0             0
TopMetal2   0               0             0
==========  ==============  ============  ==============

The vias are cell instances in the GDS: 2,592 added and 692 removed on
Via1 to Via4, with 286 standard cells and 247 new fillers added and 840
fillers removed.

Post-layout checks of R3 (``make -k -j 3 checks test-own-checks`` inside
``make signoff``, 14:07 to 14:43): flat timing passes in both modes at the
three corners (worst setup +0.043 ns, functional, slow; worst hold +0.051
ns, fast), as do the Gray buses of both levels (worst 0.517 ns and
0.142 ns), the clock trees (``core_clk`` 3.990 ns and 0.601 ns at the top,
``cfg_clk`` balanced within 0.601 ns), the partition's utilization
(54.17%), the channels (39.84 um), pin order, scan shift (12 chains),
four-state reset, the DR-24 check (0 of 138 live clear pins), the base
check (12 of 12) and the stricter antenna deck on both GDS (no marker in
31 rules). Every own check failed on its bad input.

Placed cells of the top by class (``make vre_top-cell-classes`` on the
final databases). Inside ``make signoff`` the class script had no class
for the ECO's gates and listed its 229 clear gates, cone gates and cone
port buffers as unclassified, on which ``make vre_top-power-groups``
failed and with it ``make reports`` and the exit status of ``make
signoff``. Commit d9f3b7a adds the class ``functional ECO logic`` to
``scripts/cell_classes.tcl`` and a group for it to
``scripts/power_report.py``; ``make -k reports`` then passed on R3's
results (14:58 to 15:08), with the table below:

============================  ==========  ==========
class                         R2 (1.1)    R3 (1.2)
============================  ==========  ==========
logic from synthesis          26,155      26,155
scan flops                    7,689       7,689
other flops                   8           10
functional ECO logic          0           229
tie cells                     1,822       1,844
electrical repair             6,989       7,017
clock tree                    1,680       1,680
hold delay cells and buffers  1,059       1,059
antenna diodes                1,247       1,252
port buffers                  379         379
setup repair                  80          80
placed cells                  47,108      47,394
cell area (um2)               902,731     905,291
============================  ==========  ==========

The whole block places 133,246 cells (the partition's 21,463 four times),
3,246 over release 1.1's target of 130,000 (``signoff/pending``). In the
power groups (``make vre_top-power-groups``) the ECO's logic takes
0.003 mW of the top's 253.117 mW, and the ten other flops, the two clear
synchronizer flops among them, 0.053 mW. The electrical repair trace reads the
base's database (6,989 buffers traced, 1,003 under no limit, as in R2), so
the 28 buffers that the ECO's repair put on new nets are not traced.

Hand-off of R3
~~~~~~~~~~~~~~

``make handoff`` ran from 14:50 to 14:53, beside ``make reports``, on
R3's results and the ``--record`` runs' output (the target compares each
sign-off database with the level's final database byte for byte), and
wrote all 13 files of each level. The top's views come from the ECO's
database, which is sign-off's: its LEF carries antenna figures on 495
signal pins (172 inputs with gate area, 323 with diffusion area, 4 on
partition pins, 9 inputs that join nothing without figures), and its
views give ``core_clk`` a rising insertion of 3.458, 2.238 and 1.569 ns at
the slow, typical and fast corners (R2: 3.457, 2.238 and 1.568 ns). The
partition's hand-off GDS is byte-identical to the base build's partition
GDS (``cmp``). Against R2's hand-off, its LEF, three Liberty views,
netlists, pin table and constraints are byte-identical, its GDS equal
apart from the dates in its header (``scripts/base_check.py``'s digest),
and its SPEF files apart from the ``*DATE`` line.


Cones and change list
---------------------

``flow/eco_names.py`` named the patched netlist's seven numbered registers
after their base partners. ``flow/eco_cones.py`` then found, for E3:

==========================================================  ======
item                                                        count
==========================================================  ======
changed registers (``eco/registers.txt``)                   146
  of them read by ``core_clk`` flops                        138
  slave registers whose access gate changed                 8
new registers (``u_regs.clear_sync_q[1:0]``)                2
data pins that take an AND on their present data net        138
data pins that take a copy of their cone                    8
reset pins tied inactive                                    138
pins that keep their nets (the slave's reset pins)          8
cone gates copied                                           66
base gates read by the cones instead of copied              23
==========================================================  ======

The two data pins that E1 and E2 left alone are START's and the window
request's: with even-chance random patterns START's data input (a 14-bit
word address decode) was 0 on every pattern, so its clear was taken for
no change, and sign-off's ``equiv`` and ``rtl`` checks of E2 failed on it.
A data pin now keeps its net only where its structure equals the base's,
and takes the AND patch only where the patterns show the clear at work.

Cells added in E3, from the stage's change list (``eco_changes.txt``):

=================================================  =====
cells                                              count
=================================================  =====
clear gates (``sg13g2_and2_1``)                    138
copied cone logic                                  66
clear synchronizer flops                           2
port buffers for the cones' inputs                 25
buffers on the new nets (``repair_design``)        28
tie cells (140 tied pins)                          22
antenna diodes                                     4
total                                              285
=================================================  =====

The count is over the plan's estimate of 150 to 200. The port buffers and
the clear net's tree follow from the electrical limits: in E1's first
placement the cones loaded ``s_axil_awvalid``'s input buffer past its
capacitance limit (0.32 pF for 0.30), and the clear net reaches 138 gates
under the library's fanout limit of 8. The 284 register pins changed are
138 clear gates' data pins, 8 copied cones and 138 reset pins. The new
cells took 838 filler cells of the base; no base cell moved or was resized
(the stage stops if one is), and the old data logic of the 8 copied cones
stays in place without loads.

Routing
-------

``eco_route_nets`` routed the touched nets in a session of their own with
every other net held as special wiring (4 threads):

=================================  ======================  ======================
figure                             E3 place and route      E3 antenna round
=================================  ======================  ======================
nets routed                        499                     3
router violations                  0                       0
other nets whose wires changed     0 of 46,732             0 of 47,228
layers of the new wires            Metal2 to Metal5        Metal2 to Metal4
time                               145 s                   47 s
=================================  ======================  ======================

The first trial placed cells without looking at the wires above them and
left 146 Metal2 shorts at new cells' pins. The placer now takes a site only
where no other net's Metal2 wire or Via1 lies within 0.3 um of the cell's
pins; E3's cells then stood 10.0 um from their targets on average and
43 um at most. Sign-off's antenna check of E1 found four touched nets over
the cumulative limit (``cfg_reset_n`` at the clear synchronizer, 352.9;
``net6643`` at a port buffer, 239.3; two nets of the clear tree, up to
431.5), and the repair stage now puts a diode beside each gate pin that
``check_antennas`` names (E3: 4 diodes, then none). E2's sign-off run
counted 476 nets rerouted and 0 base cells moved, resized or removed
(``[frozen]``).

Layer by layer against R2's GDS (``make vre_top-eco-xor``, E3; the top
cell's own shapes):

==========  ==============  ============  ==============
layer       XOR (um2)       added (um2)   removed (um2)
==========  ==============  ============  ==============
Metal1      0               0             0
Metal2      2,894.7         2,371.7       522.9
Metal3      6,740.9         5,611.6       1,129.4
Metal4      575.7           344.6         231.1
Metal5      484.0           23.5          460.5
TopMetal1   0               0             0
TopMetal2   0               0             0
==========  ==============  ============  ==============

The vias are cell instances in the GDS: 2,588 added and 692 removed on
Via1 to Via4, with 285 standard cells and 246 new fillers added and 838
fillers removed. Metal5 loses more than it gains: touched nets that had
run on Metal5, such as ``cfg_reset_n``, were routed again lower.

Timing
------

On the flow's extraction (slow and fast RC as sign-off scales them), E3
ends at +0.043 ns of setup and +0.065 ns of hold, the base's own worst
paths. The first trial's clear gates drifted towards the clear tree, and
its window-entry paths from ``s_axil_awvalid`` missed setup by 0.442 ns;
with each clear gate at its register's data pin they keep +1.528 ns. Worst
slack at the changed registers' data pins before the ECO (R2's top, same
extraction) and after it (E3), from ``eco_paths_before.txt`` and
``eco_paths_after.txt``:

==========================================  ================  ================
registers                                   before, ns        after, ns
                                            (setup / hold)    (setup / hold)
==========================================  ================  ================
``u_regs.state_q[*]``                       +1.712 / +0.236   +1.426 / +0.296
``u_regs.address_q[*]``                     +2.321 / +0.183   +1.481 / +0.220
``u_directory.window_entry[*]``             +1.795 / +0.178   +1.528 / +0.234
``u_directory.window_half``                 +2.810 / +0.191   +2.519 / +0.248
``u_directory.window_request``              +8.796 / +0.624   +7.922 / +0.471
``s_axil_arready``                          +1.911 / +0.180   +1.828 / +0.291
``s_axil_awready``                          +2.057 / +0.344   +2.727 / +0.420
``start_request``                           +4.789 / +0.320   +4.251 / +0.245
parameters (bases, slots, limit, timeout)   +4.418 / +0.137   +4.080 / +0.186
``start_request`` to ``core_clk``           +2.532 / +0.303   +2.536 / +0.302
==========================================  ================  ================

The last row is the resolution time that START's register leaves its core
loads when a reset at its launch edge leaves it metastable (Timing
constraints, section Exceptions).

DR-24 check
-----------

``scripts/check_cfg_clear.tcl`` (``make vre_top-check-cfg-clear``) on the
final netlists:

===================  ====================  ===============================
netlist              registers read by     clear or preset pins that can
                     ``core_clk`` flops    assert in functional mode
===================  ====================  ===============================
R2 (release 1.1)     138 of 199            138 (FAIL)
E1                   138 of 201            0 (PASS)
E3                   138 of 201            0 (PASS)
===================  ====================  ===============================

On E4's netlist (equal to E3's) the project's four-state reset check
finds all 17 control outputs known after reset, and the scan shift check
passes all 12 chains (``scripts/reset_x_check.py``,
``scripts/scan_shift_check.py``, run by hand on the flat netlists).

The check's first version counted 276 pins on R2's netlist, each one
twice, since a scan flop's test cell repeats its clear in the Liberty; it
now counts each pin once.

Sign-off of the trials
----------------------

E1's run (``signoff/vre_top_eco.toml``, no ``--record``) was killed by the
kernel's out-of-memory handler after 44 minutes, while an extra-rules DRC
trial (below) and B1's closure ran beside it. It failed frozen, whose
exceptions listed the 773 removed fillers, which the check does not count
as changes ("names that match no change"; the exceptions are now the two
new registers alone), antenna (the four nets above), and lvs with an
error, since the worktree held no sign-off run of the partition.

E2's run (a copy of the configuration on E2's variant) passed 28 checks,
among them frozen (11 items), slack (36 items), electrical, clocks,
crossings, antenna, routing, drc (the main rules), lvs, power, ir, bench,
coverage, gatesim and mutants. It failed equiv and rtl on START's register
and record, which has no row for a configuration that has never recorded.
equiv also paired 131 registers of the AXI4 write arbiter wrongly, since
seven numbered registers had other numbers in the patched netlist; E3's
named netlist mends that.

E3's run passed 30 checks: design, size, structure, crossings, frozen (11
items), placement, antenna, equiv (6 items), grid, parasitics, bench (16
runs, 55 s in all), electrical, slack (36 items), corners, exceptions,
constrained, clocks, sdc, routing, coverage, lvs, gatesim, power, macros,
ir, drc (the main rules), rtl, mutants (29 of 30 and 19 of 20, the same
survivors as 1.1), levels and goals. ``record`` failed, since
``runs/signoff.csv`` has no row for ``vre_top_eco`` before a run with
``--record``, and ``lock`` was not applicable in the worktree.

=================================  ===============  ===============
figure                             R2 (1.1)         E3
=================================  ===============  ===============
placed cells, top                  47,108           47,393
cell area, top (um2)               902,731          905,286
setup / hold slack, worst          +0.042 / +0.065  +0.043 / +0.065
power, typical, workload           253.09 mW        253.12 mW
static IR drop                     0.802%           0.802%
frozen: cells added / removed /    \-               281 / 0 / 0 / 0
resized / moved
frozen: nets rerouted              \-               517
restore rate, workload             800.0 MB/s       800.0 MB/s
=================================  ===============  ===============

Sign-off counts the diodes as no cell added, hence 281 against the stage's
285.

Power and IR drop are sign-off's figures at the typical corner on the
gate-level workload run, so they are estimates.

Hand-off of E4
--------------

``make handoff`` on E4's results and E3's sign-off run (which ran on the
same database) built every view of both levels. The top's views come from
the ECO's database: its LEF carries antenna figures on 495 signal pins (172
inputs with gate area, 323 with diffusion, 4 on partition pins, 9 inputs
that join nothing without figures), and its views give ``core_clk`` a
rising insertion of 3.458, 2.238 and 1.569 ns at the slow, typical and fast
corners (R2: 3.457, 2.238 and 1.568 ns). The partition's GDS, LEF, three
Liberty views and netlist in the hand-off are byte-identical to R2's
hand-off (``cmp``).

Post-layout checks of E4
------------------------

``make -k -j 2 checks test-own-checks`` on E4's results with E3's sign-off
extraction (44 minutes, the stricter antenna deck on the top the longest):

* Flat timing with the partitions' netlists passes in both modes at the
  three corners: worst setup +0.043 ns (functional, slow), worst hold
  +0.051 ns (fast), as in R2.
* Gray buses, clock trees (``core_clk`` 3.990 ns to the latest sink with
  0.601 ns of skew, ``cfg_clk`` balanced within 0.601 ns), channels
  (39.84 um), pin order, scan shift (12 chains), four-state reset (17
  control outputs known), the DR-24 check and the base check pass, and
  every own check fails on its bad input, the DR-24 check on the 1.1 base
  netlist among them.
* The stricter antenna deck is clean on the partition and finds 10 markers
  on the top, all at one gate: the ``A1`` or ``B1`` input of the copied cone
  gate ``eco_cfg59178`` (``sg13g2_o21ai_1`` at 291.9, 1611 um), with a
  cumulative ratio of 200.1 against 200 on Metal3 to TopMetal2. OpenROAD's
  check, which the ECO's repair stage reads, passes it, at 199.58. The
  repair stage now puts a diode beside each touched net's gate pin within
  10% of its cumulative limit as well, as the flow's own antenna step does
  (``flow/antenna_margin.tcl``). On E4's routed database (E5) that added a
  fifth diode, 286 cells in all, with setup and hold unchanged (+0.043 and
  +0.065 ns on the flow's extraction), and the stricter deck then found no
  marker in its 31 rules on the top. E5 has no sign-off run.

Base
----

B1 is one ``make signoff NUM_CORES=8`` of commit 99c3081 (the ECO's first
commit, whose ``make signoff`` still builds only the 1.1 base) on an empty
build in a clean clone, started at 03:13. The partition and its views were
done at 03:54 and the top's GDS at 06:46, 3 h 33 min in all.
``scripts/base_check.py`` (``make check-base``) holds the build's files to
R2's digests (``eco/base_1_1.txt``): all 12 are equal, namely both
levels' synthesized netlists, the partition's final database, netlist,
GDS, LEF and three Liberty views, and the top's final database, netlist
and GDS (GDS with its dates cleared). R2's top was rebuilt from its final
repair stage within one build (Release 1.1 runs, Release run R2); B1 makes
the same top in one uninterrupted run from committed files, so every R2
figure of the top stands for it. B1 was stopped after the GDS, in its
partition's sign-off run, since sign-off of byte-equal layouts repeats R2's
runs.

Extra DRC rules
---------------

Sign-off's DRC with the kit's extra rules (``[decks] extra_rules = true``,
in a configuration of its own, ``--only drc``) ran on R2's top GDS from
02:42 to 05:35. The main, front-end, well and back-end decks finished in
37 minutes; the maximal deck had run for 2 h 24 min without finishing (its
log prints no progress) when it was stopped to free its 9 GB for the other
runs.

On R3's ECO GDS (``6_final.gds`` of the ECO variant, MD5 34898ca8...), the
same configuration ran from 13:29 (a first start at 13:24 stopped at once
on the missing ``build/eco/design.json``, see Release run R3) beside R3's
sign-off runs, with 2 threads and its out-of-memory score raised so that
the kernel would end it first. The well, front-end and back-end decks ran
from 13:36 and finished at 13:53, 14:04 and 14:12 with no marker in their
9, 41 and 540 rules. The maximal deck, started at 13:36, had not
finished at 16:40, after 3 h 4 min at 9.3 GB (its log prints no
progress), and was stopped then, before the session's end; it reported
nothing. The run's main-rules deck had written no log by then; the ECO's
sign-off runs ran those 590 rules with no marker. 

Beside R4 the same configuration ran again from 17:11, on R3's ECO GDS
(R4's is equal to it apart from the dates in its header, so the layout
checked is R4's), with 2 threads, so that the maximal deck had the whole
of R4's run to finish in. The well, front-end and back-end decks ran from
17:17 and finished at 17:34, 17:45 and 17:54, again with no marker in
their 9, 41 and 540 rules. The maximal deck, started at 17:17 on one
thread, had not finished when it was stopped at 22:40, after 5 h 23 min
at 9.3 GB (its log prints no progress). On the partition sign-off splits
the maximal deck into one piece for each thread it is given (six in
R4's partition runs, at most 10 minutes each), and with 2 threads it ran
the top's as one piece; so it was stopped for a run with 6 threads on
R4's own ECO GDS (MD5 315b0843...), from 22:40. That run split the
maximal deck into six pieces and ran four processes at a time (1.9 to
5.5 GB each): four pieces from 22:47, and the well deck in the place of
the piece that holds latch-up rule LU.d, which finished at 23:08, after
21 min, with no marker. The
other five pieces (one of 179 rules and one of 88, and the latch-up rules
LU.a, LU.d1, and LU.c with LU.c1) and the three other decks had not
finished at 23:25, when the run was stopped to end the session's runs.
The kit's extra rules are therefore checked on the top for LU.d alone. The
rest of the kit's extra rules remain unrun to the end on the top.
