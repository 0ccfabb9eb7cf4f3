diff -ruN a/rtl/vre_axil_regs.sv b/rtl/vre_axil_regs.sv
--- a/rtl/vre_axil_regs.sv
+++ b/rtl/vre_axil_regs.sv
@@ -115,6 +115,28 @@
     .q     (window_done)
   );
 
+  // CLEAR OF THE REGISTERS THAT THE CORE READS
+  // The registers that core_clk flops read (START, the parameters, the window
+  // request, entry and half) have no asynchronous clear, since a clear at any
+  // instant inside the setup or hold window of the core_clk edge that takes
+  // START could leave the core's flops disagreeing. They are cleared through
+  // their D inputs by clear_n, which a two-flop synchronizer of rst_n with no
+  // asynchronous reset of its own asserts and releases on rising clk edges:
+  // the first stage asserts it, both stages release it. Those registers then
+  // change only at clk launches, which are timed like any write. In scan mode
+  // clear_n follows rst_n, which then follows the pin.
+  logic [1:0] clear_sync_q;
+  logic       clear_n;
+
+  // The synchronizer samples rst_n, which is asserted asynchronously.
+  /* verilator lint_off SYNCASYNCNET */
+  always_ff @(posedge clk) begin
+    clear_sync_q <= {clear_sync_q[0], rst_n};
+  end
+  /* verilator lint_on SYNCASYNCNET */
+
+  assign clear_n = scan_mode ? rst_n : clear_sync_q[0] && clear_sync_q[1];
+
   // ADDRESS DECODE
   function automatic logic core_side(input logic [13:0] word);
     return word == 14'd0
@@ -125,16 +147,23 @@
   endfunction
 
   state_t      state_q;
-  logic [15:2] address_q;
+  // The access address is held in two registers: its high bits are read by
+  // the slave alone, its word bits by the core too (the window entry).
+  logic [15:2]  word_address;
+  logic [15:13] address_q;
+  logic [12:2]  address_word_q;
   logic        address_core;
   logic        window_access;
   logic        write_blocked;
   logic        read_blocked;
 
-  assign address_core  = core_side(address_q[15:2]);
+  assign word_address = {address_q, address_word_q};
+  assign address_core  = core_side(word_address[15:2]);
   assign window_access = address_q[15:13] == 3'b001;
-  assign write_blocked = core_side(s_axil_awaddr[15:2]) && !core_active;
-  assign read_blocked  = core_side(s_axil_araddr[15:2]) && !core_active;
+  // No access is taken until clear_n has released too, so that no write is
+  // cleared after its response.
+  assign write_blocked = core_side(s_axil_awaddr[15:2]) && !core_active || !clear_n;
+  assign read_blocked  = core_side(s_axil_araddr[15:2]) && !core_active || !clear_n;
 
   // CFG REGISTERS
   logic [1:0] irq_status_q;
@@ -145,13 +174,20 @@
   logic [13:0] write_word;
 
   assign write_fire = state_q == STATE_WRITE_ACCEPT;
-  assign write_word = address_q[15:2];
+  assign write_word = word_address[15:2];
   assign done_rise  = done && !done_seen_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      irq_enable_q <= '0;
+    end else if (write_fire && write_word == 14'd3) begin
+      irq_enable_q <= s_axil_wdata[1:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!clear_n) begin
       start_request <= 1'b0;
-      irq_enable_q  <= '0;
       vault_base    <= '0;
       frame_base    <= '0;
       dir_base      <= '0;
@@ -163,7 +199,6 @@
       start_request <= write_fire && write_word == 14'd0 && s_axil_wdata[0] && core_active;
       if (write_fire) begin
         case (write_word)
-          14'd3:   irq_enable_q <= s_axil_wdata[1:0];
           14'd4:   vault_base   <= s_axil_wdata[31:9];
           14'd5:   frame_base   <= s_axil_wdata[31:9];
           14'd6:   dir_base     <= s_axil_wdata[31:9];
@@ -204,7 +239,7 @@
 
   always_comb begin
     read_data = '0;
-    case (address_q[15:2])
+    case (word_address[15:2])
       14'd1:   read_data = {29'd0, error, done, busy};
       14'd2:   read_data = {30'd0, irq_status_q};
       14'd3:   read_data = {30'd0, irq_enable_q};
@@ -224,8 +259,8 @@
       14'd22:  read_data = axi_error_address;
       14'd23:  read_data = axi_error_slot;
       default: begin
-        if (address_q[15:6] == 10'd2) begin
-          read_data = {16'd0, channel_counters[address_q[5:4]][address_q[3:2]]};
+        if (word_address[15:6] == 10'd2) begin
+          read_data = {16'd0, channel_counters[word_address[5:4]][word_address[3:2]]};
         end
       end
     endcase
@@ -255,19 +290,18 @@
       s_axil_rvalid  <= 1'b0;
       s_axil_rresp   <= RESP_OKAY;
       s_axil_rdata   <= '0;
-      window_request <= 1'b0;
     end else begin
       fault_q <= fault && state_q != STATE_IDLE;
       case (state_q)
         STATE_IDLE: begin
           if (s_axil_awvalid && s_axil_wvalid && !write_blocked) begin
             state_q        <= STATE_WRITE_ACCEPT;
-            address_q      <= s_axil_awaddr[15:2];
+            address_q      <= s_axil_awaddr[15:13];
             s_axil_awready <= 1'b1;
             s_axil_wready  <= 1'b1;
           end else if (s_axil_arvalid && !read_blocked) begin
             state_q        <= STATE_READ_ACCEPT;
-            address_q      <= s_axil_araddr[15:2];
+            address_q      <= s_axil_araddr[15:13];
             s_axil_arready <= 1'b1;
           end
         end
@@ -301,7 +335,6 @@
           s_axil_arready <= 1'b0;
           if (window_access) begin
             state_q        <= STATE_READ_WAIT;
-            window_request <= 1'b1;
           end else if (address_core) begin
             state_q      <= STATE_READ_SETTLE;
             settle_q     <= READ_SETTLE;
@@ -316,14 +349,12 @@
         STATE_READ_WAIT: begin
           if (!core_active) begin
             state_q        <= STATE_READ_RESPONSE;
-            window_request <= 1'b0;
             s_axil_rvalid  <= 1'b1;
             s_axil_rresp   <= RESP_SLVERR;
             s_axil_rdata   <= '0;
           end else if (window_done) begin
             state_q        <= STATE_READ_SETTLE;
             settle_q       <= READ_SETTLE;
-            window_request <= 1'b0;
             s_axil_rdata   <= window_data;
           end
         end
@@ -351,7 +382,37 @@
     end
   end
 
-  assign window_entry = address_q[12:3];
-  assign window_half  = address_q[2];
+  // The word address and the window request are read by the core, so they
+  // follow the access sequence above through clear_n.
+  always_ff @(posedge clk) begin
+    if (!clear_n) begin
+      address_word_q <= '0;
+      window_request <= 1'b0;
+    end else begin
+      case (state_q)
+        STATE_IDLE: begin
+          if (s_axil_awvalid && s_axil_wvalid && !write_blocked) begin
+            address_word_q <= s_axil_awaddr[12:2];
+          end else if (s_axil_arvalid && !read_blocked) begin
+            address_word_q <= s_axil_araddr[12:2];
+          end
+        end
+        STATE_READ_ACCEPT: begin
+          if (window_access) begin
+            window_request <= 1'b1;
+          end
+        end
+        STATE_READ_WAIT: begin
+          if (!core_active || window_done) begin
+            window_request <= 1'b0;
+          end
+        end
+        default: ;
+      endcase
+    end
+  end
+
+  assign window_entry = word_address[12:3];
+  assign window_half  = word_address[2];
 
 endmodule
