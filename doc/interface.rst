Vault restore engine: interface specification
==============================================

The vault restore engine (``vre_top``) reads back the vault images that a
power-loss dump wrote to flash, checks every 512-byte chunk, writes the good
chunks to DRAM over AXI4 and rebuilds the cache directory. Four copies of the
channel partition ``vre_channel`` (``u_ch0`` to ``u_ch3``) each serve one flash
channel. This document gives what is seen at the ports and registers, fully
enough to verify the block from. Sizes, clocks and floorplan are in the
implementation plan.

Release 1.3 clocks the top's idle registers through clock gates. No port and
no register changes its behaviour: every port shows the same value at every
rising ``core_clk`` and ``cfg_clk`` edge as in release 1.2, which the
project's port trace comparison checks in each testbench run. The top's
pins are those of release 1.2, and its timing views change with its new
layout.

Terms
-----

====================  ================================================================
term                  meaning
====================  ================================================================
segment               a 64 KiB cache frame, 1024 of them (``segment[9:0]``)
slot                  the place of one vault image in flash and in DRAM, 12 bits
image                 one copy of one segment, 128 chunks of 512 bytes
chunk index ``c``     0 to 127, the chunk's place in its image
channel               ``c mod 4``, so chunk ``c`` of every image is on channel ``c mod 4``
chunk number ``n``    ``32 * slot + c / 4``, the chunk's place on its channel (17 bits)
stamp                 ``n mod 65536``
generation            24-bit version of a segment, where 0 is never valid
====================  ================================================================

Vault and chunk format
----------------------

Chunk ``c`` of slot ``s`` lies on channel ``c mod 4`` at flash byte address
``VAULT_BASE + 512 * n`` with ``n = 32 * s + c / 4``. A chunk is 64
little-endian 64-bit words. Word 0 is the header and word 63 the trailer.

.. table:: Header word (word 0)

   ======  ===========  ======================================================
   bits    field        rule
   ======  ===========  ======================================================
   9:0     segment      any value
   16:10   chunk index  must equal ``c`` of the request
   40:17   generation   must lie in ``1 .. GEN_LIMIT``
   56:41   stamp        must equal ``n mod 65536`` of an outstanding request
   63:57   format       carried, not checked
   ======  ===========  ======================================================

Words 1 to 62 are payload. Word 63 holds reserved bytes 504 to 507 in bits
31:0 and the CRC in bits 63:32. The CRC is CRC-32 as in IEEE 802.3 (reflected,
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over
bytes 0 to 507 in address order. Over the 512 bytes of a good chunk, that CRC
therefore leaves the residue 0x2144DF1C.

On the PHY a chunk is 256 beats of 16 bits, beat ``b`` carrying bytes ``2b``
and ``2b + 1`` (bits 15:0 of word 0 first). ``phy_start`` is high on beat 0
only.

A chunk passes when all of these hold: it has exactly 256 beats, it was not
dropped for overflow, the stamp matches an entry that is waiting for a return,
the chunk index equals that entry's, the generation lies in ``1 ..
GEN_LIMIT``, and the CRC matches. The segment and generation of the image are
judged by the top.

A good chunk is written unchanged to ``FRAME_BASE + 65536 * s + 512 * c``
(modulo 2^32) as one AXI4 burst of 64 beats.

Framing
~~~~~~~

A chunk is opened by a valid beat with ``phy_start`` high and closed at its
256th beat. ``phy_valid`` may drop between beats of a chunk.

* A ``phy_start`` before the 256th beat closes the open chunk as short, and
  opens a new one.
* A chunk is long when the first ``ch_rclk`` cycle after its 256th beat has
  ``phy_valid`` high and ``phy_start`` low. Such a beat and every later beat
  without ``phy_start`` are dropped until the next ``phy_start``.
* Valid beats with no open chunk are dropped.

The PHY ends every chunk it starts with its 256th beat or a later
``phy_start``. A return cut short with no return after it would still hold the
check and its entry for good. A chunk under check that gets no word for more
than TIMEOUT ticks, counted while staging is not full, therefore fails at that
point with a framing error, or is dropped as a stray when no entry matched its
header. The rest of such a chunk is read and dropped when it comes, with no
further verdict or count. A chunk is under check from its first word (two
beats). One that stops after its first beat waits for its next beat or
``phy_start``, while its entry's timer runs.

Short and long chunks fail with a framing error. A chunk whose header beats
(0 to 3) are incomplete cannot be matched and is dropped as a stray.

Ports of ``vre_top``
--------------------

All wide ports are on the south edge, in this order from west to east:
channel 0, channel 1, AXI4 write, channel 2, channel 3. Each channel's
``ch_rclkN`` and ``chN_rst_n`` sit with its group. AXI4-Lite, ``core_clk``,
``cfg_clk``, ``core_rst_n``, ``cfg_rst_n`` and the test ports are on the west
edge.

.. table:: Clocks and resets

   ================  ===  ========================================================
   port              dir  description
   ================  ===  ========================================================
   ``core_clk``      in   140 MHz core clock
   ``cfg_clk``       in   70 MHz, synchronous to ``core_clk`` at 1:2, rising edges aligned
   ``ch_rclk0..3``   in   100 MHz recovered clock of each channel PHY, asynchronous to all others
   ``scan_clk``      in   25 MHz scan shift clock
   ``core_rst_n``    in   core reset, active low, asserted asynchronously
   ``cfg_rst_n``     in   AXI4-Lite reset, active low, asserted asynchronously
   ``ch0_rst_n..3``  in   channel PHY resets, active low, asserted asynchronously
   ================  ===  ========================================================

.. table:: Channel ``N`` (N = 0 to 3)

   ========================  ===  =====  ==========================================
   port                      dir  clock  description
   ========================  ===  =====  ==========================================
   ``chN_phy_data[15:0]``    in   rclkN  PHY beat
   ``chN_phy_valid``         in   rclkN  beat valid
   ``chN_phy_start``         in   rclkN  first beat of a chunk
   ``chN_req_valid``         out  core   read request valid
   ``chN_req_ready``         in   core   read request accepted
   ``chN_req_addr[31:0]``    out  core   flash byte address of one chunk, 512-byte aligned
   ========================  ===  =====  ==========================================

A read request asks the PHY for one 512-byte chunk. Requests of one channel
may return in any order, and any request may return late, twice, corrupted or
never. ``chN_req_valid`` stays high with ``chN_req_addr`` stable until
``chN_req_ready`` is seen high on a rising edge of ``core_clk``, or until a
core or channel reset withdraws it (see Resets).

.. table:: AXI4 write master (``m_axi_``), ``core_clk``

   ===================  ===  =================================================
   port                 dir  value
   ===================  ===  =================================================
   ``awaddr[31:0]``     out  burst address, bits 8:0 always 0
   ``awlen[7:0]``       out  always 63
   ``awsize[2:0]``      out  always 3 (8 bytes)
   ``awburst[1:0]``     out  always 1 (INCR)
   ``awcache[3:0]``     out  always 4'b0011
   ``awprot[2:0]``      out  always 0
   ``awvalid``          out
   ``awready``          in
   ``wdata[63:0]``      out
   ``wstrb[7:0]``       out  always 8'hFF
   ``wlast``            out  on beat 63 of each burst
   ``wvalid``           out
   ``wready``           in
   ``bresp[1:0]``       in   OKAY (0) or EXOKAY (1) count as success
   ``bvalid``           in
   ``bready``           out  always high outside reset
   ===================  ===  =================================================

Every write is a 64-beat burst of one 512-byte chunk or one 512-byte part of
the directory. At most 8 bursts are outstanding (address accepted, response not
yet received). The write data of a burst may be offered before, with or after
its address; bursts complete their data in address order. The engine has no
AXI ID, so responses return in address order.

.. table:: AXI4-Lite slave (``s_axil_``), ``cfg_clk``

   =======================================================  ===  ===================================================
   ports                                                    dir  description
   =======================================================  ===  ===================================================
   ``awaddr[15:0]``, ``awvalid``                            in   write address
   ``awready``                                              out
   ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``              in   write data, strobes other than 4'hF taken as 4'hF
   ``wready``                                               out
   ``bresp[1:0]``, ``bvalid``                               out  write response
   ``bready``                                               in
   ``araddr[15:0]``, ``arvalid``                            in   read address
   ``arready``                                              out
   ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``              out  read data
   ``rready``                                               in
   ``irq`` (no prefix)                                      out  level interrupt
   =======================================================  ===  ===================================================

The slave handles one access at a time. A write needs both its address and
data, and a read and a write that are both offered in one cycle are taken
write first. Address bits 1:0 are ignored.

.. table:: Test ports

   =====================  ===  ============================================
   port                   dir  description
   =====================  ===  ============================================
   ``scan_mode``          in   1 in every test mode: clock muxes select ``scan_clk``
   ``scan_en``            in   1 while shifting
   ``scan_in[11:0]``      in   chain inputs: 0 to 7 are the partitions' (two each), 8 to 11 the top's
   ``scan_out[11:0]``     out  chain outputs, same numbering
   =====================  ===  ============================================

``scan_mode`` and ``scan_en`` are 0 in functional use. Before scan insertion the
scan outputs are tied low.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Registers marked *core* are
held in the ``core_clk`` domain. While the AXI4-Lite side sees a core reset
(see Resets), an access to them or to the directory window is not accepted
(ready stays low), and an access caught by a core reset ends with SLVERR as
described there. Other registers answer at any time outside
``cfg_rst_n``. Reads of unused addresses return 0 with OKAY, writes to them and
to read-only registers are ignored with OKAY.

.. table:: Register map

   ===========  ==================  ====  ======  =============================================
   address      name                side  access  fields
   ===========  ==================  ====  ======  =============================================
   0x0000       CTRL                core  W       bit 0 START: writing 1 starts a restore, reads 0
   0x0004       STATUS              core  R       bit 0 BUSY, bit 1 DONE, bit 2 ERROR
   0x0008       IRQ_STATUS          cfg   R/W1C   bit 0 DONE, bit 1 ERROR
   0x000C       IRQ_ENABLE          cfg   R/W     bit 0 DONE, bit 1 ERROR
   0x0010       VAULT_BASE          cfg   R/W     flash byte address of slot 0, bits 8:0 read 0
   0x0014       FRAME_BASE          cfg   R/W     DRAM byte address of slot 0, bits 8:0 read 0
   0x0018       DIR_BASE            cfg   R/W     DRAM byte address of the directory copy, bits 8:0 read 0
   0x001C       FIRST_SLOT          cfg   R/W     bits 11:0
   0x0020       LAST_SLOT           cfg   R/W     bits 11:0
   0x0024       GEN_LIMIT           cfg   R/W     bits 23:0, newest generation accepted
   0x0028       TIMEOUT             cfg   R/W     bits 7:0, request timeout in ticks of 1024 core cycles, 0 disables it
   0x0040       IMAGES_GOOD         core  R       images that reached the directory merge
   0x0044       IMAGES_TORN         core  R
   0x0048       IMAGES_WRITTEN      core  R       merges that wrote the directory
   0x004C       IMAGES_DUPLICATE    core  R
   0x0050       IMAGES_STALE        core  R
   0x0054       AXI_ERRORS          core  R       bursts with SLVERR or DECERR
   0x0058       AXI_ERROR_ADDR      core  R       awaddr of the first failing burst
   0x005C       AXI_ERROR_SLOT      core  R       bits 11:0 slot, or burst number for a directory burst (bit 31 set)
   0x0080+16N   CHN_RETRIES         core  R       chunk re-issues that used the retry, channel N
   0x0084+16N   CHN_BAD             core  R       chunks given up as bad
   0x0088+16N   CHN_STRAYS          core  R       returns that matched no entry
   0x008C+16N   CHN_OVERFLOWS       core  R       chunks dropped by the elastic buffer
   0x2000       DIR_WINDOW          core  R       8 KiB: entry ``e`` at 0x2000 + 8e (bits 31:0) and + 8e + 4 (bits 63:32)
   ===========  ==================  ====  ======  =============================================

Every register reads 0 after the reset of its domain, the directory window
aside. Counters are 16 bits wide in bits 15:0, stop at 0xFFFF and clear at
START.
STATUS.ERROR is set by the first write response that is neither OKAY nor
EXOKAY, and it clears at START together with AXI_ERROR_*. A failed burst is not
retried. Its chunk still counts as good for its image, which can therefore be
merged.

The parameters VAULT_BASE to TIMEOUT are captured by the core at START, so they
can be written during a restore for the next one without effect on this one.
START while BUSY is ignored. IRQ_STATUS.DONE is set when a restore ends, and
IRQ_STATUS.ERROR when it ends with STATUS.ERROR set. A write of 1 to
IRQ_STATUS acts at the rising ``cfg_clk`` edge that completes its write
handshake, and an event at that edge sets the bit again. The interrupt output
is ``irq = |(IRQ_STATUS & IRQ_ENABLE)``, and it follows IRQ_STATUS and
IRQ_ENABLE one ``cfg_clk`` cycle later.

Restore sequence
----------------

1. START sets BUSY, clears DONE, ERROR and the counters, and clears all 1024
   directory entries (256 cycles).
2. Slots ``FIRST_SLOT`` to ``LAST_SLOT`` are walked in order (none if
   ``LAST_SLOT < FIRST_SLOT``). Each slot takes one of six image entries and
   sends one command to each channel, which reads its 32 chunks
   (``c = 4k + N``, ``k = 0 .. 31``). With six slots in flight, the next one
   waits.
3. Each chunk ends good or bad. A good chunk is written to DRAM. When all 128
   chunks of an image are in, the image is merged into the directory, or
   counted as torn.
4. When every slot is finished and every chunk written, the directory is
   copied to ``DIR_BASE`` as 16 bursts: burst ``b`` holds the entries of
   segments ``64b`` to ``64b + 63`` in order.
5. When the last write response is in, BUSY falls and DONE rises.

Chunk requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps a table of up to ``REORDER_DEPTH`` (49) chunks in flight.
Requests are issued in chunk order as entries are free. A return is matched to
its entry by the stamp in its header.

* A return whose stamp matches no entry that is waiting, or whose entry is
  already checking another return, is a stray. It is dropped and counted, and
  the entry is untouched.
* The first good return ends the entry. Any later return with that stamp is a
  stray.
* A failed return (CRC, header or framing) re-issues the chunk once, if no
  other return of that chunk is still due. If another return is due, the
  failure is not counted and the entry waits for it.
* A chunk that is not returned within TIMEOUT ticks of its issue is re-issued.
  The timer starts when the engine decides the request, not when the PHY takes
  it, so time for which ``chN_req_ready`` is low counts against TIMEOUT. A
  timeout needs more than TIMEOUT whole ticks, so the entry expires between
  TIMEOUT and TIMEOUT + 1 ticks after the issue, and never earlier. The
  re-issue is decided up to 52 cycles later while the entries are swept, plus
  one more sweep of 49 cycles for each return header or verdict of the
  channel that meets the entry's turn. It then waits for the port while the
  requests ahead of it are offered, two cycles each with ``chN_req_ready``
  high, and waiting re-issues leave in no set order. A timeout always counts,
  whether or not another return is due.
* A second failure or timeout gives the chunk up as bad: it is reported bad
  and counted in CHN_BAD.
* A chunk dropped for overflow, and every chunk outstanding when a channel
  reset ends, is re-issued without using its retry. So is a chunk that times
  out after an overflow on its channel since its issue. When the boundary FIFO
  has no free entry, a chunk is dropped without its stamp (lost). It counts in
  CHN_OVERFLOWS and is requested again at its timeout. To keep that rare, a
  chunk that waits for staging while three boundary entries are pending is
  dropped for overflow as well. None of the words of a dropped chunk is
  checked or written, and every chunk or fragment dropped for overflow counts
  once in CHN_OVERFLOWS and never in CHN_STRAYS, even when its header is
  incomplete or matches no entry.
* New first requests are held in each core cycle that follows one in which
  staging was full or the elastic buffer held more than one chunk, so one can
  still be decided in the cycle in which staging fills. Re-issues are not
  held.
* Timers stop while the channel is in reset, while the entry checks a return,
  and while staging is full. A return can wait in the elastic buffer for as
  long as the write path stalls, and it must not time out there.

A report for each chunk (good or bad) goes to the image tracker exactly once.

The rules above need a count of returns due in each entry. It rises by one when
a request or re-issue is decided, falls by one at each header match and never
goes below zero. A timeout does not clear it, and a channel reset keeps it,
because a copy requested before the reset can still come back. Only a request
that the reset withdraws from the port before the PHY takes it is taken off
the count. Each channel reset adds its re-issue, so the count has no bound
that legal input keeps to. It holds up to seven returns due, and a count
that reaches seven stays at seven until the entry ends: no failure of that
chunk counts then, and the entry ends on a good copy or at its timeouts (a
re-issue, then the chunk given up as bad), or with TIMEOUT 0 waits for a
good copy. A failure counts
only when the count is zero, while a timeout always counts, so that a lost copy
cannot hold an entry forever. An entry whose failed return waits for another
due return keeps its timer running from its latest issue, so a chunk whose
other copies are lost too is given up at that timeout. A duplicate from the
flash counts as one of the returns due, so a duplicated failing return can use the retry while the re-read
is still on its way. The engine cannot tell copies apart, and this is accepted.
A request is decided only while the port's output register is empty, and is
offered at the next ``core_clk`` edge. A re-issue therefore never waits
unoffered, and one whose entry has ended is never offered. First requests
leave in chunk order, and re-issues may go between them.

With TIMEOUT at 0 a return lost whole (for example behind a full boundary FIFO)
is never requested again, and a return cut short holds the check until the next
``phy_start``, so a restore can hang. TIMEOUT 0 is meant for tests.

After a core reset, and at each START, a channel takes no command until more
than 256 ticks have passed since its last request and its returns have stopped
for two ticks (see Reads in flight at a restore's start).

Images and the directory
~~~~~~~~~~~~~~~~~~~~~~~~

An image is torn when any chunk is bad, when the segment or generation of a
chunk differs from the image's first reported chunk, or when a chunk is
reported twice. A torn image is counted and never reaches the directory. A
complete good image is merged into its segment's entry:

.. table:: Directory entry (64 bits)

   ======  ==========  ============================================
   bits    field       value
   ======  ==========  ============================================
   23:0    generation  generation of the newest good image
   35:24   slot        slot of that image
   62:36   spare       0
   63      valid       1 once a good image was merged
   ======  ==========  ============================================

.. table:: Directory merge

   ==========================================  ======================  ==================
   entry before                                 image                   outcome
   ==========================================  ======================  ==================
   not valid                                    any generation          written, IMAGES_WRITTEN
   valid, generation ``g``                      generation > ``g``      written, IMAGES_WRITTEN
   valid, generation ``g``                      generation = ``g``      dropped, IMAGES_DUPLICATE
   valid, generation ``g``                      generation < ``g``      dropped, IMAGES_STALE
   ==========================================  ======================  ==================

Generations compare as unsigned 24-bit numbers. Every merge also counts in
IMAGES_GOOD.

Restore rate
~~~~~~~~~~~~

Each flash link delivers 200 MB/s (2 bytes per ``ch_rclk`` cycle), so a chunk
takes 2.56 us on its link. While all four links stream back to back, the
engine must write their chunks to DRAM at the same 800 MB/s, with the DRAM
taking write data on 72 of every 100 ``core_clk`` cycles and no chunk
dropped for overflow. The engine cannot go faster than the links, so the rate
is exactly 800 MB/s when it keeps up.

The rate is measured in the testbench's workload over a window in which every
link streams and no chunk is re-read. A CRC re-read spends one chunk time of
its link on a copy that is never written, so a window that holds one cannot
reach 800 MB/s whatever the design does. Each link's rate is the slope of a
least-squares line through the DRAM accept times (``wlast`` handshakes) of its
own chunks in the window, and the four rates are added. Every link thus counts
whole chunk periods, and the figure does not depend on the links' phases or on
where the window starts. A single burst can wait a few cycles for ``wready``
and for the other channels, and the fit keeps a few hundredths of a MB/s of
that, so the figure is compared with 800 MB/s as printed, to 0.1 MB/s.

The rate over a longer window that holds two CRC failures is reported as
well, from each link's first to its last chunk in that window. It has no
limit.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two images of one segment complete
     - merged in the order they complete; the result is the newest generation
       whatever the order, and the slot of the one merged first among equal
       generations
   * - updates to one entry in consecutive cycles
     - each sees the result of the one before (forwarding), one a cycle
   * - updates to distinct entries of one bank
     - one per two cycles; a queue of eight absorbs bursts
   * - window read and update of one entry
     - the read returns the entry after every update that entered the
       directory queue before the read, and before any later one; the order
       of a read against an image completing in the same cycle is free
   * - window read and the clear at START
     - the read waits until the clear ends and returns 0
   * - window read and the copy to DIR_BASE
     - the read waits until the copy ends and returns the restore's result
   * - two returns of one chunk
     - the first that passes ends it; see above
   * - chunk output and staging write
     - the output read wins; the check waits
   * - four channels and the directory copy for the write master
     - round robin by whole burst
   * - START and a restore in progress
     - START is ignored
   * - START and the end of a restore
     - ignored when it reaches the core before the last write response; after
       that the order is free, and STATUS shows whether a new restore began
   * - parameter write and a restore in progress
     - no effect on this restore, the clear after START included
   * - write of 1 to an IRQ_STATUS bit and its event at the same ``cfg_clk``
       edge
     - the bit stays set

During a restore, a window read returns the directory as merged so far. Between
restores, it returns the last restore's result. After a core reset and before the
first START, the content is undefined.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain that it clears. While a domain is in reset, its
ports accept nothing: ready and valid outputs are low.

.. table:: What each reset alone does

   ==============  ==================================================================
   reset           effect
   ==============  ==================================================================
   ``core_rst_n``  clears every ``core_clk`` register of the top and the partitions,
                   and every channel's ``ch_rclk`` side; ends a restore; the directory
                   content is lost. AXI4 write outputs go low, so the DRAM controller
                   must be reset with it. AXI4-Lite stays up, holds core-side
                   accesses and ends one caught by the reset with SLVERR. The flash
                   PHYs keep their reads, which each channel drains before it takes
                   a command.
   ``chN_rst_n``   clears channel N's ``ch_rclk`` side (capture, elastic buffer write
                   side). Good chunks already in staging still go out. The core side fails the chunk in progress, empties the
                   elastic buffer's read side, stops that channel's timers and holds
                   ``chN_req_valid`` low. When the reset ends, every outstanding chunk
                   of the channel is re-issued without using its retry. The restore
                   goes on.
   ``cfg_rst_n``   clears the AXI4-Lite slave, IRQ_ENABLE and IRQ_STATUS at once, and
                   START, the parameters and the window request and address on a
                   ``cfg_clk`` edge (see below). A restore in progress goes on with
                   the parameters captured at its start.
   ==============  ==================================================================

The registers that ``core_clk`` flops read (START, VAULT_BASE to TIMEOUT, and
the directory window's request and word address) are the exception to
asynchronous assertion. In release 1.2 they have no asynchronous clear, so
that a cfg reset reaches the core only on a ``cfg_clk`` edge. A second two-flop
``cfg_clk`` synchronizer, fed by the slave's synchronized reset, clears them
through their D inputs. They read 0 from the second rising ``cfg_clk`` edge
after ``cfg_rst_n`` falls (the third when it falls close to an edge). The
slave's reset releases at the second rising edge after ``cfg_rst_n`` rises,
and the clear of these registers two edges later, at the fourth (the fifth
when it rises close to an edge). With ``scan_mode`` high the clear follows
``cfg_rst_n``. Release 1.1 cleared them at once with the rest of the slave.

.. table:: Minimum reset length

   ==============  =======  ==============================================================
   reset           minimum  reason
   ==============  =======  ==============================================================
   ``core_rst_n``  40 ns    two ``ch_rclk`` cycles seen by each channel's reset synchronizer,
                            with a cycle of margin
   ``chN_rst_n``   40 ns    two ``ch_rclk`` cycles and two ``core_clk`` cycles for the core
                            side to see the channel reset, with margin
   ``cfg_rst_n``   43 ns    three ``cfg_clk`` cycles (42.9 ns) cover the clear at the third
                            edge after the fall at the latest (28.6 ns) and the window
                            acknowledge's return to 0 one ``core_clk`` cycle later (35.7 ns)
   ==============  =======  ==============================================================

The cfg reset keeps release 1.1's minimum, because three cycles still hold the
later clear and the window handshake's return to 0 inside the reset.

A channel or cfg reset ends the transfers that it meets as follows. The core
reset is described in the next two sections.

* ``chN_req_valid`` is low from the third rising ``core_clk`` edge after
  ``chN_rst_n`` falls, so a request that the PHY has not taken by then is
  withdrawn. Taken or withdrawn, its chunk is requested again when the reset
  ends.
* An AXI4-Lite access in progress when ``cfg_rst_n`` falls gets no response,
  so the master must be reset with it. A cfg-side write that it carried is lost
  with the reset. A parameter write caught in its accept cycle can leave that
  one register metastable at one edge. The core reads the parameters only at
  START, which is a write of its own, and the register is cleared from the
  second or third edge.
* A START write caught by ``cfg_rst_n`` (the reset falls after the slave has
  raised ready and before the response) gets no response either. START's
  register is launched at the rising ``cfg_clk`` edge of the write handshake,
  and the core captures it one ``core_clk`` cycle later (see Core-side access
  timing). The outcome depends on where the reset falls against the launch
  edge. In release 1.1 the boundary was the core's capture edge.

  - When the reset falls before the launch edge, ready falls with it and no
    restore starts. STATUS, the counters and the directory keep their values.
  - When it falls after that edge, the restore has started in full. BUSY is
    set, DONE, ERROR and the counters are cleared, and the restore runs to its
    end on the parameters captured at START, which are the values written
    before the reset, since they are cleared only from the second or third
    edge. IRQ_STATUS.DONE is set when it ends after the reset.
  - A reset that falls within the launch edge's setup or hold window can
    leave START's register metastable. That register then acts as the first
    stage of a synchronizer, and its paths to the core leave it a resolution
    time before the capture (Timing constraints, section Exceptions), so the
    whole core sees one of the two outcomes above.

  A restore that started reads BUSY at least until its directory clear ends,
  256 ``core_clk`` cycles after the write, so STATUS read within that time
  shows which case occurred. In both cases the parameters read 0 after the
  reset, and the next START is taken by the usual rules.
* A window read caught by ``cfg_rst_n`` gets no response. The directory may or
  may not read the entry, which has no side effect. The request is withdrawn
  from the second or third rising ``cfg_clk`` edge after the reset falls, and
  the directory drops its acknowledge at the next ``core_clk`` edge, while the
  slave's acknowledge synchronizer is held in reset. The next window read
  after the reset therefore returns its own entry.
* A restore that ends while ``cfg_rst_n`` is low sets no IRQ_STATUS bit. Only
  STATUS.DONE shows that it ended.

All clocks run during a reset. After a reset ends, the first access may come in
the first cycle: a port that is ready in that cycle takes it, and one that is
not yet out of its synchronizer holds ready low. The PHY port has no ready.
Beats sampled while ``chN_rst_n`` or ``core_rst_n`` is low, or at the first two
rising ``ch_rclkN`` edges after it rises (three close to an edge), are dropped,
so a return must start after them. After a channel reset, the chunk of a return
that started earlier is read again by the re-issue at the reset's end. After
``cfg_rst_n`` the AXI4-Lite slave holds ready low until the clear of the
registers that the core reads has released, so that no write is cleared after
its response. Its ready rises at the fifth rising ``cfg_clk`` edge after
``cfg_rst_n`` rises at the earliest (the sixth when it rises close to an edge),
against the third in release 1.1.

Core reset on the AXI4-Lite side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave is not cleared by ``core_rst_n``. It takes the core reset
state through a two-flop ``cfg_clk`` synchronizer on both edges, so that no
handshake flop samples a level that can change at any time. The slave acts on
a core reset from the third rising ``cfg_clk`` edge after ``core_rst_n`` falls
(the fourth when it falls close to an edge), and on its end from the fifth edge
after it rises (or the sixth). Until then accesses are taken as usual. Every
core reset is seen for at least two cycles, however short it is.

A core-side access takes its data from the core, or passes START to it, at a
fixed point, and its response waits until the synchronizer covers that point.

.. table:: Core-side access timing

   ==============  ==================================================  ===============================
   access          data taken, or START passed to the core             response presented
   ==============  ==================================================  ===============================
   register read   at the read address handshake                       3 ``cfg_clk`` cycles later
   window read     when the directory answers                          3 ``cfg_clk`` cycles later
   write           one ``core_clk`` cycle after the write handshake    4 ``cfg_clk`` cycles after the
                                                                       handshake
   ==============  ==================================================  ===============================

A core-side access ends with SLVERR and read data 0 when the slave sees a core
reset at any ``cfg_clk`` edge from its acceptance to its response, and with
OKAY otherwise. START is passed to the core only while the slave sees no
reset. Because the response waits for the synchronizer, every access whose
data was taken, or whose START was passed, while ``core_rst_n`` was low ends
with SLVERR. An OKAY response therefore never carries data read during a core
reset, and a START answered with OKAY reached the core outside a reset. A
response already presented is kept, and every access gets a response.

Reads in flight at a restore's start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash PHYs are cleared neither by ``core_rst_n`` nor at the end of a
restore, so a read accepted before a core reset, or a late copy of the
previous restore, can still return when the next restore has begun. Its stamp
equals that of the same chunk in the next restore, whatever VAULT_BASE is,
and its data would pass every check. Each channel therefore drains its PHY
after a core reset and at each START:

* The drain ends once more than 256 ticks have passed since a read request
  was last on the channel's port (``chN_req_valid`` high) or since the core
  reset, and no return has been seen for two whole ticks (14.6 us) while the
  channel is out of reset. The first wait ends 256 to 257 ticks (1.87 to
  1.88 ms) after the last request; it is longer while staging is full,
  since the time base stops then, and while returns go on. After a core
  reset the drain therefore lasts 257 ticks (1.88 ms). Both waits count
  through a restore, so a START that comes more than 257 ticks after the
  channel's last request and three ticks after its last return waits for
  nothing, and a START right after DONE waits up to 1.88 ms less the time
  since the channel's last request.
* Until then the channel takes no command (``cmd_ready`` stays low), and
  returns are dropped without being counted. A START is taken as usual and
  its slots wait.

The PHY must begin every return within two ticks of accepting its read or of
ending the return before it, and in every case within 256 ticks (1.87 ms) of
accepting its read. A read that the PHY holds may thus begin right behind any
later return, but no later than its 256th tick, and no request of the channel
is made after a START or a core reset until every read accepted before it is
past that point. A copy that the PHY sends later than the rule allows can be
taken for the next restore's.

Within one restore, stamps repeat every 2048 slots of a channel, that is
after 65,536 requests. A chunk ends with a good return of 256 beats, two
failed returns of at least their four header beats each, or two timeouts, so
a stamp comes round again no sooner than about 700 ticks later, and the
256-tick bound keeps a late copy from meeting it. Channel resets need no
drain, because the entries stay and a late copy still belongs to its chunk.

Ports of ``vre_channel``
------------------------

The partition ports are for integration. Every ``core_clk`` port is registered
inside the partition, and the top registers its side too. A valid/ready pair
transfers on a rising edge of ``core_clk`` where both are high.

.. table:: Partition ports

   ===========================  ===  ======  ==================================================
   port                         dir  clock   description
   ===========================  ===  ======  ==================================================
   ``ch_rclk``                  in           recovered clock
   ``ch_rst_n``                 in           channel reset, asynchronous
   ``phy_data[15:0]``           in   rclk
   ``phy_valid``                in   rclk
   ``phy_start``                in   rclk
   ``req_valid``                out  core
   ``req_ready``                in   core
   ``req_addr[31:9]``           out  core    bits 31:9 of the chunk's flash address
   ``core_clk``                 in           core clock (``scan_clk`` in test modes)
   ``core_rst_n``               in           core reset, asynchronous
   ``cmd_start``                in   core    one-cycle pulse at a START, begins the drain
   ``cmd_valid``                in   core    one slot to read
   ``cmd_ready``                out  core
   ``cmd_slot[11:0]``           in   core
   ``cmd_tag[2:0]``             in   core    image entry of the slot
   ``rpt_valid``                out  core    one chunk report a cycle at most, no back-pressure
   ``rpt_tag[2:0]``             out  core
   ``rpt_chunk[6:0]``           out  core    chunk index ``c``
   ``rpt_good``                 out  core
   ``rpt_segment[9:0]``         out  core    from the header, valid when ``rpt_good``
   ``rpt_generation[23:0]``     out  core    from the header, valid when ``rpt_good``
   ``out_valid``                out  core    good chunk data, 64 beats a chunk
   ``out_ready``                in   core
   ``out_data[63:0]``           out  core
   ``out_last``                 out  core    beat 63
   ``out_slot[11:0]``           out  core    stable through the chunk
   ``out_chunk[6:0]``           out  core    stable through the chunk
   ``cfg_channel[1:0]``         in   static  channel number, tied at the top
   ``cfg_vault_base[31:0]``     in   static  VAULT_BASE as captured at START
   ``cfg_gen_limit[23:0]``      in   static
   ``cfg_timeout[7:0]``         in   static
   ``sts_idle``                 out  core    no command pending, no entry in use, staging empty
   ``sts_retry``                out  core    one-cycle pulse per counted event
   ``sts_bad``                  out  core
   ``sts_stray``                out  core
   ``sts_overflow``             out  core
   ``scan_mode``                in           selects ``core_clk`` for the ``ch_rclk`` side
   ``scan_en``                  in
   ``scan_in[1:0]``             in
   ``scan_out[1:0]``            out
   ===========================  ===  ======  ==================================================

``cfg_*`` inputs change only while ``sts_idle`` is high and no command is
offered. A report for chunk ``c`` of a slot always follows the command for
that slot. A good chunk's data follows its report. ``cmd_ready`` is high when
the partition can take the next slot.
