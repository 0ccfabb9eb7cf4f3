# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top routed: four partitions in the south row, the AXI4 channel between partitions 1 and 2, the directory banks along the north edge](runs/vre_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS with scan chains
and clock trees, and `signoff run` has run in full on each. The partition
meets setup and hold in both modes at every corner and passes DRC, LVS, IR
drop and the clock check; it fails on slew and capacitance of a few pins and
on a locked limit that misstates the PHY timing. The top misses setup by
0.408 ns, its shift-mode output hold and clock balance, and fails every
gate-level bench run, which is not explained yet. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 374e37f: the partition's last
change is the chunk output lane copies of 65647ea, the top's the AXI4-Lite
reset synchronizers of 374e37f. Later changes need the same review as the
plan, and the open top items above may need them.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, partition | 7.1428 ns, slack >= 0 in every mode and corner | setup +0.069 ns, hold +0.041 ns, worst over `func` and `scan` at slow, typical and fast | sign-off run of P7, 29da3c7 |
| core clock, slow corner, top | 7.1428 ns, slack >= 0 | setup -0.408 ns (72 endpoints, write arbiter into the burst table), hold -0.019 ns, shift output hold -1.223 ns | sign-off run of T4, 29da3c7 |
| sustained restore rate | >= 800 MB/s | 793.8 MB/s (`FIGURE restore_mbps`, one CRC re-read in the window) | bench `+test=workload`, 374e37f |
| last chunk word to directory write | <= 175 ns | 159.1 ns (RTL simulation) | bench `+test=resets`, 374e37f |
| partition cells | about 16,000 | 16,253 at synthesis without buffers (`REORDER_DEPTH` 49), 24,338 placed with scan, tree and repair | flow synthesis and P7, 29da3c7 |
| top cells of its own | about 15,000 | 33,926 at synthesis without buffers | flow synthesis, 29da3c7 |
| partition start utilization | 54% | 54.2% (381,302 um2 of cells with scan, 189,447 um2 of SRAMs, core 1,054,451 um2) | P7, 29da3c7 |
| routing channels between partitions | <= 40 um | 39.84 um each, and at both ends | top floorplan, 29da3c7 |
| Gray buses, datapath and spread | <= 7.1428 ns, <= 2.0 ns | partition worst 0.531 ns and 0.149 ns at the slow corner (all five buses, both corners) | `make vre_channel-check-gray` on P7 |
| core_clk insertion and skew | <= 5.1 ns, <= 0.7 ns | partition 2.065 ns and 0.366 ns; top 4.113 ns and 2.319 ns flat, partitions included (T4) | `make LEVEL-check-clocks` on P7 and T4, 29da3c7 |
| ch_rclk insertion and skew | <= 2.7 ns, <= 0.6 ns | 1.485 ns and 0.636 ns (the elastic buffer SRAM's clock pin is the earliest sink) | `make vre_channel-check-clocks` on P7 |
| static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | 0.114% on VDD, 0.094% on VSS (partition share 1.0%); top not analysed, its workload fails at gate level | sign-off run of P7 |
| DRC and LVS | clean | partition clean (DRC 3 of 3, LVS 11 of 11); top DRC and LVS see `runs/vre_top_route.rst` | sign-off run of P7 |
| bench runs | pass | 7 runs at the top and 7 at the partition pass on the RTL; every top run fails on the gate-level netlists | `make ci` on a clean clone, 374e37f |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20 (pass), partition 25 of 30 and 17 of 20 | `make ci` on a clean clone, 374e37f |
| line and branch coverage | 90% | top 99.7% of lines and 98.8% of branches, partition 100% and 99.6% | `signoff run --only coverage`, working tree before 374e37f; passed again in the sign-off run of T4 |

Cell counts are estimates in the specification. The design is off them at
`REORDER_DEPTH` 49 (the partition) and at the top, and neither was padded nor
cut.

## Outline at 54% partition utilization

Derived from the frozen netlist (`doc/flow.rst`, Core size):

| level | core (um) | die (um) | die area |
|---|---|---|---|
| `vre_channel` | 999.84 x 1,054.62 | 1,010.40 x 1,069.74 | 1.081 mm2 |
| `vre_top` | 4,230.24 x 2,105.46 | 4,240.80 x 2,120.58 (2:1) | 8.993 mm2 |

## What is closed and what is open

Closed:

- The interface specification, the plan and the review table (`doc/`), with
  the cases of the second review of the plan (DR-14 to DR-19).
- Two Murphi models (`make model`): the chunk protocol and the directory
  pipeline as the RTL implements it. Both pass.
- The RTL of both levels and the self-checking testbench written from the
  specification.
- Scan insertion and stitching at both levels (2 chains in each partition,
  4 of the top's own, 12 in all), checked by tracing and a shift simulation.
- The partition from RTL to GDS with no setup or hold miss in either mode at
  any corner, no DRC or LVS error, and the IR drop within its share.
- The project's own post-layout checks (flat timing, Gray buses, clock trees,
  utilization and channels, scan shift, four-state reset), each seen to fail
  on its bad input.

Open (each stands in `signoff/pending` with its figure):

- The top misses setup by 0.408 ns on the write arbiter to the burst table
  of the AXI4 write master (72 endpoints, after routing detours), and hold in
  shift on 41 AXI4-Lite outputs by up to 1.223 ns.
- The clock trees miss their skew targets: `ch_rclk` 0.636 ns in the
  partition against 0.6, and at the top `core_clk` 2.319 ns flat against 0.7
  (the directory SRAMs' clock pins at 1.793 ns, the latest partition sink at
  4.113 ns) and `cfg_clk` 2.943 ns off `core_clk`. Insertion delays are
  within their limits (4.113 ns and 1.501 ns).
- Every gate-level bench run of the top fails from the directory clear on,
  on both the synthesized and the final netlist, while the RTL passes. The
  `rtl` check proves the final netlist equal to the RTL, so the cause lies in
  how the gate-level bench sees the directory banks rather than in the
  netlist, but it is not explained yet, and it keeps the top's power and IR
  figures from being made.
- Slew and capacitance: 15 pins of the partition and 15 of the top are over
  their limits at sign-off's extraction.
- The restore rate is 793.8 MB/s against 800. The flash links deliver exactly
  800 MB/s, and each CRC re-read in the measured window costs one chunk time
  of a link, so the figure stays below 800 whenever the window holds a retry.
- Partition mutants: 25 of 30 caught, 26 needed.
- The top's own cell count (33,926) is about twice its plan, and the placed
  design holds about 148,000 cells (4 x 24,338 in the partitions, about
  51,000 in the top) against the specification's 79,000 estimate.
- The locked partition limits time `phy_*` against the mean clock arrival,
  while the requirements time the PHY inputs against the clock at the pin,
  so the partition's `sdc` check fails on them. The locked cell figures
  (32,000 and 30,000) are not the requirements' 16,000 and 15,000.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition through global placement with its placement and
floorplan checks, `signoff run --early` on both levels, and the checks on the
bad inputs in `tests/cases/`. The partition's abstract for the top's early
run is written from its placed database, but the rule that builds it depends
on the final database, so CI also routes the partition.

`make signoff` builds both levels from the sources to GDS (about 25 minutes
for the partition and 50 for the top on 8 threads), runs `signoff run` on
each and then the post-layout checks. `make handoff` collects GDS, LEF,
Liberty, netlist, SPEF and SDC of both levels. Other targets are listed in
`doc/flow.rst`.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK. `make model` also needs `rumur` (Debian
package) and a C compiler.

Build products go to `build/`, which is never committed.
