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
       its retry. New first requests are held while staging is full or the
       elastic buffer holds more than one chunk, and re-issues still go. A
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
     - After a core reset each channel takes no command until it has seen no
       return for two whole ticks, and returns meanwhile are dropped without
       being counted. The PHY must begin every return within two ticks of
       accepting its read or of ending the return before it (the interface
       specification, section Resets).
     - ``+test=protocol``, where the flash keeps eight reads per channel
       through a core reset and the next restore reads another vault. Before
       the fix eleven chunks had the old vault's data and every channel
       counted eight strays. ``chunk_protocol`` model with a read of every
       chunk outstanding from before the reset

Later changes to the architecture get the same review, and their findings are
added to this table.
