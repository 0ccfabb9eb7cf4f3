// AXI4 write master with its burst table and register slices.
module vre_axi_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // BURST TABLE
  input  logic        alloc_valid,
  input  logic [22:0] alloc_address,     // awaddr[31:9]
  input  logic        alloc_directory,
  input  logic [11:0] alloc_slot,
  output logic        table_space,

  // WRITE DATA
  input  logic        w_valid,
  output logic        w_ready,
  input  logic [63:0] w_data,
  input  logic        w_last,

  // AXI4 MASTER
  output logic [31:0] m_axi_awaddr,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  m_axi_bresp,       // OKAY and EXOKAY both count as success
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // ERRORS AND STATUS
  output logic [15:0] error_count,
  output logic [31:0] error_address,
  output logic [31:0] error_slot,
  output logic        error_seen,
  output logic        idle
);

  logic [7:0][22:0] table_address_q;
  logic [7:0]       table_directory_q;
  logic [7:0][11:0] table_slot_q;
  logic [3:0]       tail_q;              // next entry to allocate
  logic [3:0]       issue_q;             // next entry to send on AW
  logic [3:0]       head_q;              // oldest entry waiting for B
  logic             table_full;

  logic             aw_pending;
  logic             aw_accept;
  logic [22:0]      aw_address;

  logic             bready_q;
  logic             b_valid_q;
  logic             b_error_q;

  logic [22:0]      error_address_q;
  logic [12:0]      error_slot_q;

  // BURST TABLE
  assign table_full  = (tail_q[3] != head_q[3]) && (tail_q[2:0] == head_q[2:0]);
  assign table_space = !table_full;

  for (genvar i = 0; i < 8; i++) begin : g_table_entry
    logic        entry_clock;
    logic [22:0] address_q;
    logic        directory_q;
    logic [11:0] slot_q;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid && tail_q[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address_q   <= alloc_address;
      directory_q <= alloc_directory;
      slot_q      <= alloc_slot;
    end

    assign table_address_q[i]   = address_q;
    assign table_directory_q[i] = directory_q;
    assign table_slot_q[i]      = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q  <= '0;
      issue_q <= '0;
      head_q  <= '0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 4'd1;
      end
      if (aw_accept) begin
        issue_q <= issue_q + 4'd1;
      end
      if (b_valid_q) begin
        head_q <= head_q + 4'd1;
      end
    end
  end

  // ADDRESS CHANNEL
  assign aw_pending = issue_q != tail_q;
  assign aw_address = table_address_q[issue_q[2:0]];

  logic        aw_in_ready;
  logic [22:0] aw_out_address;

  assign aw_accept = aw_pending && aw_in_ready;

  vre_axi_slice #(
    .WIDTH (23),
    .GATED (1'b1)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_pending),
    .in_ready  (aw_in_ready),
    .in_data   (aw_address),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out_address)
  );

  assign m_axi_awaddr = {aw_out_address, 9'd0};

  // DATA CHANNEL
  vre_axi_slice #(
    .WIDTH (65)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_last, w_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wdata})
  );

  // RESPONSE CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready_q  <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      bready_q  <= 1'b1;
      b_valid_q <= m_axi_bvalid && bready_q;
      b_error_q <= m_axi_bresp[1];
    end
  end

  assign m_axi_bready = bready_q;

  // ERROR RECORD
  logic b_failed;
  logic count_clock;
  logic record_clock;

  assign b_failed = b_valid_q && b_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (clear) begin
      error_seen <= 1'b0;
    end else if (b_failed) begin
      error_seen <= 1'b1;
    end
  end

  vre_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || (b_failed && error_count != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (clear) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  vre_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (clear || (b_failed && !error_seen) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_address_q <= '0;
      error_slot_q    <= '0;
    end else if (clear) begin
      error_address_q <= '0;
      error_slot_q    <= '0;
    end else begin
      error_address_q <= table_address_q[head_q[2:0]];
      error_slot_q    <= {table_directory_q[head_q[2:0]], table_slot_q[head_q[2:0]]};
    end
  end

  assign error_address = {error_address_q, 9'd0};
  assign error_slot    = {error_slot_q[12], 19'd0, error_slot_q[11:0]};

  assign idle = (head_q == tail_q) && !m_axi_wvalid;

endmodule
