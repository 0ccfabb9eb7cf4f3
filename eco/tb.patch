diff -ruN a/tb/vre_ref_pkg.sv b/tb/vre_ref_pkg.sv
--- a/tb/vre_ref_pkg.sv
+++ b/tb/vre_ref_pkg.sv
@@ -366,6 +366,12 @@
   int core_reset_seen_edge = 3;
   int core_reset_release_edge = 5;
 
+  // CFG RESET ON THE AXI4-LITE SIDE
+  // An access offered as cfg_rst_n rises gets its ready at this rising cfg_clk edge after the
+  // rise: two edges release the reset synchronizer, and two more the clear of the registers
+  // that the core reads.
+  int cfg_reset_ready_edge = 5;
+
   // A core-side access ends with SLVERR when the slave sees the reset at an edge from its
   // acceptance to its response. The slave starts to see it at seen_ns, or as late as
   // seen_late_ns when core_rst_n falls close to an edge, so between the two either is allowed.
diff -ruN a/tb/vre_tb.sv b/tb/vre_tb.sv
--- a/tb/vre_tb.sv
+++ b/tb/vre_tb.sv
@@ -596,6 +596,37 @@
     end
   end
 
+  // LINK WAITS
+  // A link waits for space when its channel holds new first reads (staging full, the elastic
+  // buffer over one chunk, every reorder entry in use), when a chunk is dropped for overflow, and
+  // when the DRAM takes write data on fewer than the 72 of every 100 cycles that the rate assumes.
+  // While the links are watched, each request gap of two cycles or more before a channel's last
+  // first read, each ch_rclk cycle without a beat and each cycle with wready low is recorded, to be
+  // judged over the rate window.
+  bit watching_links = 0;
+  int last_first_read [4];         // first reads of each channel once its walk is requested
+  real request_gap_ns [4][$];
+  real link_idle_ns [4][$];
+  real wready_low_ns [$];
+
+  for (genvar channel = 0; channel < 4; channel++) begin : g_link_watch
+    int low_cycles = 0;
+
+    always @(posedge core_clk) begin
+      low_cycles = req_valid[channel] ? 0 : low_cycles + 1;
+      if (watching_links && low_cycles >= 2 && first_requests[channel] < last_first_read[channel])
+        request_gap_ns[channel].push_back($realtime);
+    end
+
+    always @(posedge ch_rclk[channel])
+      if (watching_links && !phy_valid[channel])
+        link_idle_ns[channel].push_back($realtime);
+  end
+
+  always @(posedge core_clk)
+    if (watching_links && !m_axi_wready)
+      wready_low_ns.push_back($realtime);
+
   // RESTORE RATE
   // Each channel counts its own chunks accepted from from_ns to to_ns, so that it spans whole
   // chunk periods whatever its phase, and the channels add up. A burst can wait a few
@@ -631,6 +662,58 @@
     return rate;
   endfunction
 
+  // Waits recorded in the window, and the staging backlog from the beats and the DRAM accept
+  // times. Staging holds four chunks, one of them the chunk being received, so with no more than
+  // two of a channel's chunks past their last beat and short of DRAM it never fills.
+  task automatic check_link_waits(real from_ns, real to_ns);
+    int low = 0;
+    int most = 0;
+    real cycles = (to_ns - from_ns) / core_period;
+
+    // The clock runs a few ps a cycle off core_period, so two cycles are allowed.
+    foreach (wready_low_ns[index])
+      low += wready_low_ns[index] >= from_ns && wready_low_ns[index] <= to_ns ? 1 : 0;
+    if (real'(low) > real'(100 - wready_percent) / 100.0 * cycles + 2.0)
+      fail($sformatf("wready low on %0d of %0.0f cycles in the steady-state window", low, cycles));
+    for (int channel = 0; channel < 4; channel++) begin
+      real accept_ns [int];
+      int backlog = 0;
+      real backlog_ns = 0.0;
+      foreach (request_gap_ns[channel][index])
+        if (request_gap_ns[channel][index] >= from_ns && request_gap_ns[channel][index] <= to_ns) begin
+          fail($sformatf("ch%0d held its first reads at %0.1f ns in the steady-state window", channel,
+                         request_gap_ns[channel][index]));
+          break;
+        end
+      foreach (link_idle_ns[channel][index])
+        if (link_idle_ns[channel][index] >= from_ns && link_idle_ns[channel][index] <= to_ns) begin
+          fail($sformatf("ch%0d link idle at %0.1f ns in the steady-state window", channel,
+                         link_idle_ns[channel][index]));
+          break;
+        end
+      foreach (channel_accept_id[channel][index])
+        accept_ns[channel_accept_id[channel][index]] = channel_accept_ns[channel][index];
+      foreach (last_beat_ns[id])
+        if (id % 4 == channel && last_beat_ns[id] >= from_ns && last_beat_ns[id] <= to_ns) begin
+          int waiting = 0;
+          foreach (last_beat_ns[other])
+            if (other % 4 == channel && last_beat_ns[other] <= last_beat_ns[id]
+                && (!accept_ns.exists(other) || accept_ns[other] > last_beat_ns[id]))
+              waiting++;
+          if (waiting > backlog) begin
+            backlog = waiting;
+            backlog_ns = last_beat_ns[id];
+          end
+        end
+      if (backlog > 2)
+        fail($sformatf("ch%0d: %0d chunks past their last beat and not in DRAM at %0.1f ns, so staging filled",
+                       channel, backlog, backlog_ns));
+      most = backlog > most ? backlog : most;
+    end
+    $display("steady-state window: wready low on %0d of %0.0f cycles, up to %0d chunks of a channel short of DRAM",
+             low, cycles, most);
+  endtask
+
   // Figures of the workload: the steady-state window must hold no re-read.
   task automatic report_throughput(real from_ns, real to_ns, real retry_to_ns, real floor_mbps);
     int chunks = 0;
@@ -650,6 +733,7 @@
     end
     shown = $sformatf("%0.1f", window_rate(from_ns, to_ns, 1));
     $display("steady-state window: %0.1f to %0.1f us, %0d chunks", from_ns / 1000.0, to_ns / 1000.0, chunks);
+    check_link_waits(from_ns, to_ns);
     $display("FIGURE restore_mbps %s", shown);
     // Compared as printed, because the fit still carries a few hundredths of a MB/s.
     if (shown.atoreal() < floor_mbps)
@@ -841,6 +925,9 @@
     irq_enable_value = 3;
     reg_write(IRQ_ENABLE, 32'h3);
     configure(32'h2000_0000, 32'h8000_0000, 32'h7000_0000, first, first + 1, 24'hFFFFFF, 0);
+    foreach (last_first_read[channel])
+      last_first_read[channel] = first_requests[channel] + 64;
+    watching_links = 1;
     start_restore();
 
     // START and parameters for the next restore, written while busy
@@ -868,10 +955,14 @@
     end
     stall_from_ns = $realtime;
     stall_to_ns = $realtime + 180_000.0;
+    watching_links = 0;
     retries = 0;
     for (int channel = 0; channel < 4; channel++) begin
       reg_read(CHANNEL_RETRIES + 16'(16 * channel), data);
       retries += int'(data);
+      reg_read(CHANNEL_OVERFLOWS + 16'(16 * channel), data);
+      if (data !== 0)
+        fail($sformatf("CH%0d_OVERFLOWS reads %0d before the write stall", channel, data));
     end
     if (retries != 2)
       fail($sformatf("%0d retries before the write stall, expected 2", retries));
@@ -972,6 +1063,294 @@
     end
   endtask
 
+  // CFG RESET OVER AN ACCESS
+  // Offsets in ns of a minimum-length cfg reset from the handshake edge of an access. They step
+  // by a quarter core period over two cfg_clk periods from one core period before that edge,
+  // midway between edges, then lie 20 ps either side of each edge up to the next cfg_clk edge,
+  // then step by half a core period up to late_ns.
+  typedef real offsets_t [$];
+
+  function automatic offsets_t cfg_reset_offsets(real late_ns);
+    offsets_t offsets;
+    for (int step = -4; step < 12; step++)
+      offsets.push_back(core_period * (real'(step) + 0.5) / 4.0);
+    for (int edge_index = 0; edge_index <= 2; edge_index++) begin
+      offsets.push_back(core_period * real'(edge_index) - 0.02);
+      offsets.push_back(core_period * real'(edge_index) + 0.02);
+    end
+    for (int step = 6; core_period * (real'(step) + 0.5) / 2.0 < late_ns; step++)
+      offsets.push_back(core_period * (real'(step) + 0.5) / 2.0);
+    offsets.sort();
+    return offsets;
+  endfunction
+
+  // The ready of the next access rises one cfg_clk edge ahead of its handshake.
+  task automatic cfg_reset_at(real offset_ns);
+    @(posedge s_axil_awready or posedge s_axil_arready);
+    #(2.0 * core_period + offset_ns - 0.25);
+    cfg_reset(43.0);
+  endtask
+
+  // Every cfg-side register that a cfg reset clears
+  task automatic write_cfg_registers();
+    reg_write(VAULT_BASE, 32'h1357_9A00);
+    reg_write(FRAME_BASE, 32'h2468_AC00);
+    reg_write(DIR_BASE, 32'h3579_BE00);
+    reg_write(FIRST_SLOT, 32'h0000_0123);
+    reg_write(LAST_SLOT, 32'h0000_0456);
+    reg_write(GEN_LIMIT, 32'h00AB_CDEF);
+    reg_write(TIMEOUT, 32'h0000_005A);
+    reg_write(IRQ_ENABLE, 32'h3);
+    irq_enable_value = 3;
+  endtask
+
+  task automatic expect_cfg_cleared(string label);
+    expect_reg(VAULT_BASE, 0, {label, ", VAULT_BASE"});
+    expect_reg(FRAME_BASE, 0, {label, ", FRAME_BASE"});
+    expect_reg(DIR_BASE, 0, {label, ", DIR_BASE"});
+    expect_reg(FIRST_SLOT, 0, {label, ", FIRST_SLOT"});
+    expect_reg(LAST_SLOT, 0, {label, ", LAST_SLOT"});
+    expect_reg(GEN_LIMIT, 0, {label, ", GEN_LIMIT"});
+    expect_reg(TIMEOUT, 0, {label, ", TIMEOUT"});
+    expect_reg(IRQ_ENABLE, 0, {label, ", IRQ_ENABLE"});
+    expect_reg(IRQ_STATUS, 0, {label, ", IRQ_STATUS"});
+  endtask
+
+  // A read offered in the cycle after cfg_rst_n rises. No response may come before its ready,
+  // which must rise at the first edge that the slave allows.
+  task automatic first_read_after_cfg_reset(logic [15:0] addr, output logic [31:0] data,
+                                            input string label);
+    logic [1:0] resp;
+    int edges = 0;
+    bit ready = 0;
+    fork
+      u_host.read(addr, data, resp);
+      while (!ready && edges < 20) begin
+        @(posedge cfg_clk);
+        edges++;
+        @(negedge cfg_clk);
+        ready = s_axil_arready;
+        if (!ready && (s_axil_rvalid || s_axil_bvalid))
+          fail($sformatf("%s: response after the cfg reset to an access that it caught", label));
+      end
+    join
+    if (resp !== OKAY || edges != cfg_reset_ready_edge)
+      fail($sformatf("%s: first read after the cfg reset answered %b with ready at edge %0d, expected edge %0d",
+                     label, resp, edges, cfg_reset_ready_edge));
+  endtask
+
+  // A minimum-length cfg reset falls at each offset over a STATUS read (kind 0), a window read of
+  // the low word of an entry (kind 1) or a VAULT_BASE write (kind 2), with every cfg-side register
+  // written before. An access that the reset meets before its response gets none. The first read
+  // after the reset is of the same kind, and for the window it takes the high word, so that an
+  // acknowledge left over from the caught read would show as wrong data.
+  task automatic sweep_cfg_reset_access(int kind, int segment, real late_ns, string label);
+    offsets_t offsets = cfg_reset_offsets(late_ns);
+    logic [31:0] status, low, high;
+    reg_read(STATUS, status);
+    reg_read(DIR_WINDOW + 16'(8 * segment), low);
+    reg_read(DIR_WINDOW + 16'(8 * segment + 4), high);
+    foreach (offsets[index]) begin
+      logic [31:0] data, expected;
+      logic [1:0] resp;
+      string name = $sformatf("%s, cfg reset %0.2f ns from the handshake", label, offsets[index]);
+      write_cfg_registers();
+      fork
+        case (kind)
+          0: u_host.read(STATUS, data, resp);
+          1: u_host.read(DIR_WINDOW + 16'(8 * segment), data, resp);
+          default: u_host.write(VAULT_BASE, 32'h5A5A_5A00, resp);
+        endcase
+        cfg_reset_at(offsets[index]);
+      join
+      expected = kind == 0 ? status : low;
+      if (!u_host.aborted && (resp !== OKAY || (kind != 2 && data !== expected)))
+        fail($sformatf("%s: answered %b with %h ahead of the reset", name, resp, data));
+      case (kind)
+        0: first_read_after_cfg_reset(STATUS, data, name);
+        1: first_read_after_cfg_reset(DIR_WINDOW + 16'(8 * segment + 4), data, name);
+        default: first_read_after_cfg_reset(VAULT_BASE, data, name);
+      endcase
+      expected = kind == 0 ? status : kind == 1 ? high : 32'h0;
+      if (data !== expected)
+        fail($sformatf("%s: first read after the reset returned %h, expected %h", name, data, expected));
+      expect_cfg_cleared(name);
+    end
+    $display("[%0t] %s: %0d cfg resets", $time, label, offsets.size());
+  endtask
+
+  // An empty walk begun by START: the directory cleared and copied once to DIR_BASE.
+  task automatic check_empty_restore(string label, int segment);
+    logic [63:0] entry;
+    expect_reg(STATUS, 32'h2, {label, ", STATUS"});
+    expect_reg(IRQ_STATUS, 32'h1, {label, ", IRQ_STATUS"});
+    expect_reg(IMAGES_GOOD, 0, {label, ", IMAGES_GOOD"});
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq high with IRQ_ENABLE cleared", label));
+    for (int burst = 0; burst < 16; burst++)
+      if (dir_writes[burst] != 1)
+        fail($sformatf("%s: directory burst %0d written %0d times", label, burst, dir_writes[burst]));
+    foreach (dir_copy[index])
+      if (dir_copy[index] !== 64'h0) begin
+        fail($sformatf("%s: DRAM copy of entry %0d is %h after an empty walk", label, index, dir_copy[index]));
+        break;
+      end
+    read_entry(segment, entry);
+    if (entry !== 64'h0)
+      fail($sformatf("%s: window entry %0d is %h after an empty walk", label, segment, entry));
+  endtask
+
+  // START CAUGHT BY A CFG RESET
+  // START is launched at its write handshake, the core takes it one core_clk edge later together
+  // with the parameters, and a cfg reset clears those only at the second or third cfg_clk edge
+  // after it falls. So a reset that falls before the handshake edge loses START and leaves
+  // STATUS, the counters and the directory as they were, and one that falls after it starts the
+  // restore in full on the parameters written before it. The bench places every fall exactly,
+  // 20 ps from an edge at the closest, so each offset has one outcome. Most cases start an empty
+  // walk. Those just after the handshake and just before the capture walk a slot on which every
+  // parameter shows: a lost chunk is read again only by the TIMEOUT written, and a chunk of
+  // generation GEN_LIMIT + 1 passes on its re-read only under the GEN_LIMIT written. The first of
+  // them is met by a second cfg reset in mid-restore.
+  task automatic sweep_cfg_reset_start(int slot, int segment);
+    offsets_t offsets = cfg_reset_offsets(0.0);
+    logic [31:0] status, good, data;
+    logic [1:0] resp;
+    logic [63:0] previous, entry;
+    bit met = 0;
+    offsets.push_back(28.25);
+    offsets.push_back(55.25);
+    reg_read(STATUS, status);
+    reg_read(IMAGES_GOOD, good);
+    foreach (offsets[index]) begin
+      real offset_ns = offsets[index];
+      bit taken = offset_ns > 0.0;
+      bit walk = (offset_ns > 0.0 && offset_ns < 0.1)
+                 || (offset_ns > core_period - 0.1 && offset_ns < core_period);
+      int bursts = bursts_accepted;
+      string label = $sformatf("START caught %0.2f ns from its handshake", offset_ns);
+      read_entry(segment, previous);
+      clear_content();
+      if (walk) begin
+        configure(32'h2E00_0000, 32'h3E00_0000, 32'h4E00_0000, slot, slot, 24'h0007FF, 6);
+        define_slots(slot, slot, 860);
+        plan(slot, 0, FAULT_DROP);
+        plan(slot, 5, FAULT_GEN_HIGH);
+      end else
+        configure(32'h0C00_0000, 32'h0D00_0000, 32'h0E00_0000, 1, 0, 24'hFFFFFF, 0);
+      reset_records();
+      fork
+        u_host.write(CTRL, 32'h1, resp);
+        cfg_reset_at(offset_ns);
+      join
+      if (!u_host.aborted)
+        fail($sformatf("%s answered %b", label, resp));
+      first_read_after_cfg_reset(STATUS, data, label);
+      expect_cfg_cleared(label);
+      if (data !== (taken ? 32'h1 : status)) begin
+        fail($sformatf("%s: STATUS %h after the reset, expected %h", label, data, taken ? 32'h1 : status));
+        wait_done(200.0, 5000.0);
+        continue;
+      end
+
+      if (!taken) begin
+        #2000.0;
+        expect_reg(STATUS, status, {label, ", STATUS 2 us later"});
+        expect_reg(IMAGES_GOOD, good, {label, ", IMAGES_GOOD"});
+        read_entry(segment, entry);
+        if (entry !== previous)
+          fail($sformatf("%s: window entry %0d went from %h to %h", label, segment, previous, entry));
+        if (bursts_accepted != bursts || requests.size() != 0)
+          fail($sformatf("%s: %0d AXI4 bursts and %0d chunks requested with no restore", label,
+                         bursts_accepted - bursts, requests.size()));
+        continue;
+      end
+
+      if (walk) begin
+        if (!met) begin
+          wait_chunks(slot, 40, 100.0);
+          write_cfg_registers();
+          fork
+            u_host.read(STATUS, data, resp);
+            cfg_reset_at(3.0);
+          join
+          first_read_after_cfg_reset(STATUS, data, {label, ", cfg reset in mid-restore"});
+          if (data !== 32'h1)
+            fail($sformatf("%s: STATUS %h after a cfg reset in mid-restore", label, data));
+          expect_cfg_cleared({label, ", cfg reset in mid-restore"});
+          met = 1;
+        end
+        wait_done(200.0, 5000.0);
+        check_restore(label);
+        segment = slot_segment[slot];
+      end else begin
+        wait_done(50.0, 1000.0);
+        check_empty_restore(label, segment);
+        if (requests.size() != 0)
+          fail($sformatf("%s: %0d chunks requested by an empty walk", label, requests.size()));
+      end
+      status = 32'h2;
+      good = walk;
+    end
+  endtask
+
+  // FIRST CYCLE AFTER A CFG RESET
+  // A parameter written in the first cycle after the reset must keep its value, and START in that
+  // cycle must begin a restore, which a core reset ends during its clear.
+  task automatic check_first_cycle_after_cfg_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    reset_before_cfg_edge("cfg", 43.0);
+    reg_write(GEN_LIMIT, 32'h0012_3456);
+    expect_reg(GEN_LIMIT, 32'h0012_3456, "GEN_LIMIT written in the first cycle after a cfg reset");
+    // The models expect the parameters that the reset leaves.
+    clear_content();
+    configure(32'h0, 32'h0, 32'h0, 0, 0, 0, 0);
+    reset_before_cfg_edge("cfg", 43.0);
+    u_host.write(CTRL, 32'h1, resp);
+    reg_read(STATUS, data);
+    if (resp !== OKAY || data !== 32'h1)
+      fail($sformatf("START in the first cycle after a cfg reset: answered %b, STATUS %h", resp, data));
+    core_reset(40.0);
+    #200.0;
+    expect_reg(STATUS, 0, "STATUS after a core reset in the clear");
+  endtask
+
+  // RESTORE END AGAINST A CFG RESET
+  // The last write response of an empty walk is held, and a minimum-length cfg reset moves over
+  // the end of the restore one cfg_clk cycle at a time. IRQ_STATUS.DONE must be set when the reset
+  // ended 43 ns or more before that response, and clear when the reset fell after it, because DONE
+  // then rises during the reset or the bit is cleared. In between it may go either way, once.
+  task automatic sweep_cfg_reset_end();
+    int changed_at = -1;
+    hold_last_b_ns = 500.0;
+    for (int step = 0; step < 8; step++) begin
+      logic [31:0] data;
+      real fall_ns;
+      real deadline = $realtime + 50_000.0;
+      string name = $sformatf("cfg reset at the end of a restore, step %0d", step);
+      configure(32'h0800_0000, 32'h0900_0000, 32'h0A00_0000, 1, 0, 24'hFFFFFF, 0);
+      start_restore();
+      while (dir_writes[15] == 0 && $realtime < deadline)
+        @(negedge core_clk);
+      fall_ns = $realtime + hold_last_b_ns - 79.0 + 2.0 * core_period * step;
+      #(fall_ns - $realtime - 0.25);
+      cfg_reset(43.0);
+      wait_done(20.0, 500.0);
+      reg_read(IRQ_STATUS, data);
+      if ((fall_ns + 86.0 <= last_b_ns && data !== 32'h1) || (fall_ns >= last_b_ns && data !== 32'h0)
+          || data[1] !== 1'b0)
+        fail($sformatf("%s: IRQ_STATUS %h for a reset from %0.1f ns, last write response at %0.1f ns", name, data,
+                       fall_ns, last_b_ns));
+      if (data[0] === 1'b0 && changed_at < 0)
+        changed_at = step;
+      if (data[0] === 1'b1 && changed_at >= 0)
+        fail($sformatf("%s: IRQ_STATUS.DONE set again after step %0d", name, changed_at));
+    end
+    hold_last_b_ns = 0.0;
+    $display("[%0t] cfg reset at the end of a restore: DONE kept up to step %0d, lost from it on", $time,
+             changed_at - 1);
+  endtask
+
   // Resets from a random start, with the directory latency and AXI4 errors measured on the way.
   task automatic test_resets();
     logic [31:0] data;
@@ -984,7 +1363,6 @@
     int cut = 0;
     real write_ns = -1.0;
     real bound_ns = -1.0;
-    real caught_points_ns [5] = '{0.5, 6.5, 7.5, 28.0, 55.0};
     test_registers();
     gen_limit = 24'hFFFFFF;
     flash_queue_limit = 8;
@@ -1154,54 +1532,16 @@
         fail($sformatf("window entry %0d after a cfg reset is %h", segment, entry));
     end
 
-    // START CAUGHT BY A CFG RESET
-    // The reset falls at points after the write handshake of START. The core takes START one
-    // core_clk cycle after the handshake, so the first two points lose it and STATUS keeps the
-    // uncontended result. The others start an empty walk, which must run on the parameters
-    // written before the reset. Those left by the reset (slot 0 to 0, DIR_BASE 0) would read
-    // flash and copy the directory elsewhere.
+    // CFG RESETS OVER ACCESSES AND START
     clear_content();
     error_response.delete();
     hold_last_b_ns = 0.0;
-    foreach (caught_points_ns[point]) begin
-      real delay_ns = caught_points_ns[point];
-      bit taken = delay_ns + 0.25 > core_period;
-      int bursts = bursts_accepted;
-      string label = $sformatf("START caught %0.2f ns after its handshake", delay_ns + 0.25);
-      configure(32'h0C00_0000, 32'h0D00_0000, 32'h0E00_0000, 1, 0, 24'hFFFFFF, 0);
-      reset_records();
-      fork
-        u_host.write(CTRL, 32'h1, resp);
-        begin
-          @(posedge s_axil_awready);
-          @(posedge cfg_clk);
-          #(delay_ns);
-          cfg_reset(43.0);
-        end
-      join
-      if (!u_host.aborted)
-        fail($sformatf("%s answered %b", label, resp));
-      reg_read(STATUS, data);
-      if (taken) begin
-        if (data !== 32'h1)
-          fail($sformatf("%s: STATUS %h, expected BUSY", label, data));
-        wait_done(50.0, 1000.0);
-        check_restore(label);
-      end else begin
-        if (data !== 32'h6)
-          fail($sformatf("%s: STATUS %h, expected the last restore's 6", label, data));
-        #3000.0;
-        expect_reg(STATUS, 32'h6, {label, ", STATUS 3 us later"});
-        expect_reg(IMAGES_GOOD, 32'h1, {label, ", IMAGES_GOOD"});
-        read_entry(segment, entry);
-        if (!entry_matches(segment, entry))
-          fail($sformatf("%s: window entry %0d is %h", label, segment, entry));
-        if (bursts_accepted != bursts)
-          fail($sformatf("%s: %0d AXI4 bursts with no restore", label, bursts_accepted - bursts));
-      end
-    end
-    if (requests.size() != 0)
-      fail($sformatf("%0d chunks requested by START caught by a cfg reset", requests.size()));
+    sweep_cfg_reset_access(0, segment, 0.0, "STATUS read");
+    sweep_cfg_reset_access(1, segment, 22.5 * core_period, "window read");
+    sweep_cfg_reset_access(2, segment, 0.0, "VAULT_BASE write");
+    sweep_cfg_reset_start(12'h2D5, segment);
+    check_first_cycle_after_cfg_reset();
+    sweep_cfg_reset_end();
 
     // EMPTY RESTORE WITH A FAILING DIRECTORY BURST
     clear_content();
@@ -2270,7 +2610,8 @@
   endtask
 
   task automatic run_test(string name);
-    watchdog_us = name inside {"workload", "coverage", "review_top", "corners"} ? 700.0 : 500.0;
+    watchdog_us = name == "resets" ? 1200.0
+                : name inside {"workload", "coverage", "review_top", "corners"} ? 700.0 : 500.0;
     if (name == "resets")
       power_on(40.0, 43.0, 40.0);
     else
