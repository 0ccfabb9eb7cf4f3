Vault restore engine: design review
===================================

The implementation plan was reviewed against the requirements before any
design work. Concrete cases were worked through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), and its budgets were
recomputed. Only faults that could be shown with a failing case were kept.
The plan was then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Overflow tears images under DRAM back-pressure. With ``wready`` low
       for 180 us, the six chunks of buffering fill in 15.4 us, later chunks
       overflow, are re-read once into the same stall and fail again, and
       their images are torn.
     - high
     - The boundary FIFO carries each chunk's header even when its data
       overflows. An overflow requests the chunk again at once without using
       its retry. New first requests are held behind full staging or an
       elastic buffer holding more than one chunk (Interface specification,
       Chunk requests and returns), and re-issues still go. A
       chunk waiting for staging while three boundary entries are pending is
       dropped for overflow too, so the entries behind it never fill the
       boundary FIFO and no return loses its stamp.
     - ``+test=workload``, whose 180 us stall expects no torn image and
       every chunk in DRAM
   * - DR-2
     - A late or duplicate return reports a chunk twice or spends its retry.
       A re-read that waits behind full staging times out again and the chunk
       is reported bad, then good when the copy passes. A late bad original
       after the second request counts as the second failure, and the good re-read is
       dropped as a stray.
     - high
     - A header match puts the entry in check and stops its timer. A verdict
       counts only for an entry in check for that stamp, and a failure only
       when no other return is due. The first good return frees the entry.
       The tracker keeps a 128-bit mask per image and tears an image on a
       second report.
     - ``chunk_protocol`` model, ``+test=errors``
   * - DR-3
     - During a core reset alone, AXI4-Lite accepts accesses to logic in
       reset. A window read accepted as the reset begins never gets
       ``RVALID``, and a START written during the reset is lost or fires after
       it.
     - high
     - The core reset state is synchronized into ``cfg_clk``. While it is set,
       no access to core-side registers or the window is accepted, and one
       already passed to the core side ends with SLVERR. START is a write-one
       pulse.
     - ``+test=resets``, with accesses during the reset and in the first
       cycle after it
   * - DR-4
     - The reorder table as planned does not fit the partition. 64 entries of
       an 81-bit descriptor need 5,184 scan flops, about 329,000 um2 on their
       own, against 442,000 um2 for all standard cells of a 900 x 1,300 um
       partition at 54%. With the rest of the logic the partition starts at
       58% to 66%.
     - high
     - An entry keeps only its chunk number and state, and flash address,
       stamp, slot and chunk index are computed from them. Each entry has its
       own clock gate. The outline follows the measured cells. If 96 entries
       still fall short of 16,000 cells, the planned size is corrected, not
       padded.
     - cell count of the first synthesis, floorplan check of partition
       utilization
   * - DR-5
     - Four tracker entries stall every channel after one retry. A slot holds
       its entry for about 95 chunk times, and a CRC retry near its end holds
       it 65 chunk times longer. The sequencer waits about 40 us for a free
       entry, and with one retry in ten images the rate falls to about
       763 MB/s.
     - medium
     - Six tracker entries, and a 3-bit image tag on the command and report
       ports.
     - ``+test=workload``, which must report at least 800 MB/s
   * - DR-6
     - Staging writes cap the output at 82% of cycles. With writes winning, a
       partition streams a chunk on at most 82% of cycles, and with the DRAM
       accepting 72% the top delivers about 706 MB/s.
     - medium
     - Output reads win over staging writes. The elastic buffer gathers at
       most 23 words during a 64-word output.
     - ``+test=workload`` with the DRAM model accepting 72% of cycles
   * - DR-7
     - AXI write errors are ignored. A burst answered with SLVERR after its
       chunk passed the CRC leaves the directory naming a slot whose 512 bytes
       were never written, and the restore ends as a success. DONE does not
       wait for the flush's last response.
     - medium
     - The write master keeps the slot and chunk of each outstanding burst,
       counts non-OKAY responses, holds the first failing address and slot,
       and ends the restore with the error flag and ``irq``. DONE waits for
       the last B response.
     - ``+test=resets``, with one SLVERR and DONE checked after the last
       response
   * - DR-8
     - Back-to-back updates to one directory entry run at half rate. Six
       newer updates to segment 12, one a cycle, each wait for the previous
       D4 write, so the bank takes three updates in six cycles.
     - medium
     - The D1 read is skipped when D2, D3 or D4 holds the same index, so
       updates to one entry go at one a cycle, and a queue of eight absorbs
       bursts. No fix for distinct entries of one bank, which stay at one per
       two cycles because the kit has no two-port 256x64 macro. The interface
       specification states the limit.
     - ``directory_pipeline`` model, ``+test=workload``, the D3 path in placed
       timing of ``vre_top``
   * - DR-9
     - A long channel reset times out every outstanding entry. With
       ``ch1_rst_n`` held for longer than two timeouts, the core-side timers
       run on, all 64 entries spend their retry and are reported bad, and the
       slots in flight are torn.
     - medium
     - A channel's timers stop while it is in reset, and its entries are
       requested again without using the retry when the reset ends.
     - ``+test=errors``, with one channel reset for more than two timeouts
       mid-traffic
   * - DR-10
     - The directory read window has no access slot. A window read of bank 1
       in the cycle that an update writes bank 1 makes two accesses to a
       single-port macro, and a read of an entry with an update in D2 to D4
       returns the old value.
     - low
     - Window reads enter at D0 with the same stall and forwarding as
       updates. The interface specification states what a read returns
       during a restore.
     - ``directory_pipeline`` model, ``+test=workload``
   * - DR-11
     - The Gray-bus bound used an option that the timer rejects.
       ``set_max_delay -datapath_only`` stops OpenSTA with STA-0563, so no
       mode's SDC loads.
     - low
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - the early sign-off run (``signoff run --early``) of every level in
       CI, which reads every mode's SDC
   * - DR-12
     - The D1 skip on a D4 match loses an update. Index 0, index 1, an idle
       cycle, then index 0 again: the third op skips its read because the
       first is in D4, and by the time it reaches D3 the first has left the
       only write register.
     - high
     - D3 forwards from D4 and from the last two results that left D4, so
       every op that skipped its read still finds its source.
     - ``directory_pipeline`` model (following the RTL's rule), bench case
       of updates to one entry with gaps of one and two cycles
   * - DR-13
     - Returns-due counting. A timeout that clears the count lets a late
       corrupted original count as the second failure while the re-read is
       still due, and a count set to one at a channel reset lets a copy from
       before the reset use up the retry.
     - high
     - The count rises when a request is decided, falls at each header match,
       is kept across timeouts and channel resets, and a failure counts only
       at zero (the interface specification, section Chunk requests and
       returns).
     - ``chunk_protocol`` model, ``+test=errors``
   * - DR-14
     - The D1 skip on a D4 match also misses an update three places ahead.
       Updates A, X, Y and B to segments 0, 4, 8 and 0 of one bank enter D1
       in four cycles in a row, A with generation 9 and B with 7. B skips its
       read because A is in D4. When B reaches D3, D4 holds Y and the write
       register holds X, so B meets leftover read data and writes 7 over 9.
       Images that complete together give this sequence.
     - high
     - The fix of DR-12 covers it, because D3 takes B's entry from the second
       result that left D4. The RTL is unchanged. With that forwarding taken
       out, the ``directory_pipeline`` model fails its entry assertion.
     - ``+test=review_top``, which releases the four images together, checks
       from the bank writes that A, X and Y leave D4 in consecutive cycles
       and that B is dropped as stale. Every run checks that no bank write
       puts an older or equal image over a newer one. With the forwarding
       from the second result taken out of the bank, both checks see
       generation 7 written over 9.
   * - DR-15
     - The asynchronous assertion of the core reset state reaches live
       AXI4-Lite handshake flops. With ``arvalid`` and ``arready`` high,
       ``core_rst_n`` falls just before a ``cfg_clk`` edge. The master takes
       the address, while the slave's state machine sees the access as
       blocked or goes metastable, and the master waits for a response
       forever. Recovery and removal checks do not cover assertion.
     - high
     - The reset state passes a second two-flop ``cfg_clk`` synchronizer on
       both edges, and so does the directory window acknowledge, which a core
       reset also clears at any time. A core-side response waits until the
       synchronizer covers the point where the access took its data or
       passed START, and ends with SLVERR and data 0 when a reset was seen
       by then (the interface specification, section Resets).
     - ``+test=review_top``, which sweeps a minimum-length core reset at every
       half core cycle over a STATUS read, a window read and START, and
       checks ready at the usual edge until the slave can see the reset, the
       response rule and timing, and a response to every access. On the RTL
       before the fix, ready stays low for a reset that falls in the two
       cycles before its edge.
   * - DR-16
     - Back-pressure uses the retry. The boundary FIFO no longer fills (DR-1),
       but entry timers run while returns wait in the elastic buffer behind
       full staging. In a write stall longer than TIMEOUT near the end of a
       slot, with nothing left to overflow, each waiting chunk times out,
       spends its retry and is read again, and the good original then makes
       the re-read a stray. A CRC error on that chunk would give it up as bad.
     - high
     - The table's time base stops while staging is full, so no timer runs
       while a return can be held up by the write path (the interface
       specification, section Chunk requests and returns).
     - ``+test=protocol``, with two 40 us write stalls at TIMEOUT 4, one with
       every request in flight and one over the last chunks of each channel.
       Before the fix it read one or two retries and strays per channel.
   * - DR-17
     - A return cut short with no return after it hangs the restore. The
       last outstanding chunk of a channel matches its header, goes into
       check and stops its timer, then the PHY stops after 200 beats. With no
       later ``phy_start`` there is no verdict, timeout or re-issue, and DONE
       never rises.
     - high
     - A chunk under check that gets no word for more than TIMEOUT ticks,
       counted while staging is not full, fails as a framing error. Its
       staging slot is freed, and its remaining words are read and dropped
       without a verdict when they come.
     - ``+test=protocol``, with cut returns as the last return of three
       channels, one of them failing again on its re-read. Before the fix the
       restore did not finish.
   * - DR-18
     - A chunk whose two reads are both lost could hang the restore if a
       timeout counted only with no other return due, because the first read
       stays due after its timeout. Writing the first read off at its timeout
       would instead let it fail the chunk when it comes back late and bad.
     - high
     - Already in the design. A timeout always counts, the returns-due count
       is kept across it, and only a failed return waits for another due
       return, with the timer running from the latest issue.
     - ``+test=protocol`` and ``+test=table``, which give up a chunk lost
       twice at its second timeout and keep a late bad original from failing
       a chunk whose re-read is good
   * - DR-19
     - Reads from before a core reset satisfy the next restore. The flash
       PHYs keep their reads through ``core_rst_n``. A restore started from
       another VAULT_BASE within the flash latency gets the same stamps, so
       the old returns pass every check, their data is written to DRAM and
       the real returns are dropped as strays.
     - high
     - After a core reset, and at each START, each channel takes no command
       until more than 256 ticks have passed since a request was last on its
       port (or since the core reset) and it has seen no return for two
       whole ticks, and returns meanwhile are dropped without being counted:
       1.88 ms after a core reset, and up to 1.88 ms after a START, less the
       time since the channel's last request. A late copy of the previous
       restore is kept out in the same way. The PHY must begin every return
       within two ticks of accepting its read or of ending the return before
       it, and within 256 ticks of accepting it, so the drain outlasts every
       read that the PHY may still return, and no copy outlives the 2048
       slots after which a stamp repeats (the interface specification,
       section Reads in flight at a restore's start).
     - ``+test=protocol``, where the flash keeps eight reads per channel
       through a core reset and the next restore reads another vault. Before
       the fix eleven chunks had the old vault's data and every channel
       counted eight strays. ``+test=drain``, where a copy of the previous
       vault kept by the PHY is sent right behind the next restore's first
       return of its channel, at START and after a core reset. ``chunk_protocol``
       model with a read of every chunk outstanding from before the reset
   * - DR-20
     - Flat timing passed on an extraction that sign-off does not use. The
       check read the flow's nominal SPEF at two corners. On sign-off's
       extraction of runs T12 and P9, ``func`` setup at the slow corner is
       -0.185 ns on each ``chN_req_ready`` into the partition's request
       port, because the partition's views were written on the nominal
       extraction and a 0.62 ns hold cell with 0.49 ns of hold to spare
       stands at each port. Shift hold at the fast corner read -0.040 ns
       into synchronizer first stages, which the partition's own shift
       constraints cut and the flat run had left in.
     - medium
     - The flat check reads sign-off's extraction of each level at the
       slow, typical and fast corners in both modes, and sets the
       partition's shift exception on each copy. The views are written one
       corner a session on that corner's scaled extraction. Every repair
       after routing times each corner on its own extraction, and the
       closure takes out hold cells with hold to spare, ports' nets
       included.
     - ``make vre_top-check-flat-timing`` on run T13
   * - DR-21
     - The plan gave the top about 15,000 cells of its own, and the
       requirements' estimate of about 79,000 placed cells for the block
       followed from it. Flow synthesis of the frozen RTL gives the top
       33,926, and the final layouts of T12 and P9 hold 151,549 placed
       cells: 19,808 tie cells (one for each flop without a reset and each
       tied macro pin), 16,217 buffers of electrical repair, 7,833 clock
       tree cells, 4,789 hold cells, 2,368 antenna diodes and 1,435 port
       buffers on top of 98,912 from synthesis.
     - low
     - The planned size of the top is corrected to the measured count, with
       its breakdown by unit, in the implementation plan (section Cells).
       Hold cells with hold to spare are taken out in the closure round.
       The tie cells stay one a pin, as the installed flow places them.
     - ``make LEVEL-cell-classes`` on P9 and T12, in the run record Cell
       classes of the final layouts
   * - DR-22
     - The restore rate could not reach 800 MB/s on its window. The
       workload's measured window held both CRC faults. The links deliver
       exactly 800 MB/s and each re-read costs its link one chunk time, so
       the window read 793.8 MB/s whatever the design did.
     - medium
     - The faults move after the window and stay in the run. The bench
       measures the rate while every link streams and no chunk is re-read,
       each link by a least-squares fit over its own chunks, and prints the
       rate over a window that holds both failures as
       ``restore_with_retry_mbps``, with no limit (the interface
       specification, section Restore rate). The RTL is unchanged.
     - ``+test=workload`` at both levels: 800.0 MB/s over 39.5 to 118.0 us
       (123 chunks), and 788.7 MB/s with the failures. Over six seeds and
       link phases, and window starts from chunk 8 to 48, the fit read
       799.97 to 800.04 MB/s
   * - DR-23
     - FIRST_SLOT and LAST_SLOT written during the clear after START change
       the running restore. The sequencer decided an empty walk from the
       live registers when the clear ended, about 1.8 us after START. With
       an empty walk (1 to 0) captured at START and FIRST_SLOT then written
       to 0, every channel requested chunks outside the captured slots, and
       the walk would have run through about 4,095 slots. The interface
       specification says a parameter write during a restore has no effect
       on it.
     - high
     - The empty walk is decided on the slots captured at START (the first
       slot in the walk's slot register, the last in its own register). One
       line of ``vre_sequencer``, after the RTL freeze, for this failing
       case. Layouts built before the fix (run T13 and earlier) hold the
       old sequencer.
     - ``+test=review_top``, accesses during the clear at START
   * - DR-24
     - The asynchronous assertion of ``cfg_rst_n`` reaches the core's START
       capture. ``start_request`` and the parameter registers sit in the
       ``cfg_clk`` domain and are read by the sequencer without a
       synchronizer, since the two clocks are related. A cfg reset that
       falls within the setup or hold window of the ``core_clk`` edge that
       takes START can leave the sequencer's flops disagreeing, for example
       in the clear state with BUSY low, or with parameters captured partly
       as zero. Recovery and removal checks do not cover assertion, and the
       RTL bench cannot show it.
     - medium
     - Closed in release 1.2 (release run R4, as first in R3). Release 1.1 left it open
       with the RTL unchanged: its interface
       specification gave the outcome on either side of that edge, and its
       integration notes asked the host not to assert ``cfg_rst_n`` while a
       START write is in progress. Release 1.2 fixes it with a functional
       ECO of the top. The 138 ``cfg_clk`` registers that ``core_clk`` flops
       read lose their asynchronous clear and are cleared through D by a
       second two-flop ``cfg_clk`` synchronizer of the slave's reset, and the
       slave takes no access until that clear has released (R1.2-2 and
       R1.2-3). The outcome of a caught START write is decided at its launch
       edge, and the integration rule is dropped.
     - In release 1.1, ``+test=resets`` checked both outcomes at five points
       after the handshake on the RTL, and not the window itself. Closed by
       the structural check of R1.2-4 (``make vre_top-check-cfg-clear``) on
       R4's netlist: 0 of the 138 registers that ``core_clk`` flops read has
       a clear or preset that can assert in functional mode, against 138
       on 1.1's netlist, where ``make test-own-checks`` sees the check fail;
       and by R4's sign-off timing of the new data paths at three corners
       in both modes (SIGNOFF PASS with ``--release``). The bench's reset
       sweeps over each offset of a START write and a window read pass on
       the RTL and the gate-level netlist (``bench``, ``gatesim``)
   * - DR-25
     - Antenna figures on the partition's pins hide violations at the top.
       Once the abstract declares ``ANTENNADIFFAREA`` on an output, the
       top's flow would drop the diode beside a top gate that the output
       reaches only through a higher metal, and sign-off, which credits
       such a diffusion, passes the net. On an input, ``ANTENNAGATEAREA``
       alone leaves out the partition's own metal behind the pin, which the
       cumulative rule counts.
     - high
     - Diodes beside top gates that partition outputs drive stay. Inputs
       carry the partition's own metal per layer from its routed layout.
       The stricter antenna deck runs on the final GDS of both levels and
       fails on any marker.
     - ``make LEVEL-check-antenna-strict`` on the release GDS
   * - DR-26
     - The hold strip is judged in one mode. The partition's worst hold is
       in shift at the fast corner (+0.039 ns in R1), while the strip read
       the functional constraints only, and the partition had no
       shift-hold stage. A cell spare in ``func`` but needed in ``scan``
       would be taken out and never put back.
     - high
     - A hold cell goes only where both modes keep the margin at both
       corners: the shift mode's slack through each cell, less every hold
       cell on its path, is timed in a session of its own before the strip.
       The partition gets the top's shift-hold stage, and its timing views
       are written from its final database before the top is built.
     - sign-off's ``slack`` at both levels and the flat check in both modes
       at three corners
   * - DR-27
     - Removal and downsizing after routing cannot be judged or repaired in
       place. A removed buffer's merged net loses its extraction, repair
       refuses misses on routed nets, and a guard band on setup alone lets
       SRAM input drivers slow past the 0.595 ns that those inputs allow.
     - high
     - Recovery runs before global routing, on the placement estimate with
       the margins derived from the worst nets. Clock cells, drivers of
       SRAM inputs and the Gray pointer paths are not downsized, and the
       guard band holds slew and capacitance as well as setup.
     - the recovery's log at placement, sign-off's ``electrical`` and
       ``slack``
   * - DR-28
     - Scan stitching destroys a shared tie. The stitch destroyed the tie
       cell that drove a ``scan_out`` port without looking at its other
       loads, so a tie shared before the stitch would leave up to seven
       ``RESET_B`` or SRAM test pins undriven. One tie shared across
       constant output ports would join the ports on one net.
     - high
     - Ties are shared after the stitch, the stitch takes only the port off
       the tie, and each constant output port keeps a tie of its own.
     - sign-off's ``structure`` and ``equiv`` checks and gate-level
       simulation of the bench
   * - DR-29
     - Clock insertion in the top's views breaks the ``cfg_clk`` phase.
       With the partitions counted, ``core_clk`` reads about 0.11 to
       0.15 ns more insertion than ``cfg_clk``, so a chip tree balancing
       the pins on those figures would delay ``cfg_clk`` past its hold room
       at the fast corner (0.095 ns in T12, 0.183 ns in R1). The ``ch_rclkN`` figures invite the
       balancing of clocks whose data are timed at the pin.
     - medium
     - One insertion figure for ``core_clk`` and ``cfg_clk``, the mean of
       the top's own ``core_clk`` registers to which ``cfg_clk`` is
       balanced, with the rule that both pins are driven aligned. The
       ``ch_rclkN`` figures are taken out, with a note that they are not
       for balancing. The views are compared with flat timing.
     - the comparison of the views with the flat check's insertion at each
       corner, in the run record

Later changes to the architecture get the same review. DR-25 to DR-29 come
from the review of the plan for release 1.1 (area and power recovery), and
the cases of release 1.2's plan are in the next section.

Release 1.2 plan review
-----------------------

Release 1.2 fixes DR-24 as a functional ECO on the routed 1.1 top. Its
plan was reviewed in the same way, and four cases were kept. Release run R4
(commit 8bb4bf9; Runs, Release 1.2) covers each of them, with every figure
equal to those of run R3 before it; the ECO trials E1 to E5 on R2's top ran
the same checks before them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1.2-1
     - ECO routing takes up every wire. The flow's only detailed route
       after an ECO (``route_changes`` in ``flow/eco_procs.tcl``) takes up
       every signal and clock wire, because the installed router stopped
       with DRT-1010 when only some were taken up. In R2 such a re-route
       moved partition clock pins by up to 0.15 ns and left two SRAM inputs
       at -0.23 ns of hold. A functional ECO routed that way changes every
       layer and every clock net, and a repair limited to the touched nets
       cannot absorb the shift.
     - high
     - Only the touched nets' wires are taken up, the route is incremental,
       and the other wires are held. Where other wires moved, the repair
       runs over the whole top. Sign-off's frozen check and a GDS XOR
       report what changed.
     - R4: sign-off's ``[frozen]`` (0 cells moved, resized or removed; 517
       nets rerouted), the ECO's route (499 nets routed, 0 of 46,732 held
       nets changed) and the XOR (Metal2 to Metal5 changed; Metal1,
       TopMetal1 and TopMetal2 unchanged)
   * - R1.2-2
     - Clear paths into ``core_clk`` are untimed. With a synchronously
       asserted reset clearing the parameters asynchronously, the path runs
       from the synchronizer through the scan mux, the reset tree of about
       200 ``RESET_B`` pins and a clear arc (for example of
       ``first_slot[5]_reg``) to ``u_sequencer.state_q[2]``. Sign-off's
       timer and the flow's repair leave clear arcs out, so a miss of over
       a nanosecond would pass.
     - high
     - The registers that core flops read lose their asynchronous clear and
       are cleared through D by a second, synchronously asserted reset, so
       their launches are ordinary timed D paths.
     - R4: sign-off's timing at three corners in both modes (setup +0.043
       ns, hold +0.065 ns; flat +0.043 and +0.051 ns) and the structural
       check of R1.2-4
   * - R1.2-3
     - The slave samples a master already in reset. With the whole cfg
       domain asserted on a clock edge, the slave runs two or three more
       edges after ``cfg_rst_n`` falls, while the host's master, reset with
       it, drops its valids at any time. ``state_q`` and ``address_q`` can
       load inconsistently, for example entering the write-accept state
       with word 0 kept from an earlier START and raising
       ``start_request`` for a restore that was never asked for.
     - medium
     - The slave and the registers that the core does not read keep 1.1's
       asynchronous assertion. Only the registers that core flops read move
       to the synchronous clear, and the slave takes no access until that
       clear has released.
     - R4: the bench's reset tests at each offset of a START write and a
       window read, judged at the ports (``bench`` and ``gatesim`` pass;
       mutants 29 of 30 and 19 of 20, as in 1.1)
   * - R1.2-4
     - The planned bench test cannot see the hazard. An RTL simulation
       without delays shows every sequencer flop the same value, so one of
       the two specified outcomes always follows on 1.1. The registers are
       internal, and a test written to fail on 1.1 would fail only on the
       changed timing of the outcome boundary.
     - medium
     - The bench judges outcomes at the ports. DR-24's evidence is a
       structural check (no register that a core flop reads has an
       asynchronous clear or set in functional mode), seen to fail on the
       1.1 netlist, and sign-off's timing of the new D paths.
     - R4: ``scripts/check_cfg_clear.tcl`` passes on the 1.2 netlist (0
       live clear pins) and fails on the 1.1 netlist that R4 rebuilt equal
       to R2's (138 live clear pins, one on each of the 138 registers)

Release 1.3 plan review
-----------------------

Release 1.3 gates the top's idle wide registers, as a new implementation of
the top from synthesis on release 1.2's floorplan. Its plan was reviewed in
the same way, and four cases were kept. Trial run T17 (section Routed runs
of the run index) covers them so far; the release run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1.3-1
     - SRAM clock pins hang on gated leaves. After the tree is built, the
       flow drives each SRAM clock pin from a copy of the nearest register
       leaf buffer and checks nothing above the leaf. The leaves nearest the
       directory SRAMs feed the bank registers beside their pins, which are
       gated, so a bank's ``A_CLK`` would toggle only while that register's
       enable is high and reads and writes would be lost. The clock check,
       which measures arrival times alone, would pass.
     - high
     - ``hang_srams`` takes only leaves that reach the clock mux through
       buffers and inverters. ``scripts/check_clock_leaves.tcl`` walks every
       SRAM and partition clock pin back to its root and fails on any cell
       that is neither.
     - T17: ``make vre_top-check-clock-leaves`` passes its 20 items, every SRAM and partition clock pin reaching its clock mux through buffers alone; the check fails on a copy of the top with
       one SRAM clock pin moved behind a new gate (``test-clock-leaves``)
   * - R1.3-2
     - Registers counted as idle have no load enable. The bank entry copies,
       ``d1_q`` to ``d3_q``, the tracker's ``mask_q``, ``report_image_q`` and
       ``arrival_image_q`` and the partition configuration copies load in
       every cycle in release 1.2's RTL and look idle only because their data
       do not change. A gate on their load condition never closes.
     - high
     - Each gets an enable of its own from the valid bit or event of what it
       holds (``d3_valid_q`` for ``d4_entry_q``, ``counter_clear`` for the
       partition copies), committed and compared with the reference port
       traces before the gates went in.
     - the port trace comparison on the enables and on the gates (all eight
       runs equal to release 1.2's traces); T17's clock gating report
       (132 gates blocking 99.92% of the edges on average in the workload
       window, the lowest 94.58%)
   * - R1.3-3
     - A gate on the START-captured parameters puts START's metastability
       into a clock. The sequencer's copies of the vault base, generation
       limit, timeout, frame and directory bases and last slot load on
       ``STATE_IDLE && start_edge``. A gate would sample START at its latch,
       earlier than any flop, and could clip their load while the ungated
       state machine starts the restore.
     - medium
     - Those copies stay ungated with that reason. The partition copies,
       which load a cycle later, take ``counter_clear`` as their enable,
       a register's output. START's resolution time is derived again with
       every gate enable pin among its endpoints
       (``scripts/start_resolution.tcl``).
     - T17: +1.875 ns of resolution over START's 132 endpoints, none a gate enable pin (``make vre_top-start-resolution``); the clock gating report lists the copies with
       their reason
   * - R1.3-4
     - The trace comparison has no 1.2 RTL to run against. Once the reset
       change is folded into ``rtl/`` and the gates go in, the 1.2 RTL exists
       only in the history, so a comparison from a checkout cannot run.
     - medium
     - Reference traces of every top port at each rising ``core_clk`` and
       ``cfg_clk`` edge are written for every bench run from the folded 1.2
       RTL of commit fcec1b4, which has no gate at the top, with the later
       mends of the reorder table, the request port and the ``cmd_start``
       wiring applied (``tests/trace/release_1_2_mends.patch``). They are
       committed compressed under ``tests/cases/port_traces`` with their
       generator (``make port-traces``, ``scripts/port_trace.py``).
     - ``make check-port-trace`` (in CI and in ``make signoff``); it fails
       in the workload and coverage runs on a planted D4 enable fault
       (``test-port-trace``)

The comparison starts on outputs at the second edge after every reset is
low, 10.713 ns into each run. At the first edge the outputs behind the
synchronized resets still hold their random start values, which differ
with every change of the RTL's register set. Inputs are compared from the
first edge. A planted fault on the E2 result enable (``e1_valid_q``
replaced by ``d4_valid_q``) changed no port in any of the eight runs of the
locked bench, since
E2 forwards only for a request to the same index three stages behind with
a gap between them. The bench does not reach that case, and the comparison
cannot see that fault.

The same runs record the enable of every ``vre_clock_gate`` instance, with a
monitor bound to each (``tests/trace/vre_gate_monitor.sv``). At each rising
edge of the gate's clock with ``test_enable`` low, the enable is sampled as
the cell's latch holds it. Samples count only once every reset port has been
high for eight ``core_clk`` cycles, and stop when one falls, because until then
an enable can show a random start value or its reset value. The comparison
merges the records of all runs and gives the gates a result line of
their own, apart from the ports. It fails unless every gate's enable was seen
both high and low, and it fails on a run without a whole record. A copy of the
RTL with the chunk mask gate of the tracker's first entry held open makes it
fail and leaves the ports unchanged (``test-port-trace``).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Level
     - Gates
   * - ``vre_top``, outside the partitions
     - 136
   * - ``vre_channel``, each of four
     - 147

Two gates of the top are never seen high: ``u_tracker.g_entry[5].u_mask_gate``
and ``u_tracker.g_entry[5].u_image_gate``. They clock the chunk mask and the
image of the tracker's sixth entry. The sequencer allocates the lowest free
entry, so the sixth is used only with six images in flight, and no bench run
reaches that.

Mutation survivors
------------------

Sign-off's mutation check left seven survivors at each level in the whole runs
T12 and P9, and the partition's later run drew the same seven. Each was
traced to what it changes at the ports and registers. Where the interface
specification defines that behaviour, a directed case was added to
``+test=corners`` (top) or ``+test=bursts`` (partition). The others are listed
with the reason that no test from the ports can see them. Results are from
``signoff run --only bench,mutants`` on each level with the new runs, where
the draw was unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 32 34 26

   * - mutant
     - change
     - test
     - result
   * - top 3
     - ``u_ch1``: stamp bit 11 of boundary FIFO entry 0 reads 1 at the head,
       so the header of a chunk dropped with no data looks up the wrong
       stamp
     - ``+test=corners``, restore in scan mode: after a channel reset, each
       channel's ninth start overflows at boundary entry 0 behind full
       staging, with stamp bit 11 clear, and must be requested again from
       its header alone (TIMEOUT 0)
     - caught
   * - top 12
     - bank 1: generation bit 22 of the result one place past D4 reads 0,
       so an update that skipped its read compares against a wrong entry
     - ``+test=corners``: images A (generation 0x400005) and B (7) of
       segment 1, whose held last chunks end two cycles apart, so that B
       takes A's result from one place past D4. B must be dropped as stale
     - caught
   * - top 21
     - ``u_ch3``: scan input of the channel clock mux stuck at 0, so the
       capture side has no clock in scan mode
     - ``+test=corners``: the same restore runs with ``scan_mode`` high and
       ``scan_en`` low, with ``scan_clk`` and the flash models on the core
       clock
     - caught
   * - top 29
     - ``u_ch3`` entry 36: bit 6 of the issue time stuck at 0, so the entry
       times out 64 ticks early
     - none
     - not caught. It shows only for an issue at least 64 ticks (468 us of
       core time) after a core reset. A trial version of ``+test=corners``
       that waited for it ran 538 us and took 7.8 s, against 3.1 s
   * - top 96
     - ``u_ch1`` entry 20: a re-issue and a header match of the entry in
       the same cycle raise the returns-due count instead of keeping it
     - none
     - not caught. It needs a late copy of the entry to match in exactly
       the cycle that its re-issue leaves, which the bench cannot place from
       the ports
   * - top 97
     - ``u_ch0`` entry 11: returns-due count set to 0 instead of 1 at
       allocation
     - ``+test=corners``: every read of a slot is lost but those of chunk
       k = 11 of each channel, which takes entry 11. Its original is held
       until the re-read at the timeout and then fails, and must not count
       while the re-read is due (TIMEOUT 3)
     - caught
   * - top 104
     - ``u_ch3`` entry 7: the condition that lowers the returns-due count
       inverted, so a header match keeps it and other cycles lower it
     - ``+test=corners``: chunk k = 7 of the scan-mode restore fails its
       first read in entry 7, and with TIMEOUT 0 only that failure can
       request it again
     - caught
   * - partition 1
     - the word count of a queued staging row reads 0, so one more word is
       read while a row waits
     - none
     - not caught. The two-row queue and the held even word still take
       that word, so data, verdicts and counts are unchanged. Only the
       cycle of later events moves, which the specification leaves open
   * - partition 4
     - entry 11's time clock gate clocked on the inverted clock
     - none
     - equivalent with ``scan_en`` low. The issue time loads the same value
       half a cycle early, and the timeout sweep ignores the time of an
       entry that is not waiting at that edge
   * - partition 21
     - entry 21's control clock always enabled
     - none
     - equivalent. The extra cycles only set the overflow flag of a free
       entry, which allocation clears before anything reads it
   * - partition 25
     - ``rpt_good`` returns to 0 the cycle after a report instead of
       holding
     - none
     - not caught. It changes ``rpt_good`` only while ``rpt_valid`` is low,
       where the specification gives it no meaning and the top does not
       sample it
   * - partition 97
     - entry 5's returns-due count is not reset
     - none
     - equivalent. The count is written at allocation before anything
       reads it, and a core reset frees every entry
   * - partition 101
     - a chunk lost with no boundary entry is acknowledged only together
       with an overflow, so it is never counted
     - ``+test=bursts``, also the first case of ``+test=corners``: sixteen
       lone start beats back to back on every channel, faster than the
       boundary FIFO drains. Every closed one must count once, as a stray
       or an overflow
     - caught
   * - partition 106
     - the discard condition loses its terms for the check state, the
       channel state and the head entry
     - none
     - equivalent. A nearly full FIFO registered from three pending entries
       leaves a head entry in the next cycle, and the other terms hold in
       the only branch that reads the condition

The top now catches 29 of 30 mutants over all modules and 19 of 20 in control
logic, the partition 26 of 30 and 18 of 20. Both bench runs are over their
40 s budget on the loaded build machine. The top's runs took 41 s, of which
``+test=corners`` took 3.1 s and the seven earlier runs 38.0 s. The
partition's took 45 s, of which ``+test=bursts`` took 0.4 s and the eight
earlier runs 44.5 s.

Release 1.3's gated RTL moves the top's draw. ``signoff run --only
lock,design,bench,coverage,mutants`` on it (commit fb7840e, where its bench
runs took 73 s in all) catches 27 of 30 over all modules
and 19 of 20 in control logic. Top 29 and top 96 survive as above. The two
new survivors are answered here.

.. list-table::
   :header-rows: 1
   :widths: 8 32 34 26

   * - mutant
     - change
     - test
     - result
   * - top 3 (1.3)
     - directory copy buffer entry 5: bit 10 (generation bit 10) stuck at 0
     - none
     - not caught. The entry holds every eighth word of the copy, so the
       bit shows only for an image whose generation has bit 10 set in a
       segment that passes through entry 5. The bench's random generations
       did not give one there (reasoned from the draw, not traced). This
       draw was made while the bench was locked
   * - top 30 (1.3)
     - ``u_ch0`` reorder entry 41: the retry verdict inverted in the retry
       flag's next value
     - none
     - not caught at the top. The flag is read only when a chunk held in
       entry 41 of channel 0 fails its check, and the top's CRC faults did
       not land there (reasoned, not traced). The change is in the
       partition's RTL, which is not edited in release 1.3
