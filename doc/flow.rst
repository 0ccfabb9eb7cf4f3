Implementation flow
===================

The flow takes each level from the RTL in ``rtl/`` to a placed database with
Yosys and the installed OpenROAD flow scripts, driven by the ``Makefile`` at
the root of the repository. The partition ``vre_channel`` is built first. The
top ``vre_top`` then reads it as a hardened block, through the abstract (LEF
and one Liberty view for each corner) of its placed database.

Running it
----------

Every target is run from the root of the checkout. Build products land in
``build/LEVEL/``, and nothing there is kept in git.

=============================  ===============================================
target                         result
=============================  ===============================================
``make LEVEL-synth``           netlist ``build/LEVEL/synth/synth.v`` and the
                               flow's ``1_synth.odb``
``make LEVEL-floorplan``       die, core, macros, keep-outs, pins, rows and
                               power grid (``2_floorplan.odb``)
``make LEVEL-place``           global placement and design repair
                               (``3_4_place_resized.odb``), then the
                               placement checks
``make vre_channel-abstract``  ``vre_channel.lef``, ``vre_channel_slow.lib``
                               and ``vre_channel_fast.lib`` of the placed
                               partition
``make LEVEL-check-floorplan`` the floorplan check of ``scripts/check_floorplan.tcl``
``make LEVEL-image``           ``runs/LEVEL_placed.png`` of the placed level
``make ci-flow``               the partition through placement, its placement
                               checks and its floorplan check
``make test-checks``           both checks on the bad inputs in ``tests/cases``
=============================  ===============================================

``LEVEL`` is ``vre_channel`` or ``vre_top``. The top's targets build the
partition and its abstract first. Runs use 8 threads (``NUM_CORES``).
A different constraint file can be tried without editing a configuration,
for example ``make vre_channel-place vre_channel_SDC=path/to/file.sdc``.

The databases and reports of the installed flow are under
``build/LEVEL/results/ihp-sg13g2/LEVEL/base/``,
``build/LEVEL/reports/ihp-sg13g2/LEVEL/base/`` and
``build/LEVEL/logs/ihp-sg13g2/LEVEL/base/``. The placement checks write
``placed_timing.rpt`` and ``placed_summary.txt`` into the reports folder.

Stages
------

Synthesis
  ``flow/synth.tcl`` reads the RTL with ``read_slang``, synthesizes flat and
  maps to the slow library with the area script of the installed flow, which
  maps for delay against the core period. The top is synthesized with
  ``vre_channel`` as a black box. The flow removes the buffers that ABC
  inserted at the floorplan (``REMOVE_ABC_BUFFERS``), so cell counts are
  reported with and without them in ``synth_cells.txt``.

Floorplan
  Each level has its own ``config.mk`` with the settings by stage, and hook
  scripts in ``flow/LEVEL/``: ``floorplan.tcl`` places the macros by query and
  puts a placement keep-out around each, ``pins.tcl`` places the pins by
  interface, and ``pdn.tcl`` builds the grid. ``flow/tracks.tcl`` and
  ``flow/fastroute.tcl`` serve both levels.

Placement
  Global placement is routability driven and not timing driven, since scan
  replaces the flops after placement. Port and repair buffers are connected
  to the supplies after each step (``flow/connect_supplies.tcl``).

Placement checks
  ``flow/check_placed.tcl`` reads the placed database and the level's SDC in
  a session of its own, with the slow corner loaded only. It fails on any
  warning while the SDC is read, on any finding of ``check_setup``
  (unconstrained endpoints, unclocked or multiply clocked registers, loops),
  on a macro that is not fixed, lies outside the core, is off the
  manufacturing grid or overlaps another, and on an unconnected supply pin or
  an open supply net. It then reports setup slack at the slow corner.

Partition floorplan
-------------------

Data flows from the south edge to the north edge, and the floorplan follows
it (implementation plan, Floorplan section):

* the PHY and read-request pins in the middle three fifths of the south edge
* a south band of 110 um for capture, packing, pointers, synchronizers and
  the request port
* the elastic buffer SRAM above the band, R0
* the chunk check and the reorder table in the middle
* the staging SRAM 40 um below the north edge, R0, with a 58 um channel on
  each side for the north pins
* every other pin on the north edge

The SRAMs have all their pins on the bottom edge, so R0 faces them south. For
the elastic buffer that is the south band, and for the staging SRAM it is the
middle of the partition. A mirrored (MX) macro would face them north, away
from their logic.

Each SRAM has a 10 um keep-out on every side. It leaves room for the pin
escapes and the Metal5 straps, and keeps the output registers within a row or
two of the pins. The keep-out is a placement blockage, and the rows are cut
back by the same width (``flow/rows.tcl``), because global placement spreads
cells over a blockage and only the detailed placer would move them out.

Core size
~~~~~~~~~

The partition starts at 54% utilization, counted as standard-cell area after
scan insertion plus macro area over the core area. From the synthesis of
``vre_channel`` with ``REORDER_DEPTH`` = 49, as the floorplan check counts it
on the floorplan database (ABC buffers removed, tie cells added):

==============================================  ============
item                                            area (um2)
==============================================  ============
standard cells at the floorplan                 323,364
scan growth, 14.5 um2 for each flop             +55,550
SRAMs, 96,267 + 93,181                          189,447
total                                           568,361
core area at 54%                                1,052,520
==============================================  ============

The core is 900.48 um wide (1,876 sites), which is the staging SRAM's
784.48 um and two 58 um channels. Its height is then 1,168.9 um, rounded up
to 310 rows of 3.78 um (1,171.80 um), so the core area is 1,055,180 um2 and
the start utilization 53.9%. The die adds one site and two rows of margin on
each side for the pins, which gives 911.04 x 1,186.92 um.

The table must be redone when the RTL changes its size.

Top floorplan
-------------

The four partitions stand in a row 30.24 um above the core's south edge
(37.8 um from the die's edge), 40 um apart, and centred, which leaves 39.84 um
at the west end and 40.32 um at the east end. The die is 3,844.32 x
1,931.58 um (2:1). The directory banks stand in a row 20 um below the core's
north edge, R0, with equal gaps, so their pins face south to the band of top
logic between the two rows.

Each channel's pins sit straight below the partition pins that they feed,
found from the placed partition. The 96 live AXI4 write pins sit in the
channel between partitions 1 and 2, alternating Metal2 and Metal4, with the
37 tied ones beside them under the partitions' inner corners. AXI4-Lite,
``irq``, the clocks, resets and test ports are on the west edge, in the band
above partition 0.

Every macro of the top has a 5 um keep-out, so that 30 um of each channel
between partitions keeps rows for the AXI4 register slice and repeaters.

The installed flow's macro placer stops on the top with MPL-0065 although
every macro is fixed, so the top's floorplan target copies the database past
that step.

Power grid
----------

Both levels use Metal1 rails. Metal1 and Metal5 both run east to west, so the
rails connect straight up to TopMetal1 straps (3 um wide, 50.4 um pitch in the
partition). In the partition those straps are the supply pins. The SRAMs'
supply pins run upright on Metal4 (``VDD!`` in the lower part, ``VDDARRAY!``
in the upper part, ``VSS!`` across), so a macro grid crosses them with Metal5
straps, 2 um wide every 20 um, which meet each pin at least twice and join
the TopMetal1 straps above.

The top adds TopMetal2 straps (5 um wide, 50 um pitch) over the whole die,
which hold its supply pins and drop onto the partitions' TopMetal1 pins by a
macro grid of vias only. The top's own TopMetal1 straps are set at a
nineteenth of the partition pitch, so that they flank each 40 um channel and
no via stack lands among the AXI4 bus tracks.

The strap widths are first choices. They are to be set from the first power
figure of the workload run, against the IR-drop shares of the plan (1.0%
inside a partition, 2.0% in the top).

Routing settings
----------------

Signals route on Metal1 to Metal5 at both levels, and TopMetal2 carries only
the top's grid. The tracks of Metal1 to Metal5 are set at 0.48 um across and
0.42 um up, on the cells' grid. Global routing derates Metal2 by 0.65,
Metal3 by 0.5 and Metal4 and Metal5 by 0.15.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the floorplan and the placed database
of a level with its ``config.mk`` and prints one line for each item. It
checks:

* utilization at the floorplan, 54% with two points either way for the
  partition, since the core is sized from the synthesized area
* a keep-out blockage of at least 5 um around each SRAM, with no row inside
  it, and no cell inside it once the cells are legalized
* R0 for every macro
* the positions of the SRAMs in the partition, and of the partitions and the
  directory banks in the top
* pin sides and the order of the pin groups (the south order of the top, its
  west pins, each channel under its partition)
* ``MAX_ROUTING_LAYER`` and the layers of the signal and supply pins
* scan chains, from each ``scan_in`` over the flops to its own ``scan_out``

Until scan is inserted the scan item fails as not checkable. A miss that is
listed in ``signoff/pending`` under ``LEVEL.floorplan.ITEM`` is printed as
open instead.
