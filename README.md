# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top routed: four partitions in the south row, the AXI4 channel between partitions 1 and 2, the directory banks along the north edge](runs/vre_top_routed.png)

**Status: not signed off.** The partition is signed off: the whole
sign-off run of P11 is SIGNOFF PASS (29 checks) on the current limits,
made again on the files of commit 0a07a77 after the sequencer change. The
top is not. Its best whole sign-off run is still T12 (commit 4a8ab74,
SIGNOFF OPEN: every check passed but `levels` and `goals`). Run T13 rebuilt
the top on views written at each corner's RC, with every repair after
routing on the corners' extraction and 1,398 surplus hold cells taken out.
That closed flat timing in `func` at every corner (+0.081 ns at the slow
corner, where T12 read -0.185 ns), but T13 misses shift hold on 64
AXI4-Lite inputs (-0.189 ns) and one net's capacitance, and holds the
sequencer from before the fix below. The flow fixes for those misses are
committed and not yet run. The release run (`make signoff` from a clean
checkout) has not been made, and no release is tagged.

**RTL.** The RTL was frozen at commit 374e37f. One change has been made
since, for a failing bench case (review DR-23): `vre_sequencer` decided an
empty walk on the live FIRST_SLOT and LAST_SLOT after START instead of the
values captured at START (commit daac251). The partition's RTL is unchanged.
Layouts of the top up to T13 hold the old sequencer.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 7.1428 ns, slack >= 0 in every mode and corner | setup +0.349 ns, hold +0.039 ns, worst over `func` and `scan` at slow, typical and fast | sign-off run of P11 (layout of 9ce77eb) |
| core clock, top | 7.1428 ns, slack >= 0 | T12: setup +0.121 ns, hold +0.044 ns. T13: setup +0.081 ns, shift hold -0.189 ns on 64 AXI4-Lite inputs | sign-off runs of T12 (4a8ab74) and T13 (9ce77eb) |
| flat timing, top with partitions | slack >= 0, both modes, slow, typical and fast | `func` setup +0.081 ns and hold +0.033 ns at worst; `scan` hold -0.078 ns at the slow corner | `make vre_top-check-flat-timing` on T13 and P11 |
| sustained restore rate | >= 800 MB/s | 800.0 MB/s (`FIGURE restore_mbps`, every link streaming, no re-read); 788.7 MB/s over a window with two CRC re-reads (`restore_with_retry_mbps`) | bench `+test=workload`, daac251, both levels; P11 |
| last chunk word to directory write | <= 175 ns | 159.1 ns (RTL simulation) | bench `+test=resets`, P11 |
| partition cells | about 16,000 | 16,249 logic cells at synthesis (`REORDER_DEPTH` 49), 24,383 placed | sign-off run of P11 |
| top cells of its own | about 15,000 (estimate); planned 33,926 | 33,926 at synthesis without buffers; 54,061 placed in T12, 52,848 in T13 | flow synthesis of 374e37f; T12, T13 |
| placed cells, whole block | about 79,000 | 151,549 (19,808 tie cells, 16,217 repair buffers, 7,833 clock tree, 4,789 hold cells, 2,368 diodes, 1,435 port buffers, 98,912 from synthesis) | `make LEVEL-cell-classes` on P9 and T12 |
| die area | partition <= 1,081,000 um2, top <= 8,993,000 um2 | 1,080,865 um2 and 8,992,956 um2 | P11; T12 |
| partition start utilization | 54% | 54.17% | `make vre_channel-check-utilization` on P11 |
| routing channels between partitions | <= 40 um | 39.84 um each, and at both ends | `make vre_top-check-channels` on T13 |
| Gray buses, datapath and spread | <= 7.1428 ns, <= 2.0 ns | every bus of both levels passes at both corners (partition worst 0.540 ns and 0.153 ns) | `make LEVEL-check-gray` on P11 and T13 |
| core_clk insertion and skew | <= 5.1 ns, <= 0.7 ns | partition 2.078 ns and 0.352 ns; top 4.047 ns and 0.640 ns flat, partitions included | `make LEVEL-check-clocks` on P11 and T13 |
| cfg_clk balanced to core_clk | within the core_clk skew | 0.640 ns over all `core_clk` and `cfg_clk` sinks | `make vre_top-check-clocks` on T13 |
| ch_rclk insertion and skew | <= 2.7 ns, <= 0.6 ns | 1.415 to 1.423 ns and 0.202 ns in each partition | `make LEVEL-check-clocks` on P11 and T13 |
| static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | partition 0.115%; top 0.323% (3.87 mV) | sign-off runs of P11 and T13 |
| power on the workload run | | partition 41.1 mW; top 262.4 mW (typical corner, estimate) | sign-off runs of P11 and T12 |
| DRC and LVS | clean | partition 3 of 3 and 11 of 11; top 3 of 3 (the kit's 590 main rules) and 11 of 11 | sign-off runs of P11 and T13 |
| mutants | 26 of 30, 14 of 20 | partition 26 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | P11; `make ci`, 59e9b19 |
| line and branch coverage | 90% | partition 100% and 99.6%; top 99.7% and 99.0% | P11; `make ci`, 59e9b19 |

Cell counts are estimates in the specification. The design is off them at
`REORDER_DEPTH` 49 and at the top, and neither was padded nor cut. The
plan's planned size of the top is now its measured count (Implementation
plan, section Cells). Power and IR drop are computed by sign-off at the
typical corner from the activity of the gate-level workload run, so they are
estimates. The restore rate is measured while all four links stream and no
chunk is re-read, over whole chunk periods of every link (Interface
specification, section Restore rate).

The fast corner (1.32 V, -40 C) times the SRAMs with the kit's -55 C view,
the only fast one. That view is slightly fast: hold into an SRAM input is
optimistic and hold from its output pessimistic. For setup it errs the other
way, where the fast corner has over 2 ns of slack (Implementation plan,
section Memories).
The worst hold slack at an SRAM input is +0.044 ns at the top (T12) and
+0.042 ns in the partition (P9).

## Outline at 54% partition utilization

Derived from the frozen netlist (Implementation flow, Core size):

| level | core (um) | die (um) | die area |
|---|---|---|---|
| `vre_channel` | 999.84 x 1,054.62 | 1,010.40 x 1,069.74 | 1.081 mm2 |
| `vre_top` | 4,230.24 x 2,105.46 | 4,240.80 x 2,120.58 (2:1) | 8.993 mm2 |

## What is closed and what is open

Closed:

- The interface specification, the plan and the review table (`doc/`),
  with cases DR-20 to DR-23 of this round, and the integration notes.
- Two Murphi models (`make model`), the RTL of both levels and the
  self-checking testbench, passing on the RTL and the gate-level netlists.
- The partition from RTL to GDS: SIGNOFF PASS (P11), `phy_*` timed against
  the clock at the pin.
- The restore rate: 800.0 MB/s while every link streams.
- Flat timing in `func` at the slow, typical and fast corners on sign-off's
  extraction (T13), and the cause of T12's shift-hold miss inside the
  partitions, which was the flat check leaving off the partition's own
  shift exception.
- Every repair after routing times each corner on its own extraction, and
  the partition's views are written at each corner's RC.
- `make handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC,
  pin table of each level) and the pin order check, tried on T12 and P9.
- The project's own post-layout checks, each seen to fail on its bad input.

Open (each stands in `signoff/pending` with its figure):

- The top is not signed off. T13 misses shift hold on 64 AXI4-Lite inputs
  (-0.189 ns at the slow corner), because the closure took out hold cells on
  the functional constraints, which have no shift derate, and one net is at
  313.9 fF against 300 fF. The flow now strips and repairs hold with the
  shift derate and always mends such nets. Neither change has been run.
- The top's layouts hold the sequencer from before DR-23, so gate-level
  simulation of `+test=review_top` fails on them. The top must be rebuilt
  from synthesis.
- The release run (`make signoff` from a clean checkout, then `make
  handoff` and `--release`) has not been made.
- Two top mutants (29 and 96) and six partition mutants survive the new
  directed tests; the review table gives each one's reason, and judges four
  of the partition's equivalent.
- The bench runs take 58 s at the top and 47 s at the partition on a loaded
  machine, over sign-off's 40 s guide.
- The top's DRC runs the kit's main rules only (`[decks] extra_rules =
  false`): the extra rules had not finished after 180 minutes.
- Tie cells are placed one a pin by the installed flow (19,808 of them);
  they are not shared.
- A region guide for the AXI4 write master (the 20 worst setup paths run
  from the arbiter's grant into its address table) made global placement
  diverge, so the floorplan stands as in T12.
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

`make signoff` builds both levels from the sources to GDS (about 40 minutes
for the partition and about 170 for the top on 8 threads, the ECO, the
closure round and the sizing included), runs `signoff run --record` on each
(about 30 and 40 minutes) and then the post-layout checks (`make checks`,
about 20 minutes): flat timing, Gray buses, clock trees, utilization and
channels, scan shift, four-state reset and pin order. `make handoff` then
collects GDS, LEF, Liberty, netlists, SPEF, SDC and the pin table of both
levels into `build/handoff` (Integration notes, section Views). Other
targets are described in the Implementation flow.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK. `make model` also needs `rumur` (Debian
package) and a C compiler.

Build products go to `build/`, which is never committed.
