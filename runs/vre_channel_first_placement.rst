First placement of vre_channel
==============================

This run took ``vre_channel`` (``REORDER_DEPTH`` = 66) from the RTL through
global placement and design repair with ``make ci-flow``, on the functional
constraints ``constraints/vre_channel.func.sdc``. The top was then placed on
the partition's abstracts with ``make vre_top-place``. Neither level has scan
chains yet.

.. image:: vre_channel_placed.png

Results
-------

==============================  ===================  ===================
figure                          vre_channel          vre_top
==============================  ===================  ===================
stage reached                   3_4_place_resized    3_4_place_resized
cells after synthesis           20,428               37,342 (own 37,334)
cells without ABC buffers       19,382               33,040 (own 33,032)
placed cells after repair       25,475               44,753
cell area after repair (um2)    378,110              681,124
core (um)                       900.48 x 1,243.62    3,833.76 x 1,916.46
utilization at the floorplan    53.9%                not a target
WNS, slow corner (ns)           -6.860               -8.793
TNS, slow corner (ns)           -3,951               -5,580
overflowed placement tiles      16.1%                51.5%
placement checks                fail (check_setup)   fail (check_setup)
floorplan check                 fail (scan only)     fail (scan only)
==============================  ===================  ===================

Both slacks are taken after ``repair_design`` and before any timing repair,
with estimated parasitics and ideal clocks. All figures of the top rest on
the partition's abstract from its placed database, so they are estimates.

Worst paths of the partition
----------------------------

===================================  ===========================================  ========
start                                end                                          slack
===================================  ===========================================  ========
``u_reorder_table.scan_index_q[2]``  ``u_reorder_table.sweep1_chunk_q[0]``        -6.860
``ch_running``                       ``u_reorder_table.cooldown_q``               -6.808
``ch_running``                       ``u_request_port.skid_number_q[15]``         -6.802
``ch_running``                       ``u_reorder_table.g_entry[50].state_q[0]``   -6.398
===================================  ===========================================  ========

The sweep path is five gates deep, but the index and select nets fan out to
all 66 entries through chains of ``sg13g2_buf_1`` that ``repair_design``
built after the floorplan had removed the ABC buffers (2,446 buffers in 378
nets)::

    fanout5280/X (sg13g2_buf_1)    0.646   1.353 ^
    fanout4493/X (sg13g2_buf_1)    0.911   6.753 ^
    fanout4492/X (sg13g2_buf_1)    1.065   7.818 ^

A trial of the flow's own timing repair after detailed placement
(``do-3_6_place_repair_timing``, not part of the targets) brought the slack
from -6.610 to -2.283 ns and the TNS from -3,865 to -58.6 ns, with 96
endpoints left. The worst endpoint was then ``req_addr[31]_reg/D``. The
target of about -0.36 ns at placement is therefore missed by the RTL as it
stands, not only by buffering.

Worst paths of the top
----------------------

The worst paths run from ``cfg_vault_base[9:13]_reg`` in the top to the pins
of ``u_ch3`` (-8.79 to -8.15 ns), across about 3 mm, and from
``u_core_reset_sync.reset_stage2_q`` to the AXI4 write slice and the arbiter
(-1.6 ns).

What failed
-----------

* Partition placement checks: ``check_setup`` reports 284 register pins with
  multiple clocks, the ``ch_rclk`` side behind ``u_ch_clock_mux``. The
  timer's multiple-clock check does not follow the case analysis on
  ``scan_mode``, so the constraint has to stop ``core_clk`` at the mux.
* Top placement checks: 52 unconstrained endpoints, which are
  ``chN_req_addr[8:0]`` (tied low), ``scan_out[7:0]`` (tied low before scan)
  and the reset pins ``ch_rst_n`` and ``core_rst_n`` of each partition.
* Floorplan check at both levels: the scan chains are not checkable before
  scan insertion.
* Congestion: 16% of the partition's placement tiles and half of the top's
  overflowed in routability-driven placement. Global routing has not been
  run.

Not checked in this run: clock trees, hold, routing, IR drop and the scan
mode.
