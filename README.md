# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top routed: four partitions in the south row, the AXI4 channel between partitions 1 and 2, the directory banks along the north edge](runs/vre_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS with scan chains,
balanced clock trees, an ECO on the extracted routes and, at the top, a
closure round and a last setup sizing after it. The partition (runs P8 and
P9, equal figures) passes every sign-off check but `sdc`, which fails on a
locked limit that misstates the PHY timing. The top's whole sign-off run
of run T12 (commit 4a8ab74) is SIGNOFF OPEN: every check passes, among
them setup and hold in both modes at every corner, electrical, DRC on the
kit's main rules and LVS, but `levels` (which reads the partition's `sdc`
failure) and `goals` (the restore rate, 793.8 against 800 MB/s). T12 is
built on the partition's timing views written without the constraints'
input driving cells, which runs up to T9 had counted into every arc. The
project's flat timing check passes setup and hold in `func` and fails
shift-mode hold at the fast corner by 0.028 ns inside the partitions. Every
miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 374e37f: the partition's last
change is the chunk output lane copies of 65647ea, the top's the AXI4-Lite
reset synchronizers of 374e37f. No RTL has changed since. Later changes need
the same review as the plan.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, partition | 7.1428 ns, slack >= 0 in every mode and corner | setup +0.314 ns, hold +0.042 ns, worst over `func` and `scan` at slow, typical and fast | sign-off runs of P8 (4f83165) and P9 (ef40712) |
| core clock, slow corner, top | 7.1428 ns, slack >= 0 | setup +0.121 ns, hold +0.044 ns, worst over both modes and every corner; flat timing with the partitions' netlists: `func` setup and hold pass, `scan` hold -0.028 ns at the fast corner | sign-off run of T12, 4a8ab74 |
| sustained restore rate | >= 800 MB/s | 793.8 MB/s (`FIGURE restore_mbps`, one CRC re-read in the window) | bench `+test=workload`, 374e37f and again in P8 |
| last chunk word to directory write | <= 175 ns | 159.1 ns (RTL simulation) | bench `+test=resets`, 374e37f |
| partition cells | about 16,000 | 16,253 at synthesis without buffers (`REORDER_DEPTH` 49), 24,366 placed with scan, tree and repair | flow synthesis and P8, 4f83165 |
| top cells of its own | about 15,000 | 33,926 at synthesis without buffers | flow synthesis, 29da3c7 |
| partition start utilization | 54% | 54.2% (381,302 um2 of cells with scan, 189,447 um2 of SRAMs, core 1,054,451 um2) | P7 and P8 |
| routing channels between partitions | <= 40 um | 39.84 um each, and at both ends | `make vre_top-check-channels` on T12 |
| Gray buses, datapath and spread | <= 7.1428 ns, <= 2.0 ns | partition worst 0.549 ns and 0.165 ns; all 20 buses of the top pass at both corners | `make LEVEL-check-gray` on P9 and T12 |
| core_clk insertion and skew | <= 5.1 ns, <= 0.7 ns | partition 2.069 ns and 0.345 ns; top 4.054 ns and 0.576 ns flat, partitions included | `make LEVEL-check-clocks` on P9 and T12 |
| cfg_clk balanced to core_clk | within the core_clk skew | 0.576 ns over all `core_clk` and `cfg_clk` sinks | `make vre_top-check-clocks` on T12 |
| ch_rclk insertion and skew | <= 2.7 ns, <= 0.6 ns | 1.426 ns and 0.209 ns in each partition of the top | `make LEVEL-check-clocks` on P9 and T12 |
| static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | partition 0.114% on VDD; top 0.081% on VDD and 0.459% on VSS (5.51 mV) | sign-off runs of P9 and T12 |
| power on the workload run | | partition 41.1 mW; top 262.4 mW (typical corner, estimate) | sign-off runs of P9 and T12 |
| DRC and LVS | clean | partition DRC 3 of 3 and LVS 11 of 11; top DRC 3 of 3 (the kit's 590 main rules; the extra rules left out, as at a release) and LVS 11 of 11 | sign-off runs of P9 and T12 |
| bench runs | pass on RTL and gate level | partition 8 runs, top 7 runs, each on the RTL and on the synthesized and final netlists | sign-off runs of P9 and T12 |
| mutants | 26 of 30, 14 of 20 | partition 26 of 30 and 17 of 20, top 26 of 30 and 17 of 20 | sign-off runs of P9 and T12 |
| line and branch coverage | 90% | top 99.7% of lines and 98.8% of branches, partition 100% and 99.6% | `signoff run --only coverage`; passed again in P9 and T12 |

Cell counts are estimates in the specification. The design is off them at
`REORDER_DEPTH` 49 (the partition) and at the top, and neither was padded nor
cut. Power and IR drop are computed by sign-off at the typical corner from
the activity of the gate-level workload run, so they are estimates.

## Outline at 54% partition utilization

Derived from the frozen netlist (Implementation flow, Core size):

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
  specification, passing on the RTL and on both levels' gate-level netlists.
- Scan insertion and stitching at both levels (2 chains in each partition,
  4 of the top's own, 12 in all), checked by tracing and a shift simulation.
- Clock trees within their insertion and skew limits at both levels, with
  the SRAM clock pins on the register trees and `cfg_clk` balanced to
  `core_clk` at the top.
- The partition from RTL to GDS with no setup, hold, slew, capacitance or
  fanout miss in either mode at any corner, no DRC or LVS error, and the IR
  drop within its share.
- At the top (run T12, a whole sign-off run): setup and hold in both modes
  at every corner, electrical, antennas, routing, DRC on the main rules,
  LVS, IR drop, power, gate-level simulation, equivalence, mutants and the
  clock checks pass.
- The partition's timing views are written without the constraints' input
  driving cells (Implementation flow, Timing views of the partition); flat
  timing in `func` passes at both corners on T12, where T9 read -0.187 ns.
- The project's own post-layout checks (flat timing, Gray buses, clock trees,
  utilization and channels, scan shift, four-state reset), each seen to fail
  on its bad input.

Open (each stands in `signoff/pending` with its figure):

- Flat timing (own check) fails shift-mode hold at the fast corner by
  0.028 ns (run T12): each partition's write-pointer register into its
  synchronizer's first stage, two registers inside one partition that flat
  timing clocks through both of the partition's clock pins, where the
  partition's own sign-off passes. It reads the flow's nominal SPEF.
- The top's DRC runs the kit's main rules only (`[decks] extra_rules =
  false`, which sign-off allows over 10,000 cells, as at a release): the
  extra rules (latch-up LU.c and LU.c1, the extra front-end deck) had not
  finished after 180 minutes on T5's layout.
- The top's `levels` check fails because it reads the partition's sign-off
  report, which fails `sdc` on the locked limit below.
- The restore rate is 793.8 MB/s against 800. The flash links deliver exactly
  800 MB/s, and each CRC re-read in the measured window costs one chunk time
  of a link, so the figure stays below 800 whenever the window holds a retry.
- The top's own cell count (33,926) is about twice its plan, and the placed
  design holds about 150,000 cells (4 x 24,366 in the partitions, about
  53,000 in the top) against the specification's 79,000 estimate.
- The locked partition limits time `phy_*` against the mean clock arrival,
  while the requirements time the PHY inputs against the clock at the pin,
  so the partition's `sdc` check fails on them. The locked cell figures
  (32,000 and 30,000) are not the requirements' 16,000 and 15,000.
- The specification does not say which counter a fragment dropped for
  overflow goes to (strays or overflows). The bench expects overflows, which
  is what the RTL does.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition through global placement with its placement and
floorplan checks, `signoff run --early` on both levels, with the top's views
of the partition written from its placed database, and the checks on the
bad inputs in `tests/cases/`.

`make signoff` builds both levels from the sources to GDS (about 30 minutes
for the partition and about 170 for the top on 8 threads, the ECO, the closure round and the sizing included), runs
`signoff run` on each and then the post-layout checks. `make handoff` collects GDS, LEF,
Liberty, netlist, SPEF and SDC of both levels. Other targets are listed in
`doc/flow.rst`.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK. `make model` also needs `rumur` (Debian
package) and a C compiler.

Build products go to `build/`, which is never committed.
