// Top of the vault restore engine: four channel partitions, directory and write path.
module vre_top (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        ch_rclk0,
  input  logic        ch_rclk1,
  input  logic        ch_rclk2,
  input  logic        ch_rclk3,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        ch0_rst_n,
  input  logic        ch1_rst_n,
  input  logic        ch2_rst_n,
  input  logic        ch3_rst_n,

  // CHANNEL 0
  input  logic [15:0] ch0_phy_data,
  input  logic        ch0_phy_valid,
  input  logic        ch0_phy_start,
  output logic        ch0_req_valid,
  input  logic        ch0_req_ready,
  output logic [31:0] ch0_req_addr,

  // CHANNEL 1
  input  logic [15:0] ch1_phy_data,
  input  logic        ch1_phy_valid,
  input  logic        ch1_phy_start,
  output logic        ch1_req_valid,
  input  logic        ch1_req_ready,
  output logic [31:0] ch1_req_addr,

  // CHANNEL 2
  input  logic [15:0] ch2_phy_data,
  input  logic        ch2_phy_valid,
  input  logic        ch2_phy_start,
  output logic        ch2_req_valid,
  input  logic        ch2_req_ready,
  output logic [31:0] ch2_req_addr,

  // CHANNEL 3
  input  logic [15:0] ch3_phy_data,
  input  logic        ch3_phy_valid,
  input  logic        ch3_phy_start,
  output logic        ch3_req_valid,
  input  logic        ch3_req_ready,
  output logic [31:0] ch3_req_addr,

  // AXI4 WRITE MASTER
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // AXI4-LITE SLAVE
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // TEST
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,           // chains 8 to 11 are connected at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;

  vre_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_clock)
  );

  vre_clock_mux u_cfg_clock_mux (
    .clk0   (cfg_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (cfg_clock)
  );

  vre_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  // The core reset is released by one synchronizer for each region of the
  // band, so that no release net crosses the whole die. Each register is
  // cleared by exactly one of them.
  //
  // Each clock gate of the top in front of registers with an asynchronous
  // reset is also enabled while that reset is asserted. In silicon the reset
  // pin alone holds those registers. In simulation their always block runs
  // only on an edge of the reset, and a synchronizer whose random start value
  // is already 0 gives none, so they take the reset at the clock edges too.
  logic directory_reset_n;
  logic arbiter_reset_n;
  logic write_reset_n;

  vre_reset_sync u_directory_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (directory_reset_n)
  );

  vre_reset_sync u_arbiter_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (arbiter_reset_n)
  );

  vre_reset_sync u_write_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (write_reset_n)
  );

  vre_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .rst_n      (cfg_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (cfg_reset_n)
  );

  // PARTITION SIGNALS
  logic [3:0]             cmd_valid;
  logic [3:0]             cmd_ready;
  logic [11:0]            cmd_slot;
  logic [2:0]             cmd_tag;
  logic [3:0]             rpt_valid;
  logic [3:0][2:0]        rpt_tag;
  logic [3:0][6:0]        rpt_chunk;
  logic [3:0]             rpt_good;
  logic [3:0][9:0]        rpt_segment;
  logic [3:0][23:0]       rpt_generation;
  logic [3:0]             out_valid;
  logic [3:0]             out_ready;
  logic [3:0][63:0]       out_data;
  logic [3:0]             out_last;
  logic [3:0][11:0]       out_slot;
  logic [3:0][6:0]        out_chunk;
  logic [3:0]             sts_idle;
  logic [3:0]             sts_retry;
  logic [3:0]             sts_bad;
  logic [3:0]             sts_stray;
  logic [3:0]             sts_overflow;
  logic [31:0]            cfg_vault_base;
  logic [23:0]            cfg_gen_limit;
  logic [7:0]             cfg_timeout;
  logic [3:0][31:0]       partition_vault_base;
  logic [3:0][23:0]       partition_gen_limit;
  logic [3:0][7:0]        partition_timeout;

  // PARTITION CONFIGURATION REGISTERS
  // One copy of the captured parameters stands beside each partition's pins.
  // The parameters are captured at START and read by the partitions only
  // after the directory clear, so the extra cycle is not seen. The sequencer
  // changes its copies only at START, and each copy here follows one cycle
  // later with counter_clear, which that START raises for exactly one cycle.
  logic counter_clear;

  for (genvar n = 0; n < 4; n++) begin : g_partition_cfg
    logic        copy_clock;
    logic [31:0] vault_base_q;
    logic [23:0] gen_limit_q;
    logic [7:0]  timeout_q;

    vre_clock_gate u_gate (
      .clk         (core_clock),
      .enable      (counter_clear || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    (* keep *)
    always_ff @(posedge copy_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        vault_base_q <= '0;
        gen_limit_q  <= '0;
        timeout_q    <= '0;
      end else begin
        vault_base_q <= cfg_vault_base;
        gen_limit_q  <= cfg_gen_limit;
        timeout_q    <= cfg_timeout;
      end
    end

    assign partition_vault_base[n] = vault_base_q;
    assign partition_gen_limit[n]  = gen_limit_q;
    assign partition_timeout[n]    = timeout_q;
  end

  // CHANNEL PARTITIONS

  vre_channel u_ch0 (
    .ch_rclk        (ch_rclk0),
    .ch_rst_n       (ch0_rst_n),
    .phy_data       (ch0_phy_data),
    .phy_valid      (ch0_phy_valid),
    .phy_start      (ch0_phy_start),
    .req_valid      (ch0_req_valid),
    .req_ready      (ch0_req_ready),
    .req_addr       (ch0_req_addr[31:9]),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .cmd_start      (counter_clear),
    .cmd_valid      (cmd_valid[0]),
    .cmd_ready      (cmd_ready[0]),
    .cmd_slot       (cmd_slot),
    .cmd_tag        (cmd_tag),
    .rpt_valid      (rpt_valid[0]),
    .rpt_tag        (rpt_tag[0]),
    .rpt_chunk      (rpt_chunk[0]),
    .rpt_good       (rpt_good[0]),
    .rpt_segment    (rpt_segment[0]),
    .rpt_generation (rpt_generation[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_data       (out_data[0]),
    .out_last       (out_last[0]),
    .out_slot       (out_slot[0]),
    .out_chunk      (out_chunk[0]),
    .cfg_channel    (2'd0),
    .cfg_vault_base (partition_vault_base[0]),
    .cfg_gen_limit  (partition_gen_limit[0]),
    .cfg_timeout    (partition_timeout[0]),
    .sts_idle       (sts_idle[0]),
    .sts_retry      (sts_retry[0]),
    .sts_bad        (sts_bad[0]),
    .sts_stray      (sts_stray[0]),
    .sts_overflow   (sts_overflow[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  vre_channel u_ch1 (
    .ch_rclk        (ch_rclk1),
    .ch_rst_n       (ch1_rst_n),
    .phy_data       (ch1_phy_data),
    .phy_valid      (ch1_phy_valid),
    .phy_start      (ch1_phy_start),
    .req_valid      (ch1_req_valid),
    .req_ready      (ch1_req_ready),
    .req_addr       (ch1_req_addr[31:9]),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .cmd_start      (counter_clear),
    .cmd_valid      (cmd_valid[1]),
    .cmd_ready      (cmd_ready[1]),
    .cmd_slot       (cmd_slot),
    .cmd_tag        (cmd_tag),
    .rpt_valid      (rpt_valid[1]),
    .rpt_tag        (rpt_tag[1]),
    .rpt_chunk      (rpt_chunk[1]),
    .rpt_good       (rpt_good[1]),
    .rpt_segment    (rpt_segment[1]),
    .rpt_generation (rpt_generation[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_data       (out_data[1]),
    .out_last       (out_last[1]),
    .out_slot       (out_slot[1]),
    .out_chunk      (out_chunk[1]),
    .cfg_channel    (2'd1),
    .cfg_vault_base (partition_vault_base[1]),
    .cfg_gen_limit  (partition_gen_limit[1]),
    .cfg_timeout    (partition_timeout[1]),
    .sts_idle       (sts_idle[1]),
    .sts_retry      (sts_retry[1]),
    .sts_bad        (sts_bad[1]),
    .sts_stray      (sts_stray[1]),
    .sts_overflow   (sts_overflow[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  vre_channel u_ch2 (
    .ch_rclk        (ch_rclk2),
    .ch_rst_n       (ch2_rst_n),
    .phy_data       (ch2_phy_data),
    .phy_valid      (ch2_phy_valid),
    .phy_start      (ch2_phy_start),
    .req_valid      (ch2_req_valid),
    .req_ready      (ch2_req_ready),
    .req_addr       (ch2_req_addr[31:9]),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .cmd_start      (counter_clear),
    .cmd_valid      (cmd_valid[2]),
    .cmd_ready      (cmd_ready[2]),
    .cmd_slot       (cmd_slot),
    .cmd_tag        (cmd_tag),
    .rpt_valid      (rpt_valid[2]),
    .rpt_tag        (rpt_tag[2]),
    .rpt_chunk      (rpt_chunk[2]),
    .rpt_good       (rpt_good[2]),
    .rpt_segment    (rpt_segment[2]),
    .rpt_generation (rpt_generation[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_data       (out_data[2]),
    .out_last       (out_last[2]),
    .out_slot       (out_slot[2]),
    .out_chunk      (out_chunk[2]),
    .cfg_channel    (2'd2),
    .cfg_vault_base (partition_vault_base[2]),
    .cfg_gen_limit  (partition_gen_limit[2]),
    .cfg_timeout    (partition_timeout[2]),
    .sts_idle       (sts_idle[2]),
    .sts_retry      (sts_retry[2]),
    .sts_bad        (sts_bad[2]),
    .sts_stray      (sts_stray[2]),
    .sts_overflow   (sts_overflow[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  vre_channel u_ch3 (
    .ch_rclk        (ch_rclk3),
    .ch_rst_n       (ch3_rst_n),
    .phy_data       (ch3_phy_data),
    .phy_valid      (ch3_phy_valid),
    .phy_start      (ch3_phy_start),
    .req_valid      (ch3_req_valid),
    .req_ready      (ch3_req_ready),
    .req_addr       (ch3_req_addr[31:9]),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .cmd_start      (counter_clear),
    .cmd_valid      (cmd_valid[3]),
    .cmd_ready      (cmd_ready[3]),
    .cmd_slot       (cmd_slot),
    .cmd_tag        (cmd_tag),
    .rpt_valid      (rpt_valid[3]),
    .rpt_tag        (rpt_tag[3]),
    .rpt_chunk      (rpt_chunk[3]),
    .rpt_good       (rpt_good[3]),
    .rpt_segment    (rpt_segment[3]),
    .rpt_generation (rpt_generation[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_data       (out_data[3]),
    .out_last       (out_last[3]),
    .out_slot       (out_slot[3]),
    .out_chunk      (out_chunk[3]),
    .cfg_channel    (2'd3),
    .cfg_vault_base (partition_vault_base[3]),
    .cfg_gen_limit  (partition_gen_limit[3]),
    .cfg_timeout    (partition_timeout[3]),
    .sts_idle       (sts_idle[3]),
    .sts_retry      (sts_retry[3]),
    .sts_bad        (sts_bad[3]),
    .sts_stray      (sts_stray[3]),
    .sts_overflow   (sts_overflow[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // The top's own chains are added at scan insertion.
  assign scan_out[11:8] = 4'd0;

  // REGISTER BLOCK
  logic                  start_request;
  logic [22:0]           vault_base;
  logic [22:0]           frame_base;
  logic [22:0]           dir_base;
  logic [11:0]           first_slot;
  logic [11:0]           last_slot;
  logic [23:0]           gen_limit;
  logic [7:0]            timeout;
  logic                  busy;
  logic                  done;
  logic                  error;
  logic [15:0]           images_good;
  logic [15:0]           images_torn;
  logic [15:0]           images_written;
  logic [15:0]           images_duplicate;
  logic [15:0]           images_stale;
  logic [15:0]           axi_errors;
  logic [31:0]           axi_error_address;
  logic [31:0]           axi_error_slot;
  logic [3:0][3:0][15:0] channel_counters;
  logic                  window_request;
  logic [9:0]            window_entry;
  logic                  window_half;
  logic                  window_ack;
  logic [31:0]           window_data;

  vre_axil_regs u_regs (
    .clk               (cfg_clock),
    .rst_n             (cfg_reset_n),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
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
    .start_request     (start_request),
    .vault_base        (vault_base),
    .frame_base        (frame_base),
    .dir_base          (dir_base),
    .first_slot        (first_slot),
    .last_slot         (last_slot),
    .gen_limit         (gen_limit),
    .timeout           (timeout),
    .busy              (busy),
    .done              (done),
    .error             (error),
    .images_good       (images_good),
    .images_torn       (images_torn),
    .images_written    (images_written),
    .images_duplicate  (images_duplicate),
    .images_stale      (images_stale),
    .axi_errors        (axi_errors),
    .axi_error_address (axi_error_address),
    .axi_error_slot    (axi_error_slot),
    .channel_counters  (channel_counters),
    .window_request    (window_request),
    .window_entry      (window_entry),
    .window_half       (window_half),
    .window_ack        (window_ack),
    .window_data       (window_data)
  );

  // SEQUENCER
  logic [22:0] restore_frame_base;
  logic [22:0] restore_dir_base;
  logic        write_error;
  logic        clear_start;
  logic        clear_busy;
  logic        flush_start;
  logic        flush_busy;
  logic        directory_idle;
  logic [5:0]  entry_free;
  logic        tracker_empty;
  logic        alloc_valid;
  logic [2:0]  alloc_tag;
  logic [11:0] alloc_slot;
  logic        arbiter_idle;
  logic        write_idle;

  vre_sequencer u_sequencer (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .start_request      (start_request),
    .vault_base         (vault_base),
    .frame_base         (frame_base),
    .dir_base           (dir_base),
    .first_slot         (first_slot),
    .last_slot          (last_slot),
    .gen_limit          (gen_limit),
    .timeout            (timeout),
    .cfg_vault_base     (cfg_vault_base),
    .cfg_gen_limit      (cfg_gen_limit),
    .cfg_timeout        (cfg_timeout),
    .restore_frame_base (restore_frame_base),
    .restore_dir_base   (restore_dir_base),
    .busy               (busy),
    .done               (done),
    .error              (error),
    .write_error        (write_error),
    .counter_clear      (counter_clear),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .directory_idle     (directory_idle),
    .entry_free         (entry_free),
    .tracker_empty      (tracker_empty),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_slot         (alloc_slot),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_slot           (cmd_slot),
    .cmd_tag            (cmd_tag),
    .sts_idle           (sts_idle),
    .sts_retry          (sts_retry),
    .sts_bad            (sts_bad),
    .sts_stray          (sts_stray),
    .sts_overflow       (sts_overflow),
    .channel_counters   (channel_counters),
    .arbiter_idle       (arbiter_idle),
    .write_idle         (write_idle)
  );

  // IMAGE TRACKER
  logic        update_valid;
  logic        update_ready;
  logic [9:0]  update_segment;
  logic [23:0] update_generation;
  logic [11:0] update_slot;

  vre_image_tracker u_tracker (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .counter_clear     (counter_clear),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_slot        (alloc_slot),
    .entry_free        (entry_free),
    .empty             (tracker_empty),
    .rpt_valid         (rpt_valid),
    .rpt_tag           (rpt_tag),
    .rpt_chunk         (rpt_chunk),
    .rpt_good          (rpt_good),
    .rpt_segment       (rpt_segment),
    .rpt_generation    (rpt_generation),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_segment    (update_segment),
    .update_generation (update_generation),
    .update_slot       (update_slot),
    .images_torn       (images_torn)
  );

  // DIRECTORY
  logic        flush_valid;
  logic        flush_ready;
  logic [63:0] flush_data;
  logic        flush_last;

  vre_directory u_directory (
    .clk               (core_clock),
    .rst_n             (directory_reset_n),
    .scan_en           (scan_en),
    .counter_clear     (counter_clear),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_segment    (update_segment),
    .update_generation (update_generation),
    .update_slot       (update_slot),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .flush_start       (flush_start),
    .flush_busy        (flush_busy),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_data        (flush_data),
    .flush_last        (flush_last),
    .window_request    (window_request),
    .window_entry      (window_entry),
    .window_half       (window_half),
    .window_ack        (window_ack),
    .window_data       (window_data),
    .images_good       (images_good),
    .images_written    (images_written),
    .images_duplicate  (images_duplicate),
    .images_stale      (images_stale),
    .idle              (directory_idle)
  );

  // WRITE ARBITER
  logic        burst_valid;
  logic [22:0] burst_address;
  logic        burst_directory;
  logic [11:0] burst_slot;
  logic        table_space;
  logic        w_valid;
  logic        w_ready;
  logic [63:0] w_data;
  logic        w_last;

  vre_write_arbiter u_arbiter (
    .clk             (core_clock),
    .rst_n           (arbiter_reset_n),
    .scan_en         (scan_en),
    .clear           (counter_clear),
    .frame_base      (restore_frame_base),
    .dir_base        (restore_dir_base),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_slot        (out_slot),
    .out_chunk       (out_chunk),
    .flush_valid     (flush_valid),
    .flush_ready     (flush_ready),
    .flush_data      (flush_data),
    .flush_last      (flush_last),
    .alloc_valid     (burst_valid),
    .alloc_address   (burst_address),
    .alloc_directory (burst_directory),
    .alloc_slot      (burst_slot),
    .table_space     (table_space),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_data          (w_data),
    .w_last          (w_last),
    .idle            (arbiter_idle)
  );

  // AXI4 WRITE MASTER
  vre_axi_write u_axi_write (
    .clk             (core_clock),
    .rst_n           (write_reset_n),
    .scan_en         (scan_en),
    .clear           (counter_clear),
    .alloc_valid     (burst_valid),
    .alloc_address   (burst_address),
    .alloc_directory (burst_directory),
    .alloc_slot      (burst_slot),
    .table_space     (table_space),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_data          (w_data),
    .w_last          (w_last),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .error_count     (axi_errors),
    .error_address   (axi_error_address),
    .error_slot      (axi_error_slot),
    .error_seen      (write_error),
    .idle            (write_idle)
  );

  // Fixed burst fields, tied beside their pins.
  assign m_axi_awlen   = 8'd63;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_wstrb   = 8'hFF;

  // Chunk aligned request addresses
  assign ch0_req_addr[8:0] = 9'd0;
  assign ch1_req_addr[8:0] = 9'd0;
  assign ch2_req_addr[8:0] = 9'd0;
  assign ch3_req_addr[8:0] = 9'd0;

endmodule
