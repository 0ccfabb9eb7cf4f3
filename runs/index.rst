Runs
====

Every run below stopped at placement (``3_4_place_resized``, global placement
and ``repair_design``), with ideal clocks and estimated parasitics at the slow
corner. No run has reached clock tree synthesis or routing yet, so hold, global
route overflow and DRC have no figures. Figures of ``vre_top`` rest on the
partition's abstract from its placed database and are estimates.

========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============
run       level        commit   stage               WNS (ns)    TNS (ns)     hold    overflow  DRC    cell area
========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============
P1        vre_channel  7f4c54a  3_4_place_resized   -6.860      -3,951       \-      \-        \-     378,110 um2
T1        vre_top      7f4c54a  3_4_place_resized   -8.793      -5,580       \-      \-        \-     681,124 um2
P2        vre_channel  0fbf080  3_4_place_resized   -3.918      -228.1       \-      \-        \-     \-
P3        vre_channel  1237127  3_4_place_resized   -1.547      -196.8       \-      \-        \-     338,106 um2
========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============

Records:

* P1 and T1: the first placement of both levels
  (``vre_channel_first_placement.rst``).
* P2 and P3: the partition's long paths after the RTL restructure
  (``vre_channel_timing.rst``).
