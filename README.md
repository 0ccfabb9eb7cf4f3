# Kimberlite-VRE: vault restore engine

The vault restore engine reads back the vault images that a power-loss dump
left in flash, over four flash channels, checks every 512-byte chunk (CRC-32,
sequence stamp, generation), writes the good chunks to DRAM over AXI4 and
rebuilds the cache directory in four SRAM banks. It is built in IHP SG13G2 as
four copies of the hardened channel partition `vre_channel` and the top
`vre_top`, with 12 SRAMs, for a 140 MHz core clock at the slow corner
(1.08 V, 125 C).

![vre_top of trial T22 routed, the main line's gated top on partition P16: four partitions in the south row, the AXI4 channel between partitions 1 and 2, the directory banks along the north edge](runs/vre_top_routed.png)

**Status: release 1.2 signed off; release 1.3's mended partition and top
signed off with `--record` in trials P16 and T22; the release run not yet
made.** Release 1.2 is SIGNOFF PASS with `signoff run --release` at both
levels in release run R4 at commit 8bb4bf9, and is built at that commit.
The main line carries release 1.3: the clocks of the top's idle registers
are gated, and the partition's return handling, its drain at a restore's
start, the synchronizers' scan treatment and the merged core reset
synchronizers are mended, which changes both levels. The main line's RTL
(commit b9835d9, with the drain that outlasts every read the PHY may still
return) was laid out from synthesis on an empty build (8 threads) and
signed off with the bench of commit 4e9f56a: the partition, trial P16, is
SIGNOFF PASS with 29 checks (setup +0.288 ns, hold +0.072 ns), and the top
on it, trial T22, is SIGNOFF PASS with 30 checks (setup +0.140 ns, hold
+0.045 ns) (Runs, Release 1.3, The request hold check, and T22's sign-off
again). The release run of 1.3 (an empty build, `--release` at both
levels, `make handoff`) has not been made. Figures below name their run;
those of P13 to P16 and T17 to T22 are trial figures.

## Release 1.3 (in progress)

Release 1.3 gates the clocks of the top's idle wide registers. In release
1.2 the top's own power was 96.3 mW of 253.1 mW (typical corner, workload,
estimate), most of it clock power in registers that change nothing. The
registers that loaded in every cycle get an enable from the valid bit or
event of what they hold, and 136 `vre_clock_gate` cells then clock 5,537 of
the top's 7,805 flops on those enables, with `test_enable` on `scan_en`
(Implementation plan, Clock gating at the top). The top keeps 1.2's
floorplan: outline, pins and pin order, partition and SRAM places, channels
and power grid.

Release 1.3 also mends defects that legal input drives at the ports
(Interface specification, Chunk requests and returns and Reads in flight at
a restore's start):

- A channel reset keeps each chunk's count of returns due, so a failure
  after the reset waits for the reset's own re-read. Only a request that
  the reset withdrew before the PHY took it leaves the count.
- A chunk times out only after more than TIMEOUT whole ticks, between
  TIMEOUT and TIMEOUT + 1 ticks after its issue, and is re-issued after
  that as the sweep of the entries and the request port allow.
- An entry's count of returns due holds up to seven. Each channel reset
  adds its re-issue, so legal input can reach any count, and one that
  reaches seven stays there until the entry ends: no failure of that chunk
  counts then, and the entry ends on a good copy or at its timeouts.
- The request port has no skid stage, so no decided re-issue waits
  unoffered and none is offered after its entry has ended.
- Each channel drains its PHY at every START as after a core reset, on a
  new partition input `cmd_start`. The drain lasts until more than 256
  ticks (1.87 ms) have passed since a request was last on the channel's
  port, or since the core reset, and no return has come for two ticks: 1.88
  ms after a core reset, and up to 1.88 ms after a START, less the time
  since the channel's last request. The PHY rule bounds every copy to 256
  ticks after its read was accepted, so no copy of an earlier read, a kept
  copy sent right behind a later return included, is taken for the next
  restore's chunk (Interface specification, Reads in flight at a restore's
  start).
- Every stage of every synchronizer is a plain flop on no scan chain (the
  cfg clear synchronizer now has its wrapper, `vre_clear_sync`), and the
  four core reset synchronizers of the top are kept apart.
- The burst address of each channel's head chunk is registered ahead of
  the grant, to take the adder off the path that failed T17's setup.
- Each clock gate of the top in front of registers with an asynchronous
  reset is also enabled while that reset is asserted, so that those
  registers take the reset in simulation from any random start (P14's
  gate-level runs kept a counter's start value through the power-on
  reset). The partition's reorder table keeps gated registers without
  that term (open, below).

Checks that stand behind the RTL:

- The cases of the bench's runs `+test=returns` and `+test=withdrawals`
  (one run, `returns`, until the drain made it long) failed on each of the
  four return defects before the mends and pass after them, and on
  chunks with four and with eight copies due (a timeout re-issue and two
  or six channel resets), which failed with the count that stopped at 3,
  and with two copies due at every reorder entry of every channel at once
  after channel resets. The corners run has six images in flight.
- The bench's `+test=drain` is among the runs of both levels: at START
  and across a core reset the PHY keeps a copy of an earlier vault's read
  and would send it right behind the next restore's first return of its
  channel, as the PHY rule allows within 256 ticks of its read. Every
  restore with slots is started once the bench sees every channel drained
  (264 ticks after the later of its last request and the core reset, four
  after its last return), so that its limits count from START as before;
  the drain cases start during the drain, and in every run no channel may
  request within 256 ticks of its last request or the core reset after a
  START. The watchdog moves on by each wait.
- The request hold check of the workload and table runs counts, in each
  write stall up to its end, the first requests that a channel offers once
  four of its returns have begun and ended inside the stall (staging holds
  four chunks and frees none then), and those taken after the settle time.
  It fails on a copy of the RTL with the hold tied low (the workload run on
  two channels, the table run on all four); the check before it passed
  there, and counted a first request taken after the stall had ended.
- `make check-port-trace` compares every bench run with reference traces
  of every top port at each `core_clk` and `cfg_clk` edge. The references
  come from release 1.2's RTL, which has no gate at the top, with the
  return and drain mends applied (`make port-traces`,
  `tests/trace/release_1_2_mends.patch`). A channel's PHY data is traced
  only while its valid is high and its request ready only while a request
  is offered, since the bench drives both at random otherwise. The gated
  RTL matches them in all eleven runs (the CI dry run at 16325ed). The check fails on a planted
  D4 enable fault, and unless every clock gate's enable is seen both high
  and low out of reset (all 724, shown failing on a copy with one enable
  held high).
- SRAM clock pins hang only on ungated leaves; `scripts/check_clock_leaves.tcl`
  fails on any SRAM or partition clock pin behind a gate, seen failing on a
  copy with one SRAM clock pin moved behind a gate.
- Each gate is placed at its flops' centroid, the tree is built through the
  gates, and after routing each gate and SRAM pin whose flops come early is
  delayed into the skew window.

Release 1.2 (run R4, commit 8bb4bf9) against trials T17 (RTL of commit
fb7840e, flow of commit 01f31ed) and T22 (RTL of commit b9835d9, bench of
commit 4e9f56a, flow of commit c4e0293, P16's partition) of release 1.3
(Runs, Release 1.3):

| figure | 1.2, R4 | 1.3, trial T17 | 1.3, trial T22 (on P16) |
|---|---|---|---|
| sign-off | SIGNOFF PASS with `--release`, partition 29 and top 31 checks | SIGNOFF FAIL: 28 checks pass, `slack` (setup -0.417 ns) and `levels` (the partition's folder predates the RTL) fail; `--record` only | SIGNOFF PASS with `--record`, top 30 and partition 29 checks (bench of 4e9f56a); with the bench of 8b47b51 the top was SIGNOFF FAIL on that bench's request hold check |
| setup / hold, top, worst over modes and corners | +0.043 / +0.065 ns | -0.417 / +0.019 ns (setup at the slow corner in `func`, 32 endpoints) | +0.140 / +0.045 ns (sign-off's extraction) |
| placed cells, top / whole block | 47,394 / 133,246 | 42,968 / 128,820 (release 1.1's target of 130,000 met) | 42,990 / 133,726 (with P16's 22,684 a partition; over the 130,000) |
| top by class: logic / scan flops / clock tree / hold cells / electrical repair | 26,155 / 7,689 / 1,680 / 1,059 / 7,017 | 20,717 / 7,695 / 2,462 / 1,989 / 6,137 | not counted by class on T22 (final report: 20,262 combinational, 2,457 inverters, 7,805 flops, 2,434 clock buffers, 136 gates, 7,558 timing repair and 1,052 other buffers, 1,286 diodes) |
| cell area, top (target not above 1.2's) | 905,291 um2 | 905,885 um2 (594 um2 over: missed) | about 916,700 um2 (sign-off's 9.167e+05; about 11,400 um2 over: missed) |
| power, top's own (target at most 65 mW) | 96.3 mW | 39.5 mW | 39.74 mW (194.5 less four partitions of 38.69) |
| power, top with its partitions (target at most 222 mW) | 253.12 mW | 196.32 mW | 194.5 mW |
| power by group, top's own: clock tree / registers / logic / repair buffers | 49.74 / 44.28 / 0.60 / 1.52 mW | 25.09 / 12.11 / 0.58 / 1.56 mW (the 134 gates and muxes 0.29 mW of the clock tree) | not run on T22 |
| power over the whole workload run (start to directory flush, with the write stall and two CRC re-reads), top with its partitions / top's own | 251.46 / 94.66 mW | 195.54 / 38.74 mW | not run on T22 |
| clock gates, gated flops | none | 132 gates, 5,445 of 7,703 flops | 136 gates, 5,537 of 7,805 flops |
| edges blocked by the gates (workload window) | | 99.92% on average; lowest 94.58% (`u_regs.u_read_gate`); 108 of 132 gates at 100.00% in the window | not run on T22 |
| ungated registers of 16 bits and more | 92 (7,069 bits, 66.6 mW of clock power in R2) | 22 (1,763 bits, 15.8 mW), each with its reason (`scripts/vre_top_ungated.txt`) | not run on T22 |
| `core_clk` insertion / skew, flat with the partitions | 3.990 / 0.601 ns | 4.905 / 0.581 ns | not run on T22 |
| `ch_rclkN` insertion / skew | 1.463 to 1.464 / 0.217 ns | 1.463 to 1.464 / 0.217 ns | not run on T22 |
| static IR drop, top | 0.802% | 0.519% (6.23 mV) | 0.515% (VSS, 6.18 mV) |
| START's resolution time (slow corner, sign-off's extraction) | +2.536 ns | +1.875 ns over 132 endpoints, no gate enable among them | not run on T22 |
| restore rate / directory latency (bench) | 800.0 MB/s / 157.1 ns | 800.0 MB/s / 157.1 ns | 800.0 MB/s / 156.1 ns |
| mutants, top: all / control | 29 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | 28 of 30 / 18 of 20 |
| bench runs, top | 47 s | 73 to 91 s (over the 40 s guide) | 11 of 11 pass (runs of commit 4e9f56a, 1,457 s in all, over the 40 s guide) |

Release note, for when 1.3 is released: the top's pins, pin order and
outline are 1.2's. The ports behave as release 1.2's RTL with the return
mends applied (the port trace comparison in every bench run), so they
differ from 1.2 where the mends act: a chunk's re-issue after a timeout
comes up to a tick later, a request is offered one cycle after it is
decided and never after its entry has ended, a channel reset no longer
gives up a chunk whose earlier copy was still due (with any number of
copies due), and the first commands
of a restore wait for the drain: until more than 256 ticks after the
channel's last request and two ticks after its last return, that is 1.88
ms after a core reset and up to 1.88 ms after a START. The PHY must begin
every copy within 256 ticks of accepting its read. The restore rate and
the directory latency within a restore are unchanged. The partition gains the input `cmd_start`, and both
levels' layouts and timing views are new.


## Release 1.2

Release 1.2 closes review case DR-24: a `cfg_rst_n` assertion inside the
window of the `core_clk` edge that takes START could leave the
sequencer's flops disagreeing or the parameters captured partly as zero.
The registers that `core_clk` flops read (START, the parameters, the
directory window's request and entry: 138 flops, found by a timing query
of `cfg_clk` to `core_clk` paths) lose their asynchronous clear and are
cleared through their data inputs by a second reset, which a two-flop
`cfg_clk` synchronizer asserts and releases and which follows the pin in
scan mode. The AXI4-Lite slave keeps its asynchronous reset and takes no
access until the second reset has released. The integration notes no
longer ask the host to keep `cfg_rst_n` away from a START write
(Interface specification, Resets; Integration notes).

It was made as a functional ECO on the routed 1.1 top: the partition, the
floorplan and every base cell of the top stayed as they were. At its release
commit the frozen RTL and bench stayed in `rtl/` and `tb/`, the change was
`eco/rtl.patch` with the bench's `eco/tb.patch`, and `make
vre_top-functional-eco` took the top's final 1.1 database through the ECO
stages (Implementation flow, Functional ECO at the top), signed off by
`signoff/vre_top_eco.toml` with a `[frozen]` section and `equiv` against
the patched RTL's synthesis. From release 1.3 the change is in `rtl/`, and
those files are no longer on the main line.

Release 1.1 (run R2, commit 56ad45f) against release 1.2 (run R4, commit
8bb4bf9, whose figures equal R3's):

| figure | 1.1, R2 | 1.2, R4 |
|---|---|---|
| sign-off with `--release`, partition / top | SIGNOFF PASS, 29 / 30 checks | SIGNOFF PASS, 29 / 31 checks (`frozen` added) |
| placed cells, top / whole block | 47,108 / 132,960 | 47,394 / 133,246 (286 added to the top) |
| top by class (`make vre_top-cell-classes`): logic from synthesis / scan flops / other flops | 26,155 / 7,689 / 8 | 26,155 / 7,689 / 10 (the clear synchronizer) |
| top by class: functional ECO logic (clear gates / cone gates / cone port buffers) | 0 | 229 (138 / 66 / 25), 0.003 mW (`make vre_top-power-groups`) |
| top by class: tie cells / electrical repair / antenna diodes | 1,822 / 6,989 / 1,247 | 1,844 / 7,017 / 1,252 |
| top by class: clock tree / hold / port buffers / setup repair | 1,680 / 1,059 / 379 / 80 | 1,680 / 1,059 / 379 / 80 (unchanged) |
| frozen: cells added / removed / resized / moved | | 281 / 0 / 0 / 0 (sign-off counts no diode) |
| nets rerouted (sign-off's `[frozen]`) | | 517; the ECO's router held every other net (0 of 46,732 changed) |
| layers changed (XOR of the two GDS, `make vre_top-eco-xor`) | | Metal2 to Metal5 (2,899, 6,741, 559 and 484 um2); the other 34 of 38 layers, Metal1, TopMetal1 and TopMetal2 among them, unchanged |
| cell area, partition / top | 444,702 / 902,731 um2 | 444,702 / 905,291 um2 |
| setup / hold, top, worst over modes and corners | +0.042 / +0.065 ns | +0.140 / +0.045 ns (sign-off's extraction) |
| setup / hold, partition | +0.204 / +0.049 ns | +0.204 / +0.049 ns (the same layout) |
| flat timing, both modes, three corners | +0.042 / +0.051 ns | +0.043 / +0.051 ns (`make checks`) |
| START's setup slack to the core (resolution time, flow's extraction) | +2.532 ns | +2.536 ns |
| DR-24 check (clear pins that can assert on registers the core reads) | 138, FAIL | 0, PASS |
| power, top with its partitions (typical, workload, estimate) | 253.09 mW | 253.12 mW |
| static IR drop, partition / top | 0.108% / 0.802% | 0.108% / 0.802% |
| stricter antenna deck, partition / top | clean / clean (31 rules) | clean / clean (31 rules) |
| mutants caught, top: all / control | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 |
| top's bench runs (sign-off's `bench`) | 49.8 s | 47 s (`--release` run, with the new reset sweeps; 60.2 s in R3) |

Release note: 1.2 changes the top's cfg reset only. A `cfg_rst_n` pulse
at any point of a START write or a window read now ends in one of the
outcomes that the interface specification gives; the parameters read 0
from the second or third `cfg_clk` edge after `cfg_rst_n` falls, and the
slave answers no access until both cfg resets have released. The
partition's LEF, Liberty views and netlists in the hand-off are
byte-identical to 1.1's, and its GDS equal apart from the dates in its
header. The top's pins, pin order, outline, placement and clock tree are
1.1's; the top's LEF now carries antenna figures. Integration that met 1.1
needs no change.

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

The table gives release 1.2's results (R4), the signed-off release. Trial
T17's and T20's figures for release 1.3 are in the table of its section above.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 7.1428 ns, slack >= 0 in every mode and corner | setup +0.204 ns, hold +0.049 ns (shift, fast corner), worst over `func` and `scan` at slow, typical and fast | R4, 8bb4bf9 |
| core clock, top | 7.1428 ns, slack >= 0 | setup +0.043 ns, hold +0.065 ns (fast corner) | R4, 8bb4bf9 |
| flat timing, top with partitions | slack >= 0, both modes, slow, typical and fast | setup +0.043 ns and hold +0.051 ns at worst, every session passes | `make checks` in R4 |
| sustained restore rate | >= 800 MB/s | 800.0 MB/s (`FIGURE restore_mbps`, every link streaming, no re-read); 788.7 MB/s over a window with two CRC re-reads (`restore_with_retry_mbps`) | bench `+test=workload`, R4, both levels |
| last chunk word to directory write | <= 175 ns | 157.1 ns at the top, 159.1 ns in the partition's bench (RTL simulation) | bench `+test=resets`, R4 |
| partition cells | about 16,000 | 16,249 logic cells at synthesis (`REORDER_DEPTH` 49), 21,463 placed | R4 (equal to R2) |
| top cells of its own | about 15,000 (estimate); planned 33,926 | 33,852 at synthesis without buffers and ties; 47,394 placed (1.1's 47,108 and the ECO's 286) | R4 |
| placed cells, whole block | about 79,000 (release 1.1: at most 130,000) | 133,246 (top 47,394 and 4 x 21,463) | R4 |
| die area | partition <= 1,081,000 um2, top <= 8,993,000 um2 | 1,080,865 um2 and 8,992,956 um2 | R4 |
| partition start utilization | 54% | 54.17% | `make vre_channel-check-utilization` in R4 |
| routing channels between partitions | <= 40 um | 39.84 um each, and at both ends | `make vre_top-check-channels` in R4 |
| Gray buses, datapath and spread | <= 7.1428 ns, <= 2.0 ns | every bus of both levels passes at both corners (worst 0.517 ns and 0.142 ns) | `make LEVEL-check-gray` in R4 |
| core_clk insertion and skew | <= 5.1 ns, <= 0.7 ns | partition 2.054 ns and 0.355 ns; top 3.990 ns and 0.601 ns flat, partitions included | `make LEVEL-check-clocks` in R4 |
| cfg_clk balanced to core_clk | within the core_clk skew | 0.601 ns over all `core_clk` and `cfg_clk` sinks | `make vre_top-check-clocks` in R4 |
| ch_rclk insertion and skew | <= 2.7 ns, <= 0.6 ns | 1.453 ns and 0.217 ns alone, 1.463 to 1.464 ns and 0.217 ns in each partition at the top | `make LEVEL-check-clocks` in R4 |
| static IR drop | 3% per rail, shared 1.0% partition and 2.0% top | partition 0.108% (VDD, 1.30 mV); top 0.802% (VSS, 9.62 mV) | R4 |
| power on the workload run | | partition 39.2 mW; top 253.1 mW with its partitions (typical corner, estimate) | R4 |
| DRC and LVS | clean | partition 862 rules (590 in the `--release` run, which leaves the extra rules out above 10,000 cells) and LVS 11 of 11; top 590 rules (the kit's main deck) and LVS 11 of 11 | R4 |
| mutants | 26 of 30, 14 of 20 | partition 26 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | R4 |
| line and branch coverage | 90% | partition 100% and 99.6%; top 99.7% and 99.0% | R4 |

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

Release 1.3, on the main line:

- Closed: the mainline fold (release 1.2's reset change in `rtl/`, the
  ECO's patches, configuration and make steps gone from `make signoff` and
  CI). The enables and 136 gates of the top, the gates placed at their
  flops, the tree through them and each gate balanced after routing, and
  the SRAM clock leaves (flow rule and check, with its bad input). The four
  return defects mended in the partition, each driven by the bench's
  `+test=returns`, which failed on each before the mends and passes after
  them, with the requests that a channel reset withdraws or that the PHY
  takes just before it. The PHY rule's bound of 256 ticks on a late copy.
  Every synchronizer stage a plain flop on no chain at both levels (60 and
  18 stages kept at synthesis), the clear synchronizer behind its wrapper,
  the four core reset synchronizers kept, and the boundary FIFO's written
  reason. The port trace comparison against release 1.2's RTL with the
  mends, in all eleven runs, and the gate record (all 724 enables seen high
  and low), each failing on its bad input. The eight clarifications of the
  interface specification and the models note. Function on the mended RTL:
  bench, coverage and mutants at both levels (on bae3a4f, top 27 of 30 and
  18 of 20, partition 26 of 30 and 16 of 20).
- Closed: the mended partition's layout. P13 passed sign-off's timing but
  failed `clocks` on one flop left on a trunk net; the flow now moves such
  flops to leaves, and P14, rebuilt from its tree with that rule, is
  SIGNOFF PASS with `--record` (28 checks) at commit bae3a4f: setup
  +0.241 ns, hold +0.057 ns, gate-level simulation 20 of 20, mutants 26 of
  30 and 16 of 20, DRC and LVS clean. Its first sign-off had failed
  `gatesim` from one random start on the top's gated IMAGES_WRITTEN
  counter, mended in the top's RTL (Runs, Release 1.3, Mends after P14).
- Closed: the drain at a restore's start (Interface specification, Reads
  in flight at a restore's start). Each channel now waits until more than
  256 ticks after its last request, or the core reset, and two ticks after
  its last return, so a copy that the PHY keeps and sends right behind a
  later return, as its rule allows, can no longer be taken for the next
  restore's chunk. The bench's `+test=drain` fails on the RTL before the
  mend at START and across a core reset (vault A's chunk written as vault
  B's, the image torn, and a request 6.8 ticks after the last one) and
  passes after it; it is among both levels' runs (Runs, Release 1.3, The
  drain, trials P16 and T22).
- Closed: the layout of the main line's partition, trial P16 (commit
  b9835d9, from synthesis, 8 threads): SIGNOFF PASS with `--record`,
  29 checks, setup +0.288 ns and hold +0.072 ns, gate-level
  simulation 24 of 24, mutants 26 of 30 and 17 of 20, DRC (862 rules) and
  LVS clean, IR drop 0.101%, 38.69 mW (typical corner, estimate), 18,046
  cells at synthesis and 22,686 placed (Runs, Release 1.3, The drain,
  trials P16 and T22).
- Closed: the top on P16, trial T22 (commit b9835d9 from synthesis, T21's
  flow), SIGNOFF PASS with `--record` with the bench of commit 4e9f56a (30
  checks): setup +0.140 ns and hold +0.045 ns, gate-level simulation 22 of
  22, mutants 28 of 30 and 18 of 20, DRC and LVS clean, IR drop 0.515%,
  194.5 mW with its partitions (typical corner, estimate). With the bench
  of commit 8b47b51 it had failed on that bench's request hold check, which
  counted a first request taken after the write stall had ended; the check
  now counts only inside the stall and fails on a hold tied low (Runs,
  Release 1.3, The request hold check, and T22's sign-off again).
- Closed, on the RTL before the drain mend (commit 58334a7): trials P15
  and T21, SIGNOFF PASS with `--record` (29 and 30 checks; Runs, Release
  1.3, Trials P15 and T21).
- Closed: the mended top's layout. Trial T19 built it from synthesis of
  bae3a4f on P14's views (placement +0.060 ns, tree -0.264 ns, global
  route -0.070 ns with no overflow, detailed route clean), but each
  post-route round repaired setup with the nets it made timed without
  wires and lost it once routed (+0.227 to -0.398 ns). The closure now
  times those nets on Steiner trees of their placement and reads the
  extraction over the rest (commit c4e0293), and trial T20, T19 from its
  ECO database on, came out of it at +0.173 ns after routing. T20 is
  SIGNOFF PASS with `--record` (29 checks): setup +0.060 ns, hold +0.024
  ns, `crossings` with the reset term in the gate enables, gate-level
  simulation 18 of 18, DRC and LVS clean (Runs, Release 1.3, Trial T20).
- Open: the partition's start utilization. At P16's floorplan the
  partition's cells fill 55.74% of its core (`make
  vre_channel-check-utilization`; P15: 55.68%, P13: 55.01%), 0.74 points
  over the plan's 54 +- 1, the count of returns due's third bit in each of
  the 49 entries and the drain's count of ticks among the growth; after
  placement and repair 55.89%, inside the allowed 53 to 57. The outline is
  the plan's and at the die-area limit, so only fewer cells would bring it
  back; the layout was not changed for it.
- Open: the release run of 1.3 (`make signoff` at a release commit on an
  empty build, `--release` at both levels, `make handoff`), the extra DRC
  rules on its GDS and the README's 1.3 figures from that run. The
  partition's reorder table has gated control registers whose gate is not
  enabled in reset; no run has failed there (Runs, Release 1.3, Mends
  after P14).
- Open, from T17 and judged again on T20 to T22: the top's cell area
  over release 1.2's (about 916,700 um2 in T22, 908,010 in T21, 911,881 in T20,
  905,885 in T17, against 905,291 um2, with the tree builder's delay
  buffers, 206 in T19's tree, and the hold cells; the burst address
  precompute adds 96 flops), the 130,000 placed cells of release 1.1 (T22
  with P16's partitions: 133,726; T21 with P15's: 133,818), and the
  stricter antenna deck (one net of T20 at a cumulative ratio of 200.6
  against 200, T17's at 201.2; not run on T21 and T22; sign-off's antenna
  check passes).
- Open, in the checks: the bench's runs take about 1,460 s of processor
  time at the top and 1,320 s at the partition (the longest, resets and
  returns, 250 to 280 s each), far over sign-off's 40 s guide, since every
  restore waits for the drain; the partition's sign-off therefore has
  patience 2, and CI leaves the mutants to the sign-off runs. The timeout
  window's upper bound allows for the port's wait and so is loose, and a
  planted fault on the E2 enable changes no port in any bench run (Design
  review, Release 1.3 plan review). Mutant survivors still want a test:
  in P16's sign-off the partition's 1, 4, 23, 27 and 105, 96 reachable by no input, and 93 (a count of returns due kept at a header match in entry 41), which P15's run caught; in T22's sign-off the top's 3 (a flush entry's bit stuck at 0), 17 (a partition cfg gate's reset term stuck), 99 (a count of returns due kept at a header match or overflow in channel 1's entry 20) and 102 (an offer kept after the PHY took it, channel 1's entry 28); in CI's draw at 49a79e7 also 20 and 31 (channel 1's request hold, one entry's time bit).

Release 1.2:

Closed, in R4 (release 1.2, commit 8bb4bf9), as first in R3:

- SIGNOFF PASS with `--release` at both levels: the partition with 29
  checks and the ECO's top with 31, `frozen` (11 items) and `equiv` (6)
  among them; `--record` runs at both (28 and 30 checks) inside `make
  signoff`, and the base top's run without `--record` (30 checks).
- Review case DR-24: no register that a `core_clk` flop reads has a clear
  or preset that can assert in functional mode (`make
  vre_top-check-cfg-clear`: 0 of 138 on R4's netlist, 138 on 1.1's, where
  `make test-own-checks` sees it fail); the new data paths are timed by
  sign-off at three corners in both modes. The four cases of the 1.2 plan
  review are closed in the review table.
- The ECO changed no base cell of the top (`[frozen]`: 281 cells added, 0
  removed, resized or moved; ports, pins, pin order, outline, placement,
  clock tree and TopMetal1 and TopMetal2 unchanged); its router held all
  46,732 other nets, and sign-off counts 517 nets rerouted.
- The base: R3 and R4 rebuilt both 1.1 levels from committed files equal
  to R2's (`make check-base`, 12 of 12 files), which makes them the
  uninterrupted reproduction of 1.1 that R2 lacked.
- One `make signoff` at the release commit on an empty build with no
  hand: R4 at 8bb4bf9, whose databases, netlists and sign-off figures all
  equal R3's (Runs, Release 1.2, Release run R4).
- Every target that 1.1 met: timing at both levels and flat in both modes
  at three corners, Gray buses, clock trees, IR drop, channels, pin order,
  and the stricter antenna deck clean on both release GDS (31 rules).
- Antenna figures in the top's LEF from its routed layout, and the hand-off
  views from the ECO's database: `make handoff` built all 13 files of each
  level in R4, the top's LEF with figures on 495 signal pins, and the
  partition's LEF, Liberty views and netlists byte-identical to R2's
  hand-off (its GDS equal apart from the dates in its header).
- The interface specification's reset sections, the integration notes, the
  constraints' reason for the reset crossing and the review table, brought
  up to 1.2.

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

- The 130,000-cell target of release 1.1: R4 places 133,246 with the
  ECO's 286 cells (R2: 132,960; in `signoff/pending`). Three attempts stand behind it: the recovery of ties,
  dummy loads, hold cells and diodes; the removal and downsizing of repair
  buffers at the top's placement (none net in the partition, run P15); and
  fanout trees rebuilt as full clusters of 8 (-0.31 ns of setup in the
  partition, -1.39 ns at the top, not taken). What holds it: the tie cells
  that SRAM and partition pins keep, the fanout trees under the library's
  limit of 8, and 1,059 hold cells at the top. The electrical repair trace
  of R2 finds 1,003 of the top's 6,989 repair buffers, and 135 of the
  partition's 2,267, under no electrical limit; they were not recovered.
- The ECO adds 286 cells, over the plan's estimate of 150 to 200: 53 are
  the buffers that the electrical limits ask for on the cones' port inputs
  and on the clear net, 22 tie cells and 5 antenna diodes (Runs, Release
  1.2).
- Sign-off's DRC with the kit's extra rules on the top's release GDS, in
  a run of its own (`--only drc`, 2 threads): the well, front-end and
  back-end decks are clean (9, 41 and 540 rules; on R3's GDS, which equals
  R4's apart from header dates, from 17:11 beside R4, as at 13:29 beside
  R3). The maximal deck, which holds the extra rules, ran as one piece on
  one thread and had not finished when it was stopped at 22:40, after
  5 h 23 min at 9.3 GB (on R3 it was stopped after 3 h 4 min, on R2's GDS
  after 2 h 24 min). A run with 6 threads on R4's GDS from 22:40 split
  the deck into six pieces: the one with latch-up rule LU.d finished in
  21 min with no marker; the other five (LU.a, LU.c, LU.c1 and LU.d1 among them) had
  not finished at 23:25, when the run was stopped to end the session's runs.
  The rest of the kit's extra rules stay open on the top (Runs, Release
  1.2, Extra DRC rules).
- The electrical repair trace (`make vre_top-electrical-trace`) reads the
  1.1 base's database, so the ECO's 28 buffers on new nets are not traced;
  sign-off's `electrical` check passes them.
- Release 1.2's top has no clock gate. Its 92 ungated registers of 16 bits
  and more (7,069 bits) take 66.6 mW of clock power in R2. Release 1.3
  gates them (above).
- One top mutant and four partition mutants survive (29 of 30 and 26 of
  30, above the limits); the review table gives each one's reason.
- The top's bench runs take 47 s in R4's `--release` run with release
  1.2's reset sweeps (60.2 s in R3, on a busier machine; 49.8 s in R2),
  over sign-off's 40 s guide; the partition's take 42 s.
- A region guide for the AXI4 write master made global placement diverge,
  so the floorplan stands as in T12. In R2 the worst setup paths before the
  final repair were the AXI4 write master's `m_axi_awready` input and the
  image tracker's `complete_q` registers.

## Running it

The test command, which `.ci/run` calls:

    make ci

It compares every bench run of the RTL with the port traces of release
1.2's RTL with the return and drain mends, and checks that every clock
gate's enable is seen high and low (`make check-port-trace`), runs `signoff
run --only lock,design,bench,coverage` on both levels, takes the partition
through global placement with its placement and floorplan checks, runs
`signoff run --early` on both levels, with the top's views of the partition
written from its placed database, and runs the checks on the bad inputs in
`tests/cases/`. CI leaves the mutants to each level's sign-off run (`make
signoff`): with the drain before every restore the bench's runs take about
1,460 s of processor time a level, and the mutant check runs each of them
twice before its 50 mutants. A dry run in a clean clone with an empty
`HOME` and `SIGNOFF_CORES=4` passed at commit 16325ed in 56 minutes, beside
trial T22's sign-off (earlier ones at 51cf835, 49a79e7, 78263a3, 2210b40
and 4ece715 took 52, 68, 52, 55 and 48 minutes). Later commits change this
README, the run records and the text of the pending list only.

`make signoff` builds both levels from the sources to GDS, signs off the
partition beside the top's flow and then the top, both with `--record`, and
runs the post-layout checks (`make checks`, three at a time): flat timing,
Gray buses, clock trees, utilization and channels, scan shift, four-state
reset, pin order, antennas, the DR-24 check, the SRAM and partition clock
pins against the gates, the port traces and START's resolution time. The
check of the partition against release 1.2's digests (`scripts/base_check.py`
with `runs/partition_1_2.txt`) no longer applies, since the partition
changed; it stays in the tree outside the build and CI, and last ran as
`make check-partition` at commit 09b5c6e. `make test-own-checks` shows each
own check failing on its bad input, and `make reports` adds the cell
classes, power by group, clock gating, the electrical repair trace and the
GDS summary. `make handoff` then collects GDS, LEF, Liberty, netlists,
SPEF, SDC and the pin table of both levels into `build/handoff`
(Integration notes, section Views). Release 1.2 is built at its release
commit 8bb4bf9, whose `make signoff` also runs its functional ECO.
Other targets are described in the Implementation flow.

Tools it needs, all installed on the build machine: `signoff` (the project's
sign-off command, which is the only sign-off), Yosys with `read_slang`,
OpenROAD and the OpenROAD flow scripts, OpenSTA, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK. `make model` also needs `rumur` (Debian
package) and a C compiler.

Build products go to `build/`, which is never committed.
