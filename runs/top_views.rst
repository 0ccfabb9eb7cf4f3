Clock insertion in the top's views
==================================

The top's timing views of R1 gave ``core_clk`` a minimum clock tree path
above its maximum, and each ``ch_rclkN`` a path of a few tenths of a
picosecond. Both trace to ``write_timing_model``. For every clock pin it
picks the sink with the earliest and the sink with the latest latency, and
it counts the partitions' own insertion (their ``min_clock_tree_path`` and
``max_clock_tree_path``) when it compares them. It then writes only the
network delay from the pin to the chosen sink, without that insertion.

For ``core_clk`` at the slow corner the earliest sink is a register of the
top and the latest is the clock pin of ``u_ch0``, which the top reaches
early and which adds 1.764 ns inside. The view therefore took 3.443 ns as the
minimum and 2.338 ns as the maximum. Every ``ch_rclkN`` sink lies inside its
partition, so the view kept only the wire from the pin to the partition's
pin. OpenROAD on T14's final database with sign-off's slow extraction, the
functional constraints without their driving cells and no derates, gives
the same figures::

    Clock core_clk
    rise -> rise
        min     max
      3.443         network latency u_arbiter.g_channel[3].read_q[0]_reg/CLK
              2.338 network latency u_ch0/core_clk
      0.000   1.764 internal clock latency
    Clock ch_rclk0
      0.001         network latency u_ch0/ch_rclk
      1.153   1.359 internal clock latency

The ``cfg_clk`` figures were the earliest and latest of its own 199
registers, which is what the tool intends, but they do not match the
``core_clk`` figure that the chip must balance them with.

Fix
---

``make handoff`` now measures, after each corner's view is written, the
mean clock arrival at the top's own standard-cell registers of ``core_clk``
(7,498 of them). It uses the final database, sign-off's extraction of that
corner and the functional constraints. The views are written without the
constraints' driving cells, so this figure is taken without them too, and
the derates are set to 1. The figure goes on both ``core_clk`` and
``cfg_clk`` as minimum and maximum alike, one for a rising and one for a
falling edge at the pin, with a comment beside each value. The
``ch_rclkN`` pins lose their clock tree paths and carry a comment instead,
because their inputs are timed at the pin and their insertion must not be
used for balancing. The step stops when it cannot measure a figure or
cannot find the groups that it edits.

=========  ==============  ===============
corner     rising (ns)     falling (ns)
=========  ==============  ===============
slow       3.655           3.888
typ        2.376           2.562
fast       1.672           1.769
=========  ==============  ===============

Against the flat check
----------------------

The table compares each view's rising figure with the mean insertion that
the flat check printed in R1's ``func`` sessions. The column of own
registers gives each clock's top registers with the constraints' driving
cells put back, as the flat check has them. For ``cfg_clk`` those registers
are exactly the flat check's 199 sinks, and the two sessions agree to the
printed digit at every corner.

========  ======  =================  =====  =====================  =================  ===========
clock     corner  before, min / max  view   own registers, driven  flat mean (sinks)  flat - view
========  ======  =================  =====  =====================  =================  ===========
core_clk  slow    3.443 / 2.338      3.655  3.892                  4.004 (21,810)     +0.349
core_clk  typ     2.234 / 1.544      2.376  2.503                  2.615 (21,810)     +0.239
core_clk  fast    1.570 / 1.084      1.672  1.738                  1.833 (21,810)     +0.161
cfg_clk   slow    3.711 / 3.763      3.655  3.895                  3.895 (199)        +0.240
cfg_clk   typ     2.349 / 2.386      2.376  2.454                  2.454 (199)        +0.078
cfg_clk   fast    1.629 / 1.655      1.672  1.685                  1.685 (199)        +0.013
ch_rclk0  slow    0.00058 / 0.00058  none   --                     1.416 (284)        --
ch_rclk0  typ     0.00052 / 0.00052  none   --                     0.888 (284)        --
ch_rclk0  fast    0.00046 / 0.00046  none   --                     0.593 (284)        --
ch_rclk1  slow    0.00058 / 0.00058  none   --                     1.418 (284)        --
ch_rclk1  typ     0.00052 / 0.00052  none   --                     0.889 (284)        --
ch_rclk1  fast    0.00046 / 0.00046  none   --                     0.594 (284)        --
ch_rclk2  slow    0.00058 / 0.00058  none   --                     1.417 (284)        --
ch_rclk2  typ     0.00052 / 0.00052  none   --                     0.889 (284)        --
ch_rclk2  fast    0.00046 / 0.00046  none   --                     0.594 (284)        --
ch_rclk3  slow    0.00058 / 0.00058  none   --                     1.417 (284)        --
ch_rclk3  typ     0.00052 / 0.00052  none   --                     0.888 (284)        --
ch_rclk3  fast    0.00046 / 0.00046  none   --                     0.594 (284)        --
========  ======  =================  =====  =====================  =================  ===========

Figures are in ns. The gap to the flat check has known parts:

* The constraints' ``sg13g2_buf_4`` on the clock pin adds 0.237, 0.127 and
  0.066 ns to ``core_clk`` at the slow, typical and fast corners, and 0.169,
  0.094 and 0.048 ns to ``cfg_clk``. The chip times its own driver into the
  pin, so the views leave it out.
* The flat ``core_clk`` mean includes the partitions' sinks, which lie
  0.112, 0.112 and 0.095 ns later on average than the top's registers.
* ``cfg_clk`` carries the ``core_clk`` figure. Its own registers' mean is
  3.726, 2.360 and 1.637 ns, so it sits 0.071 ns above the figure at the
  slow corner and 0.016 and 0.035 ns below it at the typical and fast
  corners.

Release run R2
--------------

``make handoff`` on R2's results (commit 56ad45f) wrote 3.457, 2.238 and
1.568 ns rising (3.676, 2.411 and 1.659 ns falling) on ``core_clk`` and
``cfg_clk`` at the slow, typical and fast corners, and no clock tree path
on ``ch_rclk0`` to ``ch_rclk3``. Against R2's flat check, printed by
``scripts/top_views.py compare`` on R2's build:

========  ======  =====  =====================  =================  ===========
clock     corner  view   own registers, driven  flat mean (sinks)  flat - view
========  ======  =====  =====================  =================  ===========
core_clk  slow    3.457  3.701                  3.805 (21,810)     +0.348
core_clk  typ     2.238  2.368                  2.471 (21,810)     +0.233
core_clk  fast    1.568  1.637                  1.722 (21,810)     +0.154
cfg_clk   slow    3.457  3.686                  3.686 (199)        +0.229
cfg_clk   typ     2.238  2.323                  2.323 (199)        +0.085
cfg_clk   fast    1.568  1.596                  1.596 (199)        +0.028
ch_rclk0  slow    none   --                     1.451 (284)        --
ch_rclk0  typ     none   --                     0.912 (284)        --
ch_rclk0  fast    none   --                     0.611 (284)        --
ch_rclk1  slow    none   --                     1.452 (284)        --
ch_rclk1  typ     none   --                     0.913 (284)        --
ch_rclk1  fast    none   --                     0.611 (284)        --
ch_rclk2  slow    none   --                     1.452 (284)        --
ch_rclk2  typ     none   --                     0.913 (284)        --
ch_rclk2  fast    none   --                     0.611 (284)        --
ch_rclk3  slow    none   --                     1.452 (284)        --
ch_rclk3  typ     none   --                     0.913 (284)        --
ch_rclk3  fast    none   --                     0.611 (284)        --
========  ======  =====  =====================  =================  ===========

The gaps have the same parts as in R1. The ``core_clk`` gap is within
0.007 ns of R1's at each corner, and ``cfg_clk``'s own registers lie 0.229,
0.085 and 0.028 ns after the figure (R1: 0.240, 0.078 and 0.013 ns).

Commands
--------

On R1's results and sign-off folders, on 2 threads::

    make handoff HANDOFF_CORES=2
    python3 scripts/top_views.py compare --views build/handoff/vre_top \
      --figures build/handoff/work --flat build/checks/vre_top --before r1_views

``r1_views`` holds a copy of R1's three views. ``make handoff`` took 2
minutes 58 seconds, of which each view took about 30 s to write and each
measurement about 20 s. Apart from the clock tree paths and their comments,
the three views are identical to R1's.

Failed and unchecked
--------------------

* The step failed as it should on the bad inputs in ``tests/cases``: a
  view without the ``core_clk`` groups, a view with clock tree paths on
  ``scan_clk``, a figures file of another corner, a missing figures file
  and constraints without ``core_clk``. These cases are not yet part of
  ``make test-own-checks``.
* OpenSTA read the three new views back and reported the new figures as
  the internal clock latency of ``core_clk`` and ``cfg_clk``, with none for
  ``ch_rclk0``. No other tool read them.
* A Liberty clock tree path is a single value. The figures hold for an
  ideal edge at the pin and do not follow the chip's slew there.
* The views carry no ``scan_clk`` figure, because they are written on the
  functional constraints.
