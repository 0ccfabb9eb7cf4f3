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
T2        vre_top      1237127  3_4 + repair_timing -6.275      -1,352       \-      48.4%     \-     702,124 um2
========  ===========  =======  ==================  ==========  ===========  ======  ========  =====  ============

Records:

* P1 and T1: the first placement of both levels
  (``vre_channel_first_placement.rst``).
* P2 and P3: the partition's long paths after the RTL restructure
  (``vre_channel_timing.rst``).
* T2: the top after per-partition configuration copies, one reset
  synchronizer for each region, a rebuilt write slice and one
  ``repair_timing -setup`` pass at placement (``flow/vre_top/resize.tcl``).
  Its overflow is the share of global placement tiles over capacity. Most
  misses left are on partition pins, where the abstract of the placed,
  unclocked partition takes about 6.3 ns of clock tree off the required time
  (``chN_req_ready`` into ``u_chN/req_ready`` is one buffer and reads
  -6.28 ns). These pins can only be judged once the partition has a clock tree
  and its views are written from it. T2 ran on an RTL with per-partition
  command copies that were taken out again, and the tracker's second report
  stage came after it.
