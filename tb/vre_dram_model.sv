module vre_dram_model (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready
);
  import vre_ref_pkg::*;

  typedef struct {
    logic [31:0] addr;
    logic [1:0]  resp;
    real         due_ns;
  } response_t;

  logic [31:0] addresses [$];
  logic [63:0] burst_words [$];   // whole bursts only, 64 words each
  real last_beat_times [$];
  response_t responses [$];
  logic [63:0] collecting [$];
  int beat = 0;
  int outstanding = 0;
  int running_cycles = 0;

  bit aw_waiting = 0;
  logic [31:0] aw_waiting_addr;
  bit w_waiting = 0;
  logic [63:0] w_waiting_data;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = 0;
  end

  // BURST COMPLETION
  task automatic commit(logic [31:0] addr, chunk_t data, real accept_ns);
    logic [31:0] offset = addr - frame_base;
    logic [31:0] dir_offset = addr - dir_base;
    response_t response;
    response.addr = addr;
    response.resp = error_response.exists(addr) ? error_response[addr] : 2'b00;
    response.due_ns = $realtime + real'($urandom_range(40));
    if (dir_offset < 32'd8192) begin
      int burst = int'(dir_offset >> 9);
      dir_writes[burst]++;
      for (int entry = 0; entry < 64; entry++)
        dir_copy[64 * burst + entry] = data[entry];
      if (burst == 15 && hold_last_b_ns > 0.0)
        response.due_ns = $realtime + hold_last_b_ns;
    end else if (offset[31:16] >= 16'(first_slot) && offset[31:16] <= 16'(last_slot)) begin
      int slot = int'(offset[31:16]);
      int chunk = int'(offset[15:9]);
      int id = chunk_id(slot, chunk);
      chunk_t expected;
      build_chunk(slot, chunk, FAULT_NONE, expected);
      chunk_accept_ns.push_back(accept_ns);
      chunk_writes[id] = chunk_writes.exists(id) ? chunk_writes[id] + 1 : 1;
      if (chunk_writes[id] > 1)
        fail($sformatf("chunk %0d of slot %0d written twice", chunk, slot));
      if (!chunk_outcome(id).good)
        fail($sformatf("bad chunk %0d of slot %0d written to DRAM", chunk, slot));
      for (int word = 0; word < 64; word++)
        if (data[word] !== expected[word]) begin
          int wrong = 0;
          for (int other = word; other < 64; other++)
            wrong += data[other] !== expected[other] ? 1 : 0;
          fail($sformatf("slot %0d chunk %0d word %0d is %h, expected %h (%0d words differ)", slot, chunk, word,
                         data[word], expected[word], wrong));
          break;
        end
    end else
      fail($sformatf("burst to %h is neither a chunk of slots %0d..%0d nor the directory", addr, first_slot,
                     last_slot));
    if (response.resp > 1) begin
      if (axi_error_bursts == 0)
        first_error_addr = addr;
      axi_error_bursts++;
    end
    responses.push_back(response);
  endtask

  int wready_credit = 0;

  always @(posedge core_clk) begin
    real now;
    logic [31:0] addr;
    chunk_t data;
    real accept_ns;
    now = $realtime;
    if (!armed || !core_rst_n) begin
      addresses.delete();
      burst_words.delete();
      collecting.delete();
      last_beat_times.delete();
      responses.delete();
      beat = 0;
      outstanding = 0;
      bursts_responded = bursts_accepted;
      running_cycles = 0;
      aw_waiting = 0;
      w_waiting = 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      if (armed && (awvalid || wvalid || bready))
        fail($sformatf("AXI4 write awvalid %b wvalid %b bready %b during the core reset", awvalid, wvalid, bready));
    end else begin
      running_cycles++;
      if (running_cycles > 3 && !bready)
        fail("m_axi_bready low outside reset");

      // HANDSHAKE RULES
      if (aw_waiting && !(awvalid && awaddr == aw_waiting_addr))
        fail($sformatf("awvalid or awaddr %h changed before awready", aw_waiting_addr));
      if (w_waiting && !(wvalid && wdata == w_waiting_data))
        fail("wvalid or wdata changed before wready");
      aw_waiting = awvalid && !awready;
      aw_waiting_addr = awaddr;
      w_waiting = wvalid && !wready;
      w_waiting_data = wdata;

      // ADDRESS
      if (awvalid && awready) begin
        if (awlen != 8'd63 || awsize != 3'd3 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'd0)
          fail($sformatf("burst %h has len %0d size %0d burst %0d cache %b prot %0d", awaddr, awlen, awsize,
                         awburst, awcache, awprot));
        if (awaddr[8:0] != 0)
          fail($sformatf("burst address %h not 512-byte aligned", awaddr));
        addresses.push_back(awaddr);
        outstanding++;
        bursts_accepted++;
        if (outstanding > 8)
          fail($sformatf("%0d bursts outstanding", outstanding));
      end

      // DATA
      if (wvalid && wready) begin
        if (wstrb != 8'hFF)
          fail($sformatf("wstrb %h", wstrb));
        if (wlast != (beat == 63))
          fail($sformatf("wlast %b on beat %0d", wlast, beat));
        collecting.push_back(wdata);
        beat++;
        if (beat == 64) begin
          foreach (collecting[word])
            burst_words.push_back(collecting[word]);
          collecting.delete();
          last_beat_times.push_back(now);
          beat = 0;
        end
      end
      while (addresses.size() > 0 && burst_words.size() >= 64) begin
        addr = addresses.pop_front();
        for (int word = 0; word < 64; word++)
          data[word] = burst_words.pop_front();
        accept_ns = last_beat_times.pop_front();
        commit(addr, data, accept_ns);
      end

      // RESPONSE
      if (bvalid && bready) begin
        void'(responses.pop_front());
        outstanding--;
        bursts_responded++;
        last_b_ns = now;
      end
      if (responses.size() > 0 && responses[0].due_ns <= now && !(bvalid && !bready)) begin
        bvalid <= 1;
        bresp <= responses[0].resp;
      end else if (!(bvalid && !bready))
        bvalid <= 0;

      // BACK-PRESSURE
      awready <= $urandom_range(99) < awready_percent;
      wready_credit = wready_credit + wready_percent;
      if (wready_even) begin
        wready <= !(now >= stall_from_ns && now < stall_to_ns) && wready_credit >= 100;
      end else begin
        wready <= !(now >= stall_from_ns && now < stall_to_ns) && $urandom_range(99) < wready_percent;
      end
      if (wready_credit >= 100)
        wready_credit = wready_credit - 100;
    end
  end

endmodule
