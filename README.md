# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top routed: four partitions in the south row, the AXI4 channel between partitions 1 and 2, the directory banks along the north edge](runs/vre_top_routed.png)

**Status: signed off, release 1.1; release 1.2 in trials.** Both levels
are SIGNOFF PASS with `signoff run --release` in release run R2: the
partition with 29 checks and the top with 30. Release 1.1's own target of
at most 130,000 placed cells is missed (132,960) and stands in
`signoff/pending`; everything release 1.0 met stays met. Every figure below
comes from R2 unless named otherwise. Release 1.2, a functional ECO of the
top's cfg reset for review case DR-24, is built and has run as trials on
R2's routed top (E1 to E5); in trial E3 the ECO's sign-off run passes
every check but the record of a first run. Its release run has not been
made and it is not signed off (see Release 1.2).

## Release 1.2 (in trials)

The registers that `core_clk` flops read (START, the parameters, the
directory window's request and entry: 138 flops, found by a timing query
of `cfg_clk` to `core_clk` paths) lose their asynchronous clear and are
cleared through their data inputs by a second reset, which a two-flop
`cfg_clk` synchronizer asserts and releases. The AXI4-Lite slave keeps its
asynchronous reset and takes no access until the second reset has
released. It is made as an ECO on the routed 1.1 top: the frozen RTL and
bench stay in `rtl/` and `tb/`, the change is `eco/rtl.patch` with the
bench's `eco/tb.patch`, and `make vre_top-functional-eco` takes the top's
final 1.1 database of the same build through the ECO stages
(Implementation flow, Functional ECO at the top). Its sign-off
configuration is `signoff/vre_top_eco.toml`, with the locked limits, a
`[frozen]` section whose start is the base and `equiv` against the patched
RTL's synthesis.

| figure | 1.1, R2 | 1.2 trial E3 (ECO on R2's top) |
|---|---|---|
| sign-off (`signoff/vre_top_eco.toml`, no `--record`) | SIGNOFF PASS, 30 checks with `--release` | 30 checks pass, `frozen`, `equiv` and `rtl` among them; `record` has no row yet (FAIL), `lock` not applicable in the trial's worktree |
| top's placed cells | 47,108 | 47,393 (285 added: 138 clear gates, 66 cone gates, 2 flops, 53 buffers, 22 ties, 4 diodes) |
| frozen: cells added / removed / resized / moved | | 281 / 0 / 0 / 0 (diodes not counted) |
| nets rerouted | every net, at each ECO stage | 517 (sign-off's figure); the router held every other net |
| layers changed (XOR with R2's GDS) | | Metal2 to Metal5 (2,895, 6,741, 576 and 484 um2); Metal1, TopMetal1 and TopMetal2 unchanged |
| cell area, top | 902,731 um2 | 905,286 um2 |
| setup / hold, worst over modes and corners | +0.042 / +0.065 ns | +0.043 / +0.065 ns |
| START's setup slack to the core (resolution time, flow's extraction) | +2.532 ns | +2.536 ns |
| DR-24 check (clear pins that can assert on registers the core reads) | 138, FAIL | 0, PASS |
| power, typical, workload (estimate) | 253.09 mW | 253.12 mW |
| static IR drop | 0.802% | 0.802% |
| mutants caught, all / control | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 |

The trials' record is `runs/release_1_2.rst`. Trial B1, one uninterrupted
`make signoff` of commit 99c3081 on an empty build (3 h 33 min to the top's
GDS on 8 threads), rebuilt both levels equal to R2's files: synthesized
netlists, final databases, netlists, GDS (dates aside), the partition's LEF
and Liberty views (`make check-base`, 12 of 12 files).

## Release 1.1

Release 1.1 takes out of the layouts what no final check needs, without
changing function, and mends two defects of the hand-off views. The RTL,
testbench, constraints, outline and floorplan are those of 1.0.

- Tie cells are shared after the scan chains are stitched, up to the
  library's fanout limit of 8 within 50 um; SRAM and partition pins and
  constant ports keep their own.
- The clock trees have no dummy loads.
- Hold cells are stripped where both modes keep their margin at the fast
  corner; the partition has a shift-hold stage, and its timing views are
  written from its final database.
- The partition's LEF carries antenna figures (`ANTENNAGATEAREA`, the
  partition's own metal per layer, `ANTENNADIFFAREA`); the top puts a diode
  beside a partition or SRAM input only where the cumulative ratio calls
  for one, and after every ECO step again beside each top gate on a
  partition output that lost its diode. A stricter copy of the kit's
  antenna deck is a check of both levels.
- Electrical repair buffers are traced to their limits, and the top's
  placement removes and downsizes what its guard band allows.
- The top's views give one insertion figure for `core_clk` and `cfg_clk`
  and none for `ch_rclkN`.
- A final setup and hold repair on the top's routed database
  (`flow/final_repair.tcl`), added during R2 (see below).
- Power by group, clock gating, the electrical repair trace and the GDS
  summary are make targets (`make reports`).

Release 1.0 (run R1 at commit 77a6d27, release commit 940ad22) against
release 1.1 (run R2, commit 56ad45f):

| figure | 1.0, R1 | 1.1, R2 |
|---|---|---|
| placed cells, partition | 24,383 | 21,463 |
| placed cells, top | 52,474 | 47,108 |
| placed cells, whole block (1.1 target at most 130,000) | 150,006 | 132,960 (missed) |
| tie cells, partition / top / whole block | 3,318 / 6,536 / 19,808 | 861 / 1,822 / 5,266 |
| electrical repair, partition / top / whole block | 2,255 / 7,097 / 16,117 | 2,267 / 6,989 / 16,057 |
| clock tree cells, partition / top / whole block | 1,503 / 1,847 / 7,859 | 1,157 / 1,680 / 6,308 |
| hold cells, partition / top / whole block | 680 / 669 / 3,389 | 502 / 1,059 / 3,067 |
| antenna diodes, partition / top / whole block | 84 / 2,034 / 2,370 | 124 / 1,247 / 1,743 |
| port buffers and setup repair, whole block | 1,420 and 195 | 1,423 and 248 |
| logic from synthesis and flops, whole block | 98,848 | 98,848 (unchanged) |
| cell area, partition (um2) | 469,743 | 444,702 |
| cell area, top (um2) | 942,539 | 902,731 |
| power, partition (typical corner, workload, estimate) | 41.09 mW | 39.20 mW |
| power, top with its four partitions (estimate) | 262.42 mW | 253.09 mW |
| power by group, partition: clock tree / registers / SRAMs / logic / repair buffers | 19.99 / 11.91 / 7.56 / 0.69 / 0.93 mW | 18.10 / 11.92 / 7.56 / 0.70 / 0.92 mW |
| power by group, top's own: clock tree / registers / SRAMs / logic / repair buffers | 51.48 / 44.29 / 0.18 / 0.60 / 1.53 mW | 49.72 / 44.27 / 0.18 / 0.60 / 1.52 mW |
| setup slack, partition / top | +0.349 / +0.124 ns | +0.204 / +0.042 ns |
| hold slack, partition / top | +0.039 / +0.038 ns | +0.049 / +0.065 ns |
| static IR drop, partition / top | 0.115% / 0.952% | 0.108% / 0.802% |
| stricter antenna deck, partition / top | clean / two nets (244.6, 200.2) | clean / clean (31 rules each) |

Cell classes are from `make LEVEL-cell-classes` and power groups from
`make LEVEL-power-groups` on each run (Runs, Release 1.1). Power and IR
drop are sign-off's figures at the typical corner on the gate-level
workload run, so they are estimates.

### How R2 ran

1. `make signoff NUM_CORES=8` in a clean checkout of commit e80adf8, on an
   empty build, built the partition, its views and the top up to its last
   sizing. On the top's routed database the sizing left setup at -0.081 ns,
   and two data inputs of directory bank 2's SRAM missed hold by 0.230 ns
   at the slow corner; no later stage repaired either. The run was stopped
   at the top's final report.
2. Commit a10ae1c mends the report path of the strict antenna check, and
   56ad45f adds the final repair stage. In the same checkout, moved to
   56ad45f, `make vre_top-final NUM_CORES=8` rebuilt the top from that stage
   on: final repair (setup +0.026 ns and hold +0.063 ns on the flow's
   extraction), shift hold, final report and GDS. No input of an earlier
   stage differs between the two commits, and make rebuilt none.
3. The steps of `make signoff` then ran one by one: `signoff run --record`
   on the partition (beside the top's last stages) and on the top, the
   post-layout checks, `make test-own-checks` and `make reports`. Then
   `make handoff`, and `signoff run --release` on each level.

One uninterrupted `make signoff` at 56ad45f on an empty build has not been
run.

## Release 1.0

Release 1.0 holds the RTL of both levels, the testbench and models, the
constraints of both modes, the implementation flow from RTL to GDS with its
ECO, closure, sizing and shift-hold stages, the project's own post-layout
checks and the hand-off views that `make handoff` builds (Integration notes,
section Views). Every target of the specification is met, with the cell
counts, which are estimates, above their figures as the table shows. What
remains open is listed under What is closed and what is open. The
release commit is 940ad22.

The RTL was frozen at commit 374e37f. One change was made after it, for a
failing bench case (review DR-23): `vre_sequencer` decides an empty walk on
the FIRST_SLOT and LAST_SLOT captured at START (commit daac251). R1 was
built from synthesis on it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 7.1428 ns, slack >= 0 in every mode and corner | setup +0.204 ns, hold +0.049 ns (shift, fast corner), worst over `func` and `scan` at slow, typical and fast | R2, 56ad45f |
| core clock, top | 7.1428 ns, slack >= 0 | setup +0.042 ns, hold +0.065 ns (fast corner) | R2, 56ad45f |
| flat timing, top with partitions | slack >= 0, both modes, slow, typical and fast | setup +0.042 ns and hold +0.051 ns at worst, every session passes | `make checks` in R2 |
| sustained restore rate | >= 800 MB/s | 800.0 MB/s (`FIGURE restore_mbps`, every link streaming, no re-read); 788.7 MB/s over a window with two CRC re-reads (`restore_with_retry_mbps`) | bench `+test=workload`, R2, both levels |
| last chunk word to directory write | <= 175 ns | 159.1 ns (RTL simulation) | bench `+test=resets`, R2 |
| partition cells | about 16,000 | 16,249 logic cells at synthesis (`REORDER_DEPTH` 49), 21,463 placed | R2 |
| top cells of its own | about 15,000 (estimate); planned 33,926 | 33,852 at synthesis without buffers and ties, 47,108 placed | R2 |
| placed cells, whole block | about 79,000 (release 1.1: at most 130,000) | 132,960 (top 47,108 and 4 x 21,463) | `make LEVEL-cell-classes` on R2 |
| die area | partition <= 1,081,000 um2, top <= 8,993,000 um2 | 1,080,865 um2 and 8,992,956 um2 | R2 |
| partition start utilization | 54% | 54.17% | `make vre_channel-check-utilization` on R2 |
| routing channels between partitions | <= 40 um | 39.84 um each, and at both ends | `make vre_top-check-channels` on R2 |
| Gray buses, datapath and spread | <= 7.1428 ns, <= 2.0 ns | every bus of both levels passes at both corners (worst 0.517 ns and 0.142 ns) | `make LEVEL-check-gray` on R2 |
| core_clk insertion and skew | <= 5.1 ns, <= 0.7 ns | partition 2.054 ns and 0.355 ns; top 3.989 ns and 0.601 ns flat, partitions included | `make LEVEL-check-clocks` on R2 |
| cfg_clk balanced to core_clk | within the core_clk skew | 0.601 ns over all `core_clk` and `cfg_clk` sinks | `make vre_top-check-clocks` on R2 |
| ch_rclk insertion and skew | <= 2.7 ns, <= 0.6 ns | 1.453 ns and 0.217 ns alone, 1.463 to 1.464 ns and 0.217 ns in each partition at the top | `make LEVEL-check-clocks` on R2 |
| static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | partition 0.108% (VDD, 1.30 mV); top 0.802% (VSS, 9.62 mV) | R2 |
| power on the workload run | | partition 39.2 mW; top 253.1 mW with its partitions (typical corner, estimate) | R2 |
| DRC and LVS | clean | partition 862 rules and LVS 11 of 11; top 590 rules (the kit's main deck) and LVS 11 of 11 | R2 |
| mutants | 26 of 30, 14 of 20 | partition 26 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | R2 |
| line and branch coverage | 90% | partition 100% and 99.6%; top 99.7% and 99.0% | R2 |

Cell counts are estimates in the specification. The design is off them at
`REORDER_DEPTH` 49 and at the top, and neither was padded nor cut. The
plan's planned size of the top is its measured count at synthesis
(Implementation plan, section Cells). Of the placed cells, tie cells (one
for each tied pin, as the installed flow places them), buffers that the
placement's repair adds for slew and fanout (6,705 at the top, 2,208 in each
partition in R1) and the clock trees account for most of the growth over the
estimate (Runs, Cell classes). Power and IR drop are computed by sign-off at
the typical corner from the activity of the gate-level workload run, so
they are estimates. The restore rate is measured while all four links
stream and no chunk is re-read, over whole chunk periods of every link
(Interface specification, section Restore rate).

The fast corner (1.32 V, -40 C) times the SRAMs with the kit's -55 C view,
the only fast one. That view is slightly fast: hold into an SRAM input is
optimistic and hold from its output pessimistic. For setup it errs the other
way, where the fast corner has over 2 ns of slack (Implementation plan,
section Memories). In release 1.0 (R1) the worst `func` hold slack at the fast corner was
at an SRAM address input at both levels: +0.060 ns at the top (directory
bank 3, `A_ADDR[5]`) and +0.042 ns in the partition (staging, `A_ADDR[2]`).

## Outline at 54% partition utilization

Derived from the frozen netlist (Implementation flow, Core size):

| level | core (um) | die (um) | die area |
|---|---|---|---|
| `vre_channel` | 999.84 x 1,054.62 | 1,010.40 x 1,069.74 | 1.081 mm2 |
| `vre_top` | 4,230.24 x 2,105.46 | 4,240.80 x 2,120.58 (2:1) | 8.993 mm2 |

## What is closed and what is open

Closed, in R2 (release 1.1):

- SIGNOFF PASS with `--release` at both levels (29 and 30 checks), after
  `signoff run --record` at both (28 and 29).
- Timing in both modes at the slow, typical and fast corners, at each level
  and flat with the partitions' netlists on sign-off's extraction.
- Each level's cell area below 1.0's (444,702 against 469,743 um2, and
  902,731 against 942,539 um2), and power at the typical corner on the
  workload below 1.0's (39.20 against 41.09 mW, and 253.09 against
  262.42 mW).
- The stricter antenna deck on the release GDS of both levels: no marker in
  its 31 rules (`make LEVEL-check-antenna-strict`). Both nets of R1 (244.6
  and 200.2), the staging SRAM input of P14 (248) and the two partition
  outputs of T15 (266.3 and 379.3) are mended by rule.
- Antenna figures in the partition's LEF; the top's views with one
  insertion figure for `core_clk` and `cfg_clk` and none for `ch_rclkN`,
  compared with the flat check at each corner (Runs, Clock insertion in the
  top's views).
- Tie sharing, the tree without dummy loads, the two-mode hold strip, the
  partition's shift-hold stage, electrical repair traced per level, power
  by group and clock gating reported at each level, for 1.0 and 1.1
  (Runs, Release 1.1 and Power by group).
- The restore rate: 800.0 MB/s while every link streams.
- The project's own post-layout checks: flat timing, Gray buses, clock
  trees, utilization and channels, scan shift, four-state reset, pin order
  and the stricter antenna deck, each seen to fail on its bad input (`make
  test-own-checks`).
- The hand-off views of both levels (`make handoff`) and the integration
  notes.
- The interface specification, the plan and the review table (`doc/`),
  with cases DR-20 to DR-29.

Open:

- The 130,000-cell target of release 1.1: R2 places 132,960 (in
  `signoff/pending`). Three attempts stand behind it: the recovery of ties,
  dummy loads, hold cells and diodes; the removal and downsizing of repair
  buffers at the top's placement (none net in the partition, run P15); and
  fanout trees rebuilt as full clusters of 8 (-0.31 ns of setup in the
  partition, -1.39 ns at the top, not taken). What holds it: the tie cells
  that SRAM and partition pins keep, the fanout trees under the library's
  limit of 8, and 1,059 hold cells at the top. The electrical repair trace
  of R2 finds 1,003 of the top's 6,989 repair buffers, and 135 of the
  partition's 2,267, under no electrical limit; they were not recovered.
- R2 is not one uninterrupted `make signoff`: the top was rebuilt from its
  new final repair stage at 56ad45f in the same build (see How R2 ran). B1,
  one uninterrupted `make signoff` of commit 99c3081 on an empty build,
  reproduces R2's layouts file for file; its own sign-off runs were not
  made.
- The top has no clock gate. Its 92 ungated registers of 16 bits and more
  (7,069 bits) take 66.6 mW of clock power in R2, their flops' internal
  power with their share of the clock cells (66.1 mW in R1, 53.7 mW of it
  in 83 registers that barely load; Runs, Power by group and clock
  gating). No gating was built.
- Release 1.2 is not signed off. Its ECO (review case DR-24) ran as trials
  on R2's routed top; its release run, one uninterrupted `make signoff` on
  an empty build at the release commit followed by `make handoff` and
  `--release` at both levels, has not been made. Until then release 1.1's
  top stands,
  in which the assertion of `cfg_rst_n` reaches the core's START capture
  without a synchronizer, and the integration notes ask the host of a 1.1
  part not to assert `cfg_rst_n` during a START write.
- The stricter antenna deck found one gate of the ECO's copied logic at a
  cumulative ratio of 200.1 against 200 in trial E4 (OpenROAD's check read
  199.58). The ECO's antenna step now keeps a 10% margin, and on E5 the deck
  is clean; E5 has no sign-off run. Every other post-layout check passes on
  E4.
- The ECO adds 285 cells in E3, over the plan's estimate of 150 to 200: 53
  of them are the buffers that the electrical limits ask for on the cones'
  port inputs and on the clear net (Runs, Release 1.2).
- `make handoff` has run on trial E4 only, not on a release build: it
  takes the top's views and its LEF with antenna figures from the ECO's
  database, and the partition's views there are byte-identical to R2's
  hand-off.
- One top mutant and four partition mutants survive (29 of 30 and 26 of
  30, above the limits); the review table gives each one's reason.
- The top's bench runs take 49.8 s in R2, over sign-off's 40 s guide (the
  partition's 32.8 s); with release 1.2's reset sweeps 47 to 49 s in the
  trials' sign-off runs.
- The top's DRC runs the kit's main rules only (`[decks] extra_rules =
  false`): the extra rules had not finished after 180 minutes in T5, and
  their maximal deck had not finished after 2 h 24 min on R2's GDS (Runs,
  Release 1.2). They have not been run on a 1.2 GDS.
- A region guide for the AXI4 write master made global placement diverge,
  so the floorplan stands as in T12. In R2 the worst setup paths before the
  final repair were the AXI4 write master's `m_axi_awready` input and the
  image tracker's `complete_q` registers.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and on the release 1.2 ECO's configuration (`signoff/vre_top_eco.toml`,
on the patched RTL and bench that `make eco-sources` writes), the partition through global placement with its placement and
floorplan checks, `signoff run --early` on both levels, with the top's views
of the partition written from its placed database, and the checks on the
bad inputs in `tests/cases/`.

`make signoff` builds both levels from the sources to GDS (in R2, 40
minutes for the partition and its views and about 155 for the top on 8
threads, the ECO, closure, sizing, final repair and shift-hold stages
included). From release 1.2 it then takes the top's final 1.1 database
through the functional ECO (`make vre_top-functional-eco`: in trial E3 on
4 threads, about 15 minutes for the cones, placement and routing, 7 for
the repair on the routes and 11 for the final report and GDS). It signs
off the partition beside the top's flow and the 1.1 base beside the ECO,
the base without `--record` so that its record check holds it to R2's
figures, and then the ECO's top with `--record` (about 30 minutes each in
R2 and the trials). The post-layout checks follow (`make checks`, about
18 minutes in R2 besides the stricter antenna deck, which took 12 minutes
on the partition and 43 on the top): flat timing, Gray buses, clock trees,
utilization and channels, scan shift, four-state reset, pin order,
antennas, the DR-24 check and the base check. `make reports` adds the cell
classes, power by group, clock gating, the electrical repair trace, the
GDS summary and the ECO's layer XOR. `make handoff` then collects GDS,
LEF, Liberty, netlists, SPEF, SDC and the pin table of both levels into
`build/handoff`, the top's from the ECO's database (Integration notes,
section Views). The 1.2 sequence has not yet run as one `make signoff`.
Other targets are described in the Implementation flow.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK. `make model` also needs `rumur` (Debian
package) and a C compiler.

Build products go to `build/`, which is never committed.
