// AXI4-Lite register block on cfg_clk.
module vre_axil_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // AXI4-LITE SLAVE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           s_axil_awaddr,     // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            s_axil_wstrb,      // every write is taken as a full word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           s_axil_araddr,     // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic                  irq,

  // PARAMETERS TO THE CORE
  output logic                  start_request,
  output logic [22:0]           vault_base,        // [31:9]
  output logic [22:0]           frame_base,
  output logic [22:0]           dir_base,
  output logic [11:0]           first_slot,
  output logic [11:0]           last_slot,
  output logic [23:0]           gen_limit,
  output logic [7:0]            timeout,

  // CORE REGISTERS
  input  logic                  busy,
  input  logic                  done,
  input  logic                  error,
  input  logic [15:0]           images_good,
  input  logic [15:0]           images_torn,
  input  logic [15:0]           images_written,
  input  logic [15:0]           images_duplicate,
  input  logic [15:0]           images_stale,
  input  logic [15:0]           axi_errors,
  input  logic [31:0]           axi_error_address,
  input  logic [31:0]           axi_error_slot,
  input  logic [3:0][3:0][15:0] channel_counters,

  // DIRECTORY WINDOW
  output logic                  window_request,
  output logic [9:0]            window_entry,
  output logic                  window_half,
  input  logic                  window_ack,
  input  logic [31:0]           window_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_SETTLE,
    STATE_WRITE_RESPONSE,
    STATE_READ_ACCEPT,
    STATE_READ_WAIT,
    STATE_READ_SETTLE,
    STATE_READ_RESPONSE
  } state_t;

  // Cycles from the last core-side capture to the response, counted so that the
  // synchronizer below shows any reset that began before the capture.
  localparam logic [1:0] READ_SETTLE  = 2'd2;
  localparam logic [1:0] WRITE_SETTLE = 2'd3;

  // CORE RESET STATE
  // u_core_state_sync asserts at once and releases two cfg_clk cycles after
  // core_rst_n rises, so every core reset lasts at least two cycles here. Its
  // output still falls at any time, so both edges pass a second two-flop
  // synchronizer before any handshake flop samples it.
  logic core_state_n;
  logic core_active;

  vre_reset_sync u_core_state_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (core_state_n)
  );

  vre_sync u_core_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_state_n),
    .q     (core_active)
  );

  // A core reset clears the window acknowledge at any time, so it is
  // synchronized like the reset state.
  logic window_done;

  vre_sync u_window_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (window_ack),
    .q     (window_done)
  );

  // CLEAR OF THE REGISTERS THAT THE CORE READS
  // The registers that core_clk flops read (START, the parameters, the window
  // request, entry and half) have no asynchronous clear, since a clear at any
  // instant inside the setup or hold window of the core_clk edge that takes
  // START could leave the core's flops disagreeing. They are cleared through
  // their D inputs by clear_n, which u_clear_sync asserts and releases on
  // rising clk edges. Those registers then change only at clk launches, which
  // are timed like any write. In scan mode clear_n follows rst_n, which then
  // follows the pin.
  logic clear_n;
  logic clear_settled_n;

  vre_clear_sync u_clear_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (scan_mode),
    .clear_n         (clear_n),
    .clear_settled_n (clear_settled_n)
  );

  // ADDRESS DECODE
  function automatic logic core_side(input logic [13:0] word);
    return word == 14'd0
        || word == 14'd1
        || (word >= 14'd16 && word <= 14'd23)
        || (word >= 14'd32 && word <= 14'd47)
        || word[13:11] == 3'b001;
  endfunction

  state_t      state_q;
  // The access address is held in two registers: its high bits are read by
  // the slave alone, its word bits by the core too (the window entry).
  logic [15:2]  word_address;
  logic [15:13] address_q;
  logic [12:2]  address_word_q;
  logic        address_core;
  logic        window_access;
  logic        write_blocked;
  logic        read_blocked;

  assign word_address = {address_q, address_word_q};
  assign address_core  = core_side(word_address[15:2]);
  assign window_access = address_q[15:13] == 3'b001;
  // No access is taken until clear_n has released too, so that no write is
  // cleared after its response.
  assign write_blocked = core_side(s_axil_awaddr[15:2]) && !core_active || !clear_n;
  assign read_blocked  = core_side(s_axil_araddr[15:2]) && !core_active || !clear_n;

  // CFG REGISTERS
  logic [1:0] irq_status_q;
  logic [1:0] irq_enable_q;
  logic       done_seen_q;
  logic       done_rise;
  logic       write_fire;
  logic [13:0] write_word;

  assign write_fire = state_q == STATE_WRITE_ACCEPT;
  assign write_word = word_address[15:2];
  assign done_rise  = done && !done_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_fire && write_word == 14'd3) begin
      irq_enable_q <= s_axil_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      start_request <= 1'b0;
      first_slot    <= '0;
      last_slot     <= '0;
      timeout       <= '0;
    end else begin
      start_request <= write_fire && write_word == 14'd0 && s_axil_wdata[0] && core_active;
      if (write_fire) begin
        case (write_word)
          14'd7:   first_slot   <= s_axil_wdata[11:0];
          14'd8:   last_slot    <= s_axil_wdata[11:0];
          14'd10:  timeout      <= s_axil_wdata[7:0];
          default: ;
        endcase
      end
    end
  end

  // GATED PARAMETERS
  // A gate opens for a write of its register or for the clear. The clear term
  // comes from the settled stage of the clear synchronizer, so that no gate
  // latch samples its first stage, and the clear reaches these registers one
  // cycle after the others, while the slave is still held in reset.
  logic        clear_gate;
  logic [3:0]  parameter_clock;
  logic [3:0]  parameter_write;

  assign clear_gate = !clear_settled_n;

  assign parameter_write[0] = write_fire && write_word == 14'd4;
  assign parameter_write[1] = write_fire && write_word == 14'd5;
  assign parameter_write[2] = write_fire && write_word == 14'd6;
  assign parameter_write[3] = write_fire && write_word == 14'd9;

  for (genvar i = 0; i < 4; i++) begin : g_parameter
    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_gate || parameter_write[i]),
      .test_enable (scan_en),
      .gated_clk   (parameter_clock[i])
    );
  end

  always_ff @(posedge parameter_clock[0]) begin
    vault_base <= clear_n ? s_axil_wdata[31:9] : '0;
  end

  always_ff @(posedge parameter_clock[1]) begin
    frame_base <= clear_n ? s_axil_wdata[31:9] : '0;
  end

  always_ff @(posedge parameter_clock[2]) begin
    dir_base <= clear_n ? s_axil_wdata[31:9] : '0;
  end

  always_ff @(posedge parameter_clock[3]) begin
    gen_limit <= clear_n ? s_axil_wdata[23:0] : '0;
  end

  // A cfg reset alone must not raise DONE for a restore that ended before
  // it, so the last seen DONE resets to one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen_q  <= 1'b1;
      irq_status_q <= '0;
      irq          <= 1'b0;
    end else begin
      done_seen_q <= done;
      if (write_fire && write_word == 14'd2) begin
        irq_status_q <= irq_status_q & ~s_axil_wdata[1:0];
      end
      if (done_rise) begin
        irq_status_q[0] <= 1'b1;
        if (error) begin
          irq_status_q[1] <= 1'b1;
        end
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word_address[15:2])
      14'd1:   read_data = {29'd0, error, done, busy};
      14'd2:   read_data = {30'd0, irq_status_q};
      14'd3:   read_data = {30'd0, irq_enable_q};
      14'd4:   read_data = {vault_base, 9'd0};
      14'd5:   read_data = {frame_base, 9'd0};
      14'd6:   read_data = {dir_base, 9'd0};
      14'd7:   read_data = {20'd0, first_slot};
      14'd8:   read_data = {20'd0, last_slot};
      14'd9:   read_data = {8'd0, gen_limit};
      14'd10:  read_data = {24'd0, timeout};
      14'd16:  read_data = {16'd0, images_good};
      14'd17:  read_data = {16'd0, images_torn};
      14'd18:  read_data = {16'd0, images_written};
      14'd19:  read_data = {16'd0, images_duplicate};
      14'd20:  read_data = {16'd0, images_stale};
      14'd21:  read_data = {16'd0, axi_errors};
      14'd22:  read_data = axi_error_address;
      14'd23:  read_data = axi_error_slot;
      default: begin
        if (word_address[15:6] == 10'd2) begin
          read_data = {16'd0, channel_counters[word_address[5:4]][word_address[3:2]]};
        end
      end
    endcase
  end

  // ACCESS SEQUENCE
  // Ready is raised one cycle after valid, once the address is known to be
  // open. A core-side response waits out the settle count, and any sign of a
  // core reset since the access was accepted ends it with SLVERR and data 0.
  logic [1:0] settle_q;
  logic       fault_q;
  logic       fault;

  assign fault = fault_q || !core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      address_q      <= '0;
      settle_q       <= '0;
      fault_q        <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
    end else begin
      fault_q <= fault && state_q != STATE_IDLE;
      case (state_q)
        STATE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid && !write_blocked) begin
            state_q        <= STATE_WRITE_ACCEPT;
            address_q      <= s_axil_awaddr[15:13];
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
          end else if (s_axil_arvalid && !read_blocked) begin
            state_q        <= STATE_READ_ACCEPT;
            address_q      <= s_axil_araddr[15:13];
            s_axil_arready <= 1'b1;
          end
        end
        STATE_WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          if (address_core) begin
            state_q  <= STATE_WRITE_SETTLE;
            settle_q <= WRITE_SETTLE;
          end else begin
            state_q       <= STATE_WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= RESP_OKAY;
          end
        end
        STATE_WRITE_SETTLE: begin
          settle_q <= settle_q - 2'd1;
          if (settle_q == 2'd0) begin
            state_q       <= STATE_WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= fault ? RESP_SLVERR : RESP_OKAY;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state_q       <= STATE_IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end
        STATE_READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          if (window_access) begin
            state_q        <= STATE_READ_WAIT;
          end else if (address_core) begin
            state_q      <= STATE_READ_SETTLE;
            settle_q     <= READ_SETTLE;
          end else begin
            state_q       <= STATE_READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp  <= RESP_OKAY;
          end
        end
        STATE_READ_WAIT: begin
          if (!core_active) begin
            state_q        <= STATE_READ_RESPONSE;
            s_axil_rvalid  <= 1'b1;
            s_axil_rresp   <= RESP_SLVERR;
          end else if (window_done) begin
            state_q        <= STATE_READ_SETTLE;
            settle_q       <= READ_SETTLE;
          end
        end
        STATE_READ_SETTLE: begin
          settle_q <= settle_q - 2'd1;
          if (settle_q == 2'd0) begin
            state_q       <= STATE_READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp  <= fault ? RESP_SLVERR : RESP_OKAY;
          end
        end
        STATE_READ_RESPONSE: begin
          if (s_axil_rready) begin
            state_q       <= STATE_IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // READ DATA
  logic        read_load;
  logic [31:0] read_next;
  logic        read_clock;

  always_comb begin
    read_load = 1'b0;
    read_next = read_data;
    case (state_q)
      STATE_READ_ACCEPT: begin
        read_load = !window_access;
      end
      STATE_READ_WAIT: begin
        read_load = !core_active || window_done;
        read_next = core_active ? window_data : '0;
      end
      STATE_READ_SETTLE: begin
        read_load = settle_q == 2'd0 && fault;
        read_next = '0;
      end
      default: ;
    endcase
  end

  vre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_next;
    end
  end

  // The word address and the window request are read by the core, so they
  // follow the access sequence above through clear_n.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      address_word_q <= '0;
      window_request <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid && !write_blocked) begin
            address_word_q <= s_axil_awaddr[12:2];
          end else if (s_axil_arvalid && !read_blocked) begin
            address_word_q <= s_axil_araddr[12:2];
          end
        end
        STATE_READ_ACCEPT: begin
          if (window_access) begin
            window_request <= 1'b1;
          end
        end
        STATE_READ_WAIT: begin
          if (!core_active || window_done) begin
            window_request <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  assign window_entry = word_address[12:3];
  assign window_half  = word_address[2];

endmodule
