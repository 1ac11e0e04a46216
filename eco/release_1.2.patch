Release 1.2: the fixes of release 1.1's errata E1 to E4 in the RTL, and their tests in the
testbench. make applies it to a copy of release 1.1's sources in build/eco1/src.

diff --git a/rtl/kecc_axi_slave.sv b/rtl/kecc_axi_slave.sv
index f4cff50..f4e4046 100644
--- a/rtl/kecc_axi_slave.sv
+++ b/rtl/kecc_axi_slave.sv
@@ -3,12 +3,14 @@
 // A channel's ready is raised only after its valid has been seen, so a write
 // takes its address and data at the same edge and only one access is open at
 // a time. The access goes to kecc_regs over the four-phase level handshake,
-// and a core reset seen while it is open answers it with SLVERR. An address
-// that is not word-aligned is answered SLVERR here and never reaches the core.
+// and a core reset seen while it is open answers it with SLVERR. No ready
+// rises while the core reset is asserted. An address that is not word-aligned
+// is answered SLVERR here and never reaches the core.
 
 module kecc_axi_slave (
   input  logic        clk_ctrl,
   input  logic        ctrl_rst_sync_n,
+  input  logic        core_rst_sync_n,
 
   // AXI4-Lite
   input  logic        s_axi_awvalid,
@@ -156,6 +158,18 @@ module kecc_axi_slave (
           end
         end
       endcase
+
+      // Nothing starts in a core reset
+      // The core reset asserts at once, one clk cycle before regs_busy can
+      // rise, so it holds the idle slave directly. A ready that is already
+      // high when the reset asserts completes its transfer, which is then
+      // answered SLVERR.
+      if ((state == S_IDLE) && !core_rst_sync_n) begin
+        s_axi_awready <= 1'b0;
+        s_axi_wready <= 1'b0;
+        s_axi_arready <= 1'b0;
+        state <= S_IDLE;
+      end
     end
   end
 
diff --git a/rtl/kecc_egress.sv b/rtl/kecc_egress.sv
index f69dc71..9a9f6a4 100644
--- a/rtl/kecc_egress.sv
+++ b/rtl/kecc_egress.sv
@@ -50,6 +50,7 @@ module kecc_egress
   output logic [7:0]           ev_buffer_tag,
   output logic [3:0]           ev_buffer_device,
   output logic [15:0]          ev_buffer_info,
+  output logic                 ev_held_poisoned,
   output logic                 ev_credit_overflow
 );
 
@@ -227,4 +228,10 @@ module kecc_egress
     end
   end
 
+  // A held line poisoned at dispatch
+  // A held line leaves with the pending source only when its tables were missing at dispatch,
+  // which the registers count as a pending poison. The stage still holds the line when its
+  // first beat's event is out.
+  assign ev_held_poisoned = ev_buffer_valid && (ev_buffer_source == 3'd7) && cur_held;
+
 endmodule
diff --git a/rtl/kecc_line_buffer.sv b/rtl/kecc_line_buffer.sv
index ded9b92..2376a76 100644
--- a/rtl/kecc_line_buffer.sv
+++ b/rtl/kecc_line_buffer.sv
@@ -209,6 +209,9 @@ module kecc_line_buffer
   logic [1:0] poison_cause;
   logic       free_valid;
   logic [5:0] free_entry;
+  logic       store_valid;
+  logic [5:0] staged_entry_q;
+  logic       release_entry;
   logic       store_q;
 
   assign line_now = verdict_valid && verdict_half && !verdict_error;
@@ -224,7 +227,18 @@ module kecc_line_buffer
   // The free pick is one cycle stale after an allocation, so two stores need a cycle between
   // them. Lines arrive two cycles apart at the closest.
   assign store_wanted = line_now && !inline_go && !tables_missing;
-  assign store = store_wanted && running && free_valid && !store_q;
+  assign store = store_wanted && running && store_valid && !store_q;
+
+  // In the cycle after a staged line's first beat leaves, its entry is free but the registered
+  // pick does not show it yet. With no other entry free, the pick then holds that entry, which
+  // is taken.
+  logic release_q;
+
+  always_ff @(posedge clk) begin
+    release_q <= release_entry;
+  end
+
+  assign store_valid = free_valid || release_q;
   assign poison_line = line_now && !inline_go && !store;
 
   always_comb begin
@@ -361,7 +375,6 @@ module kecc_line_buffer
 
   logic [63:0]      held;
   logic [63:0][7:0] entry_tag;
-  logic             release_entry;
   logic [5:0]       release_index;
   logic             flush_clear;
 
@@ -418,13 +431,21 @@ module kecc_line_buffer
     end
   end
 
+  // With no entry free, the pick holds the staged line's entry instead. If that line's first
+  // beat leaves in this cycle, its entry is then offered in the next, see store_valid.
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       free_valid <= 1'b0;
-      free_entry <= '0;
     end else begin
       free_valid <= pick_any;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_sync_n && pick_any) begin
       free_entry <= pick_entry;
+    end else begin
+      free_entry <= staged_entry_q;
     end
   end
 
@@ -785,7 +806,6 @@ module kecc_line_buffer
   // 64 lines and the MBIST walk below also finds a staged line that has not started. A fetch in
   // flight when MBIST entry starts is dropped here, and its entry is poisoned by the walk.
   logic       fetch_arrives;
-  logic [5:0] staged_entry_q;
 
   assign fetch_arrives = fetch_q && running;
   assign release_entry = stage_first_sent;
diff --git a/rtl/kecc_regs.sv b/rtl/kecc_regs.sv
index c786149..4e971e0 100644
--- a/rtl/kecc_regs.sv
+++ b/rtl/kecc_regs.sv
@@ -70,6 +70,7 @@ module kecc_regs (
 
   // other events
   input  logic              ev_pending_set,
+  input  logic              ev_held_poisoned,
   input  logic [1:0]        ev_protocol_count,
   input  logic              ev_credit_overflow,
   input  logic              ev_search_start
@@ -442,7 +443,7 @@ module kecc_regs (
   // Interrupt status and level
   assign irq_set = {inj_done,
                     (ev_protocol_count != 2'd0) || ev_credit_overflow,
-                    ev_pending_set,
+                    ev_pending_set || ev_held_poisoned,
                     log_dropped[1],
                     log_dropped[0],
                     log_offered[1],
diff --git a/rtl/kecc_tap.sv b/rtl/kecc_tap.sv
index 9759f92..074ae4b 100644
--- a/rtl/kecc_tap.sv
+++ b/rtl/kecc_tap.sv
@@ -52,6 +52,8 @@ module kecc_tap #(
   logic [15:0] mbist_shift;
   logic        bypass_shift;
   logic [13:0] status_sync;
+  logic        done_late;
+  logic        done_capture;
   logic        dr_out;
 
   // Controller
@@ -108,6 +110,16 @@ module kecc_tap #(
     .q   (status_sync)
   );
 
+  // Done qualifier
+  // The status bits resolve in their synchronizers independently, so done is
+  // taken one tck cycle late. A capture then never reads done without pass or
+  // fail, and done still falls at once when a new run clears the result.
+  always_ff @(posedge tck) begin
+    done_late <= status_sync[1];
+  end
+
+  assign done_capture = status_sync[1] && done_late;
+
   // Data registers
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
@@ -118,7 +130,7 @@ module kecc_tap #(
     end else begin
       if (state == CAPTURE_DR) begin
         idcode_shift <= IDCODE_VALUE;
-        mbist_shift <= {status_sync, 1'b0, mbist_run};
+        mbist_shift <= {status_sync[13:2], done_capture, status_sync[0], 1'b0, mbist_run};
         bypass_shift <= 1'b0;
       end else if (state == SHIFT_DR) begin
         if (ir == IR_IDCODE) begin
diff --git a/rtl/kloten_ecc.sv b/rtl/kloten_ecc.sv
index cee0b1e..6120575 100644
--- a/rtl/kloten_ecc.sv
+++ b/rtl/kloten_ecc.sv
@@ -292,6 +292,7 @@ module kloten_ecc #(
   logic [3:0]   ev_buffer_device;
   logic [15:0]  ev_buffer_info;
   logic         ev_pending_set;
+  logic         ev_held_poisoned;
   logic         ev_search_start;
   logic         ev_credit_overflow;
   logic [6:0]   entries_used;
@@ -408,6 +409,7 @@ module kloten_ecc #(
     .stage_first_sent   (stage_first_sent),
     .credit_count       (credit_count),
     .ev_buffer_valid    (ev_buffer_valid),
+    .ev_held_poisoned   (ev_held_poisoned),
     .ev_buffer_status   (ev_buffer_status),
     .ev_buffer_source   (ev_buffer_source),
     .ev_buffer_tag      (ev_buffer_tag),
@@ -547,6 +549,7 @@ module kloten_ecc #(
     .ev_inline_device   (ev_inline_device),
     .ev_inline_info     (ev_inline_info),
     .ev_buffer_valid    (ev_buffer_valid),
+    .ev_held_poisoned   (ev_held_poisoned),
     .ev_buffer_status   (ev_buffer_status),
     .ev_buffer_source   (ev_buffer_source),
     .ev_buffer_tag      (ev_buffer_tag),
@@ -561,6 +564,7 @@ module kloten_ecc #(
   kecc_axi_slave u_axi_slave (
     .clk_ctrl          (ctrl_clk),
     .ctrl_rst_sync_n   (ctrl_rst_sync_n),
+    .core_rst_sync_n   (rst_sync_n),
     .s_axi_awvalid     (s_axi_awvalid),
     .s_axi_awready     (s_axi_awready),
     .s_axi_awaddr      (s_axi_awaddr),
diff --git a/tb/kecc_bench_pkg.sv b/tb/kecc_bench_pkg.sv
index b23e1dd..8911151 100644
--- a/tb/kecc_bench_pkg.sv
+++ b/tb/kecc_bench_pkg.sv
@@ -35,6 +35,10 @@ package kecc_bench_pkg;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  localparam int TAKEN_BEFORE_RESET = 0;
+  localparam int TAKEN_IN_RESET = 1;
+  localparam int TAKEN_AFTER_RESET = 2;
+
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
@@ -156,6 +160,23 @@ package kecc_bench_pkg;
     bit ctrl_reset = 1'b0;
     int ctrl_reset_age = 0;
 
+    // Handshakes counted at the rising edges of clk_ctrl while edge_watch is
+    // set. A request taken before rst_n falls may be answered either way, one
+    // taken while rst_n is low only SLVERR, and one taken after the reset OKAY.
+    bit edge_watch = 1'b0;
+    bit edge_seen = 1'b0;
+    string edge_case = "";
+    bit reset_released = 1'b0;
+    int aw_taken = 0;
+    int w_taken = 0;
+    int ar_taken = 0;
+    int writes_answered = 0;
+    int reads_answered = 0;
+    int write_taken_at = TAKEN_BEFORE_RESET;
+    int read_taken_at = TAKEN_BEFORE_RESET;
+    logic [2:0] ready_before = '0;
+    bit reset_before = 1'b0;
+
     // Set by a configuration write that runs beside the stimulus
     int mark_stage = 0;
 
@@ -371,6 +392,69 @@ package kecc_bench_pkg;
       -> tick;
     endfunction
 
+    // Called by the top at every rising edge of clk_ctrl with the pins as the
+    // slave sees them at that edge
+    function void ctrl_edge(input logic rst_n_pin,
+                            input logic aw_valid, input logic aw_ready, input logic w_valid, input logic w_ready,
+                            input logic ar_valid, input logic ar_ready,
+                            input logic b_valid, input logic b_ready, input logic [1:0] b_resp,
+                            input logic r_valid, input logic r_ready, input logic [31:0] r_data, input logic [1:0] r_resp);
+      int writes_before = (aw_taken < w_taken) ? aw_taken : w_taken;
+      int reads_before = ar_taken;
+      int taken_at;
+      logic [2:0] ready_now = {aw_ready === 1'b1, w_ready === 1'b1, ar_ready === 1'b1};
+      if (!edge_watch)
+        return;
+      if (rst_n_pin !== 1'b1)
+        taken_at = TAKEN_IN_RESET;
+      else if (reset_released)
+        taken_at = TAKEN_AFTER_RESET;
+      else
+        taken_at = TAKEN_BEFORE_RESET;
+
+      // The readies are registered, so one that rose at the last edge shows now
+      if (edge_seen && reset_before && (ready_now & ~ready_before) != 3'b000)
+        fail($sformatf("%s: AXI ready rose at a clk_ctrl edge while rst_n was low, awready %b wready %b arready %b, valid %b %b %b",
+                       edge_case, aw_ready, w_ready, ar_ready, aw_valid, w_valid, ar_valid));
+      ready_before = ready_now;
+      reset_before = (rst_n_pin !== 1'b1);
+      edge_seen = 1'b1;
+
+      // Exactly one response for each request taken at an earlier edge
+      if (b_valid === 1'b1 && b_ready === 1'b1) begin
+        writes_answered++;
+        if (writes_answered > writes_before)
+          fail($sformatf("%s: write response %b with no write accepted", edge_case, b_resp));
+        else if (write_taken_at == TAKEN_IN_RESET && b_resp !== RESP_SLVERR)
+          fail($sformatf("%s: write taken while rst_n was low answered %b", edge_case, b_resp));
+        else if (write_taken_at == TAKEN_AFTER_RESET && b_resp !== RESP_OKAY)
+          fail($sformatf("%s: write taken after rst_n answered %b", edge_case, b_resp));
+      end
+      if (r_valid === 1'b1 && r_ready === 1'b1) begin
+        reads_answered++;
+        if (reads_answered > reads_before)
+          fail($sformatf("%s: read response %b with no read accepted", edge_case, r_resp));
+        else if (!((r_resp === RESP_OKAY && r_data === ID_VALUE) || (r_resp === RESP_SLVERR && r_data === 32'd0)))
+          fail($sformatf("%s: read of ID answered %b with %h", edge_case, r_resp, r_data));
+        else if (read_taken_at == TAKEN_IN_RESET && r_resp !== RESP_SLVERR)
+          fail($sformatf("%s: read taken while rst_n was low answered %b", edge_case, r_resp));
+        else if (read_taken_at == TAKEN_AFTER_RESET && r_resp !== RESP_OKAY)
+          fail($sformatf("%s: read taken after rst_n answered %b", edge_case, r_resp));
+      end
+
+      // Requests taken at this edge
+      if (aw_valid === 1'b1 && aw_ready === 1'b1)
+        aw_taken++;
+      if (w_valid === 1'b1 && w_ready === 1'b1)
+        w_taken++;
+      if (((aw_taken < w_taken) ? aw_taken : w_taken) != writes_before)
+        write_taken_at = taken_at;
+      if (ar_valid === 1'b1 && ar_ready === 1'b1) begin
+        ar_taken++;
+        read_taken_at = taken_at;
+      end
+    endfunction
+
     int tck_falls = 0;
     function void tck_fall();
       tck_falls++;
@@ -1505,6 +1589,7 @@ package kecc_bench_pkg;
       bit done;
       bit found;
       longint accepted;
+      logic [31:0] pending_before;
       logic [63:0] old_mask;
       logic [63:0] new_mask;
       logic [127:0] contrib;
@@ -1589,7 +1674,11 @@ package kecc_bench_pkg;
       read_log(REG_ULOG_STATUS, held, overflow, entry_log);
 
       // Tables marked invalid while a line waits for the bank: the waiting
-      // line is poisoned, and the spec leaves the running search open
+      // line is poisoned, and the spec leaves the running search open. Its
+      // poison is a pending-poison event, so IRQ_STATUS bit 4 and irq follow.
+      reg_write(REG_IRQ_STATUS, 32'h7F);
+      reg_write(REG_IRQ_ENABLE, 32'h10);
+      reg_read(REG_CNT_PENDING, pending_before);
       line = model.trial_line(mark, 1'b1, device, index);
       push_tagged(line, tag);
       line = model.trial_line(mark, 1'b1, device, index);
@@ -1611,6 +1700,19 @@ package kecc_bench_pkg;
       if (!found)
         fail($sformatf("no uncorrectable-log entry for tag %0d, poisoned with the tables invalid", queued_tag));
       read_log(REG_CLOG_STATUS, held, overflow, entry_log);
+      reg_read(REG_CNT_PENDING, data);
+      if (data != pending_before + 32'd1 + 32'(line_got_status[tag] == ST_POISON))
+        fail($sformatf("CNT_PENDING went from %0d to %0d for tag %0d poisoned with the tables invalid", pending_before, data, queued_tag));
+      reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "pending poison of a waiting line with the tables invalid");
+      cycles(6);
+      if (pins.irq !== 1'b1)
+        fail($sformatf("irq low after tag %0d was poisoned with the tables invalid and pending poison enabled", queued_tag));
+      reg_write(REG_IRQ_STATUS, 32'h10);
+      cycles(6);
+      if (pins.irq !== 1'b0)
+        fail("irq stays high after pending poison is cleared");
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      reg_write(REG_IRQ_STATUS, 32'h7F);
 
       // A table write cut by rst_n just before it lands
       commit_reset(mark);
@@ -1642,6 +1744,77 @@ package kecc_bench_pkg;
       check_counters("tables");
     endtask
 
+    // One credit into a full buffer sends the staged line's first beat in
+    // cycle X, which frees its entry. We place a line's decision at the ports
+    // in the cycle in which its first beat would leave in line, six cycles
+    // after its second half-burst, and time that line from the credit pulse
+    // with `lead`, the cycles from the pulse to X that the last round measured.
+    // A line decided in X may still find the entry in use, since the entry
+    // frees with that beat, so it may be poisoned (as buffer full). From X + 1
+    // on the line must be stored and come back corrected.
+    task entry_freed_round(input int offset, inout int lead, output int reached);
+      int tag;
+      int free_credits;
+      int held;
+      bit overflow;
+      bit pushed = 1'b0;
+      bit released = 1'b0;
+      longint credit_cycle;
+      longint freed = -1;
+      longint beats_before = 0;
+      logic [31:0] entry [$];
+
+      clear_logs();
+      cycles(credit_delay + 4);
+      free_credits = int'(credits_given - beats_taken);
+      credit_hold = 1'b1;
+      credit_release = 0;
+      for (int n = 0; n < free_credits / 2 + 64; n++)
+        push_line(model.clean_line());
+      wait_queue(0);
+      cycles(100);
+      reg_expect(REG_STATUS, 32'h00FF_007F, 32'h0000_0040, "full buffer before one credit");
+
+      credit_cycle = cycle + 20;
+      while ((!pushed || freed < 0) && cycle < credit_cycle + 100) begin
+        @(tick);
+        if (released && freed < 0 && beats_taken != beats_before)
+          freed = cycle;
+        if (!pushed && cycle >= credit_cycle + longint'(lead + offset - 8)) begin
+          push_tagged(model.decoder_line(1'b1), tag, 0, 1'b1);
+          pushed = 1'b1;
+        end
+        if (!released && cycle == credit_cycle - 1) begin
+          beats_before = beats_taken;
+          credit_release = 1;
+          released = 1'b1;
+        end
+      end
+      credit_hold = 1'b0;
+      drain();
+      if (freed < 0) begin
+        fail("no beat left a full buffer after one credit");
+        reached = -100;
+        return;
+      end
+      lead = int'(freed - credit_cycle);
+      reached = int'(line_sent[tag] + 6 - freed);
+      note($sformatf("tag %0d decided %0d cycles after the freeing beat, %0d cycles after the credit: status %0d", tag, reached, lead, line_got_status[tag]));
+
+      if (reached > 0 && line_got_status[tag] != ST_CORRECTED)
+        fail($sformatf("tag %0d needs the buffer, decided %0d cycles after one entry of a full buffer was freed: status %0d, expected corrected", tag, reached, line_got_status[tag]));
+      read_log(REG_ULOG_STATUS, held, overflow, entry);
+      if (line_got_status[tag] == ST_POISON) begin
+        if (held != 1)
+          fail($sformatf("%0d uncorrectable-log entries for one line poisoned as an entry was freed", held));
+        else
+          check_entry(entry[0], 7, 15, tag, 0, 1'b1, "line poisoned as an entry was freed");
+      end else if (held != 0) begin
+        fail($sformatf("%0d uncorrectable-log entries, first %h, for a line corrected by the decoder", held, entry[0]));
+      end
+      read_log(REG_CLOG_STATUS, held, overflow, entry);
+    endtask
+
     // Credit starvation with a full buffer (design review R2, R4)
     task run_starve();
       int tags [$];
@@ -1734,6 +1907,23 @@ package kecc_bench_pkg;
       credit_hold = 1'b0;
       drain();
       check_counters("decoder failure beside line writes");
+
+      // One entry freed from a full buffer, and a line that needs the buffer
+      // decided in the cycle of the freeing beat and in each of the next three
+      begin
+        int lead = 3;
+        for (int offset = 0; offset <= 3; offset++) begin
+          int reached;
+          int tries = 0;
+          do begin
+            entry_freed_round(offset, lead, reached);
+            tries++;
+          end while (reached != offset && tries < 3);
+          if (reached != offset)
+            fail($sformatf("decision not placed %0d cycles after the freeing beat (reached %0d)", offset, reached));
+        end
+      end
+      check_counters("one entry freed from a full buffer");
     endtask
 
     task core_reset_now();
@@ -2041,6 +2231,111 @@ package kecc_bench_pkg;
       push_line(model.decoder_line(1'b1));
       drain();
       check_counters("after scan mode");
+      reset_axi_phases();
+    endtask
+
+    // A write, a read or both, raised in each clk cycle from four before to
+    // three after rst_n falls, with rst_n falling just before a clk_ctrl edge
+    // and just after one. No ready may rise while rst_n is low, and requests
+    // not taken stay up through the reset.
+    task reset_axi_phases();
+      int writes = 0;
+      int reads = 0;
+      note("AXI requests around rst_n");
+      axi_busy = 1'b1;
+      edge_seen = 1'b0;
+      edge_watch = 1'b1;
+      for (int phase = 0; phase < 2; phase++)
+        for (int lead = -4; lead <= 3; lead++)
+          for (int kind = 0; kind < 3; kind++) begin
+            bit with_write = (kind != 1);
+            bit with_read = (kind != 0);
+            bit finished = 1'b0;
+            string request;
+            string side;
+            int aw_before;
+            int w_before;
+            int ar_before;
+            longint fall;
+
+            // Phase 0 drops rst_n in the clk cycle that ends in a clk_ctrl edge
+            do @(tick); while (pins.clk_ctrl !== 1'(phase));
+            fall = cycle + 6;
+            request = "write and read";
+            if (kind == 0)
+              request = "write";
+            else if (kind == 1)
+              request = "read";
+            side = (phase == 0) ? "just before" : "just after";
+            if (lead < 0)
+              edge_case = $sformatf("%s raised %0d cycles before rst_n falls %s a clk_ctrl edge", request, -lead, side);
+            else
+              edge_case = $sformatf("%s raised %0d cycles after rst_n falls %s a clk_ctrl edge", request, lead, side);
+            reset_released = 1'b0;
+            write_taken_at = TAKEN_BEFORE_RESET;
+            read_taken_at = TAKEN_BEFORE_RESET;
+            aw_taken = 0;
+            w_taken = 0;
+            ar_taken = 0;
+            writes_answered = 0;
+            reads_answered = 0;
+            while (!finished && cycle < fall + 300) begin
+              @(tick);
+              if (cycle == fall + lead) begin
+                aw_before = aw_taken;
+                w_before = w_taken;
+                ar_before = ar_taken;
+                if (with_write) begin
+                  pins.s_axi_awvalid = 1'b1;
+                  pins.s_axi_awaddr = REG_IRQ_ENABLE;
+                  pins.s_axi_wvalid = 1'b1;
+                  pins.s_axi_wdata = 32'd0;
+                  pins.s_axi_bready = 1'b1;
+                  axi_expect_b = 1'b1;
+                end
+                if (with_read) begin
+                  pins.s_axi_arvalid = 1'b1;
+                  pins.s_axi_araddr = REG_ID;
+                  pins.s_axi_rready = 1'b1;
+                  axi_expect_r = 1'b1;
+                end
+              end
+              if (cycle == fall)
+                core_reset_now();
+              if (cycle == fall + 8) begin
+                pins.rst_n = 1'b1;
+                core_reset = 1'b0;
+                reset_released = 1'b1;
+              end
+              if (cycle > fall + lead) begin
+                if (aw_taken != aw_before)
+                  pins.s_axi_awvalid = 1'b0;
+                if (w_taken != w_before)
+                  pins.s_axi_wvalid = 1'b0;
+                if (ar_taken != ar_before)
+                  pins.s_axi_arvalid = 1'b0;
+              end
+              finished = reset_released && ready_seen && cycle > fall + 20
+                         && !pins.s_axi_awvalid && !pins.s_axi_wvalid && !pins.s_axi_arvalid
+                         && writes_answered == aw_taken && writes_answered == w_taken && reads_answered == ar_taken;
+            end
+            if (!finished)
+              fail($sformatf("%s: not finished, %0d/%0d/%0d taken, %0d/%0d answered",
+                             edge_case, aw_taken, w_taken, ar_taken, writes_answered, reads_answered));
+            pins.s_axi_awvalid = 1'b0;
+            pins.s_axi_wvalid = 1'b0;
+            pins.s_axi_arvalid = 1'b0;
+            cycles(6);
+            pins.s_axi_bready = 1'b0;
+            pins.s_axi_rready = 1'b0;
+            axi_expect_b = 1'b0;
+            axi_expect_r = 1'b0;
+            writes += writes_answered;
+            reads += reads_answered;
+          end
+      edge_watch = 1'b0;
+      axi_busy = 1'b0;
+      note($sformatf("%0d writes and %0d reads taken around rst_n", writes, reads));
     endtask
 
     // MBIST through the TAP (design review R7, R8)
diff --git a/tb/kecc_mbist_fault_tb.sv b/tb/kecc_mbist_fault_tb.sv
index 3df4dcc..b798504 100644
--- a/tb/kecc_mbist_fault_tb.sv
+++ b/tb/kecc_mbist_fault_tb.sv
@@ -55,6 +55,7 @@ module kecc_mbist_fault_tb;
   bind fakeram_256x128 kecc_stuck_256x128 u_stuck ();
   bind fakeram7_256x32 kecc_stuck_256x32 u_stuck ();
   bind fakeram7_64x256 kecc_stuck_64x256 u_stuck ();
+  bind kecc_tap kecc_status_skew u_skew ();
 
   // Clocks: clk_ctrl is clk divided by two with rising edges aligned, and
   // tck runs on its own
@@ -165,11 +166,14 @@ module kecc_mbist_fault_tb;
       fail($sformatf("IR captures %b", captured[3:0]));
   endtask
 
+  realtime capture_time = 0.0;
+
   task automatic tap_dr(input logic [15:0] data, output logic [15:0] captured);
     logic unused;
     tap_clock(1'b1, 1'b0, unused);
     tap_clock(1'b0, 1'b0, unused);
     tap_clock(1'b0, 1'b0, unused);
+    capture_time = $realtime;
     tap_shift(data, 16, captured);
   endtask
 
@@ -217,6 +221,86 @@ module kecc_mbist_fault_tb;
     expect_status(status, faulty, $sformatf("bit %0d stuck in memories %b", position, faulty));
   endtask
 
+  // Result skew at the capture (+test=status_skew). Mode 1 lets the
+  // synchronized done resolve one tck cycle before pass and fail, mode 2 one
+  // cycle after them. kecc_status_skew, bound into the TAP, forces the skew
+  // and notes when; the run aims a capture at the edge that reads it.
+  localparam real TCK_NS = 20.0;
+
+  string test_name = "mbist_fault";
+  int skew_mode = 0;
+  int skew_bound = 0;
+  realtime skew_time = -1.0;
+
+  task automatic check_result(input logic [15:0] status, input string what);
+    if (status[3] === 1'b1 && status[4] !== 1'b1 && status[15:5] === '0)
+      fail($sformatf("%s: capture at %0.1f ns reads done without pass or a fail bit, MBIST status %h", what, capture_time, status));
+  endtask
+
+  task automatic skewed_run(input int mode, inout realtime delay, output bit hit);
+    logic [15:0] captured;
+    logic [15:0] status;
+    realtime start;
+    int idles;
+    int polls = 0;
+    string what = (mode == 1) ? "done ahead of pass and fail" : "pass and fail ahead of done";
+
+    skew_time = -1.0;
+    skew_mode = mode;
+    hit = 1'b0;
+    tap_dr(16'h1, captured);
+    start = $realtime;
+
+    // A scan started now captures on its third rising edge
+    idles = $rtoi((start + delay + TCK_NS / 2.0 - $realtime) / TCK_NS + 0.5) - 3;
+    if (idles > 0)
+      tap_idle(idles);
+    do begin
+      tap_dr(16'h1, status);
+      check_result(status, what);
+      if (skew_time >= 0.0 && capture_time > skew_time && capture_time < skew_time + TCK_NS) begin
+        hit = 1'b1;
+        $display("%s: capture at %0.1f ns on the skewed edge reads MBIST status %h", what, capture_time, status);
+      end
+      polls++;
+      tap_idle(1);
+    end while (status[3] !== 1'b1 && polls < 40);
+    if (status[3] !== 1'b1)
+      fail($sformatf("%s: MBIST not done after %0d polls, status %h", what, polls, status));
+    tap_dr(16'h0, captured);
+    check_result(captured, what);
+    expect_status(captured, '0, what);
+    skew_mode = 0;
+    tap_idle(2);
+    runs++;
+
+    if (skew_time < 0.0)
+      fail($sformatf("%s: done never rose at the synchronizer", what));
+    else
+      delay = skew_time - start;
+  endtask
+
+  task automatic status_skew();
+    realtime delay = 2300.0;
+    bit hit;
+    if (skew_bound != 1)
+      fail($sformatf("%0d TAPs with a skew module bound, expected 1", skew_bound));
+    for (int mode = 1; mode <= 2; mode++) begin
+      hit = 1'b0;
+      for (int attempt = 0; attempt < 5 && !hit; attempt++)
+        skewed_run(mode, delay, hit);
+      if (!hit)
+        fail($sformatf("skew mode %0d: no capture landed on the skewed edge in 5 runs", mode));
+    end
+    if (errors == 0) begin
+      $display("PASS status skew: no capture read done without a result, in %0d runs", runs);
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
   // Positions 0 to 255 in steps of +bit_step. The default of 51 keeps the run
   // short for sign-off and still sticks every group of memories, up to bit 255.
   // The own checks sweep every bit with +bit_step=1.
@@ -231,6 +315,9 @@ module kecc_mbist_fault_tb;
     int both = 0;
 
     void'($value$plusargs("bit_step=%d", bit_step));
+    void'($value$plusargs("test=%s", test_name));
+    if (test_name != "mbist_fault" && test_name != "status_skew")
+      fail($sformatf("unknown test %s", test_name));
     if (bit_step < 1 || bit_step > 255) begin
       fail($sformatf("+bit_step=%0d is outside 1 to 255", bit_step));
       bit_step = 51;
@@ -254,6 +341,9 @@ module kecc_mbist_fault_tb;
     if (captured[15:2] !== '0)
       fail($sformatf("MBIST status %h before any run", captured));
 
+    if (test_name == "status_skew")
+      status_skew();
+
     mbist_run(status);
     expect_status(status, '0, "no fault");
 
@@ -376,3 +466,41 @@ module kecc_stuck_64x256;
       endcase
   end
 endmodule
+
+// Bound into the TAP: for one tck cycle after the synchronized done rises,
+// part of the result is forced back to its old value, once a run
+module kecc_status_skew;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  logic [13:0] previous = '0;
+  logic [13:0] settled;
+  logic [13:0] skewed;
+  bit held = 1'b0;
+
+  initial
+    kecc_mbist_fault_tb.skew_bound++;
+
+  // The bus is forced to its settled value just before the release, because
+  // a simulator that merges status_sync with the synchronizer's flop keeps a
+  // released value until that flop is written again
+  always @(negedge kecc_mbist_fault_tb.tck) begin
+    if (held) begin
+      force kecc_tap.status_sync = settled;
+      release kecc_tap.status_sync;
+      held = 1'b0;
+    end else if (kecc_mbist_fault_tb.skew_mode != 0 && kecc_mbist_fault_tb.skew_time < 0.0
+                 && kecc_tap.status_sync[1] === 1'b1 && previous[1] !== 1'b1) begin
+      settled = kecc_tap.status_sync;
+      skewed = settled;
+      if (kecc_mbist_fault_tb.skew_mode == 1)
+        skewed[13:2] = previous[13:2];
+      else
+        skewed[1] = previous[1];
+      force kecc_tap.status_sync = skewed;
+      held = 1'b1;
+      kecc_mbist_fault_tb.skew_time = $realtime;
+    end
+    previous = kecc_tap.status_sync;
+  end
+endmodule
diff --git a/tb/kloten_ecc_tb.sv b/tb/kloten_ecc_tb.sv
index 76c2282..b7d55bf 100644
--- a/tb/kloten_ecc_tb.sv
+++ b/tb/kloten_ecc_tb.sv
@@ -167,6 +167,11 @@ module kloten_ecc_tb;
     scan_in = bench.pins.scan_in;
   end
 
+  // AXI handshakes at each rising edge of clk_ctrl, read before the edge acts
+  always @(posedge clk_ctrl)
+    bench.ctrl_edge(rst_n, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready,
+                    s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);
+
   always @(negedge tck) begin
     bench.tck_fall();
     #0.05;
