# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top after global placement](runs/vre_top_placed.png)

**Status: not signed off.** Both levels are placed. No level has a clock tree,
routing or GDS yet, and `signoff` has run only its lock, design, bench,
mutants and early checks.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 7.1428 ns, slack >= 0 | partition WNS -1.547 ns at placement (ideal clocks, estimated parasitics) | P3, 1237127 |
| | | top WNS -6.275 ns after one timing repair at placement (estimate, on the unclocked partition's abstract) | T2, a working tree between 1237127 and the next commit (runs/index.rst) |
| sustained restore rate | >= 800 MB/s | 793.8 MB/s (`FIGURE restore_mbps`, one CRC re-read in the window) | bench `+test=workload`, aaf1545 |
| last chunk word to directory write | <= 175 ns | 160.1 ns (RTL simulation) | bench `+test=resets`, aaf1545 |
| partition cells | about 16,000 | 16,129 (synthesis, `REORDER_DEPTH` 49) | flow synthesis, d7240eb |
| top cells of its own | about 15,000 | about 33,000 (synthesis, ABC buffers left out) | flow synthesis, 7f4c54a |
| partition start utilization | 54% | 53.9% | P3, 1237127 |
| routing channels between partitions | <= 40 um | 39.84, 39.84, 39.84 um (floorplan) | top floorplan, aa796e5 |
| Gray buses, datapath and spread | <= 7.14 ns, <= 2.0 ns | 0.34 ns and 0.09 ns at placement (ideal clocks, estimate) | `scripts/gray_bus_report.tcl`, bad5617 |
| clock insertion and skew | core <= 5.1 / 0.7 ns, ch_rclk <= 2.7 / 0.6 ns | not built yet | |
| static IR drop | 1.0% partition, 2.0% top | not analysed yet | |
| bench runs | pass | 4 of 4 pass at both levels | CI dry run on a clean clone, aaf1545 |
| mutants | 26 of 30, 14 of 20 | partition 21 of 30 and 15 of 20, top 24 of 30 and 18 of 20 | CI dry run on a clean clone, aaf1545 |

## What is closed and what is open

Closed:

- The interface specification, the plan and the review table (`doc/`).
- Two Murphi models (`make model`): the chunk protocol and the directory
  pipeline as the RTL implements it. Both pass.
- The RTL of both levels, and the self-checking testbench written from the
  specification. All four runs pass under `signoff` at both levels.
- SDC for the `func` and `scan` modes of both levels. The early sign-off run
  reaches SIGNOFF PARTIAL with no failing item at both levels.
- The flow through global placement at both levels, on designed floorplans,
  with the placement and floorplan checks.

Open (each stands in `signoff/pending` or below):

- Placed timing misses the core clock at both levels (target about -0.36 ns
  at placement). See `runs/vre_channel_timing.rst`.
- The restore rate is 793.8 MB/s against 800. The flash links deliver exactly
  800 MB/s, and each CRC re-read in the measured window costs one chunk time
  of a link, so the figure stays below 800 whenever the window holds a retry.
- The top's own cell count is about twice its plan.
- Mutants survive at both levels (21 and 24 of 30 caught, 26 needed).
- Scan insertion, clock trees, routing, GDS, IR drop, flat timing and the full
  `signoff run` have not been done.
- The locked partition limits time `phy_*` against the mean clock arrival,
  while the requirements time the PHY inputs against the clock at the pin.
- The locked cell figures (32,000 and 30,000) are not the requirements'
  16,000 and 15,000. The size check passes either way.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition through global placement with its placement and floorplan checks,
`signoff run --early` on both levels, and the checks on the bad inputs in
`tests/cases/`. Other targets are listed in `doc/flow.rst`.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, Verilator, KLayout, and the IHP
SG13G2 PDK. `make model` also needs `rumur` (Debian package) and a C
compiler.

Build products go to `build/`, which is never committed.
