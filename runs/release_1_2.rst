Release 1.2 runs
================

Release 1.2 changes the top's cfg reset as a functional ECO on the routed
1.1 top (review case DR-24; Design review, Release 1.2 plan review). The
registers that ``core_clk`` flops read lose their asynchronous clear and
are cleared through their data inputs by a second reset that a two-flop
``cfg_clk`` synchronizer asserts and releases; the partition, the
floorplan and every base cell of the top stay as they are (Implementation
flow, Functional ECO at the top). The runs below are trials. The release
run, one ``make signoff`` on an empty build at the release commit, has not
been run.

=====  =======================================================  ==========================================
run    what                                                     result
=====  =======================================================  ==========================================
E1     ECO stages on a copy of R2's routed top (release 1.1),   routed: 0 router violations, 0 held nets
       in a worktree, flow of commit be639f2                    moved; sign-off partial (see below)
E2     E1's routed database through the repair stage of         see below
       commit a86ee21 (antenna diodes) and the final report
B1     ``make signoff NUM_CORES=8`` of commit 99c3081 on an     see Base
       empty build: the 1.1 base from committed files
=====  =======================================================  ==========================================

Cones and change list
---------------------

``flow/eco_cones.py`` on the synthesized netlists of the frozen and the
patched RTL (E1):

==========================================================  ======
item                                                        count
==========================================================  ======
changed registers (``eco/registers.txt``)                   146
  of them read by ``core_clk`` flops                        138
  slave registers whose access gate changed                 8
new registers (``u_regs.clear_sync_q[1:0]``)                2
data pins that take an AND on their present data net        138
data pins that take a copy of their cone                    4
reset pins tied inactive                                    140
pins that keep their nets (same on 1,024 patterns)          10
cone gates copied                                           47
base gates read by the cones instead of copied              14
==========================================================  ======

Cells added in E2, from the stage's change list (``eco_changes.txt``):

=================================================  =====
cells                                              count
=================================================  =====
clear gates (``sg13g2_and2_1``)                    138
copied cone logic                                  47
clear synchronizer flops                           2
port buffers for the cones' inputs                 24
buffers on the new nets (``repair_design``)        27
tie cells (140 tied pins)                          22
antenna diodes                                     5
total                                              265
=================================================  =====

The count is over the plan's estimate of 150 to 200. The port buffers and
the clear net's tree follow from the electrical limits: in E1's first
placement the cones loaded ``s_axil_awvalid``'s input buffer past its
capacitance limit (0.32 pF for 0.30), and the clear net reaches 138 gates
under the library's fanout limit of 8. The 282 register pins changed are
the 138 clear gates' data pins, the 4 copied cones and the 140 reset pins.
The new cells took 781 filler cells of the base; no base cell moved or was
resized (the stage stops if one is), and the old data logic of the four
copied cones stays in place without loads.

Routing
-------

``eco_route_nets`` routed the touched nets in a session of their own with
every other net held as special wiring (4 threads):

=================================  ======================  ======================
figure                             E1 place and route      E2 antenna round
=================================  ======================  ======================
nets routed                        460                     4
router violations                  0 (205, 14, 3, 3, 0)    0
held nets whose wires changed      0 of 46,750             0 of 47,206
layers of the new wires            Metal2 to Metal5        Metal2 to Metal4
time                               166 s                   57 s
=================================  ======================  ======================

The first trial placed cells without looking at the wires above them and
left 146 Metal2 shorts at new cells' pins. The placer now takes a site only
where no other net's Metal2 wire or Via1 lies within 0.3 um of the cell's
pins; the new cells then stood 10.6 um from their targets on average and
43 um at most. Sign-off's antenna check of E1 found four touched nets over
the cumulative limit (``cfg_reset_n`` at the clear synchronizer, 352.9;
``net6643`` at a port buffer, 239.3; two nets of the clear tree, up to
431.5), and the repair stage now puts a diode beside each gate pin that
``check_antennas`` names (5 diodes, then none).

Layer by layer against R2's GDS (``make vre_top-eco-xor``, E2; the top
cell's own shapes):

==========  ==============  ============  ==============
layer       XOR (um2)       added (um2)   removed (um2)
==========  ==============  ============  ==============
Metal1      0               0             0
Metal2      2,525.6         2,009.4       516.2
Metal3      5,108.1         4,251.9       856.2
Metal4      615.4           427.6         187.8
Metal5      58.9            56.0          2.9
TopMetal1   0               0             0
TopMetal2   0               0             0
==========  ==============  ============  ==============

The vias are cell instances in the GDS: 2,330 added and 613 removed on
Via1 to Via4, with 265 standard cells and 218 new fillers added and 781
fillers removed.

Timing
------

On the flow's extraction (slow and fast RC as sign-off scales them), E2
ends at +0.043 ns of setup and +0.065 ns of hold, the base's worst paths.
The first trial's clear gates drifted towards the clear tree and its
window-entry paths from ``s_axil_awvalid`` missed setup by 0.442 ns; with
each clear gate at its register's data pin they have +1.445 ns. Worst
slack at the changed registers' data pins in E2 (``eco_paths_after.txt``):

==========================================  ==========  =========
registers                                   setup (ns)  hold (ns)
==========================================  ==========  =========
``u_regs.state_q[*]``                       +1.420      +0.293
``u_directory.window_entry[*]``             +1.445      +0.234
``u_regs.address_q[*]``                     +2.081      +0.266
``u_directory.window_half``                 +2.490      +0.251
``s_axil_arready``, ``s_axil_awready``      +2.494      +0.280
parameters (bases, slots, limit, timeout)   +4.105      +0.186
``start_request``                           +4.774      +0.325
``start_request`` to ``core_clk``           +2.536      +0.302
==========================================  ==========  =========

The last row is the resolution time that START's register leaves its core
loads when a reset at its launch edge leaves it metastable (Timing
constraints, section Exceptions); R2 had +2.532 ns there.

DR-24 check
-----------

``scripts/check_cfg_clear.tcl`` (``make vre_top-check-cfg-clear``) on the
final netlists:

===================  ====================  ===============================
netlist              registers read by     clear or preset pins that can
                     ``core_clk`` flops    assert in functional mode
===================  ====================  ===============================
R2 (release 1.1)     138 of 199            276 (FAIL)
E1                   138 of 201            0 (PASS)
===================  ====================  ===============================

Sign-off of E1
--------------

E1's sign-off run (``signoff/vre_top_eco.toml``, no ``--record``) was killed
by the kernel's out-of-memory handler after 44 minutes, while an
extra-rules DRC trial (below) and B1's closure ran beside it. It had
passed design, size, structure, crossings, placement, grid, bench (49 s),
electrical, parasitics, slack (36 items), corners, coverage, constrained,
clocks, routing, exceptions, sdc, power and gatesim. It failed three:

* frozen: the exceptions listed the 773 removed fillers, which the check
  does not count as changes ("names that match no change"); its other ten
  items passed. The exceptions are now the two new registers alone.
* antenna: the four nets above, mended in E2.
* lvs: an error, not a mismatch. The worktree held no sign-off run of the
  partition, so nothing showed the partition's GDS clean.

equiv, rtl, mutants, drc, ir, levels, goals, faults and record did not
run.

Extra DRC rules
---------------

Sign-off's DRC with the kit's extra rules (``[decks] extra_rules = true``,
in a configuration of its own, ``--only drc``) ran on R2's top GDS from
02:42 to 05:35. The main, front-end, well and back-end decks finished in
37 minutes; the maximal deck had run for 2 h 24 min without
finishing (its log prints no progress) when it was stopped to free memory
(9 GB) for the other runs. It is to be run again on the release GDS.
