module vre_tb;
  import vre_ref_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] VAULT_BASE = 16'h0010;
  localparam logic [15:0] FRAME_BASE = 16'h0014;
  localparam logic [15:0] DIR_BASE = 16'h0018;
  localparam logic [15:0] FIRST_SLOT = 16'h001C;
  localparam logic [15:0] LAST_SLOT = 16'h0020;
  localparam logic [15:0] GEN_LIMIT = 16'h0024;
  localparam logic [15:0] TIMEOUT = 16'h0028;
  localparam logic [15:0] IMAGES_GOOD = 16'h0040;
  localparam logic [15:0] IMAGES_TORN = 16'h0044;
  localparam logic [15:0] IMAGES_WRITTEN = 16'h0048;
  localparam logic [15:0] IMAGES_DUPLICATE = 16'h004C;
  localparam logic [15:0] IMAGES_STALE = 16'h0050;
  localparam logic [15:0] AXI_ERRORS = 16'h0054;
  localparam logic [15:0] AXI_ERROR_ADDR = 16'h0058;
  localparam logic [15:0] AXI_ERROR_SLOT = 16'h005C;
  localparam logic [15:0] CHANNEL_RETRIES = 16'h0080;
  localparam logic [15:0] CHANNEL_BAD = 16'h0084;
  localparam logic [15:0] CHANNEL_STRAYS = 16'h0088;
  localparam logic [15:0] CHANNEL_OVERFLOWS = 16'h008C;
  localparam logic [15:0] DIR_WINDOW = 16'h2000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // CLOCKS
  real core_period = 7.1428;
  real rclk_phase [4] = '{1.3, 2.1, 2.9, 3.7};
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic ch_rclk [4] = '{0, 0, 0, 0};
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_rclk
    initial begin
      #(rclk_phase[channel]);
      forever begin
        ch_rclk[channel] = 1;
        #5.0;
        ch_rclk[channel] = 0;
        #5.0;
      end
    end
  end



  // RESETS
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic ch_rst_n [4] = '{0, 0, 0, 0};

  // DUT PORTS
  logic [15:0] phy_data [4];
  logic        phy_valid [4];
  logic        phy_start [4];
  logic        req_valid [4];
  logic        req_ready [4];
  logic [31:0] req_addr [4];

  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;

  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  logic [11:0] scan_out;

  // TEST MODE AND EXTRA START BEATS
  // In scan mode the bench gives scan_clk the core clock and moves the flash models onto it.
  logic        scan_mode = 0;
  logic        phy_burst [4] = '{0, 0, 0, 0};

  vre_top dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .ch_rclk0          (ch_rclk[0]),
    .ch_rclk1          (ch_rclk[1]),
    .ch_rclk2          (ch_rclk[2]),
    .ch_rclk3          (ch_rclk[3]),
    .scan_clk          (scan_mode ? core_clk : scan_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .ch0_rst_n         (ch_rst_n[0]),
    .ch1_rst_n         (ch_rst_n[1]),
    .ch2_rst_n         (ch_rst_n[2]),
    .ch3_rst_n         (ch_rst_n[3]),
    .ch0_phy_data      (phy_data[0]),
    .ch0_phy_valid     (phy_valid[0] | phy_burst[0]),
    .ch0_phy_start     (phy_start[0] | phy_burst[0]),
    .ch0_req_valid     (req_valid[0]),
    .ch0_req_ready     (req_ready[0]),
    .ch0_req_addr      (req_addr[0]),
    .ch1_phy_data      (phy_data[1]),
    .ch1_phy_valid     (phy_valid[1] | phy_burst[1]),
    .ch1_phy_start     (phy_start[1] | phy_burst[1]),
    .ch1_req_valid     (req_valid[1]),
    .ch1_req_ready     (req_ready[1]),
    .ch1_req_addr      (req_addr[1]),
    .ch2_phy_data      (phy_data[2]),
    .ch2_phy_valid     (phy_valid[2] | phy_burst[2]),
    .ch2_phy_start     (phy_start[2] | phy_burst[2]),
    .ch2_req_valid     (req_valid[2]),
    .ch2_req_ready     (req_ready[2]),
    .ch2_req_addr      (req_addr[2]),
    .ch3_phy_data      (phy_data[3]),
    .ch3_phy_valid     (phy_valid[3] | phy_burst[3]),
    .ch3_phy_start     (phy_start[3] | phy_burst[3]),
    .ch3_req_valid     (req_valid[3]),
    .ch3_req_ready     (req_ready[3]),
    .ch3_req_addr      (req_addr[3]),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (12'h000),
    .scan_out          (scan_out)
  );

  // MODELS
  for (genvar channel = 0; channel < 4; channel++) begin : g_flash
    vre_flash_model #(.CHANNEL(channel)) u_flash (
      .core_clk   (core_clk),
      .ch_rclk    (scan_mode ? core_clk : ch_rclk[channel]),
      .core_rst_n (core_rst_n),
      .ch_rst_n   (ch_rst_n[channel]),
      .req_valid  (req_valid[channel]),
      .req_ready  (req_ready[channel]),
      .req_addr   (req_addr[channel]),
      .phy_data   (phy_data[channel]),
      .phy_valid  (phy_valid[channel]),
      .phy_start  (phy_start[channel])
    );
  end

  vre_dram_model u_dram (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awsize     (m_axi_awsize),
    .awburst    (m_axi_awburst),
    .awcache    (m_axi_awcache),
    .awprot     (m_axi_awprot),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .bresp      (m_axi_bresp),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready)
  );

  vre_axil_master u_host (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // PORT RULES
  // Each reset is asserted asynchronously, so the valid outputs behind it must be low at the next edge.
  always @(posedge core_clk)
    if (armed && !core_rst_n)
      for (int channel = 0; channel < 4; channel++)
        if (req_valid[channel])
          fail($sformatf("ch%0d_req_valid high during the core reset", channel));

  // DRAIN
  // After a core reset and at a START, a channel takes no command until more than 256 ticks have
  // passed since a request was last on its port, or since the core reset, and its PHY has been
  // quiet for two whole ticks (Interface specification, Reads in flight at a restore's start).
  // Each channel's reference is the later of its last request before the START and the release
  // of the last core reset. After a START, no request may come within 256 ticks of it.
  localparam real DRAIN_WAIT_NS = 264.0 * TICK_NS;
  real last_request_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  real core_release_ns = 0.0;
  real drain_from_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  bit drain_watch = 0;
  bit drain_flagged [4] = '{0, 0, 0, 0};   // one mismatch a channel and START
  bit drain_requested = 0;
  real watchdog_extra_ns = 0.0;

  always @(posedge core_clk)
    for (int channel = 0; channel < 4; channel++)
      if (core_rst_n && req_valid[channel]) begin
        real from;
        from = drain_from_ns[channel] > core_release_ns ? drain_from_ns[channel] : core_release_ns;
        if (drain_watch && !drain_flagged[channel] && $realtime < from + 256.0 * TICK_NS) begin
          drain_flagged[channel] = 1;
          fail($sformatf("ch%0d: request %0.2f ticks after the later of its last request and the core reset, within the drain",
                         channel, ($realtime - from) / TICK_NS));
        end
        last_request_ns[channel] = $realtime;
        drain_requested = 1;
      end

  always @(posedge scan_clk)
    if (armed && scan_out !== 12'h000)
      fail($sformatf("scan_out %h before scan insertion", scan_out));

  // DIRECTORY WRITES
  // Every bank write of an image must be newer than the last image written to its segment,
  // so no stale or equal image ever replaces a newer one. A clear writes 0 to one index of
  // every bank. A test that empties the record moves the cursor back to its start.
  int bank_write_cursor = 0;
  int newest_written [1024];

  initial
    foreach (newest_written[segment])
      newest_written[segment] = -1;

  always @(negedge core_clk) begin
    if (vre_probe_pkg::bank_writes.size() < bank_write_cursor)
      bank_write_cursor = 0;
    while (bank_write_cursor < vre_probe_pkg::bank_writes.size()) begin
      vre_probe_pkg::bank_write_t write;
      int slot, segment, generation;
      write = vre_probe_pkg::bank_writes[bank_write_cursor];
      slot = int'(write.data[35:24]);
      segment = slot_segment[slot];
      generation = int'(write.data[23:0]);
      bank_write_cursor++;
      // The directory content is undefined while the core is in reset, and a
      // random start can write the banks then.
      if (!core_rst_n)
        continue;
      if (!write.data[63]) begin
        for (int bank = 0; bank < 4; bank++)
          newest_written[4 * int'(write.addr) + bank] = -1;
      end else if (write.addr != 8'(segment >> 2))
        fail($sformatf("image of slot %0d written to bank index %0d, its segment is %0d", slot, write.addr,
                       segment));
      else begin
        if (generation <= newest_written[segment])
          fail($sformatf("segment %0d: generation %0d of slot %0d written over generation %0d", segment,
                         generation, slot, newest_written[segment]));
        newest_written[segment] = generation;
      end
    end
  end

  // REGISTER ACCESS
  logic [31:0] irq_enable_value = 0;

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    u_host.write(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_host.read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_range(logic [15:0] addr, int low, int high, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data === 'x || int'(data) < low || int'(data) > high)
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, data, low, high));
  endtask

  task automatic read_entry(int segment, output logic [63:0] entry);
    logic [31:0] low, high;
    reg_read(DIR_WINDOW + 16'(8 * segment), low);
    reg_read(DIR_WINDOW + 16'(8 * segment + 4), high);
    entry = {high, low};
  endtask

  // RESET CONTROL
  // Each reset starts 0.25 ns after the call, because a caller often returns on a clock edge.
  task automatic core_reset(real length_ns);
    #0.25;
    core_rst_n = 0;
    core_in_reset = 1;
    #(length_ns);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_ns = $realtime;
  endtask

  task automatic cfg_reset(real length_ns);
    #0.25;
    cfg_rst_n = 0;
    #(length_ns);
    cfg_rst_n = 1;
    irq_enable_value = 0;
  endtask

  task automatic channel_reset(int channel, real length_ns);
    #0.25;
    ch_rst_n[channel] = 0;
    channel_in_reset[channel] = 1;
    #(length_ns);
    ch_rst_n[channel] = 1;
    channel_in_reset[channel] = 0;
  endtask

  // All resets together, each at the length given.
  task automatic reset_all(real core_ns, real cfg_ns, real channel_ns);
    #0.25;
    core_rst_n = 0;
    cfg_rst_n = 0;
    core_in_reset = 1;
    for (int channel = 0; channel < 4; channel++) begin
      ch_rst_n[channel] = 0;
      channel_in_reset[channel] = 1;
    end
    fork
      begin
        #(core_ns);
        core_rst_n = 1;
        core_in_reset = 0;
        core_release_ns = $realtime;
      end
      begin
        #(cfg_ns);
        cfg_rst_n = 1;
      end
      begin
        #(channel_ns);
        for (int channel = 0; channel < 4; channel++) begin
          ch_rst_n[channel] = 1;
          channel_in_reset[channel] = 0;
        end
      end
    join
    irq_enable_value = 0;
  endtask

  // A reset that ends 0.4 ns before a cfg_clk edge, so that an access can follow in the first cycle.
  task automatic reset_before_cfg_edge(string which, real length_ns, int channel = 1);
    @(posedge cfg_clk);
    #(8.0 * core_period - 0.65 - length_ns);
    case (which)
      "core": core_reset(length_ns);
      "cfg": cfg_reset(length_ns);
      default: channel_reset(channel, length_ns);
    endcase
  endtask

  // RESTORE CONTROL
  task automatic define_slots(int first, int last, int segment_base);
    for (int slot = first; slot <= last; slot++) begin
      slot_segment[slot] = (segment_base + 37 * (slot - first)) % 1024;
      slot_generation[slot] = random_range(1, int'(gen_limit));
    end
  endtask

  task automatic configure(logic [31:0] vault, logic [31:0] frame, logic [31:0] directory, int first, int last,
                           int limit, int timeout_ticks);
    vault_base = {vault[31:9], 9'h0};
    frame_base = {frame[31:9], 9'h0};
    dir_base = {directory[31:9], 9'h0};
    first_slot = first;
    last_slot = last;
    gen_limit = 24'(limit);
    reg_write(VAULT_BASE, vault);
    reg_write(FRAME_BASE, frame);
    reg_write(DIR_BASE, directory);
    reg_write(FIRST_SLOT, 32'(first));
    reg_write(LAST_SLOT, 32'(last));
    reg_write(GEN_LIMIT, 32'(limit));
    reg_write(TIMEOUT, 32'(timeout_ticks));
  endtask

  // A restore with slots is started once every channel has drained, so that all channels take
  // its commands at once and the limits that follow count from its START. With drained low it is
  // started at once, and the caller may wait for the drain after it (wait_drain).
  task automatic start_restore(bit drained = 1);
    if (drained && first_slot <= last_slot)
      wait_drained();
    reset_records();
    written_ns.delete();
    foreach (channel_accept_ns[channel]) begin
      channel_accept_ns[channel].delete();
      channel_accept_id[channel].delete();
    end
    reg_write(IRQ_STATUS, 32'h3);
    note_start();
    reg_write(CTRL, 32'h1);
  endtask

  // Each channel's drain reference at a START: the later of its last request and the last core
  // reset. Called just before the START is written.
  task automatic note_start();
    foreach (drain_from_ns[channel])
      drain_from_ns[channel] = last_request_ns[channel] > core_release_ns ? last_request_ns[channel]
                                                                         : core_release_ns;
    drain_watch = 1;
    drain_flagged = '{0, 0, 0, 0};
    drain_requested = 0;
  endtask

  // Waits until 256 ticks after the latest reference, when no channel may have requested yet,
  // and then until the first request or DRAIN_WAIT_NS after it. The watchdog is moved on by
  // the longest wait.
  task automatic wait_drain();
    real drain_from = core_release_ns;
    foreach (drain_from_ns[channel])
      if (drain_from_ns[channel] > drain_from)
        drain_from = drain_from_ns[channel];
    if (drain_from + DRAIN_WAIT_NS > $realtime)
      watchdog_extra_ns += drain_from + DRAIN_WAIT_NS - $realtime;
    if (drain_from + 256.0 * TICK_NS > $realtime)
      #(drain_from + 256.0 * TICK_NS - $realtime);
    while (!drain_requested && $realtime < drain_from + DRAIN_WAIT_NS)
      @(posedge core_clk);
  endtask

  // Waits until every channel has drained: DRAIN_WAIT_NS after the later of its last request and
  // the last core reset, and four ticks after its last return. The watchdog is moved on by the
  // time waited.
  task automatic wait_drained();
    real drained_ns = core_release_ns;
    real ends_ns [4];
    ends_ns = '{g_flash[0].u_flash.last_end_ns, g_flash[1].u_flash.last_end_ns,
                g_flash[2].u_flash.last_end_ns, g_flash[3].u_flash.last_end_ns};
    foreach (last_request_ns[channel])
      if (last_request_ns[channel] > drained_ns)
        drained_ns = last_request_ns[channel];
    drained_ns += DRAIN_WAIT_NS;
    foreach (ends_ns[channel])
      if (ends_ns[channel] + 4.0 * TICK_NS > drained_ns)
        drained_ns = ends_ns[channel] + 4.0 * TICK_NS;
    if (drained_ns > $realtime) begin
      watchdog_extra_ns += drained_ns - $realtime;
      #(drained_ns - $realtime);
    end
  endtask

  task automatic wait_done(real limit_us, real poll_ns = 2000.0);
    logic [31:0] status;
    real deadline = $realtime + 1000.0 * limit_us;
    forever begin
      reg_read(STATUS, status);
      if (status[1])
        break;
      if (!status[0])
        fail($sformatf("STATUS %h during a restore", status));
      if ($realtime > deadline) begin
        fail($sformatf("restore not done within %0.0f us", limit_us));
        report_progress();
        break;
      end
      #(poll_ns);
    end
  endtask

  // Where a restore stands, printed when it does not finish.
  task automatic report_progress();
    for (int channel = 0; channel < 4; channel++)
      $display("ch%0d: %0d requests taken, %0d returns sent, %0d waiting in flash", channel,
               requests_taken[channel], returns_sent[channel], returns_waiting[channel]);
    for (int slot = first_slot; slot <= last_slot; slot++)
      for (int chunk = 0; chunk < 128; chunk++) begin
        int id = chunk_id(slot, chunk);
        if (!chunk_writes.exists(id) && chunk_outcome(id).good)
          $display("slot %0d chunk %0d not in DRAM after %0d requests", slot, chunk,
                   requests.exists(id) ? requests[id] : 0);
      end
  endtask

  task automatic wait_chunks(int slot, int count, real limit_us);
    real deadline = $realtime + 1000.0 * limit_us;
    forever begin
      int written = 0;
      for (int chunk = 0; chunk < 128; chunk++)
        if (chunk_writes.exists(chunk_id(slot, chunk)))
          written++;
      if (written >= count)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("slot %0d has %0d chunks in DRAM, expected %0d", slot, written, count));
        report_progress();
        break;
      end
      #500.0;
    end
  endtask

  // Checks every register, the DRAM content and the directory after DONE.
  task automatic check_restore(string label, bit overflows_zero = 1);
    expected_t expected = expect_restore();
    logic [31:0] data;
    logic [63:0] entry;
    int segments [$];
    bit errored = axi_error_bursts > 0;
    $display("[%0t] checking %s: %0d good, %0d torn images", $time, label, expected.good, expected.torn);
    expect_reg(STATUS, {29'h0, errored, 2'b10}, {label, " STATUS"});
    expect_reg(IRQ_STATUS, {30'h0, errored, 1'b1}, {label, " IRQ_STATUS"});
    if (irq !== |({30'h0, errored, 1'b1} & irq_enable_value))
      fail($sformatf("%s irq %b with IRQ_ENABLE %h", label, irq, irq_enable_value));
    expect_reg(IMAGES_GOOD, 32'(expected.good), {label, " IMAGES_GOOD"});
    expect_reg(IMAGES_TORN, 32'(expected.torn), {label, " IMAGES_TORN"});
    expect_range(IMAGES_WRITTEN, expected.written_min, expected.written_max, {label, " IMAGES_WRITTEN"});
    expect_range(IMAGES_DUPLICATE, expected.duplicate_min, expected.duplicate_max, {label, " IMAGES_DUPLICATE"});
    expect_range(IMAGES_STALE, expected.stale_min, expected.stale_max, {label, " IMAGES_STALE"});
    expect_reg(AXI_ERRORS, 32'(axi_error_bursts), {label, " AXI_ERRORS"});
    if (errored)
      expect_reg(AXI_ERROR_ADDR, first_error_addr, {label, " AXI_ERROR_ADDR"});
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] base = 16'(16 * channel);
      string name = $sformatf("%s CH%0d", label, channel);
      expect_reg(CHANNEL_RETRIES + base, 32'(expected.retries[channel]), {name, "_RETRIES"});
      expect_reg(CHANNEL_BAD + base, 32'(expected.bad[channel]), {name, "_BAD"});
      expect_reg(CHANNEL_STRAYS + base, 32'(expected.strays[channel]), {name, "_STRAYS"});
      reg_read(CHANNEL_OVERFLOWS + base, data);
      if (overflows_zero && data !== 0)
        fail($sformatf("%s_OVERFLOWS reads %0d, expected 0", name, data));
      else if (data !== 0)
        $display("[%0t] %s_OVERFLOWS %0d", $time, name, data);
    end

    // DRAM
    for (int slot = first_slot; slot <= last_slot; slot++)
      for (int chunk = 0; chunk < 128; chunk++) begin
        int id = chunk_id(slot, chunk);
        if (chunk_outcome(id).good && !chunk_writes.exists(id))
          fail($sformatf("%s: chunk %0d of slot %0d never written", label, chunk, slot));
      end
    for (int burst = 0; burst < 16; burst++)
      if (dir_writes[burst] != 1)
        fail($sformatf("%s: directory burst %0d written %0d times", label, burst, dir_writes[burst]));
    for (int segment = 0; segment < 1024; segment++)
      if (!entry_matches(segment, dir_copy[segment]))
        fail($sformatf("%s: DRAM copy of entry %0d is %h, expected generation %0d", label, segment,
                       dir_copy[segment], expected_generation[segment]));

    // DIRECTORY WINDOW
    for (int slot = first_slot; slot <= last_slot; slot++)
      segments.push_back(slot_segment[slot]);
    for (int index = 0; index < 4; index++)
      segments.push_back($urandom_range(1023));
    segments.push_back(0);
    segments.push_back(1023);
    foreach (segments[index]) begin
      read_entry(segments[index], entry);
      if (!entry_matches(segments[index], entry))
        fail($sformatf("%s: window entry %0d is %h, expected generation %0d", label, segments[index], entry,
                       expected_generation[segments[index]]));
    end
  endtask

  // CHUNK BURSTS BY CHANNEL
  // A wlast pairs with the oldest address, as in the DRAM model.
  logic [31:0] burst_addresses [$];
  real burst_last_ns [$];
  real channel_accept_ns [4][$];
  int channel_accept_id [4][$];

  always @(posedge core_clk) begin
    logic [31:0] offset;
    if (!core_rst_n) begin
      burst_addresses.delete();
      burst_last_ns.delete();
    end else begin
      if (m_axi_awvalid && m_axi_awready)
        burst_addresses.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
        burst_last_ns.push_back($realtime);
      while (burst_addresses.size() > 0 && burst_last_ns.size() > 0) begin
        offset = burst_addresses[0] - frame_base;
        if (burst_addresses[0] - dir_base >= 32'd8192 && int'(offset[31:16]) >= first_slot
            && int'(offset[31:16]) <= last_slot) begin
          channel_accept_ns[offset[10:9]].push_back(burst_last_ns[0]);
          channel_accept_id[offset[10:9]].push_back(chunk_id(int'(offset[31:16]), int'(offset[15:9])));
        end
        void'(burst_addresses.pop_front());
        void'(burst_last_ns.pop_front());
      end
    end
  end

  // LINK WAITS
  // A link waits for space when its channel holds new first reads (staging full, the elastic
  // buffer over one chunk, every reorder entry in use), when a chunk is dropped for overflow, and
  // when the DRAM takes write data on fewer than the 72 of every 100 cycles that the rate assumes.
  // While the links are watched, each request gap of two cycles or more before a channel's last
  // first read, each ch_rclk cycle without a beat and each cycle with wready low is recorded, to be
  // judged over the rate window.
  bit watching_links = 0;
  int last_first_read [4];         // first reads of each channel once its walk is requested
  real request_gap_ns [4][$];
  real link_idle_ns [4][$];
  real wready_low_ns [$];

  for (genvar channel = 0; channel < 4; channel++) begin : g_link_watch
    int low_cycles = 0;

    always @(posedge core_clk) begin
      low_cycles = req_valid[channel] ? 0 : low_cycles + 1;
      if (watching_links && low_cycles >= 2 && first_requests[channel] < last_first_read[channel])
        request_gap_ns[channel].push_back($realtime);
    end

    always @(posedge ch_rclk[channel])
      if (watching_links && !phy_valid[channel])
        link_idle_ns[channel].push_back($realtime);
  end

  always @(posedge core_clk)
    if (watching_links && !m_axi_wready)
      wready_low_ns.push_back($realtime);

  // REQUESTS AFTER THE END OF AN ENTRY
  // While watched, no request may be first offered after its chunk was written in the restore
  // in progress. A chunk counts as written at its address handshake, which follows its verdict.
  bit watching_offers = 0;
  real written_ns [int];

  always @(posedge core_clk) begin
    logic [31:0] offset;
    offset = m_axi_awaddr - frame_base;
    if (core_rst_n && m_axi_awvalid && m_axi_awready && m_axi_awaddr - dir_base >= 32'd8192
        && int'(offset[31:16]) >= first_slot && int'(offset[31:16]) <= last_slot)
      written_ns[chunk_id(int'(offset[31:16]), int'(offset[15:9]))] = $realtime;
  end

  // Edges at which a request waits on the port with chN_req_ready low, while the ports are watched
  bit watching_ports = 0;
  real blocked_ns [4][$];

  for (genvar channel = 0; channel < 4; channel++) begin : g_offer_watch
    bit waiting = 0;

    always @(posedge core_clk) begin
      int number;
      int id;
      if (watching_offers && req_valid[channel] && !waiting) begin
        number = int'((req_addr[channel] - vault_base) >> 9);
        id = chunk_id(number / 32, 4 * (number % 32) + channel);
        if (written_ns.exists(id))
          fail($sformatf("ch%0d: slot %0d chunk %0d offered %0.0f ns after it was written", channel, id / 128,
                         id % 128, $realtime - written_ns[id]));
      end
      waiting = core_rst_n && req_valid[channel] && !req_ready[channel];
      if (watching_ports && waiting)
        blocked_ns[channel].push_back($realtime);
    end
  end

  // RESTORE RATE
  // Each channel counts its own chunks accepted from from_ns to to_ns, so that it spans whole
  // chunk periods whatever its phase, and the channels add up. A burst can wait a few
  // nanoseconds for wready and for the other channels, which moves a first-to-last rate by up to
  // 0.1 MB/s, so the steady-state rate is the least-squares slope instead. A window with a failed
  // chunk is taken first to last, because a fit would spread the missing chunk over the slope.
  function automatic real window_rate(real from_ns, real to_ns, bit fitted);
    real rate = 0.0;
    for (int channel = 0; channel < 4; channel++) begin
      real times [$];
      real mean_index;
      real mean_ns = 0.0;
      real spread = 0.0;
      real covariance = 0.0;
      foreach (channel_accept_ns[channel][index])
        if (channel_accept_ns[channel][index] >= from_ns && channel_accept_ns[channel][index] <= to_ns)
          times.push_back(channel_accept_ns[channel][index]);
      if (times.size() < 2)
        return 0.0;
      if (!fitted) begin
        rate += 512.0 * 1000.0 * real'(times.size() - 1) / (times[times.size() - 1] - times[0]);
        continue;
      end
      mean_index = real'(times.size() - 1) / 2.0;
      foreach (times[index])
        mean_ns += times[index] / real'(times.size());
      foreach (times[index]) begin
        spread += (real'(index) - mean_index) * (real'(index) - mean_index);
        covariance += (real'(index) - mean_index) * (times[index] - mean_ns);
      end
      rate += 512.0 * 1000.0 * spread / covariance;
    end
    return rate;
  endfunction

  // Waits recorded in the window, and the staging backlog from the beats and the DRAM accept
  // times. Staging holds four chunks, one of them the chunk being received, so with no more than
  // two of a channel's chunks past their last beat and short of DRAM it never fills.
  task automatic check_link_waits(real from_ns, real to_ns);
    int low = 0;
    int most = 0;
    real cycles = (to_ns - from_ns) / core_period;

    // The clock runs a few ps a cycle off core_period, so two cycles are allowed.
    foreach (wready_low_ns[index])
      low += wready_low_ns[index] >= from_ns && wready_low_ns[index] <= to_ns ? 1 : 0;
    if (real'(low) > real'(100 - wready_percent) / 100.0 * cycles + 2.0)
      fail($sformatf("wready low on %0d of %0.0f cycles in the steady-state window", low, cycles));
    for (int channel = 0; channel < 4; channel++) begin
      real accept_ns [int];
      int backlog = 0;
      real backlog_ns = 0.0;
      foreach (request_gap_ns[channel][index])
        if (request_gap_ns[channel][index] >= from_ns && request_gap_ns[channel][index] <= to_ns) begin
          fail($sformatf("ch%0d held its first reads at %0.1f ns in the steady-state window", channel,
                         request_gap_ns[channel][index]));
          break;
        end
      foreach (link_idle_ns[channel][index])
        if (link_idle_ns[channel][index] >= from_ns && link_idle_ns[channel][index] <= to_ns) begin
          fail($sformatf("ch%0d link idle at %0.1f ns in the steady-state window", channel,
                         link_idle_ns[channel][index]));
          break;
        end
      foreach (channel_accept_id[channel][index])
        accept_ns[channel_accept_id[channel][index]] = channel_accept_ns[channel][index];
      foreach (last_beat_ns[id])
        if (id % 4 == channel && last_beat_ns[id] >= from_ns && last_beat_ns[id] <= to_ns) begin
          int waiting = 0;
          foreach (last_beat_ns[other])
            if (other % 4 == channel && last_beat_ns[other] <= last_beat_ns[id]
                && (!accept_ns.exists(other) || accept_ns[other] > last_beat_ns[id]))
              waiting++;
          if (waiting > backlog) begin
            backlog = waiting;
            backlog_ns = last_beat_ns[id];
          end
        end
      if (backlog > 2)
        fail($sformatf("ch%0d: %0d chunks past their last beat and not in DRAM at %0.1f ns, so staging filled",
                       channel, backlog, backlog_ns));
      most = backlog > most ? backlog : most;
    end
    $display("steady-state window: wready low on %0d of %0.0f cycles, up to %0d chunks of a channel short of DRAM",
             low, cycles, most);
  endtask

  // Figures of the workload: the steady-state window must hold no re-read.
  task automatic report_throughput(real from_ns, real to_ns, real retry_to_ns, real floor_mbps);
    int chunks = 0;
    string shown;
    for (int channel = 0; channel < 4; channel++)
      foreach (channel_accept_ns[channel][index])
        if (channel_accept_ns[channel][index] >= from_ns && channel_accept_ns[channel][index] <= to_ns) begin
          int id = channel_accept_id[channel][index];
          chunks++;
          if (requests[id] != 1)
            fail($sformatf("slot %0d chunk %0d requested %0d times in the steady-state window", id / 128, id % 128,
                           requests[id]));
        end
    if (chunks < 80) begin
      fail($sformatf("only %0d chunks in the steady-state window", chunks));
      return;
    end
    shown = $sformatf("%0.1f", window_rate(from_ns, to_ns, 1));
    $display("steady-state window: %0.1f to %0.1f us, %0d chunks", from_ns / 1000.0, to_ns / 1000.0, chunks);
    check_link_waits(from_ns, to_ns);
    $display("FIGURE restore_mbps %s", shown);
    // Compared as printed, because the fit still carries a few hundredths of a MB/s.
    if (shown.atoreal() < floor_mbps)
      fail($sformatf("restore rate %s MB/s below %0.1f MB/s", shown, floor_mbps));
    $display("retry window: %0.1f to %0.1f us", from_ns / 1000.0, retry_to_ns / 1000.0);
    $display("FIGURE restore_with_retry_mbps %0.1f", window_rate(from_ns, retry_to_ns, 0));
  endtask

  // TESTS
  task automatic power_on(real core_ns, real cfg_ns, real channel_ns);
    core_rst_n = 1;
    cfg_rst_n = 1;
    for (int channel = 0; channel < 4; channel++)
      ch_rst_n[channel] = 1;
    #0.5;

    // Checks start 30 ns into the reset, because from a random state a register behind a
    // synchronized reset that was already low is only cleared at its first clock edge.
    fork
      reset_all(core_ns, cfg_ns, channel_ns);
      #30.0 armed = 1;
    join
    #200.0;
    wait_drained();
  endtask

  // Every core register that a core reset clears, the directory window aside.
  task automatic expect_core_cleared(string label);
    expect_reg(STATUS, 0, {"STATUS ", label});
    expect_reg(IMAGES_GOOD, 0, {"IMAGES_GOOD ", label});
    expect_reg(IMAGES_TORN, 0, {"IMAGES_TORN ", label});
    expect_reg(IMAGES_WRITTEN, 0, {"IMAGES_WRITTEN ", label});
    expect_reg(IMAGES_DUPLICATE, 0, {"IMAGES_DUPLICATE ", label});
    expect_reg(IMAGES_STALE, 0, {"IMAGES_STALE ", label});
    expect_reg(AXI_ERRORS, 0, {"AXI_ERRORS ", label});
    expect_reg(AXI_ERROR_ADDR, 0, {"AXI_ERROR_ADDR ", label});
    expect_reg(AXI_ERROR_SLOT, 0, {"AXI_ERROR_SLOT ", label});
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] base = 16'(16 * channel);
      string name = $sformatf("CH%0d", channel);
      expect_reg(CHANNEL_RETRIES + base, 0, {name, "_RETRIES ", label});
      expect_reg(CHANNEL_BAD + base, 0, {name, "_BAD ", label});
      expect_reg(CHANNEL_STRAYS + base, 0, {name, "_STRAYS ", label});
      expect_reg(CHANNEL_OVERFLOWS + base, 0, {name, "_OVERFLOWS ", label});
    end
  endtask

  // Reset values, field widths, strobes, unused addresses and a write beside a read.
  task automatic test_registers();
    logic [31:0] data;
    bit write_first;
    $display("[%0t] registers", $time);
    expect_reg(VAULT_BASE, 0, "VAULT_BASE after reset");
    expect_reg(FRAME_BASE, 0, "FRAME_BASE after reset");
    expect_reg(DIR_BASE, 0, "DIR_BASE after reset");
    expect_reg(FIRST_SLOT, 0, "FIRST_SLOT after reset");
    expect_reg(LAST_SLOT, 0, "LAST_SLOT after reset");
    expect_reg(GEN_LIMIT, 0, "GEN_LIMIT after reset");
    expect_reg(TIMEOUT, 0, "TIMEOUT after reset");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after reset");
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
    expect_reg(STATUS, 0, "STATUS after reset");
    expect_reg(IMAGES_GOOD, 0, "IMAGES_GOOD after reset");
    expect_reg(AXI_ERRORS, 0, "AXI_ERRORS after reset");
    expect_core_cleared("after reset");

    // FIELD WIDTHS
    reg_write(VAULT_BASE, 32'hFFFF_FFFF);
    reg_write(FRAME_BASE, 32'hFFFF_FFFF);
    reg_write(DIR_BASE, 32'hFFFF_FFFF);
    reg_write(FIRST_SLOT, 32'hFFFF_FFFF);
    reg_write(LAST_SLOT, 32'hFFFF_FFFF);
    reg_write(GEN_LIMIT, 32'hFFFF_FFFF);
    reg_write(TIMEOUT, 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(VAULT_BASE, 32'hFFFF_FE00, "VAULT_BASE width");
    expect_reg(FRAME_BASE, 32'hFFFF_FE00, "FRAME_BASE width");
    expect_reg(DIR_BASE, 32'hFFFF_FE00, "DIR_BASE width");
    expect_reg(FIRST_SLOT, 32'h0000_0FFF, "FIRST_SLOT width");
    expect_reg(LAST_SLOT, 32'h0000_0FFF, "LAST_SLOT width");
    expect_reg(GEN_LIMIT, 32'h00FF_FFFF, "GEN_LIMIT width");
    expect_reg(TIMEOUT, 32'h0000_00FF, "TIMEOUT width");
    expect_reg(IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE width");
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    // STROBES AND LOW ADDRESS BITS
    begin
      logic [1:0] resp;
      u_host.write(VAULT_BASE, 32'h1234_5600, resp, 4'h1);
      expect_reg(VAULT_BASE, 32'h1234_5600, "VAULT_BASE after a write with strobes 4'h1");
      u_host.write(LAST_SLOT + 16'h2, 32'h0000_0ABC, resp, 4'h0);
    end
    expect_reg(LAST_SLOT, 32'h0000_0ABC, "LAST_SLOT written at address bits 1:0 = 2");
    expect_reg(VAULT_BASE + 16'h3, 32'h1234_5600, "VAULT_BASE read at address bits 1:0 = 3");

    // UNUSED AND READ-ONLY
    expect_reg(16'h0030, 0, "unused 0x0030");
    expect_reg(16'h00C0, 0, "unused 0x00C0");
    expect_reg(16'h1FFC, 0, "unused 0x1FFC");
    reg_write(16'h0034, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(IMAGES_GOOD, 32'hFFFF_FFFF);
    reg_write(CHANNEL_STRAYS + 16'h10, 32'hFFFF_FFFF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 0, "STATUS after a write");
    expect_reg(IMAGES_GOOD, 0, "IMAGES_GOOD after a write");
    expect_reg(CHANNEL_STRAYS + 16'h10, 0, "CH1_STRAYS after a write");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after writing ones");
    expect_reg(16'h0034, 0, "unused 0x0034 after a write");

    // WRITE AND READ IN ONE CYCLE
    u_host.write_and_read(IRQ_ENABLE, 32'h1, IRQ_ENABLE, data, write_first);
    if (!write_first || data !== 32'h1)
      fail($sformatf("write and read in one cycle: write first %b, read %h", write_first, data));
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // Holds released together, with the window read of that entry until every merge is in.
  // Each low word read must be the result of some prefix of the merges, and never go back.
  task automatic release_and_watch(int group, int segment, int slots [$], real watch_ns);
    logic [31:0] data;
    int newest = -1;
    real release_ns;
    hold_open[group] = 1;
    release_ns = $realtime;
    while ($realtime < release_ns + watch_ns) begin
      bit known = 0;
      reg_read(DIR_WINDOW + 16'(8 * segment), data);
      if (data == 0 && newest < 0)
        known = 1;
      foreach (slots[index])
        if (data == {8'(slots[index]), 24'(slot_generation[slots[index]])}) begin
          known = 1;
          if (int'(data[23:0]) < newest)
            fail($sformatf("window entry %0d went back from generation %0d to %0d", segment, newest, data[23:0]));
          newest = int'(data[23:0]);
        end
      if (!known)
        fail($sformatf("window entry %0d low word %h is no merge result", segment, data));
      reg_read(DIR_WINDOW + 16'(8 * segment + 4), data);
      known = data == 0;
      foreach (slots[index])
        known |= data == {1'b1, 27'h0, 4'(slots[index] >> 8)};
      if (!known)
        fail($sformatf("window entry %0d high word %h is no merge result", segment, data));
    end
  endtask

  // Once a write stall has filled staging, new first requests are held until the stall ends;
  // re-issues may still go (Interface specification, Chunk requests and returns). Called within
  // settle_ns of the stall's start, it watches until the stall's end, as the DRAM model holds
  // both: a first request is a miss if it is offered once four full returns of its channel
  // have begun and ended within the stall (hold_from_ns in vre_ref_pkg), or taken from settle_ns
  // after the stall's start on. Each channel must see the four returns.
  localparam real HOLD_SETTLE_NS = 40_000.0;

  task automatic check_request_hold(real settle_ns);
    real watch_from_ns = $realtime;
    if (stall_from_ns < 0.0 || watch_from_ns > stall_from_ns + settle_ns
        || stall_from_ns + settle_ns >= stall_to_ns) begin
      fail($sformatf("request hold: watch from %0.1f ns for a stall of %0.1f to %0.1f ns, settle %0.1f ns",
                     watch_from_ns, stall_from_ns, stall_to_ns, settle_ns));
      return;
    end
    hold_settled_ns = stall_from_ns + settle_ns;
    foreach (hold_fills[channel]) begin
      hold_fills[channel] = 0;
      hold_from_ns[channel] = 1.0e12;
      hold_misses[channel] = 0;
    end
    hold_watch = 1;
    #(stall_to_ns - $realtime);
    hold_watch = 0;
    hold_settled_ns = 1.0e12;
    for (int channel = 0; channel < 4; channel++)
      if (hold_fills[channel] < 4)
        fail($sformatf("ch%0d: %0d full returns in the write stall from %0.1f ns, too few to fill staging",
                       channel, hold_fills[channel], stall_from_ns));
      else if (hold_misses[channel] != 0)
        fail($sformatf("ch%0d: %0d first requests while staging was full in a write stall, the first offered at %0.1f ns (staging full by %0.1f ns)",
                       channel, hold_misses[channel], hold_miss_ns[channel], hold_from_ns[channel] - HOLD_MARGIN_NS));
  endtask

  // Sustained four-channel restore: random write back-pressure, CRC retries, a 180 us write
  // stall, and the two images of one segment merged back to back at the end.
  task automatic test_workload();
    int first = 12'h0FF;
    int stall_at = 160;
    int retries = 0;
    real clean_to_ns = 0.0;
    logic [31:0] data;
    // The DRAM takes write data on exactly 72 of every 100 cycles, the rate that
    // the requirements give it, so the window measures the design and not the
    // spread of a random model.
    wready_percent = 72;
    wready_even = 1;
    awready_percent = 90;
    flash_queue_limit = 16;
    gen_limit = 24'hFFFFFF;
    for (int slot = first; slot <= first + 1; slot++) begin
      slot_segment[slot] = 12;
      slot_generation[slot] = 24'hFFFFFF;
    end
    // CRC failures on channels 1 and 2 after the steady-state window
    plan(first + 1, 13, FAULT_CRC);
    plan(first + 1, 18, FAULT_CRC);
    hold(first, 124, 0);
    hold(first + 1, 125, 0);
    irq_enable_value = 3;
    reg_write(IRQ_ENABLE, 32'h3);
    configure(32'h2000_0000, 32'h8000_0000, 32'h7000_0000, first, first + 1, 24'hFFFFFF, 0);
    foreach (last_first_read[channel])
      last_first_read[channel] = first_requests[channel] + 64;
    watching_links = 1;
    start_restore();

    // START and parameters for the next restore, written while busy
    #20_000.0;
    reg_write(CTRL, 32'h1);
    reg_write(VAULT_BASE, 32'h3000_0000);
    reg_write(FRAME_BASE, 32'h9000_0000);
    reg_write(LAST_SLOT, 32'h3);
    expect_reg(FRAME_BASE, 32'h9000_0000, "FRAME_BASE written during a restore");

    // Write stall once both failures are in. The steady-state window closes at the last poll
    // of the retry counters that still reads 0, ahead of the first failure's verdict, so no
    // chunk accepted in it follows a failed chunk on its channel.
    while (chunk_accept_ns.size() < stall_at) begin
      if (retries == 0) begin
        real poll_ns = $realtime;
        for (int channel = 0; channel < 4; channel++) begin
          reg_read(CHANNEL_RETRIES + 16'(16 * channel), data);
          retries += int'(data);
        end
        if (retries == 0)
          clean_to_ns = poll_ns;
      end
      #500.0;
    end
    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 180_000.0;
    watching_links = 0;
    retries = 0;
    for (int channel = 0; channel < 4; channel++) begin
      reg_read(CHANNEL_RETRIES + 16'(16 * channel), data);
      retries += int'(data);
      reg_read(CHANNEL_OVERFLOWS + 16'(16 * channel), data);
      if (data !== 0)
        fail($sformatf("CH%0d_OVERFLOWS reads %0d before the write stall", channel, data));
    end
    if (retries != 2)
      fail($sformatf("%0d retries before the write stall, expected 2", retries));
    report_throughput(chunk_accept_ns[16], clean_to_ns, chunk_accept_ns[stall_at - 2], 800.0);
    $display("FIGURE power_from_ns %0.0f", chunk_accept_ns[32]);
    $display("FIGURE power_to_ns %0.0f", chunk_accept_ns[stall_at - 2]);
    check_request_hold(HOLD_SETTLE_NS);

    wait_chunks(first, 127, 80.0);
    wait_chunks(first + 1, 127, 80.0);
    #1000.0;
    release_and_watch(0, 12, '{first, first + 1}, 6000.0);
    wait_done(40.0, 2000.0);
    check_restore("workload", 0);
  endtask

  // Failed, stray, late and duplicate returns on channels 0, 2 and 3, and resets of channel 1.
  task automatic test_errors();
    int first = 12'h0FE;
    logic [31:0] data;
    flash_queue_limit = 2;
    flash_latency_max_ns = 2000.0;
    gen_limit = 24'h000800;

    // Image A: every transient fault, and a generation at GEN_LIMIT
    slot_segment[first] = 1023;
    slot_generation[first] = 2048;
    plan(first, 2, FAULT_CRC);
    plan(first, 3, FAULT_SHORT);
    plan(first, 4, FAULT_LONG);
    plan(first, 6, FAULT_STAMP);
    plan(first, 7, FAULT_INDEX);
    plan(first, 8, FAULT_GEN_ZERO);
    plan(first, 10, FAULT_GEN_HIGH);
    plan(first, 11, FAULT_FRAGMENT);
    plan(first, 12, FAULT_DROP);
    plan(first, 14, FAULT_LATE_BAD);
    plan(first, 15, FAULT_DUP_BACK);
    plan(first, 16, FAULT_DUP_LATE);
    plan(first, 18, FAULT_JUNK);
    plan(first, 19, FAULT_GAPS);
    plan(first, 20, FAULT_INDEX, FAULT_DUP_BACK);
    plan(first, 22, FAULT_LONG, FAULT_GAPS);
    plan(first, 127, FAULT_CRC);

    // Image B: two chunks given up as bad
    slot_segment[first + 1] = 5;
    slot_generation[first + 1] = 7;
    plan(first + 1, 3, FAULT_CRC, FAULT_CRC);
    plan(first + 1, 80, FAULT_DROP, FAULT_SHORT);

    configure(32'h2340_0000, 32'hFEFF_0000, 32'h4000_0000, first, first + 1, 24'h000800, 3);
    start_restore();

    // Longer than two timeouts
    #15_000.0;
    channel_reset(1, 50_000.0);

    // Minimum length
    #5_000.0;
    channel_reset(1, 40.0);

    // Over the last beats of a chunk and the start of the next
    for (int offset = 0; offset < 8; offset++) begin
      #2_000.0;
      wait_beat(1, 251 + offset);
      #(0.3 + 1.1 * offset);
      channel_reset(1, 40.0);
    end

    // An access in the first cycle after the reset
    reset_before_cfg_edge("channel", 40.0);
    reg_read(CHANNEL_RETRIES + 16'h10, data);
    if (data !== 0)
      fail($sformatf("CH1_RETRIES %0d right after a channel reset", data));

    wait_done(200.0, 5000.0);
    check_restore("errors");
  endtask

  // Waits until a given beat on a channel is next to be captured.
  // Beats are counted from a phy_start on, across the chunks that follow it.
  task automatic wait_beat(int channel, int target);
    int count = -1;
    real deadline = $realtime + 40_000.0;
    forever begin
      @(negedge ch_rclk[channel]);
      if ($realtime > deadline) begin
        fail($sformatf("no chunk on ch%0d for 40 us: %0d requests taken, %0d returns sent, %0d waiting", channel,
                       requests_taken[channel], returns_sent[channel], returns_waiting[channel]));
        break;
      end
      if (phy_valid[channel] && (phy_start[channel] || count >= 0))
        count++;
      if (count == target)
        break;
    end
  endtask

  // CFG RESET OVER AN ACCESS
  // Offsets in ns of a minimum-length cfg reset from the handshake edge of an access. They step
  // by a quarter core period over two cfg_clk periods from one core period before that edge,
  // midway between edges, then lie 20 ps either side of each edge up to the next cfg_clk edge,
  // then step by half a core period up to late_ns.
  typedef real offsets_t [$];

  function automatic offsets_t cfg_reset_offsets(real late_ns);
    offsets_t offsets;
    for (int step = -4; step < 12; step++)
      offsets.push_back(core_period * (real'(step) + 0.5) / 4.0);
    for (int edge_index = 0; edge_index <= 2; edge_index++) begin
      offsets.push_back(core_period * real'(edge_index) - 0.02);
      offsets.push_back(core_period * real'(edge_index) + 0.02);
    end
    for (int step = 6; core_period * (real'(step) + 0.5) / 2.0 < late_ns; step++)
      offsets.push_back(core_period * (real'(step) + 0.5) / 2.0);
    offsets.sort();
    return offsets;
  endfunction

  // The ready of the next access rises one cfg_clk edge ahead of its handshake.
  task automatic cfg_reset_at(real offset_ns);
    @(posedge s_axil_awready or posedge s_axil_arready);
    #(2.0 * core_period + offset_ns - 0.25);
    cfg_reset(43.0);
  endtask

  // Every cfg-side register that a cfg reset clears
  task automatic write_cfg_registers();
    reg_write(VAULT_BASE, 32'h1357_9A00);
    reg_write(FRAME_BASE, 32'h2468_AC00);
    reg_write(DIR_BASE, 32'h3579_BE00);
    reg_write(FIRST_SLOT, 32'h0000_0123);
    reg_write(LAST_SLOT, 32'h0000_0456);
    reg_write(GEN_LIMIT, 32'h00AB_CDEF);
    reg_write(TIMEOUT, 32'h0000_005A);
    reg_write(IRQ_ENABLE, 32'h3);
    irq_enable_value = 3;
  endtask

  task automatic expect_cfg_cleared(string label);
    expect_reg(VAULT_BASE, 0, {label, ", VAULT_BASE"});
    expect_reg(FRAME_BASE, 0, {label, ", FRAME_BASE"});
    expect_reg(DIR_BASE, 0, {label, ", DIR_BASE"});
    expect_reg(FIRST_SLOT, 0, {label, ", FIRST_SLOT"});
    expect_reg(LAST_SLOT, 0, {label, ", LAST_SLOT"});
    expect_reg(GEN_LIMIT, 0, {label, ", GEN_LIMIT"});
    expect_reg(TIMEOUT, 0, {label, ", TIMEOUT"});
    expect_reg(IRQ_ENABLE, 0, {label, ", IRQ_ENABLE"});
    expect_reg(IRQ_STATUS, 0, {label, ", IRQ_STATUS"});
  endtask

  // A read offered in the cycle after cfg_rst_n rises. No response may come before its ready,
  // which must rise at the first edge that the slave allows.
  task automatic first_read_after_cfg_reset(logic [15:0] addr, output logic [31:0] data,
                                            input string label);
    logic [1:0] resp;
    int edges = 0;
    bit ready = 0;
    fork
      u_host.read(addr, data, resp);
      while (!ready && edges < 20) begin
        @(posedge cfg_clk);
        edges++;
        @(negedge cfg_clk);
        ready = s_axil_arready;
        if (!ready && (s_axil_rvalid || s_axil_bvalid))
          fail($sformatf("%s: response after the cfg reset to an access that it caught", label));
      end
    join
    if (resp !== OKAY || edges != cfg_reset_ready_edge)
      fail($sformatf("%s: first read after the cfg reset answered %b with ready at edge %0d, expected edge %0d",
                     label, resp, edges, cfg_reset_ready_edge));
  endtask

  // A minimum-length cfg reset falls at each offset over a STATUS read (kind 0), a window read of
  // the low word of an entry (kind 1) or a VAULT_BASE write (kind 2), with every cfg-side register
  // written before. An access that the reset meets before its response gets none. The first read
  // after the reset is of the same kind, and for the window it takes the high word, so that an
  // acknowledge left over from the caught read would show as wrong data.
  task automatic sweep_cfg_reset_access(int kind, int segment, real late_ns, string label);
    offsets_t offsets = cfg_reset_offsets(late_ns);
    logic [31:0] status, low, high;
    reg_read(STATUS, status);
    reg_read(DIR_WINDOW + 16'(8 * segment), low);
    reg_read(DIR_WINDOW + 16'(8 * segment + 4), high);
    foreach (offsets[index]) begin
      logic [31:0] data, expected;
      logic [1:0] resp;
      string name = $sformatf("%s, cfg reset %0.2f ns from the handshake", label, offsets[index]);
      write_cfg_registers();
      fork
        case (kind)
          0: u_host.read(STATUS, data, resp);
          1: u_host.read(DIR_WINDOW + 16'(8 * segment), data, resp);
          default: u_host.write(VAULT_BASE, 32'h5A5A_5A00, resp);
        endcase
        cfg_reset_at(offsets[index]);
      join
      expected = kind == 0 ? status : low;
      if (!u_host.aborted && (resp !== OKAY || (kind != 2 && data !== expected)))
        fail($sformatf("%s: answered %b with %h ahead of the reset", name, resp, data));
      case (kind)
        0: first_read_after_cfg_reset(STATUS, data, name);
        1: first_read_after_cfg_reset(DIR_WINDOW + 16'(8 * segment + 4), data, name);
        default: first_read_after_cfg_reset(VAULT_BASE, data, name);
      endcase
      expected = kind == 0 ? status : kind == 1 ? high : 32'h0;
      if (data !== expected)
        fail($sformatf("%s: first read after the reset returned %h, expected %h", name, data, expected));
      expect_cfg_cleared(name);
    end
    $display("[%0t] %s: %0d cfg resets", $time, label, offsets.size());
  endtask

  // An empty walk begun by START: the directory cleared and copied once to DIR_BASE.
  task automatic check_empty_restore(string label, int segment);
    logic [63:0] entry;
    expect_reg(STATUS, 32'h2, {label, ", STATUS"});
    expect_reg(IRQ_STATUS, 32'h1, {label, ", IRQ_STATUS"});
    expect_reg(IMAGES_GOOD, 0, {label, ", IMAGES_GOOD"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with IRQ_ENABLE cleared", label));
    for (int burst = 0; burst < 16; burst++)
      if (dir_writes[burst] != 1)
        fail($sformatf("%s: directory burst %0d written %0d times", label, burst, dir_writes[burst]));
    foreach (dir_copy[index])
      if (dir_copy[index] !== 64'h0) begin
        fail($sformatf("%s: DRAM copy of entry %0d is %h after an empty walk", label, index, dir_copy[index]));
        break;
      end
    read_entry(segment, entry);
    if (entry !== 64'h0)
      fail($sformatf("%s: window entry %0d is %h after an empty walk", label, segment, entry));
  endtask

  // START CAUGHT BY A CFG RESET
  // START is launched at its write handshake, the core takes it one core_clk edge later together
  // with the parameters, and a cfg reset clears those only at the second or third cfg_clk edge
  // after it falls. So a reset that falls before the handshake edge loses START and leaves
  // STATUS, the counters and the directory as they were, and one that falls after it starts the
  // restore in full on the parameters written before it. The bench places every fall exactly,
  // 20 ps from an edge at the closest, so each offset has one outcome. Most cases start an empty
  // walk. Those just after the handshake and just before the capture walk a slot on which every
  // parameter shows: a lost chunk is read again only by the TIMEOUT written, and a chunk of
  // generation GEN_LIMIT + 1 passes on its re-read only under the GEN_LIMIT written. The first of
  // them is met by a second cfg reset in mid-restore.
  task automatic sweep_cfg_reset_start(int slot, int segment);
    offsets_t offsets = cfg_reset_offsets(0.0);
    logic [31:0] status, good, data;
    logic [1:0] resp;
    logic [63:0] previous, entry;
    bit met = 0;
    offsets.push_back(28.25);
    offsets.push_back(55.25);
    reg_read(STATUS, status);
    reg_read(IMAGES_GOOD, good);
    foreach (offsets[index]) begin
      real offset_ns = offsets[index];
      bit taken = offset_ns > 0.0;
      bit walk = (offset_ns > 0.0 && offset_ns < 0.1)
                 || (offset_ns > core_period - 0.1 && offset_ns < core_period);
      int bursts = bursts_accepted;
      string label = $sformatf("START caught %0.2f ns from its handshake", offset_ns);
      read_entry(segment, previous);
      clear_content();
      if (walk) begin
        configure(32'h2E00_0000, 32'h3E00_0000, 32'h4E00_0000, slot, slot, 24'h0007FF, 6);
        define_slots(slot, slot, 860);
        plan(slot, 0, FAULT_DROP);
        plan(slot, 5, FAULT_GEN_HIGH);
      end else
        configure(32'h0C00_0000, 32'h0D00_0000, 32'h0E00_0000, 1, 0, 24'hFFFFFF, 0);
      if (walk)
        wait_drained();
      reset_records();
      note_start();
      fork
        u_host.write(CTRL, 32'h1, resp);
        cfg_reset_at(offset_ns);
      join
      if (!u_host.aborted)
        fail($sformatf("%s answered %b", label, resp));
      first_read_after_cfg_reset(STATUS, data, label);
      expect_cfg_cleared(label);
      if (data !== (taken ? 32'h1 : status)) begin
        fail($sformatf("%s: STATUS %h after the reset, expected %h", label, data, taken ? 32'h1 : status));
        wait_done(200.0, 5000.0);
        continue;
      end

      if (!taken) begin
        #2000.0;
        expect_reg(STATUS, status, {label, ", STATUS 2 us later"});
        expect_reg(IMAGES_GOOD, good, {label, ", IMAGES_GOOD"});
        read_entry(segment, entry);
        if (entry !== previous)
          fail($sformatf("%s: window entry %0d went from %h to %h", label, segment, previous, entry));
        if (bursts_accepted != bursts || requests.size() != 0)
          fail($sformatf("%s: %0d AXI4 bursts and %0d chunks requested with no restore", label,
                         bursts_accepted - bursts, requests.size()));
        continue;
      end

      if (walk) begin
        if (!met) begin
          wait_chunks(slot, 40, 100.0);
          write_cfg_registers();
          fork
            u_host.read(STATUS, data, resp);
            cfg_reset_at(3.0);
          join
          first_read_after_cfg_reset(STATUS, data, {label, ", cfg reset in mid-restore"});
          if (data !== 32'h1)
            fail($sformatf("%s: STATUS %h after a cfg reset in mid-restore", label, data));
          expect_cfg_cleared({label, ", cfg reset in mid-restore"});
          met = 1;
        end
        wait_done(200.0, 5000.0);
        check_restore(label);
        segment = slot_segment[slot];
      end else begin
        wait_done(50.0, 1000.0);
        check_empty_restore(label, segment);
        if (requests.size() != 0)
          fail($sformatf("%s: %0d chunks requested by an empty walk", label, requests.size()));
      end
      status = 32'h2;
      good = walk;
    end
  endtask

  // FIRST CYCLE AFTER A CFG RESET
  // A parameter written in the first cycle after the reset must keep its value, and START in that
  // cycle must begin a restore, which a core reset ends during its clear.
  task automatic check_first_cycle_after_cfg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    reset_before_cfg_edge("cfg", 43.0);
    reg_write(GEN_LIMIT, 32'h0012_3456);
    expect_reg(GEN_LIMIT, 32'h0012_3456, "GEN_LIMIT written in the first cycle after a cfg reset");
    // The models expect the parameters that the reset leaves.
    clear_content();
    configure(32'h0, 32'h0, 32'h0, 0, 0, 0, 0);
    reset_before_cfg_edge("cfg", 43.0);
    u_host.write(CTRL, 32'h1, resp);
    reg_read(STATUS, data);
    if (resp !== OKAY || data !== 32'h1)
      fail($sformatf("START in the first cycle after a cfg reset: answered %b, STATUS %h", resp, data));
    core_reset(40.0);
    #200.0;
    expect_reg(STATUS, 0, "STATUS after a core reset in the clear");
  endtask

  // RESTORE END AGAINST A CFG RESET
  // The last write response of an empty walk is held, and a minimum-length cfg reset moves over
  // the end of the restore one cfg_clk cycle at a time. IRQ_STATUS.DONE must be set when the reset
  // ended 43 ns or more before that response, and clear when the reset fell after it, because DONE
  // then rises during the reset or the bit is cleared. In between it may go either way, once.
  task automatic sweep_cfg_reset_end();
    int changed_at = -1;
    hold_last_b_ns = 500.0;
    for (int step = 0; step < 8; step++) begin
      logic [31:0] data;
      real fall_ns;
      real deadline = $realtime + 50_000.0;
      string name = $sformatf("cfg reset at the end of a restore, step %0d", step);
      configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
      start_restore();
      while (dir_writes[15] == 0 && $realtime < deadline)
        @(negedge core_clk);
      fall_ns = $realtime + hold_last_b_ns - 79.0 + 2.0 * core_period * step;
      #(fall_ns - $realtime - 0.25);
      cfg_reset(43.0);
      wait_done(20.0, 500.0);
      reg_read(IRQ_STATUS, data);
      if ((fall_ns + 86.0 <= last_b_ns && data !== 32'h1) || (fall_ns >= last_b_ns && data !== 32'h0)
          || data[1] !== 1'b0)
        fail($sformatf("%s: IRQ_STATUS %h for a reset from %0.1f ns, last write response at %0.1f ns", name, data,
                       fall_ns, last_b_ns));
      if (data[0] === 1'b0 && changed_at < 0)
        changed_at = step;
      if (data[0] === 1'b1 && changed_at >= 0)
        fail($sformatf("%s: IRQ_STATUS.DONE set again after step %0d", name, changed_at));
    end
    hold_last_b_ns = 0.0;
    $display("[%0t] cfg reset at the end of a restore: DONE kept up to step %0d, lost from it on", $time,
             changed_at - 1);
  endtask

  // Resets from a random start, with the directory latency and AXI4 errors measured on the way.
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] entry;
    int slot = 12'h1A3;
    int held = 126;
    int id = chunk_id(slot, held);
    int segment;
    int cut = 0;
    real write_ns = -1.0;
    real bound_ns = -1.0;
    test_registers();
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 8;

    // CORE RESET IN A RESTORE
    define_slots(12'h040, 12'h040, 700);
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 12'h040, 12'h040, 24'hFFFFFF, 0);
    irq_enable_value = 3;
    reg_write(IRQ_ENABLE, 32'h3);
    start_restore();
    #15_000.0;
    fork
      core_reset(2000.0);
      begin
        #100.0;
        u_host.read(VAULT_BASE, data, resp);
        if (resp !== OKAY || data !== 32'h0800_0000 || !core_in_reset)
          fail($sformatf("VAULT_BASE during the core reset: %b %h, done in reset %b", resp, data, core_in_reset));
        // CTRL is core side, so START waits for the end of the reset
        u_host.write(CTRL, 32'h1, resp);
        if (resp !== OKAY || core_in_reset)
          fail($sformatf("START during the core reset answered %b before its end", resp));
        u_host.read(STATUS, data, resp);
        if (resp !== OKAY || data[0] !== 1'b1)
          fail($sformatf("STATUS after a START held through the core reset: %b %h", resp, data));
      end
    join

    // End the restore that the held START began
    core_reset(2000.0);
    u_host.read(DIR_WINDOW, data, resp);
    if (resp !== OKAY)
      fail($sformatf("window read after the core reset answered %b", resp));
    #3_000.0;
    expect_reg(STATUS, 0, "STATUS 3 us after a core reset with START written during it");
    expect_reg(IMAGES_GOOD, 0, "IMAGES_GOOD after a core reset");
    expect_reg(CHANNEL_RETRIES, 0, "CH0_RETRIES after a core reset");
    expect_reg(VAULT_BASE, 32'h0800_0000, "VAULT_BASE kept through a core reset");
    expect_reg(IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept through a core reset");

    // First cycle after a core reset
    reset_before_cfg_edge("core", 40.0);
    u_host.read(STATUS, data, resp);
    if (resp !== OKAY || data !== 0)
      fail($sformatf("STATUS in the first cycle after a core reset: %b %h", resp, data));
    reset_before_cfg_edge("core", 40.0);
    u_host.read(DIR_WINDOW + 16'h10, data, resp);
    if (resp !== OKAY)
      fail($sformatf("window read in the first cycle after a core reset answered %b", resp));

    // UNCONTENDED RESTORE WITH A CFG RESET AND AXI4 ERRORS
    #(DRAIN_NS);
    clear_content();
    define_slots(slot, slot, 300);
    segment = slot_segment[slot];
    hold(slot, held, 0);
    configure(32'h0400_0000, 32'hC000_0000, 32'hB000_0000, slot, slot, 24'hFFFFFF, 0);
    error_response[chunk_address(slot, 9)] = SLVERR;
    error_response[dir_base + 32'd1536] = DECERR;
    hold_last_b_ns = 3000.0;
    start_restore();
    #15_000.0;
    begin
      real deadline = $realtime + 20_000.0;
      while (axi_error_bursts == 0 && $realtime < deadline)
        #200.0;
    end
    cfg_reset(200.0);
    expect_reg(VAULT_BASE, 0, "VAULT_BASE after a cfg reset");
    expect_reg(FRAME_BASE, 0, "FRAME_BASE after a cfg reset");
    expect_reg(DIR_BASE, 0, "DIR_BASE after a cfg reset");
    expect_reg(FIRST_SLOT, 0, "FIRST_SLOT after a cfg reset");
    expect_reg(LAST_SLOT, 0, "LAST_SLOT after a cfg reset");
    expect_reg(GEN_LIMIT, 0, "GEN_LIMIT after a cfg reset");
    expect_reg(TIMEOUT, 0, "TIMEOUT after a cfg reset");
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after a cfg reset");
    // The SLVERR burst of chunk 9 was answered before the cfg reset
    expect_reg(STATUS, 32'h5, "STATUS after a cfg reset during a restore");
    irq_enable_value = 3;
    reg_write(IRQ_ENABLE, 32'h3);
    wait_chunks(slot, 127, 200.0);
    #2000.0;

    // Directory latency from the last beat of the held chunk
    vre_probe_pkg::bank_writes.delete();
    vre_probe_pkg::recording = 1;
    hold_open[0] = 1;
    repeat (400) begin
      reg_read(DIR_WINDOW + 16'(8 * segment), data);
      if (data == {8'(slot), 24'(slot_generation[slot])} && last_beat_ns.exists(id)) begin
        bound_ns = $realtime - last_beat_ns[id];
        break;
      end
    end
    foreach (vre_probe_pkg::bank_writes[index])
      if (write_ns < 0.0 && vre_probe_pkg::bank_writes[index].addr == 8'(segment >> 2)
          && vre_probe_pkg::bank_writes[index].data == {1'b1, 27'h0, 12'(slot), 24'(slot_generation[slot])})
        write_ns = vre_probe_pkg::bank_writes[index].time_ns;
    if (bound_ns < 0.0)
      fail("held chunk never reached the directory window");
    else if (write_ns < 0.0) begin
      $display("no directory bank write recorded, so the figure is the bound through the window");
      $display("FIGURE dir_latency_ns %0.1f", bound_ns);
    end else begin
      $display("last beat %0.1f ns, bank write %0.1f ns, window read %0.1f ns after the beat", last_beat_ns[id],
               write_ns, bound_ns);
      $display("FIGURE dir_latency_ns %0.1f", write_ns - last_beat_ns[id]);
    end

    // DONE only after the last write response
    begin
      real deadline = $realtime + 100_000.0;
      while (dir_writes[15] == 0 && $realtime < deadline)
        #200.0;
      while (bursts_responded < bursts_accepted && $realtime < deadline) begin
        reg_read(STATUS, data);
        if (bursts_responded < bursts_accepted && (data[1] || irq)) begin
          fail($sformatf("STATUS %h and irq %b with %0d write responses outstanding", data, irq,
                         bursts_accepted - bursts_responded));
          break;
        end
      end
    end
    wait_done(100.0, 500.0);
    check_restore("uncontended");
    expect_reg(AXI_ERROR_SLOT, 32'(slot), "AXI_ERROR_SLOT of a chunk burst");

    // Interrupt clearing
    reg_write(IRQ_STATUS, 32'h1);
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing DONE");
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.ERROR enabled");
    reg_write(IRQ_ENABLE, 32'h1);
    irq_enable_value = 1;
    #100.0;
    if (irq !== 1'b0)
      fail("irq high with only ERROR pending and DONE enabled");
    reg_write(IRQ_STATUS, 32'h2);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ERROR");

    // CFG RESETS AFTER THE RESTORE
    reset_before_cfg_edge("cfg", 43.0);
    irq_enable_value = 0;
    u_host.read(IMAGES_GOOD, data, resp);
    if (resp !== OKAY || data !== 32'h1)
      fail($sformatf("IMAGES_GOOD in the first cycle after a cfg reset: %b %h", resp, data));
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          if (offset % 2 == 0)
            u_host.read(DIR_WINDOW + 16'(8 * segment), data, resp);
          else
            u_host.write(IRQ_ENABLE, 32'h3, resp);
        end
        begin
          @(posedge cfg_clk);
          #(core_period * offset + 0.3);
          cfg_reset(43.0);
        end
      join
      #100.0;
      expect_reg(STATUS, 32'h6, "STATUS after a cfg reset");
      expect_reg(IMAGES_GOOD, 32'h1, "IMAGES_GOOD after a cfg reset");
      expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after a minimum-length cfg reset");
      read_entry(segment, entry);
      if (!entry_matches(segment, entry))
        fail($sformatf("window entry %0d after a cfg reset is %h", segment, entry));
    end

    // CFG RESETS OVER ACCESSES AND START
    clear_content();
    error_response.delete();
    hold_last_b_ns = 0.0;
    sweep_cfg_reset_access(0, segment, 0.0, "STATUS read");
    sweep_cfg_reset_access(1, segment, 22.5 * core_period, "window read");
    sweep_cfg_reset_access(2, segment, 0.0, "VAULT_BASE write");
    sweep_cfg_reset_start(12'h2D5, segment);
    check_first_cycle_after_cfg_reset();
    sweep_cfg_reset_end();

    // EMPTY RESTORE WITH A FAILING DIRECTORY BURST
    clear_content();
    error_response.delete();
    hold_last_b_ns = 0.0;
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    error_response[dir_base] = SLVERR;
    start_restore();
    expect_reg(AXI_ERRORS, 0, "AXI_ERRORS after START");
    wait_done(100.0, 1000.0);
    check_restore("empty restore");
    reg_read(AXI_ERROR_SLOT, data);
    if (data[31] !== 1'b1)
      fail($sformatf("AXI_ERROR_SLOT %h of a directory burst", data));
    error_response.delete();

    // Error record and counters cleared by a core reset
    core_reset(40.0);
    #200.0;
    expect_core_cleared("after a core reset that followed a failing burst");

    // Minimum-length core reset swept over a core-side access
    for (int offset = 0; offset < 8; offset++) begin
      bit reading = offset % 3 != 2;
      start_restore();
      wait_done(100.0, 1000.0);
      fork
        if (reading)
          u_host.read(STATUS, data, resp);
        else
          u_host.write(IMAGES_GOOD, 32'h5, resp);
        begin
          @(posedge cfg_clk);
          #(core_period * offset + 0.3);
          core_reset(40.0);
        end
      join
      if (resp === SLVERR) begin
        cut++;
        if (reading && data !== 0)
          fail($sformatf("SLVERR read returned %h", data));
      end else if (resp !== OKAY)
        fail($sformatf("access cut by a core reset at offset %0d answered %b", offset, resp));
      else if (reading && data !== 32'h2 && data !== 32'h0)
        fail($sformatf("STATUS read cut by a core reset at offset %0d returned %h", offset, data));
      #200.0;
      expect_reg(STATUS, 0, "STATUS after a minimum-length core reset");
    end
    $display("[%0t] %0d of 8 accesses ended with SLVERR", $time, cut);
    if (cut == 0)
      fail("no access was cut by the core reset sweep");

    // ALL RESETS TOGETHER AT THEIR MINIMUM LENGTHS
    reset_all(40.0, 43.0, 40.0);
    #100.0;
    expect_reg(STATUS, 0, "STATUS after all resets");
    expect_reg(VAULT_BASE, 0, "VAULT_BASE after all resets");
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    start_restore();
    wait_done(100.0, 1000.0);
    check_restore("after all resets");

    // TIMEOUT TIMING
    check_timeout(2, 2.0 * 2.0 * TICK_NS + 3000.0, 2);
    check_timeout(8'h81, 20_000.0, 1);
  endtask

  // DIRECTORY UPDATES FOUR IN A ROW
  // Images A, X, Y and B of segments 0, 4, 8 and 0, all in bank 0, wait for one held chunk
  // each, on channels 0 to 3. Released together, their updates enter D1 in four cycles in a
  // row, so B skips its bank read and finds A only as A leaves D4. The bank writes of A, X
  // and Y must come in consecutive cycles, and B, older than A, must be dropped as stale.
  task automatic check_updates_in_a_row(int first);
    int segments [4] = '{0, 4, 8, 0};
    int generations [4] = '{9, 3, 4, 7};
    real write_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
    int mark;
    logic [63:0] entry;
    clear_content();
    for (int image = 0; image < 4; image++) begin
      slot_segment[first + image] = segments[image];
      slot_generation[first + image] = generations[image];
      hold(first + image, 124 + image, 0);
    end
    configure(32'h0600_0000, 32'h4600_0000, 32'h5600_0000, first, first + 3, 24'hFFFFFF, 0);

    // Write addresses are taken on 2% of cycles, so the address slice fills and drains in
    // every pattern, and an early write stall drops a few returns for overflow.
    awready_percent = 2;
    start_restore();
    while (chunk_accept_ns.size() < 48)
      #500.0;
    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 25_000.0;
    for (int image = 0; image < 4; image++)
      wait_chunks(first + image, 127, 500.0);
    #2000.0;

    // Opened 0.5 ns into a ch_rclk0 period, so the four held chunks start in channel order
    // within 2.4 ns and end the same way.
    @(posedge ch_rclk[3]);
    #(10.0 - rclk_phase[3] + 0.5);
    mark = vre_probe_pkg::bank_writes.size();
    hold_open[0] = 1;
    wait_done(100.0, 1000.0);
    check_restore("updates in a row", 0);
    awready_percent = 100;

    for (int index = mark; index < vre_probe_pkg::bank_writes.size(); index++)
      for (int image = 0; image < 4; image++)
        if (write_ns[image] < 0.0 && vre_probe_pkg::bank_writes[index].data[63]
            && vre_probe_pkg::bank_writes[index].data[35:24] == 12'(first + image))
          write_ns[image] = vre_probe_pkg::bank_writes[index].time_ns;
    $display("[%0t] bank writes of the updates in a row at %0.0f, %0.0f, %0.0f and %0.0f ns", $time, write_ns[0],
             write_ns[1], write_ns[2], write_ns[3]);

    // The memory model records whole nanoseconds, so a cycle is told apart within 1 ns.
    for (int image = 1; image < 3; image++)
      if (write_ns[0] < 0.0 || write_ns[image] < 0.0
          || write_ns[image] - write_ns[0] > core_period * image + 1.0
          || write_ns[image] - write_ns[0] < core_period * image - 1.0)
        fail($sformatf("updates in a row: update %0d did not leave D4 %0d cycles after the first", image + 1,
                       image));
    if (write_ns[3] >= 0.0)
      fail($sformatf("updates in a row: generation 7 of slot %0d written over generation 9", first + 3));
    expect_reg(IMAGES_WRITTEN, 3, "updates in a row IMAGES_WRITTEN");
    expect_reg(IMAGES_STALE, 1, "updates in a row IMAGES_STALE");
    read_entry(0, entry);
    if (entry !== {1'b1, 27'h0, 12'(first), 24'd9})
      fail($sformatf("updates in a row: entry 0 is %h, expected slot %0d generation 9", entry, first));
  endtask

  // CORE RESET DURING AN AXI4-LITE ACCESS
  // Edges of cfg_clk that raised a ready and a response of the access under test. They are
  // sampled at the falling edge, one core period after the rising edge.
  real ready_edge_ns = -1.0;
  real answer_edge_ns = -1.0;

  always @(negedge cfg_clk) begin
    if (ready_edge_ns < 0.0 && (s_axil_arready || s_axil_awready))
      ready_edge_ns = $realtime - core_period;
    if (answer_edge_ns < 0.0 && (s_axil_rvalid || s_axil_bvalid))
      answer_edge_ns = $realtime - core_period;
  end

  // A minimum-length core reset falls at each half core cycle from three cfg_clk cycles
  // before the offer of one access to seven after it. The access is a STATUS read during a
  // restore (kind 0), a window read (kind 1) or START (kind 2). Edge times are derived from
  // the offer, so they are compared within 0.1 ns.
  task automatic sweep_core_reset(int kind, string label);
    int cut = 0;
    for (int step = 0; step < 40; step++) begin
      logic [31:0] data = 0;
      logic [1:0] resp;
      real offer_ns, fall_ns, rise_ns, usual_ns, first_edge_ns, seen_ns, latest_ns, release_ns, handshake_ns;
      real taken_ns;
      string name = $sformatf("%s, reset %0d half cycles after the offer", label, step - 12);
      if (kind == 0)
        start_restore();
      @(negedge cfg_clk);
      ready_edge_ns = -1.0;
      answer_edge_ns = -1.0;
      offer_ns = $realtime + 10.0 * core_period;
      fall_ns = offer_ns + core_period * (step - 12) / 2.0 - 0.25;
      rise_ns = fall_ns + 40.0;
      fork
        begin
          repeat (4)
            @(negedge cfg_clk);
          case (kind)
            0: u_host.read(STATUS, data, resp);
            1: u_host.read(DIR_WINDOW + 16'h20, data, resp);
            default: u_host.write(CTRL, 32'h1, resp);
          endcase
        end
        begin
          #(fall_ns - $realtime - 0.25);
          core_reset(40.0);
        end
      join

      // Ready at its usual edge until the slave sees the reset, held while it does.
      usual_ns = offer_ns + core_period;
      first_edge_ns = offer_ns - 7.0 * core_period;
      while (first_edge_ns < fall_ns)
        first_edge_ns += 2.0 * core_period;
      seen_ns = first_edge_ns + 2.0 * core_period * (core_reset_seen_edge - 1);
      latest_ns = first_edge_ns - fall_ns < 1.0 ? seen_ns + 2.0 * core_period : seen_ns;
      release_ns = first_edge_ns;
      while (release_ns < rise_ns)
        release_ns += 2.0 * core_period;
      release_ns += 2.0 * core_period * core_reset_release_edge;
      if (ready_edge_ns < 0.0 || answer_edge_ns < 0.0 || answer_edge_ns > offer_ns + 500.0) begin
        fail($sformatf("%s: no response within 500 ns", name));
        continue;
      end
      if (usual_ns < seen_ns - 0.1 && (ready_edge_ns > usual_ns + 0.1 || ready_edge_ns < usual_ns - 0.1))
        fail($sformatf("%s: ready at %0.2f ns, expected the usual edge %0.2f ns", name, ready_edge_ns, usual_ns));
      if (usual_ns > latest_ns + 0.1 && ready_edge_ns < release_ns - 2.0 * core_period - 0.1)
        fail($sformatf("%s: ready at %0.2f ns while the core reset was seen", name, ready_edge_ns));

      // Response against the point where the access took its data or passed START
      handshake_ns = ready_edge_ns + 2.0 * core_period;
      taken_ns = kind == 0 ? handshake_ns : kind == 1 ? answer_edge_ns - 6.0 * core_period
                                                      : handshake_ns + core_period;
      if (!core_response_allowed(seen_ns, latest_ns, ready_edge_ns, answer_edge_ns, resp))
        fail($sformatf("%s: answered %b, accepted at %0.2f ns, answered at %0.2f ns, reset seen from %0.2f ns",
                       name, resp, ready_edge_ns, answer_edge_ns, seen_ns));
      if (resp === OKAY && taken_ns > fall_ns && taken_ns < rise_ns)
        fail($sformatf("%s: OKAY for data taken at %0.2f ns, in the reset from %0.2f to %0.2f ns", name, taken_ns,
                       fall_ns, rise_ns));
      if (kind != 1 && (answer_edge_ns - handshake_ns > core_period * (kind == 0 ? 6.0 : 8.0) + 0.1
                        || answer_edge_ns - handshake_ns < core_period * (kind == 0 ? 6.0 : 8.0) - 0.1))
        fail($sformatf("%s: response %0.2f ns after the handshake", name, answer_edge_ns - handshake_ns));
      if (resp === SLVERR) begin
        cut++;
        if (kind != 2 && data !== 0)
          fail($sformatf("%s: SLVERR read returned %h", name, data));
      end else if (kind == 0 && data !== (taken_ns < fall_ns ? 32'h1 : 32'h0))
        fail($sformatf("%s: STATUS read %h", name, data));

      // A START answered OKAY after the reset begins a restore, and every other ends with it.
      #200.0;
      reg_read(STATUS, data);
      if (kind == 2 && resp === OKAY && taken_ns > rise_ns) begin
        if (data[1:0] == 2'b00)
          fail($sformatf("%s: STATUS %h after a START answered OKAY", name, data));
        core_reset(40.0);
        #200.0;
      end else if (data !== 0)
        fail($sformatf("%s: STATUS %h after the reset", name, data));
    end
    $display("[%0t] %s: %0d of 40 ended with SLVERR", $time, label, cut);
    if (cut == 0)
      fail($sformatf("%s: no access was cut by the core reset", label));
  endtask

  // ACCESSES DURING THE CLEAR AT START
  // Entry 0 holds an image of the last restore. FIRST_SLOT is written and entry 0 read right
  // after START, while the directory is cleared. The empty walk captured at START must stand,
  // so no channel may request a chunk, and the read must wait for the clear and return 0. The
  // flash models take no request here, so that a wrong walk stalls and a core reset ends it.
  task automatic check_accesses_in_clear();
    logic [31:0] data;
    logic [63:0] entry;
    real read_ns;
    bit requested = 0;
    read_entry(0, entry);
    if (entry[63] !== 1'b1)
      fail($sformatf("window entry 0 is %h before the clear, expected a merged image", entry));
    flash_queue_limit = 0;
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    start_restore();
    reg_write(FIRST_SLOT, 32'h0);
    read_ns = $realtime;
    reg_read(DIR_WINDOW, data);
    if (data !== 0 || $realtime - read_ns < 1000.0)
      fail($sformatf("window read during the clear returned %h after %0.0f ns", data, $realtime - read_ns));
    repeat (1000) begin
      @(negedge core_clk);
      foreach (req_valid[channel])
        requested |= req_valid[channel] === 1'b1;
    end
    if (requested) begin
      fail("FIRST_SLOT written during the clear turned the empty walk captured at START into a slot walk");
      core_reset(40.0);
      #200.0;
    end else
      wait_done(20.0, 1000.0);
    flash_queue_limit = 12;
  endtask

  // RESTORE THAT ENDS IN A CFG RESET
  // The reset begins after the clear and lasts past DONE, so only STATUS may show the end.
  task automatic check_end_in_cfg_reset();
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    reg_write(IRQ_ENABLE, 32'h1);
    start_restore();
    #3000.0;
    cfg_reset(10_000.0);
    expect_reg(STATUS, 32'h2, "STATUS after a restore that ended in a cfg reset");
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after a restore that ended in a cfg reset");
    if (irq !== 1'b0)
      fail("irq high after a restore that ended in a cfg reset");
  endtask

  // RESTORE END AGAINST START OR AN IRQ_STATUS CLEAR
  // The last write response of an empty restore is held, so that the access moves against it in
  // whole cfg_clk cycles. A START that reaches the core before that response must be ignored, and
  // later ones are ignored up to one step and taken from it on. A taken START begins the next
  // step's restore. A write of 1 to IRQ_STATUS.DONE must not lose the DONE event: the bit stays
  // set up to one step, and is cleared from it on only after irq was seen high.
  bit irq_seen = 0;

  always @(negedge cfg_clk)
    if (irq === 1'b1)
      irq_seen = 1;

  task automatic sweep_restore_end(bit clearing, int first_step, int steps, string label);
    int changed_at = -1;
    bit running = 0;
    logic [31:0] data;
    logic [1:0] resp;
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    reg_write(IRQ_ENABLE, {31'h0, clearing});
    irq_enable_value = {31'h0, clearing};
    hold_last_b_ns = 500.0;
    for (int step = first_step; step < first_step + steps; step++) begin
      bit changed;
      real deadline;
      string name = $sformatf("%s, step %0d", label, step);
      if (running)
        reset_records();
      else
        start_restore();
      irq_seen = 0;
      deadline = $realtime + 50_000.0;
      while (dir_writes[15] == 0 && $realtime < deadline)
        @(negedge core_clk);
      #(400.0 + 2.0 * core_period * step);
      u_host.write(clearing ? IRQ_STATUS : CTRL, 32'h1, resp);
      if (resp !== OKAY)
        fail($sformatf("%s: answered %b", name, resp));
      #500.0;
      reg_read(clearing ? IRQ_STATUS : STATUS, data);
      if (clearing) begin
        changed = data[0] === 1'b0;
        if (changed && !irq_seen)
          fail($sformatf("%s: DONE lost, IRQ_STATUS %h and irq never high", name, data));
      end else begin
        changed = data[0] === 1'b1;
        if (!changed && data !== 32'h2)
          fail($sformatf("%s: STATUS %h", name, data));
        if (changed && u_host.accept_ns < last_b_ns)
          fail($sformatf("%s: START at %0.1f ns taken before the last write response at %0.1f ns", name,
                         u_host.accept_ns, last_b_ns));
      end
      if (changed && changed_at < 0)
        changed_at = step;
      if (!changed && changed_at >= 0)
        fail($sformatf("%s: outcome of step %0d came back", name, changed_at));
      running = changed && !clearing;
    end
    if (running) begin
      reset_records();
      wait_done(100.0, 1000.0);
      check_restore(label);
    end
    hold_last_b_ns = 0.0;
    $display("[%0t] %s: first outcome up to step %0d, second from step %0d on", $time, label, changed_at - 1,
             changed_at);
    if (changed_at <= first_step)
      fail($sformatf("%s: the sweep did not cross the end of the restore", label));
    reg_write(IRQ_ENABLE, 32'h0);
    irq_enable_value = 0;
  endtask

  // Directory updates four in a row, accesses against the clear and the end of a restore, then
  // core resets over AXI4-Lite accesses.
  task automatic test_review_top();
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_updates_in_a_row(12'h500);
    check_accesses_in_clear();
    check_end_in_cfg_reset();
    sweep_restore_end(0, 6, 4, "START at the end of a restore");
    sweep_restore_end(1, 8, 4, "IRQ_STATUS cleared at the end of a restore");
    clear_content();
    configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
    sweep_core_reset(0, "STATUS read");
    sweep_core_reset(1, "window read");
    sweep_core_reset(2, "START");

    // A cfg register answers OKAY at any time outside cfg_rst_n, also as the first access
    // after a cfg reset and with the core held in reset.
    cfg_reset(43.0);
    fork
      core_reset(2000.0);
      begin
        #200.0;
        reg_write(IRQ_ENABLE, 32'h2);
        expect_reg(IRQ_ENABLE, 32'h2, "IRQ_ENABLE written during a core reset");
        if (!core_in_reset)
          fail("IRQ_ENABLE write during the core reset answered after its end");
      end
    join
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // EVERY REORDER ENTRY IN USE
  // Slot first holds every chunk, and slot first + 1 its first 17 chunks of each channel, so
  // all 49 entries of every channel wait for a return. A reset of every channel then requests
  // each of them again. The held chunks of slot first + 1 come back into a write stall and
  // overflow, and its other chunks fail their first read in the entries that those free.
  // The reads of slot first after the reset are lost, so it times out once and is requested
  // again without using its retry, because of the overflows. It comes back last, within its
  // second timeout.
  task automatic test_entries();
    int first = 12'h340;
    int timeout_ticks = 16;
    real deadline;
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    define_slots(first, first + 1, 900);
    for (int chunk = 0; chunk < 128; chunk++) begin
      hold(first, chunk, 0);
      fault_plan[chunk_id(first, chunk)][1] = FAULT_DROP;
      if (chunk < 68)
        hold(first + 1, chunk, 1);
      else if (chunk % 3 == 0)
        plan(first + 1, chunk, FAULT_CRC);
      else if (chunk % 3 == 1)
        plan(first + 1, chunk, FAULT_CRC, FAULT_DUP_BACK);
      else
        plan(first + 1, chunk, FAULT_INDEX);
    end
    configure(32'h0E00_0000, 32'h1E00_0000, 32'h2E00_0000, first, first + 1, 24'hFFFFFF, timeout_ticks);
    start_restore();
    for (int channel = 0; channel < 4; channel++)
      while (!requests.exists(chunk_id(first + 1, 64 + channel)))
        #500.0;
    #2000.0;
    for (int channel = 0; channel < 4; channel++)
      if (requests.exists(chunk_id(first + 1, 68 + channel)))
        fail($sformatf("ch%0d: chunk %0d of slot %0d requested with every entry in use", channel, 68 + channel,
                       first + 1));

    // Every entry is requested again after the channel resets.
    fork
      channel_reset(0, 40.0);
      channel_reset(1, 40.0);
      channel_reset(2, 40.0);
      channel_reset(3, 40.0);
    join
    // The time base stops while staging is full, so the write stall adds to the deadline.
    deadline = $realtime + TICK_NS * real'(timeout_ticks + 1) + 40_000.0;
    #5000.0;
    for (int chunk = 0; chunk < 128; chunk++) begin
      if (!requests.exists(chunk_id(first, chunk)) || requests[chunk_id(first, chunk)] != 2)
        fail($sformatf("slot %0d chunk %0d requested %0d times across the channel reset", first, chunk,
                       requests.exists(chunk_id(first, chunk)) ? requests[chunk_id(first, chunk)] : 0));
      if (chunk < 68 && requests[chunk_id(first + 1, chunk)] != 2)
        fail($sformatf("slot %0d chunk %0d requested %0d times across the channel reset", first + 1, chunk,
                       requests[chunk_id(first + 1, chunk)]));
    end

    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 30_000.0;
    hold_open[1] = 1;
    wait_chunks(first + 1, 128, 300.0);
    for (int chunk = 0; chunk < 128; chunk++)
      while (requests[chunk_id(first, chunk)] < 3 && $realtime < deadline)
        #500.0;
    for (int chunk = 0; chunk < 128; chunk++)
      if (requests[chunk_id(first, chunk)] != 3)
        fail($sformatf("slot %0d chunk %0d requested %0d times by its timeout", first, chunk,
                       requests[chunk_id(first, chunk)]));
    hold_open[0] = 1;
    wait_done(200.0, 2000.0);
    check_restore("every entry in use", 0);
  endtask

  // TIMEOUT TIMING
  // A channel's PHY is quiet for three ticks at most before it takes a command once the rest of
  // its drain has passed (DRAIN above).
  localparam real DRAIN_NS = 3.0 * TICK_NS;

  // Requests of a chunk never returned: the first, then one re-issue per timeout. A timeout
  // needs more than TIMEOUT whole ticks, so it lands between TIMEOUT and TIMEOUT + 1 ticks after
  // the issue, and never before TIMEOUT ticks.
  // The slack covers the time that a request can wait behind others before it reaches the port.
  task automatic expect_reissue(int id, int count, int timeout_ticks, real slack_ns, string label);
    real interval;
    if (!requests.exists(id) || requests[id] != count) begin
      fail($sformatf("%s: slot %0d chunk %0d requested %0d times, expected %0d", label, id / 128, id % 128,
                     requests.exists(id) ? requests[id] : 0, count));
      return;
    end
    for (int index = 1; index < count; index++) begin
      interval = request_ns[id][index] - request_ns[id][index - 1];
      if (interval < TICK_NS * real'(timeout_ticks)
          || interval > TICK_NS * real'(timeout_ticks + 1) + slack_ns)
        fail($sformatf("%s: slot %0d chunk %0d re-issued %0.0f ns after its request, TIMEOUT %0d", label,
                       id / 128, id % 128, interval, timeout_ticks));
    end
  endtask

  // One lost chunk on each channel, the restore ended by a core reset once the timeouts are seen.
  task automatic check_timeout(int timeout_ticks, real watch_ns, int count);
    int slot = 12'h2C0;
    clear_content();
    define_slots(slot, slot, 500);
    for (int chunk = 0; chunk < 4; chunk++)
      plan(slot, chunk, FAULT_DROP, FAULT_DROP);
    configure(32'h0C00_0000, 32'h0D00_0000, 32'h0E00_0000, slot, slot, 24'hFFFFFF, timeout_ticks);
    #(DRAIN_NS);
    start_restore();
    #(watch_ns);
    for (int chunk = 0; chunk < 4; chunk++)
      expect_reissue(chunk_id(slot, chunk), count, timeout_ticks, 1500.0,
                     $sformatf("TIMEOUT %0d", timeout_ticks));
    core_reset(40.0);
    #200.0;
    expect_reg(STATUS, 0, "STATUS after a core reset that ended a restore");
  endtask

  // Every reorder entry of every channel in use, with lost, late, failed and duplicated returns.
  // The first slot loses every chunk twice, so the next slot's chunks take the high entries
  // while its chunks wait out two timeouts.
  task automatic test_table();
    int first = 12'h300;
    int timeout_ticks = 5;
    fault_t kinds [8][2] = '{'{FAULT_DROP, FAULT_NONE}, '{FAULT_DROP, FAULT_NONE}, '{FAULT_LATE_BAD, FAULT_NONE},
                             '{FAULT_CRC, FAULT_NONE}, '{FAULT_DUP_BACK, FAULT_NONE}, '{FAULT_DROP, FAULT_DROP},
                             '{FAULT_NONE, FAULT_NONE}, '{FAULT_CRC, FAULT_DROP}};
    flash_queue_limit = 4;
    gen_limit = 24'hFFFFFF;
    define_slots(first, first + 2, 400);
    for (int chunk = 0; chunk < 128; chunk++) begin
      int pick_b = int'(mix(64'(chunk) + 64'h51) % 8);
      int pick_c = int'(mix(64'(chunk) + 64'h77) % 16);
      plan(first, chunk, FAULT_DROP, FAULT_DROP);
      plan(first + 1, chunk, kinds[pick_b][0], kinds[pick_b][1]);
      if (pick_c < 8)
        plan(first + 2, chunk, kinds[pick_c][0], kinds[pick_c][1]);
      else if (pick_c < 13)
        plan(first + 2, chunk, FAULT_DROP, FAULT_DROP);
    end
    configure(32'h1400_0000, 32'h2400_0000, 32'h3400_0000, first, first + 2, 24'hFFFFFF, timeout_ticks);
    start_restore();
    wait_done(400.0, 5000.0);
    check_restore("table");

    // Requests per chunk, and the re-issue after each lost return
    for (int slot = first; slot <= first + 2; slot++)
      for (int chunk = 0; chunk < 128; chunk++) begin
        int id = chunk_id(slot, chunk);
        int count = 1;
        if (fault_plan.exists(id) && fault_fails(fault_plan[id][0]))
          count = 2;
        if (fault_plan.exists(id) && fault_plan[id][0] == FAULT_DROP)
          expect_reissue(id, count, timeout_ticks, 22_000.0, "table");
        else if (!requests.exists(id) || requests[id] != count)
          fail($sformatf("table: slot %0d chunk %0d requested %0d times, expected %0d", slot, chunk,
                         requests.exists(id) ? requests[id] : 0, count));
      end

    // REQUEST HOLD
    // A write stall early in a restore, while most first requests are still to go
    clear_content();
    flash_queue_limit = 8;
    define_slots(first + 3, first + 3, 600);
    configure(32'h1400_0000, 32'h2400_0000, 32'h3400_0000, first + 3, first + 3, 24'hFFFFFF, 0);
    start_restore();
    #8000.0;
    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 50_000.0;
    check_request_hold(HOLD_SETTLE_NS / 2.0);
    wait_done(200.0, 5000.0);
    check_restore("write stall", 0);
  endtask

  // Chunk protocol corners: write stalls longer than TIMEOUT, reads still in flight across a
  // core reset, returns cut short with nothing after them, and both reads of a chunk lost.
  task automatic test_protocol();
    int first = 12'h210;
    int taken [4];
    gen_limit = 24'hFFFFFF;

    // WRITE STALLS LONGER THAN THE TIMEOUT
    // Returns wait in the elastic buffer behind full staging, and no retry may be used. The first
    // stall meets every request in flight, the second only the last few of each channel, so
    // that no overflow follows.
    flash_queue_limit = 4;
    define_slots(first, first, 800);
    configure(32'h5000_0000, 32'h6000_0000, 32'h7000_0000, first, first, 24'hFFFFFF, 4);
    start_restore();
    while (chunk_writes.size() < 40)
      #500.0;
    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 40_000.0;
    while ($realtime < stall_to_ns)
      #500.0;
    for (int channel = 0; channel < 4; channel++)
      forever begin
        int written = 0;
        for (int k = 0; k < 32; k++)
          written += chunk_writes.exists(chunk_id(first, 4 * k + channel)) ? 1 : 0;
        if (written >= 26)
          break;
        #100.0;
      end
    stall_from_ns = $realtime;
    stall_to_ns = $realtime + 40_000.0;
    wait_done(150.0, 2000.0);
    check_restore("write stalls longer than TIMEOUT", 0);

    // CORE RESET WITH READS IN FLIGHT
    // The PHYs keep the reads of a restore ended by a core reset, and the next restore reads
    // the same slot of another vault.
    clear_content();
    flash_keeps_reads = 1;
    flash_queue_limit = 8;
    define_slots(first + 1, first + 1, 810);
    configure(32'h5400_0000, 32'h6400_0000, 32'h7400_0000, first + 1, first + 1, 24'hFFFFFF, 4);
    foreach (taken[channel])
      taken[channel] = requests_taken[channel];
    start_restore();
    for (int channel = 0; channel < 4; channel++)
      while (requests_taken[channel] < taken[channel] + 8)
        #100.0;
    core_reset(40.0);

    // RETURNS CUT SHORT AND READS LOST TWICE
    // Each cut return is the last one on its channel, so no later start closes it.
    clear_content();
    content_seed = seed + 1;
    flash_queue_limit = 4;
    plan(first + 1, 1, FAULT_DROP, FAULT_DROP);
    plan(first + 1, 61, FAULT_LATE_BAD);
    plan(first + 1, 124, FAULT_CUT);
    plan(first + 1, 126, FAULT_CUT, FAULT_CRC);
    plan(first + 1, 127, FAULT_CUT);
    configure(32'h5800_0000, 32'h6400_0000, 32'h7400_0000, first + 1, first + 1, 24'hFFFFFF, 4);
    start_restore();
    wait_done(200.0, 2000.0);
    check_restore("reads across a core reset, cut returns and lost reads");
    expect_reissue(chunk_id(first + 1, 1), 2, 4, 15_000.0, "lost twice");
    foreach (fault_plan[id])
      if (fault_plan[id][0] == FAULT_CUT && (!requests.exists(id) || requests[id] != 2))
        fail($sformatf("cut return: chunk %0d requested %0d times, expected 2", id % 128,
                       requests.exists(id) ? requests[id] : 0));
    flash_keeps_reads = 0;
    content_seed = seed;
  endtask

  // BACKLOG BEHIND WRITE STALLS
  // Channel 0 runs two write stalls of its own while the other channels hold their later
  // chunks. Eight one-word stubs first move the elastic buffer pointers off the chunk grid. In
  // the first stall, staging is full and the buffer holds a stub and its chunk, 129 words, when
  // the next chunk starts, so that chunk has no room and must be dropped for overflow. After
  // the second stall, staging streams its four chunks back to back while two more wait in the
  // elastic buffer.
  task automatic wait_written(int slot, int chunks [$], real limit_us, string label);
    real deadline = $realtime + 1000.0 * limit_us;
    forever begin
      int missing = 0;
      foreach (chunks[index])
        missing += chunk_writes.exists(chunk_id(slot, chunks[index])) ? 0 : 1;
      if (missing == 0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d chunks of slot %0d not in DRAM after %0.0f us", label, missing,
                       chunks.size(), slot, limit_us));
        report_progress();
        break;
      end
      #200.0;
    end
  endtask

  task automatic wait_last_beats(int slot, int chunks [$], real limit_us, string label);
    real deadline = $realtime + 1000.0 * limit_us;
    foreach (chunks[index])
      while (!last_beat_ns.exists(chunk_id(slot, chunks[index])))
        if ($realtime > deadline) begin
          fail($sformatf("%s: chunk %0d of slot %0d not returned within %0.0f us", label, chunks[index], slot,
                         limit_us));
          return;
        end else
          #100.0;
  endtask

  task automatic wait_returns(int channel, int count, real limit_us, string label);
    real deadline = $realtime + 1000.0 * limit_us;
    while (returns_sent[channel] < count)
      if ($realtime > deadline) begin
        fail($sformatf("%s: ch%0d sent %0d returns, expected %0d", label, channel, returns_sent[channel], count));
        return;
      end else
        #20.0;
  endtask

  task automatic test_backlog();
    int slot = 12'h2A0;
    int stubs [$];
    int staged [$];
    int quiet [$];
    int sent;
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    define_slots(slot, slot, 950);
    for (int k = 0; k < 32; k++) begin
      for (int channel = 1; channel < 4; channel++)
        if (k < 12)
          quiet.push_back(4 * k + channel);
        else
          hold(slot, 4 * k + channel, 1);
      if (k < 8) begin
        plan(slot, 4 * k, FAULT_STUB);
        stubs.push_back(4 * k);
      end else if (k < 12) begin
        hold(slot, 4 * k, 2);
        staged.push_back(4 * k);
      end else if (k == 12) begin
        plan(slot, 4 * k, FAULT_STUB);
        hold_group[chunk_id(slot, 4 * k)] = 3;
      end else if (k == 13)
        hold(slot, 4 * k, 4);
      else
        hold(slot, 4 * k, 5);
    end
    configure(32'h4400_0000, 32'h5400_0000, 32'h6400_0000, slot, slot, 24'hFFFFFF, 0);
    start_restore();
    wait_written(slot, stubs, 60.0, "backlog stubs");

    // STAGING FULL AND 129 WORDS BUFFERED
    stall_from_ns = $realtime;
    stall_to_ns = 1.0e12;
    hold_open[2] = 1;
    wait_last_beats(slot, staged, 30.0, "backlog staging");
    #1000.0;
    sent = returns_sent[0];
    hold_open[3] = 1;
    wait_returns(0, sent + 1, 10.0, "backlog chunk 48");
    hold_open[4] = 1;
    wait_last_beats(slot, '{52}, 10.0, "backlog chunk 52");
    #500.0;
    stall_to_ns = $realtime;

    // The stub heads the buffer while three boundary entries are pending, so it is dropped
    // for overflow and not counted as a stray.
    plan(slot, 48, FAULT_NONE);
    staged.push_back(48);
    staged.push_back(52);
    wait_written(slot, staged, 40.0, "backlog first stall");
    wait_written(slot, quiet, 100.0, "backlog other channels");

    // BACK-TO-BACK OUTPUT WITH A FULL BUFFER
    sent = returns_sent[0];
    stall_from_ns = $realtime;
    stall_to_ns = 1.0e12;
    hold_open[5] = 1;
    wait_returns(0, sent + 7, 30.0, "backlog second stall");
    stall_to_ns = $realtime;
    #3000.0;
    hold_open[1] = 1;
    wait_done(200.0, 2000.0);
    check_restore("backlog", 0);
  endtask

  // TORN BY GENERATION AND BANK PORT CONFLICT
  // Slots first to first + 3 are images of segments 0, 4, 8 and 12, all in bank 0 at distinct
  // indices, each waiting for one held chunk on channels 0 to 3. Released together, their four
  // updates reach the bank back to back, so the read of the fourth waits on the single SRAM port
  // while the first three are written. Slot first + 4 is otherwise good, but two of its four held
  // chunks carry another generation. Released together, its chunks are reported in one cycle or
  // two, so the tracker compares reports of one cycle as well as against the first chunk.
  // A lone start beat ahead of one return on channel 0 must count as a stray and nothing more.
  task automatic check_torn_and_port(int first);
    int torn = first + 4;
    real write_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
    int mark;
    clear_content();
    for (int image = 0; image < 4; image++) begin
      slot_segment[first + image] = 4 * image;
      slot_generation[first + image] = 40 + image;
      hold(first + image, 124 + image, 0);
    end
    slot_segment[torn] = 1;
    slot_generation[torn] = 60;
    chunk_generation[chunk_id(torn, 125)] = 61;
    chunk_generation[chunk_id(torn, 127)] = 61;
    for (int chunk = 124; chunk < 128; chunk++)
      hold(torn, chunk, 1);
    plan(first + 1, 8, FAULT_SPARK);
    configure(32'h0A00_0000, 32'h1B00_0000, 32'h2C00_0000, first, torn, 24'hFFFFFF, 0);
    start_restore();
    for (int image = 0; image < 4; image++)
      wait_chunks(first + image, 127, 600.0);
    wait_chunks(torn, 124, 100.0);
    #2000.0;

    // Torn image alone
    @(posedge ch_rclk[3]);
    #(10.0 - rclk_phase[3] + 0.5);
    hold_open[1] = 1;
    wait_chunks(torn, 128, 20.0);
    #1000.0;
    expect_reg(IMAGES_TORN, 1, "IMAGES_TORN after the image of two generations");
    expect_reg(IMAGES_GOOD, 0, "IMAGES_GOOD after the image of two generations");

    // Four updates of bank 0
    @(posedge ch_rclk[3]);
    #(10.0 - rclk_phase[3] + 0.5);
    mark = vre_probe_pkg::bank_writes.size();
    hold_open[0] = 1;
    wait_done(100.0, 1000.0);
    check_restore("torn by generation and port conflict");

    // Queue order, at one update per two cycles at least
    for (int index = mark; index < vre_probe_pkg::bank_writes.size(); index++)
      for (int image = 0; image < 4; image++)
        if (write_ns[image] < 0.0 && vre_probe_pkg::bank_writes[index].data[63]
            && vre_probe_pkg::bank_writes[index].data[35:24] == 12'(first + image))
          write_ns[image] = vre_probe_pkg::bank_writes[index].time_ns;
    $display("[%0t] bank writes of the four updates at %0.0f, %0.0f, %0.0f and %0.0f ns", $time, write_ns[0],
             write_ns[1], write_ns[2], write_ns[3]);
    for (int image = 0; image < 4; image++)
      if (write_ns[image] < 0.0 || (image > 0 && write_ns[image] <= write_ns[image - 1]))
        fail($sformatf("port conflict: update of slot %0d not written after the one before", first + image));
    if (write_ns[3] - write_ns[0] > 6.0 * core_period + 1.0)
      fail($sformatf("port conflict: four updates of one bank took %0.1f ns", write_ns[3] - write_ns[0]));
  endtask

  // Every response is held for five cycles by the host, after a restore so that the window has
  // known content.
  task automatic check_response_hold();
    logic [63:0] entry;
    u_host.response_hold = 5;
    expect_reg(IMAGES_WRITTEN, 4, "IMAGES_WRITTEN with rready held");
    read_entry(12, entry);
    if (!entry_matches(12, entry))
      fail($sformatf("window entry 12 with rready held is %h", entry));
    reg_write(IRQ_STATUS, 32'h1);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared with bready held");
    reg_write(CTRL, 32'h0);
    expect_reg(STATUS, 32'h2, "STATUS after CTRL written 0 with bready held");
    reg_write(TIMEOUT, 32'h7);
    expect_reg(TIMEOUT, 32'h7, "TIMEOUT written with bready held");
    u_host.response_hold = 0;
  endtask

  task automatic test_coverage();
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_torn_and_port(12'h640);
    check_response_hold();
  endtask

  // START BEATS BACK TO BACK
  // Lone start beats on every beat open and close a chunk faster than the boundary FIFO drains,
  // so some are lost. Every closed one counts once, as a stray or as an overflow. A last start
  // after the FIFO has drained closes the burst, and a channel reset drops the chunk it opens.
  task automatic send_lone_starts(int channel, int beats);
    @(negedge ch_rclk[channel]);
    phy_burst[channel] = 1;
    repeat (beats)
      @(negedge ch_rclk[channel]);
    phy_burst[channel] = 0;
  endtask

  task automatic check_start_bursts(int beats);
    int counted [4];
    logic [31:0] strays, overflows;
    for (int channel = 0; channel < 4; channel++) begin
      reg_read(CHANNEL_STRAYS + 16'(16 * channel), strays);
      reg_read(CHANNEL_OVERFLOWS + 16'(16 * channel), overflows);
      counted[channel] = int'(strays) + int'(overflows);
    end
    fork
      send_lone_starts(0, beats);
      send_lone_starts(1, beats);
      send_lone_starts(2, beats);
      send_lone_starts(3, beats);
    join
    #1000.0;
    fork
      send_lone_starts(0, 1);
      send_lone_starts(1, 1);
      send_lone_starts(2, 1);
      send_lone_starts(3, 1);
    join
    #1000.0;
    fork
      channel_reset(0, 40.0);
      channel_reset(1, 40.0);
      channel_reset(2, 40.0);
      channel_reset(3, 40.0);
    join
    #200.0;
    for (int channel = 0; channel < 4; channel++) begin
      reg_read(CHANNEL_STRAYS + 16'(16 * channel), strays);
      reg_read(CHANNEL_OVERFLOWS + 16'(16 * channel), overflows);
      $display("[%0t] ch%0d: %0d start beats counted, %0d as overflows", $time, channel,
               int'(strays) + int'(overflows) - counted[channel], overflows);
      if (int'(strays) + int'(overflows) - counted[channel] != beats)
        fail($sformatf("ch%0d: %0d lone start beats counted as strays and overflows, expected %0d", channel,
                       int'(strays) + int'(overflows) - counted[channel], beats));
    end
  endtask

  // SCAN MODE
  // The mode changes at a falling core_clk edge with cfg_clk low, and only while no return is on
  // a PHY, so that no clock of the design or the models sees a short pulse.
  task automatic set_scan_mode(bit value);
    do
      @(negedge core_clk);
    while (cfg_clk);
    scan_mode = value;
  endtask

  // RESTORE IN SCAN MODE
  // With scan_mode high and scan_en low every register runs on scan_clk, the capture side of each
  // channel included, and a restore must end as in functional mode. Slots first and first + 1 are
  // images A and B of segment 1, and each waits for one held chunk, on channels 0 and 1. B's is
  // opened two cycles after A's, so that B enters bank 1 two cycles after A and meets A's result
  // one place past D4. B is older than A but newer than A without generation bit 22, and must be
  // dropped as stale.
  // After a channel reset each channel returns two chunks of slot first behind a lone start beat
  // each, then four more into a write stall. Staging is then full and the elastic buffer holds two
  // chunks, so the next chunk, the ninth start, overflows at boundary entry 0 with only its header
  // kept. The stamps of slot first have bit 11 clear. With TIMEOUT 0 only that header can request
  // the chunk again, and only the failure of chunk k = 7 of slot first, in reorder entry 7, can
  // request that one again.
  task automatic check_scan_restore(int first);
    int sparked [$];
    int filled [$];
    real write_ns = -1.0;
    int mark;
    logic [63:0] entry;
    clear_content();
    for (int image = 0; image < 2; image++) begin
      slot_segment[first + image] = 1;
      for (int chunk = 0; chunk < 128; chunk++)
        hold(first + image, chunk, 3);
    end
    slot_generation[first] = 24'h400005;
    slot_generation[first + 1] = 7;
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 2; k++) begin
        plan(first, 4 * k + channel, FAULT_SPARK);
        hold_group[chunk_id(first, 4 * k + channel)] = 4;
        sparked.push_back(4 * k + channel);
      end
      for (int k = 2; k < 6; k++) begin
        hold(first, 4 * k + channel, 1);
        filled.push_back(4 * k + channel);
      end
      hold(first, 24 + channel, 2);
      plan(first, 28 + channel, FAULT_CRC);
    end
    hold(first, 124, 0);
    hold(first + 1, 125, 5);
    configure(32'h0A80_0000, 32'h1A80_0000, 32'h2A80_0000, first, first + 1, 24'hFFFFFF, 0);
    fork
      channel_reset(0, 40.0);
      channel_reset(1, 40.0);
      channel_reset(2, 40.0);
      channel_reset(3, 40.0);
    join
    #(DRAIN_NS);
    stall_from_ns = $realtime;
    stall_to_ns = 1.0e12;
    start_restore();
    set_scan_mode(1);

    // Staging full, two chunks buffered, and the next one at boundary entry 0
    hold_open[4] = 1;
    wait_last_beats(first, sparked, 20.0, "scan mode");
    #1000.0;
    hold_open[1] = 1;
    wait_last_beats(first, filled, 20.0, "scan mode");
    hold_open[1] = 0;
    #1000.0;
    hold_open[2] = 1;
    wait_last_beats(first, '{24, 25, 26, 27}, 10.0, "scan mode");
    hold_open[2] = 0;
    #1000.0;
    stall_to_ns = $realtime;
    #4000.0;
    for (int channel = 0; channel < 4; channel++)
      if (requests[chunk_id(first, 24 + channel)] != 2)
        fail($sformatf("ch%0d: chunk %0d of slot %0d requested %0d times after it overflowed", channel,
                       24 + channel, first, requests[chunk_id(first, 24 + channel)]));
    hold_open[1] = 1;
    hold_open[2] = 1;
    hold_open[3] = 1;
    wait_chunks(first, 127, 200.0);
    wait_chunks(first + 1, 127, 200.0);
    #1000.0;

    // A's held chunk, then B's two cycles later
    mark = vre_probe_pkg::bank_writes.size();
    @(negedge core_clk);
    hold_open[0] = 1;
    repeat (2)
      @(negedge core_clk);
    hold_open[5] = 1;
    wait_chunks(first, 128, 10.0);
    wait_chunks(first + 1, 128, 10.0);
    set_scan_mode(0);
    wait_done(100.0, 1000.0);
    check_restore("scan mode", 0);

    // The two buffered chunks are dropped while three boundary entries are pending, and the
    // ninth start finds no room. All three are overflows, and none is a stray.
    for (int channel = 0; channel < 4; channel++)
      expect_reg(CHANNEL_OVERFLOWS + 16'(16 * channel), 3, $sformatf("scan mode CH%0d_OVERFLOWS", channel));

    // Merge one place past D4
    if (!last_beat_ns.exists(chunk_id(first, 124)) || !last_beat_ns.exists(chunk_id(first + 1, 125))
        || last_beat_ns[chunk_id(first + 1, 125)] - last_beat_ns[chunk_id(first, 124)] > 2.0 * core_period + 0.1
        || last_beat_ns[chunk_id(first + 1, 125)] - last_beat_ns[chunk_id(first, 124)] < 2.0 * core_period - 0.1)
      fail("merge one place past D4: the held chunks did not end two cycles apart");
    for (int index = mark; index < vre_probe_pkg::bank_writes.size(); index++)
      if (vre_probe_pkg::bank_writes[index].data[63]
          && vre_probe_pkg::bank_writes[index].data[35:24] == 12'(first + 1))
        write_ns = vre_probe_pkg::bank_writes[index].time_ns;
    if (write_ns >= 0.0)
      fail($sformatf("merge one place past D4: generation 7 of slot %0d written over 400005 at %0.0f ns",
                     first + 1, write_ns));
    expect_reg(IMAGES_WRITTEN, 1, "merge one place past D4 IMAGES_WRITTEN");
    expect_reg(IMAGES_STALE, 1, "merge one place past D4 IMAGES_STALE");
    read_entry(1, entry);
    if (entry !== {1'b1, 27'h0, 12'(first), 24'h400005})
      fail($sformatf("merge one place past D4: entry 1 is %h, expected slot %0d generation 400005", entry,
                     first));
  endtask

  // LATE BAD ORIGINAL IN REORDER ENTRY 11
  // Every read of slot first is lost but those of chunk k = 11 on each channel, which takes
  // reorder entry 11. Its original is held until the re-read is requested at the timeout, and
  // then fails. That failure must not count while the re-read is due. The restore is ended by a
  // core reset before the lost chunks time out a second time.
  task automatic check_late_original(int first);
    logic [31:0] data;
    real deadline;
    clear_content();
    define_slots(first, first, 720);
    for (int chunk = 0; chunk < 128; chunk++)
      plan(first, chunk, FAULT_DROP, FAULT_DROP);
    for (int channel = 0; channel < 4; channel++)
      plan(first, 44 + channel, FAULT_LATE_BAD);
    configure(32'h0B80_0000, 32'h1B80_0000, 32'h2B80_0000, first, first, 24'hFFFFFF, 3);
    start_restore();
    deadline = $realtime + 5.0 * TICK_NS;
    for (int channel = 0; channel < 4; channel++)
      while ((!requests.exists(chunk_id(first, 44 + channel)) || requests[chunk_id(first, 44 + channel)] < 2)
             && $realtime < deadline)
        #100.0;
    #5000.0;
    for (int channel = 0; channel < 4; channel++) begin
      int id = chunk_id(first, 44 + channel);
      if (!requests.exists(id) || requests[id] != 2)
        fail($sformatf("late bad original: chunk %0d requested %0d times", 44 + channel,
                       requests.exists(id) ? requests[id] : 0));
      reg_read(CHANNEL_BAD + 16'(16 * channel), data);
      if (data !== 0)
        fail($sformatf("late bad original: CH%0d_BAD reads %0d while the re-read is due", channel, data));
    end
    core_reset(40.0);
    #200.0;
    expect_reg(STATUS, 0, "STATUS after a core reset that ended the late originals");
  endtask

  // SIX IMAGES IN FLIGHT
  // Chunk 0 of each of the first six slots is held, so that all six tracker entries hold an
  // image at once and the seventh slot waits until one of them ends.
  task automatic check_six_images(int first);
    clear_content();
    define_slots(first, first + 6, 700);
    for (int image = 0; image < 6; image++)
      hold(first + image, 0, 6);
    configure(32'h0B80_0000, 32'h1B80_0000, 32'h2B80_0000, first, first + 6, 24'hFFFFFF, 0);
    start_restore();
    wait_chunks(first + 5, 127, 600.0);
    #2000.0;
    for (int chunk = 0; chunk < 128; chunk++)
      if (requests.exists(chunk_id(first + 6, chunk)))
        fail($sformatf("six images: slot %0d chunk %0d requested while six images wait", first + 6, chunk));
    hold_open[6] = 1;
    wait_done(200.0, 2000.0);
    check_restore("six images");
  endtask

  // Directed cases of the channel and the directory, run one after the other.
  task automatic test_corners();
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_start_bursts(16);
    check_scan_restore(12'h580);
    check_late_original(12'h5C0);
    check_six_images(12'h600);
  endtask

  // RETURNS DUE ACROSS A CHANNEL RESET
  // On channel 1 the first copy of a chunk fails and its retry is taken, and on channel 2 the
  // first copy is lost and the timeout's copy is taken. About 50 cycles later each channel is
  // reset. The PHY keeps those two reads, so the copy taken before the reset fails and then the
  // reset's copy passes. The failure must wait for the reset's copy.
  task automatic reset_after_copy(int channel, int id, int copies = 2, real limit_us = 100.0);
    real deadline = $realtime + 1000.0 * limit_us;
    while ((!requests.exists(id) || requests[id] < copies) && $realtime < deadline)
      #20.0;
    if (!requests.exists(id) || requests[id] < copies) begin
      fail($sformatf("ch%0d: slot %0d chunk %0d not requested %0d times within %0.0f us", channel, id / 128,
                     id % 128, copies, limit_us));
      return;
    end
    repeat (50)
      @(posedge core_clk);
    channel_reset(channel, 40.0);
  endtask

  task automatic check_reset_keeps_due(int slot);
    int retried = chunk_id(slot, 13);
    int timed = chunk_id(slot, 14);
    clear_content();
    flash_latency_min_ns = 1500.0;
    flash_latency_max_ns = 1500.0;
    flash_queue_limit = 4;
    define_slots(slot, slot, 200);
    fault_plan[retried] = {FAULT_CRC, FAULT_CRC_WAIT, FAULT_NONE};
    fault_plan[timed] = {FAULT_DROP, FAULT_CRC_WAIT, FAULT_NONE};
    kept_reads[retried] = 1;
    kept_reads[timed] = 1;
    configure(32'h1600_0000, 32'h2600_0000, 32'h3600_0000, slot, slot, 24'hFFFFFF, 3);
    start_restore();
    fork
      reset_after_copy(1, retried);
      reset_after_copy(2, timed);
    join
    wait_done(200.0, 2000.0);
    check_restore("copies due across a channel reset");
    foreach (kept_reads[id])
      if (taken_ns[id].size() != 3)
        fail($sformatf("copies due across a channel reset: chunk %0d taken %0d times, expected 3", id % 128,
                       taken_ns[id].size()));
    kept_reads.delete();
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 3000.0;
    flash_queue_limit = 12;
  endtask

  // MORE THAN THREE COPIES DUE
  // Channel 2 keeps the first read of chunk 38 of the slot. With TIMEOUT 13 the chunk times out
  // and its re-issue spends the retry (two copies due). Each of resets channel resets, 50 cycles
  // after the PHY took the chunk's latest request, re-issues it once more. The PHY then returns
  // every copy back to back, the first read last: the re-reads fail their CRC while other copies
  // are due, and the first read is good. No failure may count, and the chunk must end on the
  // good copy. With six resets eight copies are due, one more than the count holds.
  task automatic check_copies_due(int slot, int resets);
    int id = chunk_id(slot, 38);
    int copies = resets + 2;
    string label = $sformatf("%0d copies due", copies);
    real deadline;
    clear_content();
    flash_latency_min_ns = 1500.0;
    flash_latency_max_ns = 1500.0;
    flash_queue_limit = copies + 2;
    define_slots(slot, slot, 220 + slot % 8);
    fault_plan[id] = {FAULT_HOLD_LAST};
    repeat (copies - 1)
      fault_plan[id].push_back(FAULT_CRC_WAIT);
    hold_group[id] = 5;
    kept_reads[id] = 1;
    configure(32'h1900_0000, 32'h2A00_0000, 32'h3A00_0000, slot, slot, 24'hFFFFFF, 13);
    start_restore();
    for (int reset = 0; reset < resets; reset++)
      reset_after_copy(2, id, reset + 2, reset == 0 ? 200.0 : 100.0);
    deadline = $realtime + 100_000.0;
    while ((!requests.exists(id) || requests[id] < copies) && $realtime < deadline)
      #20.0;
    if (!requests.exists(id) || requests[id] < copies)
      fail($sformatf("%s: chunk 38 not requested %0d times within 100 us", label, copies));
    repeat (50)
      @(posedge core_clk);
    hold_open[5] = 1;
    wait_done(300.0, 2000.0);
    check_restore(label);
    if (taken_ns[id].size() != copies)
      fail($sformatf("%s: chunk 38 taken %0d times, expected %0d", label, taken_ns[id].size(), copies));
    kept_reads.delete();
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 3000.0;
    flash_queue_limit = 12;
  endtask

  // RETURNS DUE AT EVERY ENTRY
  // Each channel takes the first reads of its chunks of two slots, more than its reorder table
  // holds, and holds their returns, so that every entry waits with one read taken. Every channel
  // is then reset, and each entry is re-issued at the end of the reset, so that two copies are
  // due at each. Once the PHYs have taken every re-issue, they return each kept first read with a
  // CRC error, while the reset's copy is still due, and then the reset's copies, which are good.
  // No failure may count: each of those chunks is taken twice, with no retry, bad chunk or
  // stray. The chunks that found no entry are read once and are good. TIMEOUT is 80 ticks, about
  // twice what the test takes, so no chunk may time out either.
  task automatic check_reset_keeps_due_all(int first);
    int sent [4];
    int held [4];
    int unheld [$];
    int taken;
    int last_count;
    real deadline;
    clear_content();
    flash_latency_min_ns = 1500.0;
    flash_latency_max_ns = 1500.0;
    flash_queue_limit = 140;
    define_slots(first, first + 1, 240);
    for (int slot = first; slot <= first + 1; slot++)
      for (int chunk = 0; chunk < 128; chunk++) begin
        fault_plan[chunk_id(slot, chunk)] = {FAULT_CRC_WAIT, FAULT_NONE};
        hold_group[chunk_id(slot, chunk)] = 6;
        kept_reads[chunk_id(slot, chunk)] = 1;
      end
    configure(32'h1B00_0000, 32'h2D00_0000, 32'h3D00_0000, first, first + 1, 24'hFFFFFF, 80);
    start_restore();
    sent = returns_sent;

    // Every entry waits once no first request has been taken for 3 us.
    deadline = $realtime + 200_000.0;
    taken = 0;
    do begin
      last_count = taken;
      #3000.0;
      taken = first_requests.sum();
    end while ((taken == 0 || taken != last_count) && $realtime < deadline);
    foreach (kept_reads[id])
      if (requests.exists(id))
        held[id % 4]++;
      else
        unheld.push_back(id);
    foreach (unheld[index]) begin
      fault_plan.delete(unheld[index]);
      hold_group.delete(unheld[index]);
      kept_reads.delete(unheld[index]);
    end
    if (held.sum() == 0 || held.sum() == 256) begin
      fail($sformatf("returns due at every entry: %0d of 256 first reads taken before the resets", held.sum()));
      return;
    end
    $display("[%0t] returns due at every entry: %0d, %0d, %0d and %0d chunks held in the tables", $time,
             held[0], held[1], held[2], held[3]);
    fork
      channel_reset(0, 40.0);
      channel_reset(1, 40.0);
      channel_reset(2, 40.0);
      channel_reset(3, 40.0);
    join
    deadline = $realtime + 100_000.0;
    do begin
      #20.0;
      taken = 0;
      foreach (kept_reads[id])
        taken += requests[id] >= 2 ? 1 : 0;
    end while (taken < kept_reads.size() && $realtime < deadline);
    if (taken < kept_reads.size())
      fail($sformatf("returns due at every entry: %0d of %0d chunks taken again within 100 us of the resets",
                     taken, kept_reads.size()));
    repeat (20)
      @(posedge core_clk);
    if (returns_sent != sent)
      fail("returns due at every entry: a return began while the reads were held");
    hold_open[6] = 1;
    wait_done(600.0, 2000.0);
    check_restore("returns due at every entry");
    for (int slot = first; slot <= first + 1; slot++)
      for (int chunk = 0; chunk < 128; chunk++) begin
        int id = chunk_id(slot, chunk);
        int expected = kept_reads.exists(id) ? 2 : 1;
        if (taken_ns[id].size() != expected)
          fail($sformatf("returns due at every entry: slot %0d chunk %0d taken %0d times, expected %0d", slot,
                         chunk, taken_ns[id].size(), expected));
      end
    kept_reads.delete();
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 3000.0;
    flash_queue_limit = 12;
  endtask

  // REQUESTS WITHDRAWN BY A CHANNEL RESET
  // Channel 3's first held requests of slots slot and slot + 1 are taken and their returns held,
  // so that they keep reorder entries 0 to held - 1. The PHY then takes no more, and the next
  // request, that of entry held, waits on the port until a channel reset withdraws it. The
  // reset's copy of that chunk is then the only one due and fails, and with TIMEOUT 0 only a
  // counted failure can request it again. A count that kept the withdrawn request would wait
  // for it forever. With taken set, the PHY takes entry held's request before the reset and
  // keeps its read, whose copy then fails while the reset's copy is still due, so that failure
  // must not count. A count that lost the taken request would spend the retry on it.
  task automatic check_withdrawn_request(int slot, int held, bit taken = 0);
    int id = chunk_id(slot + held / 32, 4 * (held % 32) + 3);
    string label = $sformatf("%s request %0d", taken ? "taken" : "withdrawn", held);
    real deadline;
    clear_content();
    define_slots(slot, slot + 1, 300);
    for (int index = 0; index < held; index++)
      hold(slot + index / 32, 4 * (index % 32) + 3, 7);
    if (taken) begin
      fault_plan[id] = {FAULT_CRC_WAIT, FAULT_NONE};
      kept_reads[id] = 1;
      flash_latency_min_ns = 1500.0;
      flash_latency_max_ns = 1500.0;
    end else begin
      fault_plan[id] = {FAULT_CRC};
    end
    take_limit[3] = requests_taken[3] + held + int'(taken);
    configure(32'h1700_0000, 32'h2700_0000, 32'h3700_0000, slot, slot + 1, 24'hFFFFFF, 0);
    start_restore();
    deadline = $realtime + 200_000.0;
    while (!(requests_taken[3] == take_limit[3] && req_valid[3]) && $realtime < deadline)
      @(posedge core_clk);
    if (!req_valid[3])
      fail($sformatf("%s: ch3 offered no request within 200 us", label));
    repeat (20)
      @(posedge core_clk);
    channel_reset(3, 40.0);
    take_limit[3] = 32'h7FFF_FFFF;
    #20_000.0;
    hold_open[7] = 1;
    wait_done(300.0, 2000.0);
    check_restore(label);
    if (taken_ns[id].size() != 2)
      fail($sformatf("%s: slot %0d chunk %0d taken %0d times, expected 2", label, id / 128, id % 128,
                     taken_ns[id].size()));
    kept_reads.delete();
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 3000.0;
  endtask

  // ENTRY TIMEOUT WINDOW
  // The PHY takes a request only when it holds no read that it has not begun, so that every
  // return begins within one tick of its issue. Three chunks in a row of each channel are lost,
  // in three places, and the restore starts at a random point of the tick. A re-issue must be
  // offered from TIMEOUT ticks after the first offer of its chunk up to TIMEOUT + 1 ticks and 64
  // cycles after it, later only by the cycles in which another request waited on the port.
  // Only first requests taken in their first cycle are measured.
  task automatic check_reissue_window(int id, int timeout_ticks, inout int measured, inout real shortest,
                                      inout real longest);
    int channel = id % 4;
    int blocked = 0;
    real first_ns, again_ns, earliest_ns, latest_ns;
    if (!requests.exists(id) || requests[id] != 2) begin
      fail($sformatf("TIMEOUT %0d: slot %0d chunk %0d requested %0d times, expected 2", timeout_ticks, id / 128,
                     id % 128, requests.exists(id) ? requests[id] : 0));
      return;
    end
    first_ns = request_ns[id][0];
    again_ns = request_ns[id][1];
    if (taken_ns[id][0] != first_ns)
      return;
    measured++;
    shortest = again_ns - first_ns < shortest ? again_ns - first_ns : shortest;
    longest = again_ns - first_ns > longest ? again_ns - first_ns : longest;
    earliest_ns = first_ns + real'(1024 * timeout_ticks) * core_period;
    foreach (blocked_ns[channel][index])
      if (blocked_ns[channel][index] >= earliest_ns && blocked_ns[channel][index] < again_ns)
        blocked++;
    latest_ns = first_ns + real'(1024 * (timeout_ticks + 1) + 64 + blocked) * core_period;
    if (again_ns < earliest_ns - 0.1 || again_ns > latest_ns + 0.1)
      fail($sformatf("TIMEOUT %0d: slot %0d chunk %0d re-issued after %0.0f cycles, expected %0d to %0d",
                     timeout_ticks, id / 128, id % 128, (again_ns - first_ns) / core_period, 1024 * timeout_ticks,
                     1024 * (timeout_ticks + 1) + 64 + blocked));
  endtask

  task automatic check_timeout_window(int slot, int timeout_ticks);
    int lost_k [9] = '{4, 5, 6, 13, 14, 15, 24, 25, 26};
    int lost [$];
    int firsts [4];
    int measured = 0;
    real shortest = 1.0e12;
    real longest = 0.0;
    real start_ns;
    clear_content();
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 1000.0;
    flash_queue_limit = 1;
    flash_ready_percent = 100;
    define_slots(slot, slot, 300);
    foreach (firsts[channel])
      foreach (lost_k[index]) begin
        plan(slot, 4 * lost_k[index] + channel, FAULT_DROP);
        lost.push_back(chunk_id(slot, 4 * lost_k[index] + channel));
      end
    configure(32'h1700_0000, 32'h2700_0000, 32'h3700_0000, slot, slot, 24'hFFFFFF, timeout_ticks);
    #(DRAIN_NS + 0.01 * real'($urandom_range(102_400)) * core_period);
    foreach (blocked_ns[channel])
      blocked_ns[channel].delete();
    watching_ports = 1;
    foreach (firsts[channel])
      firsts[channel] = first_requests[channel];
    start_restore();

    // A START after a quiet time waits for nothing
    start_ns = $realtime;
    foreach (firsts[channel]) begin
      while (first_requests[channel] == firsts[channel] && $realtime < start_ns + 3000.0)
        #20.0;
      if (first_requests[channel] == firsts[channel])
        fail($sformatf("TIMEOUT %0d: no request on ch%0d within 3 us of a START after a quiet time",
                       timeout_ticks, channel));
    end

    wait_done(200.0, 2000.0);
    watching_ports = 0;
    check_restore($sformatf("TIMEOUT %0d window", timeout_ticks));
    foreach (lost[index])
      check_reissue_window(lost[index], timeout_ticks, measured, shortest, longest);
    $display("[%0t] TIMEOUT %0d: %0d re-issues measured, %0.0f to %0.0f cycles after the first offer", $time,
             timeout_ticks, measured, shortest / core_period, longest / core_period);
    if (measured < 16)
      fail($sformatf("TIMEOUT %0d: %0d re-issues measured, expected 16 at least", timeout_ticks, measured));
    flash_latency_min_ns = 1000.0;
    flash_latency_max_ns = 3000.0;
    flash_queue_limit = 12;
    flash_ready_percent = 85;
  endtask

  // RE-ISSUE OF AN ENDED ENTRY
  // The PHYs hold chN_req_ready low for 3000 cycles of every 3400. Each chunk of the second half
  // of the slot comes back as a failing copy with a good copy right behind it, so that the
  // failure's re-issue can wait behind another request on the port while its entry ends. Its
  // re-read is lost, so that no count depends on whether the re-issue went.
  task automatic check_ended_reissue(int slot);
    clear_content();
    flash_queue_limit = 64;
    flash_ready_percent = 100;
    ready_low_cycles = 3000;
    ready_high_cycles = 400;
    define_slots(slot, slot, 250);
    for (int chunk = 64; chunk < 128; chunk++)
      plan(slot, chunk, FAULT_CRC_GOOD, FAULT_DROP);
    configure(32'h1800_0000, 32'h2800_0000, 32'h3800_0000, slot, slot, 24'hFFFFFF, 0);
    watching_offers = 1;
    start_restore();
    wait_done(300.0, 2000.0);
    #(3400.0 * core_period);
    watching_offers = 0;
    check_restore("re-issues of ended entries");
    ready_low_cycles = 0;
    ready_high_cycles = 0;
    flash_queue_limit = 12;
    flash_ready_percent = 85;
  endtask

  // RESTORE BOUNDARY
  // Restore 1 reads the slot from vault A with generation 5. Chunk 0 comes back twice with its
  // second copy held, and chunk 124 is held until the rest is written, so that it is the last
  // return of channel 0. At DONE the host points VAULT_BASE at vault B, where the slot has
  // generation 6, and starts again. The held copy then goes as late as the PHY may begin it, two
  // ticks after the end of the return before it, and ahead of vault B's chunk 0. Only vault B's
  // data may be written, and its image merged.
  task automatic check_restore_boundary(int slot);
    int held = chunk_id(slot, 0);
    real deadline;
    real start_ns;
    clear_content();
    content_seed = seed + 2;
    slot_segment[slot] = 77;
    slot_generation[slot] = 5;
    plan(slot, 0, FAULT_DUP_HOLD);
    hold(slot, 124, 1);
    irq_enable_value = 1;
    reg_write(IRQ_ENABLE, 32'h1);
    configure(32'h1000_0000, 32'h2900_0000, 32'h3900_0000, slot, slot, 24'hFFFFFF, 0);
    start_restore();
    wait_chunks(slot, 127, 200.0);
    hold_open[1] = 1;
    deadline = $realtime + 100_000.0;
    while (!irq && $realtime < deadline)
      @(posedge cfg_clk);
    if (!irq)
      fail("restore boundary: no DONE from vault A within 100 us");
    if (chunk_writes.size() != 128)
      fail($sformatf("restore boundary: %0d chunks of vault A written, expected 128", chunk_writes.size()));

    // Vault B
    clear_content();
    content_seed = seed + 3;
    slot_generation[slot] = 6;
    vault_base = 32'h2000_0000;
    reg_write(VAULT_BASE, 32'h2000_0000);
    start_restore(0);
    start_ns = $realtime;
    held_copies_open = 1;
    if ($realtime > g_flash[0].u_flash.last_end_ns + 2.0 * TICK_NS - 20.0)
      fail("restore boundary: START after the latest begin of the held copy");
    wait_drain();
    wait_done(300.0, 2000.0);
    check_restore("vault B after vault A");
    if (!held_copy_ns.exists(held))
      fail("restore boundary: the held copy of vault A was never sent");
    else
      $display("[%0t] held copy of vault A begun %0.1f us after START, vault B's chunk 0 offered %0.1f us later",
               $time, (held_copy_ns[held] - start_ns) / 1000.0, (request_ns[held][0] - held_copy_ns[held]) / 1000.0);
    held_copies_open = 0;
    content_seed = seed;
    irq_enable_value = 0;
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // LATE COPY AT A RESTORE BOUNDARY
  // Restore 1 reads the slot from vault A with generation 5, and chunk 0 comes back twice with
  // its second copy held. At DONE the host points VAULT_BASE at vault B, where the slot has
  // generation 6, and starts again. The PHY sends nothing until a return of channel 0 ends after
  // that START, and sends the held copy right behind it; the rule allows that up to 256 ticks
  // after it took the read, and past that the copy is never sent. Vault B's read of chunk 0 is
  // kept back until then, so that a copy let through would be taken for it.
  // Only vault B's data may be written, and its image merged.
  task automatic check_late_copy_start(int slot);
    int held = chunk_id(slot, 0);
    real deadline;
    real start_ns;
    clear_content();
    content_seed = seed + 4;
    slot_segment[slot] = 78;
    slot_generation[slot] = 5;
    plan(slot, 0, FAULT_DUP_HOLD);
    irq_enable_value = 1;
    reg_write(IRQ_ENABLE, 32'h1);
    configure(32'h1000_0000, 32'h2B00_0000, 32'h3B00_0000, slot, slot, 24'hFFFFFF, 0);
    start_restore();
    deadline = $realtime + 2_500_000.0;
    while (!irq && $realtime < deadline)
      @(posedge cfg_clk);
    if (!irq)
      fail("late copy at START: no DONE from vault A within 2500 us");
    if (chunk_writes.size() != 128)
      fail($sformatf("late copy at START: %0d chunks of vault A written, expected 128", chunk_writes.size()));

    // Vault B
    clear_content();
    content_seed = seed + 5;
    slot_generation[slot] = 6;
    vault_base = 32'h2000_0000;
    reg_write(VAULT_BASE, 32'h2000_0000);
    hold(slot, 0, 6);
    held_copies_late = 1;
    start_restore(0);
    start_ns = $realtime;
    held_open_ns = $realtime;
    held_copies_open = 1;
    wait_drain();
    release_after_copy(held, 6);
    wait_done(2500.0, 2000.0);
    check_restore("vault B after a late copy of vault A");
    report_late_copy(held, start_ns, "late copy at START");
    held_copies_open = 0;
    held_copies_late = 0;
    content_seed = seed;
    irq_enable_value = 0;
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // LATE COPY ACROSS A CORE RESET
  // Restore 1 reads two slots of vault A, and chunk 0 of the first comes back twice with its
  // second copy held. Once channel 0 has written its first 16 chunks of the slot, a core reset of
  // 40 ns ends the restore, the PHYs keep their reads, and restore 2 reads the first slot of
  // vault B at once. The PHYs return their other old reads, and the held copy goes right behind
  // the first return of channel 0 that ends after that START, or never. Vault B's read of chunk 0
  // is kept back until then.
  task automatic check_late_copy_core_reset(int slot);
    int held = chunk_id(slot, 0);
    real start_ns;
    real deadline;
    int written;
    clear_content();
    content_seed = seed + 6;
    flash_keeps_reads = 1;
    define_slots(slot, slot + 1, 330);
    slot_generation[slot] = 5;
    plan(slot, 0, FAULT_DUP_HOLD);
    configure(32'h1000_0000, 32'h2C00_0000, 32'h3C00_0000, slot, slot + 1, 24'hFFFFFF, 0);
    start_restore();
    deadline = $realtime + 2_500_000.0;
    do begin
      #100.0;
      written = 0;
      for (int k = 0; k < 32; k++)
        written += chunk_writes.exists(chunk_id(slot, 4 * k)) ? 1 : 0;
    end while (written < 16 && $realtime < deadline);
    if (written < 16)
      fail("late copy across a core reset: channel 0 wrote fewer than 16 chunks within 2500 us");
    core_reset(40.0);

    // Vault B
    clear_content();
    content_seed = seed + 7;
    slot_generation[slot] = 6;
    configure(32'h2000_0000, 32'h2C00_0000, 32'h3C00_0000, slot, slot, 24'hFFFFFF, 0);
    hold(slot, 0, 6);
    held_copies_late = 1;
    start_restore(0);
    start_ns = $realtime;
    held_open_ns = $realtime;
    held_copies_open = 1;
    wait_drain();
    release_after_copy(held, 6);
    wait_done(2500.0, 2000.0);
    check_restore("vault B after a core reset with a late copy of vault A");
    report_late_copy(held, start_ns, "late copy across a core reset");
    held_copies_open = 0;
    held_copies_late = 0;
    flash_keeps_reads = 0;
    content_seed = seed;
  endtask

  // Vault B's own read of the held chunk is kept back until the held copy of vault A has been
  // sent or has passed its 256th tick, so that a copy let through meets vault B's entry.
  task automatic release_after_copy(int held, int group);
    real deadline = $realtime + 2_000_000.0;
    while (!held_copy_ns.exists(held) && !held_lapsed_ns.exists(held) && $realtime < deadline)
      #100.0;
    hold_open[group] = 1;
  endtask

  task automatic report_late_copy(int held, real start_ns, string label);
    if (held_copy_ns.exists(held))
      $display("[%0t] %s: held copy of vault A begun %0.1f us after START", $time, label,
               (held_copy_ns[held] - start_ns) / 1000.0);
    else if (held_lapsed_ns.exists(held))
      $display("[%0t] %s: held copy of vault A never sent, its last moment %0.1f us after START", $time, label,
               (held_lapsed_ns[held] - start_ns) / 1000.0);
    else
      fail($sformatf("%s: the held copy of vault A was neither sent nor let lapse", label));
  endtask

  // Returns due across channel resets, the entry timeout and re-issues of ended entries.
  task automatic test_returns();
    int seen = errors;
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_reset_keeps_due(12'h6A0);
    check_copies_due(12'h6A2, 2);
    check_copies_due(12'h6A4, 6);
    check_reset_keeps_due_all(12'h6A6);
    $display("[%0t] copies due across a channel reset: %0d mismatches", $time, errors - seen);
    seen = errors;
    check_timeout_window(12'h6B0, 1);
    check_timeout_window(12'h6B1, 3);
    $display("[%0t] timeout windows: %0d mismatches", $time, errors - seen);
    seen = errors;
    check_ended_reissue(12'h6C0);
    $display("[%0t] re-issues of ended entries: %0d mismatches", $time, errors - seen);
  endtask

  // The boundary between two restores with a held copy, and requests that a channel reset
  // withdraws or that the PHY takes just before it.
  task automatic test_withdrawals();
    int seen = errors;
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_restore_boundary(12'h6D0);
    $display("[%0t] restore boundary: %0d mismatches", $time, errors - seen);
    seen = errors;
    check_withdrawn_request(12'h6E0, 0);
    check_withdrawn_request(12'h6E2, 38);
    check_withdrawn_request(12'h6E4, 44);
    check_withdrawn_request(12'h6E6, 44, 1);
    $display("[%0t] requests withdrawn by a channel reset: %0d mismatches", $time, errors - seen);
  endtask

  // Late copies of an earlier restore's reads, held by the PHY through the drain at START and
  // after a core reset and sent behind the first return of the next restore if their 256 ticks
  // allow it. The drain must outlast them, so that only the next restore's data is written.
  task automatic test_drain();
    int seen = errors;
    gen_limit = 24'hFFFFFF;
    flash_queue_limit = 12;
    check_late_copy_start(12'h6D2);
    check_late_copy_core_reset(12'h6D4);
    $display("[%0t] late copies at a restore boundary: %0d mismatches", $time, errors - seen);
  endtask

  task automatic run_test(string name);
    watchdog_us = name == "resets" ? 1200.0
                : name == "corners" ? 1400.0
                : name inside {"returns", "withdrawals"} ? 2400.0
                : name == "drain" ? 9000.0
                : name inside {"workload", "coverage", "review_top"} ? 700.0 : 500.0;
    if (name == "resets")
      power_on(40.0, 43.0, 40.0);
    else
      power_on(200.0, 200.0, 200.0);
    case (name)
      "workload": test_workload();
      "errors":   test_errors();
      "resets":   test_resets();
      "table":    test_table();
      "review_top": test_review_top();
      "protocol": test_protocol();
      "coverage": test_coverage();
      "entries":  test_entries();
      "backlog":  test_backlog();
      "corners":  test_corners();
      "bursts":   check_start_bursts(16);
      "returns":  test_returns();
      "withdrawals": test_withdrawals();
      "drain":    test_drain();
      default:    fail({"unknown test ", name});
    endcase
    #1000.0;
  endtask

  // RUN
  string test_name = "workload";
  real watchdog_us = 3000.0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    content_seed = seed;
    run_test(test_name);
    finish_run();
  end

  // The watchdog is moved on by the time that restores wait for their drain.
  initial begin
    #1.0;
    #(1000.0 * watchdog_us);
    while (watchdog_extra_ns > 0.0) begin
      real extra;
      extra = watchdog_extra_ns;
      watchdog_extra_ns = 0.0;
      #(extra);
    end
    fail($sformatf("watchdog at %0.0f us", $realtime / 1000.0));
    finish_run();
  end

endmodule
