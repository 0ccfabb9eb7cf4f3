// Trace of every vre_top port at the rising edges of core_clk and cfg_clk.
module vre_port_trace (
  // CLOCKS AND RESETS
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        ch_rclk0,
  input logic        ch_rclk1,
  input logic        ch_rclk2,
  input logic        ch_rclk3,
  input logic        scan_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        ch0_rst_n,
  input logic        ch1_rst_n,
  input logic        ch2_rst_n,
  input logic        ch3_rst_n,

  // CHANNEL 0
  input logic [15:0] ch0_phy_data,
  input logic        ch0_phy_valid,
  input logic        ch0_phy_start,
  input logic        ch0_req_valid,
  input logic        ch0_req_ready,
  input logic [31:0] ch0_req_addr,

  // CHANNEL 1
  input logic [15:0] ch1_phy_data,
  input logic        ch1_phy_valid,
  input logic        ch1_phy_start,
  input logic        ch1_req_valid,
  input logic        ch1_req_ready,
  input logic [31:0] ch1_req_addr,

  // CHANNEL 2
  input logic [15:0] ch2_phy_data,
  input logic        ch2_phy_valid,
  input logic        ch2_phy_start,
  input logic        ch2_req_valid,
  input logic        ch2_req_ready,
  input logic [31:0] ch2_req_addr,

  // CHANNEL 3
  input logic [15:0] ch3_phy_data,
  input logic        ch3_phy_valid,
  input logic        ch3_phy_start,
  input logic        ch3_req_valid,
  input logic        ch3_req_ready,
  input logic [31:0] ch3_req_addr,

  // AXI4 WRITE MASTER
  input logic [31:0] m_axi_awaddr,
  input logic [7:0]  m_axi_awlen,
  input logic [2:0]  m_axi_awsize,
  input logic [1:0]  m_axi_awburst,
  input logic [3:0]  m_axi_awcache,
  input logic [2:0]  m_axi_awprot,
  input logic        m_axi_awvalid,
  input logic        m_axi_awready,
  input logic [63:0] m_axi_wdata,
  input logic [7:0]  m_axi_wstrb,
  input logic        m_axi_wlast,
  input logic        m_axi_wvalid,
  input logic        m_axi_wready,
  input logic [1:0]  m_axi_bresp,
  input logic        m_axi_bvalid,
  input logic        m_axi_bready,

  // AXI4-LITE SLAVE
  input logic [15:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [15:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic        irq,

  // TEST
  input logic        scan_mode,
  input logic        scan_en,
  input logic [11:0] scan_in,
  input logic [11:0] scan_out
);

  localparam int PORTS = 75;
  localparam string NAMES = {
    "core_clk cfg_clk ch_rclk0 ch_rclk1 ch_rclk2 ch_rclk3 scan_clk core_rst_n cfg_rst_n ",
    "ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n ch0_phy_data ch0_phy_valid ch0_phy_start ",
    "ch0_req_valid ch0_req_ready ch0_req_addr ch1_phy_data ch1_phy_valid ch1_phy_start ",
    "ch1_req_valid ch1_req_ready ch1_req_addr ch2_phy_data ch2_phy_valid ch2_phy_start ",
    "ch2_req_valid ch2_req_ready ch2_req_addr ch3_phy_data ch3_phy_valid ch3_phy_start ",
    "ch3_req_valid ch3_req_ready ch3_req_addr m_axi_awaddr m_axi_awlen m_axi_awsize ",
    "m_axi_awburst m_axi_awcache m_axi_awprot m_axi_awvalid m_axi_awready m_axi_wdata ",
    "m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_wready m_axi_bresp m_axi_bvalid m_axi_bready ",
    "s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid ",
    "s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid ",
    "s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready irq scan_mode scan_en ",
    "scan_in scan_out"
  };

  // Each channel's six ports are in a row: phy_data, phy_valid, phy_start, req_valid, req_ready,
  // req_addr, from index 13 for channel 0.
  localparam int CHANNEL_PORTS = 6;
  localparam int DATA0 = 13;
  localparam int READY0 = 17;

  // SAMPLED PORTS
  // Each port takes a 64-bit field, the first port in the top field.
  logic [64 * PORTS - 1:0] ports;

  assign ports = {
    64'(core_clk), 64'(cfg_clk), 64'(ch_rclk0), 64'(ch_rclk1), 64'(ch_rclk2), 64'(ch_rclk3), 64'(scan_clk),
    64'(core_rst_n), 64'(cfg_rst_n), 64'(ch0_rst_n), 64'(ch1_rst_n), 64'(ch2_rst_n), 64'(ch3_rst_n),
    64'(ch0_phy_data), 64'(ch0_phy_valid), 64'(ch0_phy_start), 64'(ch0_req_valid), 64'(ch0_req_ready),
    64'(ch0_req_addr), 64'(ch1_phy_data), 64'(ch1_phy_valid), 64'(ch1_phy_start), 64'(ch1_req_valid),
    64'(ch1_req_ready), 64'(ch1_req_addr), 64'(ch2_phy_data), 64'(ch2_phy_valid), 64'(ch2_phy_start),
    64'(ch2_req_valid), 64'(ch2_req_ready), 64'(ch2_req_addr), 64'(ch3_phy_data), 64'(ch3_phy_valid),
    64'(ch3_phy_start), 64'(ch3_req_valid), 64'(ch3_req_ready), 64'(ch3_req_addr), 64'(m_axi_awaddr),
    64'(m_axi_awlen), 64'(m_axi_awsize), 64'(m_axi_awburst), 64'(m_axi_awcache), 64'(m_axi_awprot),
    64'(m_axi_awvalid), 64'(m_axi_awready), 64'(m_axi_wdata), 64'(m_axi_wstrb), 64'(m_axi_wlast),
    64'(m_axi_wvalid), 64'(m_axi_wready), 64'(m_axi_bresp), 64'(m_axi_bvalid), 64'(m_axi_bready),
    64'(s_axil_awaddr), 64'(s_axil_awvalid), 64'(s_axil_awready), 64'(s_axil_wdata), 64'(s_axil_wstrb),
    64'(s_axil_wvalid), 64'(s_axil_wready), 64'(s_axil_bresp), 64'(s_axil_bvalid), 64'(s_axil_bready),
    64'(s_axil_araddr), 64'(s_axil_arvalid), 64'(s_axil_arready), 64'(s_axil_rdata), 64'(s_axil_rresp),
    64'(s_axil_rvalid), 64'(s_axil_rready), 64'(irq), 64'(scan_mode), 64'(scan_en), 64'(scan_in),
    64'(scan_out)
  };

  // Every port is sampled at #1step, as it stood before the time step of the edge. In that time step
  // the flops and the flash and DRAM models update by nonblocking assignment, and the bench's
  // AXI4-Lite host changes its outputs by blocking assignment at the falling cfg_clk edge, which
  // comes with a rising core_clk edge. A value read in the step itself would depend on process order.
  clocking sample @(posedge core_clk or posedge cfg_clk);
    input #1step ports, core_clk, cfg_clk;
  endclocking

  // TRACE FILE
  // One line for each time step with a rising edge: time in ns, the clocks that rose, and
  // index=value in hex of every port that changed since the line before, all ports on the first.
  // The last line gives the edges counted apart from the trace. A channel's phy_data is traced
  // as 0 while its phy_valid is low, and its req_ready as 0 while its req_valid is low: the bench
  // drives both at random then, and the design reads neither, so the idle time of the drain
  // would fill the trace with noise.
  int          file = 0;
  string       path;
  string       clocks;
  bit          first = 1;
  logic [63:0] value;
  logic [63:0] last [PORTS];
  longint      core_edges = 0;
  longint      cfg_edges = 0;

  initial
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cannot open the port trace %s", path);
      $fwrite(file, "ports %s\n", NAMES);
    end

  // The bench raises core_clk and toggles cfg_clk in one step of one process, so both hold
  // their new values when this block runs.
  always @(sample)
    if (file != 0) begin
      clocks = core_clk && !sample.core_clk ? "core" : "";
      if (cfg_clk && !sample.cfg_clk)
        clocks = clocks == "" ? "cfg" : "core+cfg";
      $fwrite(file, "%0.3f %s", $realtime, clocks);
      for (int port = 0; port < PORTS; port++) begin
        value = sample.ports[64 * (PORTS - 1 - port) +: 64];
        if ((port - DATA0) % CHANNEL_PORTS == 0 && port >= DATA0 && port < DATA0 + 4 * CHANNEL_PORTS
            && sample.ports[64 * (PORTS - 2 - port) +: 64] == 64'd0)
          value = 64'd0;
        if ((port - READY0) % CHANNEL_PORTS == 0 && port >= READY0 && port < READY0 + 4 * CHANNEL_PORTS
            && sample.ports[64 * (PORTS - port) +: 64] == 64'd0)
          value = 64'd0;
        if (first || value != last[port])
          $fwrite(file, " %0d=%0h", port, value);
        last[port] = value;
      end
      $fwrite(file, "\n");
      first = 0;
    end

  // EDGE COUNTS
  always @(posedge core_clk)
    core_edges++;

  always @(posedge cfg_clk)
    cfg_edges++;

  final
    if (file != 0) begin
      $fwrite(file, "end %0.3f %0d %0d\n", $realtime, core_edges, cfg_edges);
      $fclose(file);
    end

endmodule

bind vre_top vre_port_trace u_port_trace (.*);
