--- a/rtl/viq_top.sv
+++ b/rtl/viq_top.sv
@@ -27,6 +27,9 @@
 );
 
   logic core_rst_n;
+  logic core_released_n;
+  logic core_held_n;
+  logic top_rst_n;
   logic port_rst_n;
   logic port_released_n;
   logic [SLICES-1:0] slice_rst_n;
@@ -117,7 +120,8 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_mode(scan_mode),
-    .rst_sync_n(core_rst_n)
+    .rst_sync_n(core_rst_n),
+    .sync_rst_n(core_released_n)
   );
 
   viq_reset_sync u_port_reset (
@@ -132,6 +136,17 @@
     slice_rst_n <= {SLICES{core_rst_n}};
   end
 
+  // The ports close as the reset is asserted, from the synchronizer's own
+  // stage, whose clear holds the raw reset to the synchronizer alone. The
+  // top's logic takes the reset at the same edge as the slices, one after
+  // the ports close, so that no transfer is offered at an edge whose reset
+  // clears the logic behind it. The release is not delayed.
+  always_ff @(posedge clk) begin
+    core_held_n <= core_rst_n;
+  end
+
+  assign top_rst_n = core_rst_n | core_held_n;
+
   // root clock gates
   assign gate_open = ~core_rst_n | gate_force[SLICES];
   assign d0_enable = gate_open | disp_ready[0];
@@ -164,7 +179,8 @@
     .clk(clk),
     .d0_clk(d0_clk),
     .write_clk(write_clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
+    .early_rst_n(core_released_n),
     .disp_valid(disp_valid),
     .disp_op(disp_op),
     .disp_ready(disp_ready),
@@ -190,7 +206,7 @@
   // scoreboard
   viq_top_board u_board (
     .clk(board_clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .fill(fill),
     .clear_valid(clear_valid),
     .clear_tag(clear_tag),
@@ -204,7 +220,7 @@
 
   viq_top_scrub u_scrub (
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .sbq_valid(sbq_valid),
     .sbq_tag(sbq_tag),
     .sbq_done(sbq_done),
@@ -216,7 +232,7 @@
   // completion register, C0
   viq_top_complete u_complete (
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .run(run),
     .cmpl_valid(cmpl_valid),
     .cmpl_tag(cmpl_tag),
@@ -237,7 +253,7 @@
   // so a completion parity error is delayed by one cycle to be ranked with
   // the dispatch errors of the same port cycle.
   always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
+    if (!top_rst_n) begin
       complete_error_late <= '0;
     end else begin
       complete_error_late <= complete_error;
@@ -505,7 +521,7 @@
   assign scan_out[18:16] = 3'b000;
 
   // issue routing
-  assign issue_valid = iss_valid & ~{SLICES{hold}};
+  assign issue_valid = iss_valid & ~{SLICES{hold}} & {SLICES{core_released_n}};
   assign issue_op = iss_op;
 
   // conservation per slice
@@ -514,7 +530,7 @@
   for (genvar s = 0; s < SLICES; s++) begin : g_count
     viq_top_count u_count (
       .clk(clk),
-      .rst_n(core_rst_n),
+      .rst_n(top_rst_n),
       .stat_occupancy(stat_occupancy[s]),
       .iss_valid(iss_valid[s]),
       .iss_dst_valid(iss_op[s][DST_VALID_BIT]),
@@ -535,7 +551,7 @@
   // errors and flush
   viq_top_error u_error (
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .dispatch_error(dispatch_error),
     .dispatch_rob(dispatch_rob),
     .complete_error(complete_error_late),
@@ -550,6 +566,7 @@
     .log_clear(log_clear),
     .report_only(report_only),
     .slice_flush(cfg_flush[0]),
+    .track(track),
     .error_seen(error_seen),
     .error_flush(error_flush),
     .err_log(err_log),
@@ -559,7 +576,8 @@
 
   viq_top_flush u_flush (
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
+    .early_rst_n(core_released_n),
     .error_flush(error_flush),
     .flush_ack(flush_ack),
     .drained(drained),
@@ -589,7 +607,7 @@
     .reg_ack(reg_ack),
     .reg_rdata(port_rdata),
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .access(access),
     .access_write(access_write),
     .access_addr(access_addr),
@@ -601,7 +619,7 @@
 
   viq_top_regs u_regs (
     .clk(clk),
-    .rst_n(core_rst_n),
+    .rst_n(top_rst_n),
     .access(access),
     .access_write(access_write),
     .access_addr(access_addr),
--- a/rtl/viq_top_dispatch.sv
+++ b/rtl/viq_top_dispatch.sv
@@ -5,6 +5,7 @@
   input  logic d0_clk,
   input  logic write_clk,
   input  logic rst_n,
+  input  logic early_rst_n,
 
   input  logic [LANES-1:0] disp_valid,
   input  logic [LANES-1:0][OP_BITS-1:0] disp_op,
@@ -36,6 +37,7 @@
   logic [LANES-1:0][SLICES-1:0] steer;
   logic [LANES-1:0][SLICES-1:0] steer_next;
   logic [LANES-1:0] ready_next;
+  logic [LANES-1:0] ready;
   logic [LANES-1:0] transfer;
   logic [SLICES-1:0] wrapped;
 
@@ -69,6 +71,9 @@
   logic [SLICES-1:0][OP_BITS-1:0] op_mux;
   logic [SLICES-1:0][1:0] ready_mux;
 
+  // The reset as asserted closes the port at once, an edge ahead of the
+  // registers' own reset, so no group transfers into logic being reset.
+  assign disp_ready = ready & {LANES{early_rst_n}};
   assign transfer = disp_valid & disp_ready;
 
   // room per slice
@@ -131,13 +136,13 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      disp_ready <= '0;
+      ready <= '0;
       steer <= '0;
       wrapped <= '0;
       eligible <= '0;
       d0_valid <= '0;
     end else begin
-      disp_ready <= ready_next;
+      ready <= ready_next;
       steer <= steer_next;
       wrapped <= (wrapped == 8'h7F) ? 8'h00 : {wrapped[SLICES-2:0], 1'b1};
       eligible <= eligible_next;
--- a/rtl/viq_top_error.sv
+++ b/rtl/viq_top_error.sv
@@ -20,6 +20,7 @@
   input  logic log_clear,
   input  logic report_only,
   input  logic slice_flush,
+  input  logic track,
 
   output logic error_seen,
   output logic error_flush,
@@ -52,6 +53,8 @@
   logic [ENTRY_BITS-1:0] entry;
   logic [ROB_BITS-1:0] rob;
 
+  logic track_late;
+  logic track_later;
   logic error_any;
   logic [5:0] error_number;
   logic [7:1] error_kinds;
@@ -160,17 +163,31 @@
 
   // Deferred lost wakeup (revision C). The slice holds the entry expired, so
   // once report_only is cleared the error is taken with zero fields, and its
-  // flush frees the entry. Any flush reaching the slices clears the flag.
+  // flush frees the entry. Any flush reaching the slices clears the flag,
+  // and a lost wakeup whose cause lies in a flush does not set it.
   assign deferred_take = deferred & ~report_only & ~(|sources);
 
   always_ff @(posedge clk) begin
     if (!rst_n || slice_flush || deferred_take) begin
       deferred <= 1'b0;
-    end else if (watchdog_deferred) begin
+    end else if (watchdog_deferred && track_later) begin
       deferred <= 1'b1;
     end
   end
 
+  // Every source reaches this register two cycles after its cause, so the
+  // flush state of that cycle decides whether it starts a flush; an error
+  // caused while a flush is under way is counted only.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      track_late <= 1'b0;
+      track_later <= 1'b0;
+    end else begin
+      track_late <= track;
+      track_later <= track_late;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_any <= 1'b0;
@@ -179,7 +196,7 @@
       error_kinds <= '0;
     end else begin
       error_any <= (|sources) | deferred_take;
-      error_flush <= (|sources[SOURCES-2:0]) | deferred_take;
+      error_flush <= ((|sources[SOURCES-2:0]) & track_later) | (deferred_take & track);
       error_number <= number | 6'(deferred_take);
       error_kinds <= kinds;
       error_kinds[ERR_LOST_WAKEUP] <= kinds[ERR_LOST_WAKEUP] | deferred_take;
--- a/rtl/viq_top_flush.sv
+++ b/rtl/viq_top_flush.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic early_rst_n,
 
   input  logic error_flush,
   input  logic flush_ack,
@@ -24,6 +25,7 @@
 
   localparam int TIMER_BITS = 7;
 
+  logic requesting;
   logic idle;
   logic start;
   logic take;
@@ -35,17 +37,17 @@
   logic hold_next;
   logic [TIMER_BITS-1:0] timer;
 
-  assign idle = ~flush_req & ~draining & ~fill;
+  assign idle = ~requesting & ~draining & ~fill;
   assign start = idle & error_flush;
   assign take = flush_req & flush_ack;
   assign all_drained = &drained;
   assign timeout = draining & ~all_drained & (timer == TIMER_BITS'(DRAIN_LIMIT));
 
-  assign flush_req_next = start | (flush_req & ~flush_ack);
+  assign flush_req_next = start | (requesting & ~take);
   assign draining_next = take | (draining & ~all_drained & ~timeout);
   assign fill_next = draining & (all_drained | timeout);
   // the same as any next state but idle, written so that flush_ack stays out of it
-  assign hold_next = start | flush_req | draining;
+  assign hold_next = start | requesting | draining;
 
   assign allow_next = run & ~hold_next;
   assign track = idle;
@@ -54,7 +56,7 @@
   // state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      flush_req <= 1'b0;
+      requesting <= 1'b0;
       draining <= 1'b0;
       fill <= 1'b1;
       run <= 1'b0;
@@ -64,7 +66,7 @@
       cfg_hold <= '1;
       cfg_flush <= '0;
     end else begin
-      flush_req <= flush_req_next;
+      requesting <= flush_req_next;
       draining <= draining_next;
       fill <= fill_next;
       run <= 1'b1;
@@ -76,6 +78,10 @@
     end
   end
 
+  // The reset as asserted withdraws the request at once, an edge ahead of
+  // the registers' own reset, so no flush is offered or taken at that edge.
+  assign flush_req = requesting & early_rst_n;
+
   // drain timer, cycles since flush_ack
   always_ff @(posedge clk) begin
     if (take) begin
