module vre_axil_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import vre_ref_pkg::*;

  int timeout_cycles = 20000;
  bit aborted;
  real accept_ns;   // address handshake of the last access

  // Cycles that bready or rready stays low once a response is offered. Meanwhile the response
  // must stay offered and unchanged.
  int response_hold = 0;
  int held_cycles;
  logic [33:0] held_response;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  // The host drives and samples at the falling edge of cfg_clk, half a cycle away from
  // the rising edge, to avoid races with the slave's registers in this simulator.
  bit address_taken, data_taken, response_taken, read_address_taken, read_taken;
  logic [1:0] response;
  logic [31:0] read_value;

  // Judges the handshakes of the coming rising edge, then waits for the falling edge after it.
  task automatic sample();
    address_taken = awvalid && awready;
    data_taken = wvalid && wready;
    response_taken = bvalid && bready;
    read_address_taken = arvalid && arready;
    read_taken = rvalid && rready;
    response = response_taken ? bresp : rresp;
    read_value = rdata;
    @(negedge cfg_clk);
  endtask

  // Raises ready once the response has been offered for response_hold cycles.
  function automatic bit ready_after_hold(logic valid, logic [33:0] offered, string access);
    if (!valid) begin
      if (held_cycles > 0)
        fail($sformatf("%s: response withdrawn before ready", access));
      return 0;
    end
    if (held_cycles == 0)
      held_response = offered;
    else if (offered !== held_response)
      fail($sformatf("%s: response changed from %h to %h before ready", access, held_response, offered));
    held_cycles++;
    return held_cycles >= response_hold;
  endfunction

  task automatic idle();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endtask

  // An access is offered from the next falling edge of cfg_clk.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strobe = 4'hF);
    bit address_done = 0;
    bit data_done = 0;
    int cycles = 0;
    resp = 2'bxx;
    aborted = 0;
    accept_ns = 1.0e12;
    @(negedge cfg_clk);
    awaddr = addr;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = response_hold == 0;
    held_cycles = 0;
    forever begin
      sample();
      if (!cfg_rst_n) begin
        aborted = 1;
        break;
      end
      if (address_taken) begin
        address_done = 1;
        accept_ns = $realtime;
        awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        wvalid = 0;
      end
      if (response_taken) begin
        if (!(address_done && data_done))
          fail($sformatf("write response to %h before its address and data", addr));
        resp = response;
        break;
      end
      if (!bready)
        bready = ready_after_hold(bvalid, {bresp, 32'h0}, $sformatf("write to %h", addr));
      if (++cycles >= timeout_cycles) begin
        fail($sformatf("write to %h not answered in %0d cycles", addr, cycles));
        break;
      end
    end
    idle();
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycles = 0;
    resp = 2'bxx;
    data = 'x;
    aborted = 0;
    accept_ns = 1.0e12;
    @(negedge cfg_clk);
    araddr = addr;
    arvalid = 1;
    rready = response_hold == 0;
    held_cycles = 0;
    forever begin
      sample();
      if (!cfg_rst_n) begin
        aborted = 1;
        break;
      end
      if (read_address_taken) begin
        accept_ns = $realtime;
        arvalid = 0;
      end
      if (read_taken) begin
        data = read_value;
        resp = response;
        break;
      end
      if (!rready)
        rready = ready_after_hold(rvalid, {rresp, rdata}, $sformatf("read of %h", addr));
      if (++cycles >= timeout_cycles) begin
        fail($sformatf("read of %h not answered in %0d cycles", addr, cycles));
        break;
      end
    end
    idle();
  endtask

  // A write and a read offered in one cycle, returning the read's data.
  task automatic write_and_read(input logic [15:0] write_addr, input logic [31:0] data,
                                input logic [15:0] read_addr, output logic [31:0] read_data,
                                output bit write_first);
    bit written = 0;
    bit read_done = 0;
    int cycles = 0;
    write_first = 0;
    @(negedge cfg_clk);
    awaddr = write_addr;
    awvalid = 1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1;
    bready = 1;
    araddr = read_addr;
    arvalid = 1;
    rready = 1;
    while (!(written && read_done)) begin
      sample();
      if (address_taken)
        awvalid = 0;
      if (data_taken)
        wvalid = 0;
      if (read_address_taken)
        arvalid = 0;
      if (response_taken) begin
        written = 1;
        bready = 0;
        write_first = !read_done;
      end
      if (read_taken) begin
        read_done = 1;
        read_data = read_value;
        rready = 0;
      end
      if (++cycles >= timeout_cycles) begin
        fail("write and read in one cycle not both answered");
        break;
      end
    end
    idle();
  endtask

  // AXI4-Lite rules seen from the host
  always @(posedge cfg_clk)
    if (armed && !cfg_rst_n && (awready || wready || arready || bvalid || rvalid))
      fail("AXI4-Lite ready or valid high during cfg_rst_n");

endmodule
