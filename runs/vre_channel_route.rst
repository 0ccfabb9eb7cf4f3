Partition to GDS
================

These runs took ``vre_channel`` from synthesis through scan insertion, clock
trees and routing to GDS with ``make vre_channel-final NUM_CORES=8`` (P6 and
P7 on 6 threads), then ran ``signoff run signoff/vre_channel.toml`` on the
result.
A run from synthesis to GDS takes about 25 minutes, 10 to 13 of them in
detailed routing.

Scan and placement
------------------

Scan replacement turns 3,799 registers into scan flops and keeps the 32
synchronizer stages plain. The stitch gives chain 0 the 269 ``ch_rclk``
flops and chain 1 the 3,557 ``core_clk`` flops, so no chain mixes clocks.
The first placement with scan (before P4) missed setup by 4.8 ns on
``scan_in[0]`` to the first ``ch_rclk`` flop, a crossing made by timing
every scan port on ``core_clk``. Each scan port is now timed on the clock of
its chain. With one setup repair at placement the worst slack went from
-1.547 ns (P3, no repair) to -0.104 ns, and to +0.119 ns once the output skid
select and the FIFO head were copied per lane (P6).

Global route overflow
---------------------

The staging SRAM is 784.48 um wide, and every net to a north pin has to pass
it. In the 900.48 um core of P3 that left 58 um channels, and global routing
overflowed on a later netlist: 293 edges at the SRAM's north edge with a
40 um band, 209 at its west end with a 100 um band. The core became
999.84 x 1,054.62 um at the same area, with the SRAM 100 um below the north
edge and the north pins alternating between Metal2 and Metal4. Global
routing then had no overflow (Metal2 57%, Metal3 53%, Metal4 27%).

Timing after routing
--------------------

P4 met setup at global route (-0.011 ns against a 0.05 ns margin), but the
sign-off run read -1.820 ns. Detailed routing had stretched a few nets
around the staging SRAM to twice their global-route capacitance (92 fF to
177 fF on the worst). Over a sample of 514 nets the extracted capacitance is
0.90 of the global route estimate, so the estimate is sound on average and
the loss is on single detoured nets. The fixes for P5:

* setup repaired with a 0.4 ns margin from placement on
* timing-driven global placement
* each SRAM output register moved under its pin after global placement,
  which also cleared the staging SRAM's outputs, loaded with up to 124 fF
  against their 64 fF limit in P4
* chains of small ``rebuffer`` cells stripped after each setup repair

P5 then met setup in ``func`` within 6 ps (one path, ``cfg_channel[1]`` into
the chunk check). Its misses were in ``scan`` mode: the tree builder had put
19 delay buffers on ``u_ch_clock_mux`` input ``A1`` as a ``core_clk`` sink,
so in shift the channel side was clocked 2.7 ns after the mean, and
``scan_in[0]`` and four ``phy_data`` inputs missed hold by up to 2.28 ns.

P6 fed that input from the ``core_clk`` pin and removed the whole string.
The scan shift check then found chain 1 stuck at X from its 210th flop on:
the string also clocked the clock gate of reorder entry 42, whose clock net
was left undriven. P7 removes only the unloaded end of the string (18 of 19
buffers) and repairs slew and capacitance with 20% margin.

===  =======  ===========  ==========  ==========  ==========  ==========  ======  ====================
run  commit   WNS at       WNS after   hold after  sign-off    sign-off    DRC     sign-off verdict
              placement    CTS         CTS         setup       hold
===  =======  ===========  ==========  ==========  ==========  ==========  ======  ====================
P4   b9751df  -0.104 ns    +0.055 ns   +0.078 ns   -1.820 ns   -2.249 ns   0       FAIL
P5   65647ea  +0.119 ns    +0.426 ns   +0.080 ns   -0.006 ns   -2.275 ns   0       FAIL
P7   29da3c7  +0.119 ns    +0.436 ns   +0.079 ns   +0.069 ns   +0.041 ns   0       FAIL
===  =======  ===========  ==========  ==========  ==========  ==========  ======  ====================

The placement and tree figures are the flow's, at the slow corner without
margin. The sign-off figures are the worst over every mode and corner, with
sign-off's own extraction. P4 ran on an RTL between 55e4165 and 93b17df, P5
on 93b17df with the chunk output change of 65647ea. P6 was stopped at the
scan check and has no sign-off run.

What else the sign-off runs showed
----------------------------------

* P4 failed ``clocks`` on a ``[[timing.offset]]`` name that needed a
  wildcard, ``structure`` on the nine low bits of ``cfg_vault_base``, which
  the partition never reads (now listed under ``[[allow]]`` with the reason),
  and ``gatesim`` on a bench check that counted directory writes made while
  the core was still in reset from a random start.
* Both failed ``sdc`` on the locked limit for ``phy_*``, which is judged
  against the mean clock arrival while the requirements time the PHY inputs
  at the clock pin. That item stays open in ``signoff/pending``.
* DRC, LVS, antenna, routing, grid, IR drop, equivalence and crossings
  passed in P4, P5 and P7. P4 and P5 also passed power; P5's DRC run was
  stopped once P6 was started.

P7 met setup (+0.069 ns, ``cfg_channel[1]`` into the chunk check) and hold
(+0.041 ns) in both modes at every corner, and passed ``clocks``, DRC, LVS,
IR drop (0.114% on VDD against the partition's 1.0%) and power (41.3 mW on
the workload run). It failed:

* ``electrical``: 15 pins over the 2.507 ns slew limit at the slow corner
  (worst 3.075 ns, on the select of the chunk output's control mux) and the
  input buffer of ``cfg_channel[1]`` at 313.5 fF against 300. Design repair
  with 20% margin did not reach them, since they read over only with
  sign-off's 12% higher capacitance. An ECO on the routed database would
  change the partition's abstract, and the top was already being built on
  it, so they stay open.
* ``sdc``: the locked limit for ``phy_*``, as above.
* ``bench``, ``coverage`` and ``gatesim``: the ``+test=entries`` run then
  being added to the bench failed (``MISMATCH slot 832 chunk 0 requested 2
  times by its timeout``), so coverage and mutants could not run on that
  bench (see the README for the bench as committed).

P8: SRAM clock pins and the ECO
-------------------------------

P7 left two misses that the flow could not see. The elastic buffer's write
port (``A_CLK``) sat on the tree builder's macro tree at 0.85 ns while the
channel side's flops came at 1.28 to 1.49 ns, so ``ch_rclk`` read 0.636 ns
of skew. And 15 pins read over the slew limit only on the extracted routes:
small gates (``sg13g2_o21ai_1``, which has no larger size) and ``buf_2``
repeaters on long nets that global routing had estimated short.

P8 changed two things:

* After the tree, every SRAM clock pin is driven by a copy of its nearest
  register leaf buffer, fed from that leaf's input net
  (``flow/clock_balance.tcl``). The elastic buffer's write port moved from
  0.770 ns to the register tree's arrival.
* An ECO stage on the routed database (``flow/eco.tcl``) extracts the
  routes, sizes up small repeaters on nets within 20% of the slew or
  capacitance limit (6 of them) and buffers the other drivers (16 buffers,
  loads in groups of at most 8), repairs hold with 0.05 ns of margin (5
  buffers) and routes again.

The first ECO runs showed three traps, each now handled in the script. The
router stops with DRT-1010 on its own wires when it is run again on a
routed database, so all wires are routed again along the global routes
(about 9 minutes). ``insert_buffer`` crashes while it names its buffer, so
the buffers are made in the database. And ``extract_parasitics`` drops the
router's patches, which left 7,543 minimum-area violations on Metal2 in one
sign-off run, so the database is written before the last extraction.

==========================================  ===============  ===============
figure                                      P7               P8
==========================================  ===============  ===============
setup after the tree (flow)                 +0.436 ns        +0.436 ns
setup, hold on the extracted routes (ECO)   \-               +0.502, +0.029 ns before, +0.507, +0.052 ns after
``ch_rclk`` insertion, skew                 1.485, 0.636 ns  1.418, 0.209 ns
``core_clk`` insertion, skew                2.065, 0.366 ns  2.069, 0.345 ns
pins over the slew limit (sign-off)         15               0
sign-off setup, hold (worst of all)         +0.069, +0.041   +0.314, +0.042 ns
power on the workload run                   41.3 mW          41.1 mW
==========================================  ===============  ===============

The clock figures come from ``make vre_channel-check-clocks``, the rest from
the flow's logs and from ``signoff run`` on commit 4f83165 with the bench of
c639db8. P8 passed 27 checks, among them ``electrical``, ``clocks``,
``slack``, DRC, LVS, ``routing``, ``gatesim``, ``mutants`` (26 of 30), power
and IR drop (0.114%). It failed only ``sdc``, on the locked limit for
``phy_*`` (``[-1.307, 2.893] ns against the mean clock arrival``), which
stays in ``signoff/pending``. The partition's own checks passed on P8:
Gray buses (worst 0.549 ns delay and 0.165 ns spread), clocks, utilization,
scan shift and four-state reset.

P8 was built in several ECO rounds on the same tree and routes, as the
traps above were found; the figures are those of the last round, which
``make vre_channel-final`` reproduces from the committed scripts.
