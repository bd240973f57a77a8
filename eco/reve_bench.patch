--- a/model/viq_model.sv
+++ b/model/viq_model.sv
@@ -67,6 +67,7 @@
     logic [SLICES*9-1:0] cmpl_tag;
     logic flush_req;
     logic flush_ack;
+    bit rose_before_edge;
   } clk_view_t;
 
   // one port sample of the reg_clk domain
@@ -260,6 +261,7 @@
     longint drain_end;
     longint last_discard;
     bit late_reported;
+    longint open_error_cycle;
     bit resume_reported;
     viq_fault faults[$];
     viq_error cycle_errors[$];
@@ -387,6 +389,7 @@
       end
       flush_state = FLUSH_IDLE;
       error_cycle = -1000;
+      open_error_cycle = -1000;
       ack_cycle = -1000;
       drain_end = -1000;
       last_discard = -1000;
@@ -438,8 +441,9 @@
       return mask;
     endfunction
 
+    // a flush lasts from its error until disp_ready may rise again
     function bit under_way();
-      return flush_state == FLUSH_ARMED || flush_state == FLUSH_REQ || flush_state == FLUSH_DRAIN;
+      return flush_state != FLUSH_IDLE;
     endfunction
 
     function bit reset_window();
@@ -555,10 +559,16 @@
         set_kind(sorted[i].kind);
       end
       log_changed = now;
-      if (!under_way() && flush_state != FLUSH_REQ) begin
+
+      // An error between the drain's end and the rise of disp_ready is only
+      // counted. With no slice enabled dispatch cannot show where the flush
+      // ends, and either outcome is taken.
+      if (!under_way()) begin
         flush_state = FLUSH_ARMED;
         error_cycle = now;
         late_reported = 0;
+      end else if (flush_state == FLUSH_RESUME && enable_low() == '0) begin
+        open_error_cycle = now;
       end
       cycle_errors.delete();
     endfunction
@@ -720,7 +730,7 @@
 
       if (in_reset) begin
         in_reset = 0;
-        release_cycle = now;
+        release_cycle = view.rose_before_edge ? now - 1 : now;
         clk_reset_release_sample = reg_sample_count;
       end
 
@@ -788,6 +798,14 @@
       status_update(view.flush_req);
     endfunction
 
+    // ports just before a rising edge of clk at which rst_n is low, the first
+    // such edge included
+    function void reset_edge(clk_view_t view);
+      check(view.disp_ready === '0, $sformatf("disp_ready is %b at the edge that ends cycle %0d, with rst_n low", view.disp_ready, now));
+      check(view.issue_valid === '0, $sformatf("issue_valid is %b at the edge that ends cycle %0d, with rst_n low", view.issue_valid, now));
+      check(view.flush_req === 1'b0, $sformatf("flush_req is %b at the edge that ends cycle %0d, with rst_n low", view.flush_req, now));
+    endfunction
+
     function logic [LANES-1:0] full_ready(logic [7:0] enables);
       int slices = $countones(enables);
       if (slices > LANES)
@@ -826,6 +844,8 @@
             if (flush_state == FLUSH_ARMED) begin
               check(now >= error_cycle + FLUSH_MIN,
                     $sformatf("flush_req rose %0d cycles after the error in cycle %0d, at least %0d expected", now - error_cycle, error_cycle, FLUSH_MIN));
+            end else if (now >= open_error_cycle + FLUSH_MIN && now <= open_error_cycle + FLUSH_MAX) begin
+              open_error_cycle = -1000;
             end else begin
               int found = -1;
               foreach (faults[i])
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,14 +6,14 @@
 out=build/tb/verilator
 mkdir -p "$out"
 
-tests="${*:-workload idle partial chains random:1 random:2 errors faults wakeups flush registers resets}"
+tests="${*:-workload idle partial chains random:1 random:2 errors faults wakeups,watchdog flush,flush_end registers resets,reset_edge,reset_reads}"
 
 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
   --x-initial unique --x-assign unique \
   --top-module viq_tb --Mdir "$out/obj" -o viq_tb \
   rtl/viq_pkg.sv rtl/viq_clock_gate.sv rtl/viq_sync.sv rtl/viq_reset_sync.sv \
   rtl/viq_slice*.sv rtl/viq_top*.sv tb/asap7_cells.sv \
-  model/viq_model.sv tb/viq_tb_pkg.sv tb/viq_tb.sv > "$out/build.log" 2>&1 || {
+  model/viq_model.sv tb/viq_tb_pkg.sv tb/viq_tb.sv tb/viq_regport_check.sv > "$out/build.log" 2>&1 || {
   grep -m 20 '%Error' "$out/build.log"
   exit 1
 }
--- a/tb/viq_regport_check.sv
+++ b/tb/viq_regport_check.sv
@@ -0,0 +1,49 @@
+module viq_regport_check (
+  input logic reg_clk,
+  input logic reg_rst_n,
+  input logic request,
+  input logic done_seen,
+  input logic [19:0] result
+);
+
+  import viq_tb_pkg::*;
+
+  realtime edge_before = 0.0;
+  realtime changed_at = -1.0;
+  realtime loaded_at = -1.0;
+  longint loads = 0;
+
+  always @(result) begin
+    changed_at = $realtime;
+    if (changed_at == loaded_at)
+      bound_fail($sformatf("u_regport.result changed at %.3f ns, at the reg_clk edge that loads reg_rdata from it", changed_at));
+  end
+
+  // The load of reg_rdata from result is a qualified crossing, so result
+  // must have held still for the whole reg_clk period before the loading
+  // edge.
+  always @(posedge reg_clk) begin
+    if (reg_rst_n === 1'b1 && request === 1'b1 && done_seen === 1'b1) begin
+      loaded_at = $realtime;
+      loads++;
+      if (changed_at >= edge_before)
+        bound_fail($sformatf("u_regport.result changed at %.3f ns, %.3f ns before the reg_clk edge at %.3f ns that loads reg_rdata from it",
+                             changed_at, loaded_at - changed_at, loaded_at));
+    end
+    edge_before = $realtime;
+  end
+
+  final
+    $display("bound check: reg_rdata loaded from u_regport.result %0d times", loads);
+
+endmodule
+
+// This check reaches inside the design, so it is bound in RTL runs only and
+// stays out of the bench that also runs on netlists.
+bind viq_top_regport viq_regport_check u_crossing_check (
+  .reg_clk(reg_clk),
+  .reg_rst_n(reg_rst_n),
+  .request(request),
+  .done_seen(done_seen),
+  .result(result)
+);
--- a/tb/viq_tb.sv
+++ b/tb/viq_tb.sv
@@ -7,9 +7,10 @@
   import viq_tb_pkg::*;
 
   localparam real REG_PERIOD_NS = 10.0;
-  localparam int RST_CYCLES = 8;
+  localparam int RST_CYCLES = 32;
   localparam int REG_RST_CYCLES = 4;
   localparam longint CYCLE_LIMIT = 40000;
+  localparam real EDGE_LEAD_NS = 0.005;
 
   // design ports
   logic clk;
@@ -70,6 +71,7 @@
   int seed;
   real period_ns;
   real reg_phase_ns;
+  real reg_slip_ns;
   int bench_failures;
   int bench_reported;
   bit finished;
@@ -82,6 +84,10 @@
   viq_bench_op offered[LANES];
   longint serial_next;
   bit in_clk_reset;
+  bit powered_up;
+  bit offer_in_reset;
+  viq_bench_op reset_offers[LANES];
+  longint reset_transfers;
 
   // dispatch knobs
   bit dispatch_on;
@@ -141,6 +147,8 @@
   int host_hold_left;
   realtime host_req_time;
   realtime host_ack_time;
+  realtime ack_rise_time;
+  realtime rise_time;
 
   function automatic void bench_fail(string message);
     bench_failures++;
@@ -215,6 +223,9 @@
     flush_taken = 0;
     ack_hold_left = 0;
     ack_at = -1;
+    if (offer_in_reset)
+      for (int lane = 0; lane < LANES; lane++)
+        reset_offers[lane] = directed(1, 0, -1, -1, -1);
   endfunction
 
   function automatic int next_ack_delay();
@@ -257,12 +268,17 @@
       cmpl_tag = next_cmpl_tag;
       flush_ack = chance(reset_cmpl_percent);
       disp_valid = '0;
+      if (offer_in_reset) begin
+        disp_valid = '1;
+        for (int lane = 0; lane < LANES; lane++)
+          disp_op[lane*OP_BITS +: OP_BITS] = reset_offers[lane].word();
+      end
       view = sample_view();
       model.clk_step(cycle, view);
       return;
     end
     if (in_clk_reset)
-      release_seen = cycle;
+      release_seen = rose_before_edge() ? cycle - 1 : cycle;
     in_clk_reset = 0;
 
     // recovery unit
@@ -434,9 +450,15 @@
     view.cmpl_tag = cmpl_tag;
     view.flush_req = flush_req;
     view.flush_ack = flush_ack;
+    view.rose_before_edge = rose_before_edge();
     return view;
   endfunction
 
+  // rst_n rose in the second half of the cycle before this one
+  function automatic bit rose_before_edge();
+    return rst_n === 1'b1 && rise_time < $realtime - period_ns / 2.0;
+  endfunction
+
   always @(negedge clk) begin
     if (!finished) begin
       clk_step();
@@ -449,6 +471,32 @@
     end
   end
 
+  // Ports just before each rising edge of clk. While rst_n is low,
+  // disp_ready, issue_valid and flush_req must be low at every edge, the one
+  // that ends the cycle in which rst_n fell included.
+  always @(negedge clk) begin
+    if (!finished && powered_up) begin
+      #(period_ns / 2.0 - EDGE_LEAD_NS);
+      if (rst_n === 1'b0)
+        reset_edge_check();
+    end
+  end
+
+  function automatic void reset_edge_check();
+    logic [LANES-1:0] moved = disp_valid & disp_ready;
+    model.reset_edge(sample_view());
+    if (moved !== '0) begin
+      reset_transfers++;
+      bench_fail($sformatf("lanes %b transfer at the edge that ends cycle %0d while rst_n is low", moved, cycle - 1));
+    end
+  endfunction
+
+  always @(posedge reg_ack)
+    ack_rise_time = $realtime;
+
+  always @(posedge rst_n)
+    rise_time = $realtime;
+
   // register host, at the falling edge of reg_clk
 
   always @(negedge reg_clk) begin
@@ -673,6 +721,7 @@
     join
     wait_cycles(FIRST_DISPATCH + 2);
     wait_reg_cycles(3);
+    powered_up = 1;
   endtask
 
   function automatic void traffic(int width, int percent, int src, int dep, int dst, int single, int lat_min, int lat_max, int long_percent);
@@ -758,12 +807,19 @@
   task automatic aligned_start(bit write, logic [5:0] addr, logic [31:0] data, output longint anchor);
     real launch;
     real edges;
+    int misses = 0;
     while (1) begin
       @(reg_stepped);
       launch = $realtime + 1.5 * REG_PERIOD_NS;
       edges = (launch - time_log[cycle - 1] - period_ns / 2.0) / period_ns;
       if (edges - $floor(edges) > 0.25 && edges - $floor(edges) < 0.75)
         break;
+
+      // A clk period that divides the reg_clk period keeps the edges where
+      // they are, so reg_clk is moved by half a clk period.
+      misses++;
+      if (misses % 3 == 0)
+        reg_slip_ns = period_ns / 2.0;
     end
     reg_start(write, addr, data);
     anchor = cycle - 1 + longint'($ceil(edges));
@@ -1807,6 +1863,90 @@
     set_enables(8'hFF);
   endtask
 
+  // One consumer misses its wakeup, placed behind a few waiting fillers so
+  // that it takes one of the slice's lowest entries. Its producers run in the
+  // next slice, so nothing but the fillers is resident in the tested slice.
+  // The fillers wait on a tag that completes after the dropped one, so the
+  // planted fault can only catch the consumer's wakeup.
+  task automatic lost_wakeup_once(int slice, int fillers, int wd);
+    localparam int FIRST_TAG = 232;
+    localparam int SOURCE_TAG = 234;
+    localparam int FILLER_TAG = 236;
+    localparam int SOURCE_LATENCY = 20;
+    int other = (slice + 1) % SLICES;
+    viq_bench_op first;
+    viq_bench_op source;
+    viq_bench_op late;
+    viq_bench_op consumer;
+    int robs[$];
+    int mark;
+    longint done;
+    logic [31:0] data;
+    int entry;
+
+    directed_mode();
+    mark = model.flushes;
+
+    set_enables(8'h1 << other);
+    reg_write_word(ADDR_INJECT, slice << 4 | 2);
+    first = directed(0, LONG_LATENCY, -1, -1, FIRST_TAG);
+    source = directed(0, SOURCE_LATENCY, FIRST_TAG, -1, SOURCE_TAG);
+    late = directed(0, SOURCE_LATENCY, SOURCE_TAG, -1, FILLER_TAG);
+    enqueue(first);
+    enqueue(source);
+    enqueue(late);
+    wait_accepted(late);
+
+    set_enables(8'h1 << slice);
+    for (int k = 0; k < fillers; k++)
+      enqueue(directed(1, 0, FILLER_TAG, -1, -1));
+    consumer = directed(1, 0, SOURCE_TAG, -1, -1);
+    enqueue(consumer);
+    wait_accepted(consumer);
+    model.forbid(consumer.word());
+
+    wait_issued(source);
+    done = source.issued + SOURCE_LATENCY;
+    if (consumer.accepted >= done - 3)
+      bench_fail($sformatf("rob %0d was accepted in cycle %0d, after the wakeup of its source in %0d",
+                           consumer.rob, consumer.accepted, done));
+    robs = '{consumer.rob};
+    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + wd + 2, done + 1 + 9 * ENTRIES + wd + 16 + FLUSH_MAX,
+                       $sformatf("lost wakeup behind %0d fillers", fillers));
+    wait_flush_done(600, mark);
+    drain();
+
+    // exactly one error and one flush
+    expect_equal(model.flushes - mark, 1, $sformatf("flushes for a lost wakeup in slice %0d", slice));
+    expect_equal(model.count_slack, 0, "ERR_COUNT slack of the model");
+    reg_read(ADDR_ERR_LOG, data);
+    if (data[0] !== 1'b1 || data[3:1] != KIND_LOST_WAKEUP || data[6:4] != slice || data[19:12] != consumer.rob ||
+        (data & model.log_care()) !== (model.log_word() & model.log_care()))
+      bench_fail($sformatf("ERR_LOG is %h, expected kind 6 slice %0d rob %0d", data, slice, consumer.rob));
+    entry = data[11:7];
+    reg_read(ADDR_ERR_COUNT, data);
+    expect_equal(data, model.err_count, $sformatf("ERR_COUNT after a lost wakeup in entry %0d of slice %0d", entry, slice));
+    note($sformatf("lost wakeup logged in entry %0d of slice %0d", entry, slice));
+    check_kinds(8'h1 << KIND_LOST_WAKEUP);
+    reg_write_word(ADDR_ERR_LOG, 0);
+  endtask
+
+  task automatic test_watchdog();
+    int wd = 4;
+    directed_mode();
+    clear_record();
+    retry_latency = 4;
+    reg_write_word(ADDR_WD_COUNT, wd);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      note($sformatf("lost wakeups in the lowest entries of slice %0d", slice));
+      for (int fillers = 0; fillers < 4; fillers++)
+        lost_wakeup_once(slice, fillers, wd);
+    end
+    retry_latency = 0;
+    reg_write_word(ADDR_WD_COUNT, 32);
+    set_enables(8'hFF);
+  endtask
+
   // wakeup compares in every entry, source and lane of every slice
 
   task automatic storm_round(int tag, bit near_miss, bit stale, bit swap);
@@ -2551,6 +2691,312 @@
     wait_cycles(20);
   endtask
 
+  // rst_n falling inside a cycle of full traffic
+
+  task automatic test_reset_edge();
+    real fractions[$] = '{0.07, 0.21, 0.36, 0.47, 0.53, 0.64, 0.79, 0.93};
+    viq_bench_op bad;
+
+    offer_in_reset = 1;
+    note("rst_n falls inside a cycle of six transfers and issues, and rename offers six lanes through the reset");
+    foreach (fractions[i]) begin
+      traffic(6, 100, 50, 0, 70, 75, 2, 6, 0);
+      wait_cycles(30);
+      to_clk_phase(fractions[i]);
+      if (disp_ready !== '1 || issue_valid === '0)
+        bench_fail($sformatf("traffic is not full as rst_n falls: disp_ready %b, issue_valid %b", disp_ready, issue_valid));
+      pulse_rst();
+      wait_cycles(FIRST_DISPATCH + 8);
+    end
+
+    note("rst_n falls inside a cycle while a flush waits for flush_ack");
+    foreach (fractions[i]) begin
+      traffic(6, 100, 50, 0, 70, 75, 2, 6, 0);
+      wait_cycles(20);
+      ack_at = cycle + 1000;
+      bad = directed(1, 0, -1, -1, -1);
+      bad.bad_field[i % 3] = 1;
+      front(bad);
+      while (flush_req !== 1'b1)
+        @(stepped);
+      wait_cycles(2);
+      to_clk_phase(fractions[i]);
+      if (flush_req !== 1'b1)
+        bench_fail("no flush as rst_n falls");
+      pulse_rst();
+      ack_at = -1;
+      flush_mark = model.flushes;
+      wait_cycles(FIRST_DISPATCH + 8);
+    end
+    offer_in_reset = 0;
+    drain();
+    if (reset_transfers == 0)
+      note("no lane transferred at an edge with rst_n low");
+  endtask
+
+  // rst_n alone during register accesses, falling across the handshake
+
+  // Stretches one reg_clk phase so that the rising edge of reg_clk 15 ns
+  // on, which launches a request raised now, comes the given fraction of a
+  // clk period after a rising edge of clk.
+  task automatic align_reg_clk(real fraction);
+    real launch;
+    real phase;
+    @(reg_stepped);
+    launch = $realtime + 1.5 * REG_PERIOD_NS;
+    phase = (launch - period_ns / 2.0) / period_ns;
+    phase = fraction - (phase - $floor(phase));
+    if (phase < 0.0)
+      phase += 1.0;
+    reg_slip_ns = phase * period_ns;
+  endtask
+
+  // A read or write of GATE_FORCE whose rst_n falls the given time after the
+  // reg_clk edge that launches it, held exactly RST_CYCLES. An access whose
+  // reg_ack rose before the clk side left reset (the second rising edge of
+  // clk after rst_n rose) was performed before the reset and is complete. Any
+  // other was performed once after the reset, on the reset values.
+  task automatic reset_access(bit write, logic [31:0] value, real fall, real phase, output bit complete);
+    logic [31:0] data;
+    logic [31:0] back;
+    realtime launch;
+    realtime released;
+    realtime acked;
+
+    if (!write)
+      reg_write_word(ADDR_GATE_FORCE, value);
+    align_reg_clk(phase);
+    ack_rise_time = 0;
+    reg_start(write, ADDR_GATE_FORCE, write ? value : 32'd0);
+    wait (host_state == HOST_WAIT_ACK);
+    launch = host_req_time + REG_PERIOD_NS / 2.0;
+    #(launch + fall - $realtime);
+    pulse_rst();
+    @(posedge clk);
+    @(posedge clk);
+    released = $realtime;
+    reg_finish(data);
+    acked = ack_rise_time;
+    complete = acked > 0 && acked < released;
+    if (host_abandoned) begin
+      bench_fail("an access during rst_n was abandoned");
+      return;
+    end
+
+    if (!write) begin
+      if (data !== value && data !== 32'd0)
+        bench_fail($sformatf("read with rst_n %.2f ns after its launch gave %h, neither the value %h before the reset nor the reset value",
+                             fall, data, value));
+      else if (complete && data !== value)
+        bench_fail($sformatf("read with rst_n %.2f ns after its launch, acknowledged %.2f ns before the clk side left reset, gave the reset value",
+                             fall, released - acked));
+      else if (!complete && data !== 32'd0)
+        bench_fail($sformatf("read with rst_n %.2f ns after its launch, acknowledged after the clk side left reset, gave %h and not the reset value",
+                             fall, data));
+    end else begin
+      reg_read(ADDR_GATE_FORCE, back);
+      if (back !== value && back !== 32'd0)
+        bench_fail($sformatf("write of %h with rst_n %.2f ns after its launch left %h", value, fall, back));
+      else if (complete && back !== 32'd0)
+        bench_fail($sformatf("write of %h with rst_n %.2f ns after its launch, acknowledged %.2f ns before the clk side left reset, was performed again after it",
+                             value, fall, released - acked));
+      else if (!complete && back !== value)
+        bench_fail($sformatf("write of %h with rst_n %.2f ns after its launch, acknowledged after the clk side left reset, was not performed after it",
+                             value, fall));
+    end
+  endtask
+
+  task automatic test_reset_reads();
+    real phases[4] = '{0.13, 0.38, 0.63, 0.88};
+    string accesses[2] = '{"reads", "writes"};
+    int completed[2];
+    int steps = 72;
+    bit complete;
+
+    directed_mode();
+    for (int write = 0; write < 2; write++) begin
+      note($sformatf("rst_n alone during %s of GATE_FORCE, falling from 2 to %.2f ns after the launch, at four reg_clk phases",
+                     accesses[write], 2.0 + (steps - 1) / 3.0));
+      completed[write] = 0;
+      for (int step = 0; step < steps; step++) begin
+        logic [31:0] value = {23'd0, 1'b1, 8'(step * 37 + 11)};
+        reset_access(write, value, 2.0 + step / 3.0, phases[step % 4], complete);
+        completed[write] += complete;
+      end
+      note($sformatf("%0d of %0d acknowledged before the clk side left reset", completed[write], steps));
+    end
+    reg_write_word(ADDR_GATE_FORCE, 0);
+  endtask
+
+  // errors against the end of a flush
+
+  // Mode 0 takes a flush with nothing in flight, mode 1 one whose drain ends
+  // with the last completion, mode 2 one whose drain times out. A count error
+  // on an idle pipe starts the flush and a second error comes offset cycles
+  // from the first cycle with disp_ready high after it, which the round
+  // without a second error measures (delay, from flush_ack or the last
+  // completion). Sources: 1 a completion on an idle pipe, 2 the same with bad
+  // parity, 3 an op with bad parity that transfers in the first cycle it can,
+  // 4 bad parity on the completion that ends the drain. An error before that
+  // first cycle is only counted, from it on it raises its own flush.
+  task automatic flush_end_round(int mode, int source, int offset, int delay, output int measured);
+    viq_bench_op held;
+    viq_bench_op bad;
+    longint first;
+    longint ack;
+    longint reference;
+    longint at;
+    int mark;
+    int pipe;
+    int count;
+    int waited;
+    bit second;
+    logic [7:0] kinds;
+
+    directed_mode();
+    mark = model.flushes;
+    pipe = 0;
+    if (mode > 0) begin
+      held = directed(0, 0, -1, -1, 225);
+      held.due_at = cycle + 40;
+      held.lose_completion = mode == 2;
+      held.bad_completion = source == 4;
+      enqueue(held);
+      wait_issued(held);
+      pipe = held.pipe;
+    end
+    first = cycle + 2;
+    ack = first + 10;
+    reference = mode == 1 ? held.due_at : ack;
+    at = reference + delay + offset;
+    second = (source == 1 || source == 2 || source == 3) && offset >= 0;
+
+    ack_at = ack;
+    wait_until(first);
+    exec.stray((pipe + 1) % SLICES, tag_field(8'd238));
+    if (source == 3) begin
+      bad = directed(1, 0, -1, -1, -1);
+      bad.bad_field[1] = 1;
+      bad.offer_at = ack + 1;
+      enqueue(bad);
+    end
+    measured = -1;
+    if (source == 1 || source == 2) begin
+      wait_until(at);
+      exec.stray((pipe + 2) % SLICES, tag_field(8'd239) ^ {source == 2, 8'd0});
+    end else begin
+      wait_until(ack + 1);
+      waited = 0;
+      while (disp_ready === '0 && waited < DRAIN_LIMIT + 40) begin
+        @(stepped);
+        waited++;
+      end
+      measured = int'(cycle - 1 - reference);
+      at = cycle - 1;
+    end
+    wait_until(at + FLUSH_MAX + 2);
+    waited = 0;
+    while ((model.flush_state != FLUSH_IDLE || flush_req === 1'b1) && waited < 400) begin
+      @(stepped);
+      waited++;
+    end
+    flush_mark = model.flushes;
+    drain();
+
+    expect_equal(model.flushes - mark, second ? 2 : 1,
+                 $sformatf("flushes with mode %0d, source %0d, offset %0d", mode, source, offset));
+    count = (source == 1 || source == 3 || source == 4) ? 1 : (source == 2 ? 2 : 0);
+    if (mode == 2)
+      count++;
+    kinds = 8'h20;
+    if (source == 2 || source == 4)
+      kinds[KIND_COMPLETION_PARITY] = 1;
+    if (source == 3)
+      kinds[KIND_DISPATCH_PARITY] = 1;
+    check_log(KIND_COUNT, 0, 0, count);
+    check_kinds(kinds, source == 3 ? 8'h88 : 8'h00);
+    reg_write_word(ADDR_ERR_LOG, 0);
+  endtask
+
+  // Every entry of one slice misses one wakeup and the scrub finds them one
+  // by one. The first raises the flush, and flush_ack comes while the rest
+  // are still being found, so that across the offsets one is found in the
+  // cycle of flush_ack and the cycles before the flush reaches the slices.
+  task automatic flush_end_lost(int slice, int offset);
+    viq_bench_op producer;
+    viq_bench_op ops[$];
+    int robs[$];
+    longint done;
+    longint ack;
+    longint taken;
+    int mark;
+
+    directed_mode();
+    set_enables(8'h1 << slice);
+    reg_write_word(ADDR_WD_COUNT, 4);
+    reg_write_word(ADDR_INJECT, slice << 4 | 2);
+    mark = model.flushes;
+    producer = directed(0, LONG_LATENCY, -1, -1, 240 + slice);
+    enqueue(producer);
+    for (int k = 0; k < ENTRIES - 1; k++) begin
+      ops.push_back(directed(k % 3 == 0, 0, k % 2 ? 240 + slice : 199, k % 2 ? 199 : 240 + slice, -1));
+      enqueue(ops[k]);
+      robs.push_back(ops[k].rob);
+    end
+    wait_issued(producer);
+    wait_accepted(ops[ENTRIES - 2]);
+    foreach (ops[k])
+      model.forbid(ops[k].word());
+    done = producer.issued + LONG_LATENCY;
+    if (ops[ENTRIES - 2].accepted >= done - 3)
+      bench_fail("the consumers were not all resident before their wakeup");
+    ack = done + SCRUB_PERIOD / 2 + offset;
+    ack_at = ack;
+    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 4 + 2, done + SCRUB_PERIOD + 4 + 8 + 8, "lost wakeup");
+    model.expect_counted(0, KIND_LOST_WAKEUP);
+    wait_flush_done(600, mark);
+    taken = last_ack_cycle;
+    wait_cycles(FLUSH_MAX + 8);
+    drain();
+
+    expect_equal(taken, ack, "flush_ack cycle");
+    expect_equal(model.flushes - mark, 1, $sformatf("flushes with lost wakeups found around flush_ack at offset %0d", offset));
+    check_log(KIND_LOST_WAKEUP, slice, -1, -1);
+    reg_write_word(ADDR_ERR_LOG, 0);
+    reg_write_word(ADDR_WD_COUNT, 32);
+    set_enables(8'hFF);
+  endtask
+
+  task automatic test_flush_end();
+    string names[3] = '{"nothing in flight", "a drain ended by its last completion", "a drain that times out"};
+    string references[3] = '{"flush_ack", "the last completion", "flush_ack"};
+    string sources[2] = '{"a completion", "a completion with bad parity"};
+    int delay;
+    int measured;
+
+    for (int mode = 0; mode < 3; mode++) begin
+      flush_end_round(mode, 0, 0, 0, delay);
+      note($sformatf("flush with %s: disp_ready rises %0d cycles after %s", names[mode], delay, references[mode]));
+      for (int source = 1; source <= 2; source++) begin
+        note($sformatf("%s on an idle pipe from 5 cycles before that to 2 after", sources[source - 1]));
+        for (int offset = -5; offset <= 2; offset++)
+          flush_end_round(mode, source, offset, delay, measured);
+      end
+      note("an op with bad parity in the first cycle of dispatch after the flush");
+      flush_end_round(mode, 3, 0, delay, measured);
+      if (measured != delay)
+        bench_fail($sformatf("disp_ready rose %0d cycles after the reference, %0d in the round without a second error", measured, delay));
+      if (mode == 1) begin
+        note("bad parity on the completion that ends the drain");
+        flush_end_round(mode, 4, 0, delay, measured);
+      end
+    end
+
+    note("lost wakeups found by the scrub around flush_ack, with nothing in flight");
+    for (int offset = 0; offset < 8; offset++)
+      flush_end_lost(offset, offset);
+  endtask
+
   // run control
 
   function automatic void finish_now();
@@ -2565,6 +3011,12 @@
     cycle = 0;
     serial_next = 1;
     in_clk_reset = 0;
+    powered_up = 0;
+    offer_in_reset = 0;
+    reset_transfers = 0;
+    reg_slip_ns = 0.0;
+    ack_rise_time = 0;
+    rise_time = 0;
     accepted_count = 0;
     issued_count = 0;
     flush_count = 0;
@@ -2604,7 +3056,7 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.176;
-    reg_phase_ns = test_name == "resets" ? 6.21 : 3.37;
+    reg_phase_ns = first_test(test_name) == "resets" ? 6.21 : 3.37;
     void'($urandom(seed));
 
     model = new();
@@ -2632,7 +3084,13 @@
       forever #(period_ns / 2.0) clk = ~clk;
       begin
         #(reg_phase_ns);
-        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
+        forever begin
+          real half;
+          half = REG_PERIOD_NS / 2.0 + reg_slip_ns;
+          reg_slip_ns = 0.0;
+          #(half);
+          reg_clk = ~reg_clk;
+        end
       end
       begin
         #(period_ns * (CYCLE_LIMIT + 1000));
@@ -2643,23 +3101,44 @@
 
     $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
     power_up();
-    case (test_name)
-      "workload": test_workload();
-      "idle": test_idle();
-      "partial": test_partial();
-      "chains": test_chains();
-      "random": test_random();
-      "errors": test_errors();
-      "faults": test_faults();
-      "wakeups": test_wakeups();
-      "flush": test_flush();
-      "registers": test_registers();
-      "resets": test_resets();
-      default: bench_fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_tests(test_name);
     finish_test();
   end
 
+  function automatic string first_test(string names);
+    for (int i = 0; i < names.len(); i++)
+      if (names[i] == ",")
+        return names.substr(0, i - 1);
+    return names;
+  endfunction
+
+  // one test, or several in turn with commas between them
+  task automatic run_tests(string names);
+    int from = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        case (names.substr(from, i - 1))
+          "workload": test_workload();
+          "idle": test_idle();
+          "partial": test_partial();
+          "chains": test_chains();
+          "random": test_random();
+          "errors": test_errors();
+          "faults": test_faults();
+          "watchdog": test_watchdog();
+          "wakeups": test_wakeups();
+          "flush": test_flush();
+          "registers": test_registers();
+          "resets": test_resets();
+          "reset_edge": test_reset_edge();
+          "reset_reads": test_reset_reads();
+          "flush_end": test_flush_end();
+          default: bench_fail($sformatf("unknown test %s", names.substr(from, i - 1)));
+        endcase
+        from = i + 1;
+      end
+  endtask
+
   task automatic finish_test();
     logic [31:0] data;
     drain();
@@ -2675,8 +3154,8 @@
   final begin
     if (model != null)
       model.report();
-    if (model == null || model.failures != 0 || bench_failures != 0) begin
-      $error("%0d model and %0d bench checks failed", model == null ? 0 : model.failures, bench_failures);
+    if (model == null || model.failures != 0 || bench_failures != 0 || bound_failures != 0) begin
+      $error("%0d model, %0d bench and %0d bound checks failed", model == null ? 0 : model.failures, bench_failures, bound_failures);
       $display("BENCH FAIL");
     end else begin
       $display("BENCH PASS");
--- a/tb/viq_tb_pkg.sv
+++ b/tb/viq_tb_pkg.sv
@@ -8,6 +8,16 @@
   // long ops leave a pipe 16 cycles to find a free completion slot before MAX_LATENCY
   localparam int LONG_LATENCY = MAX_LATENCY - 16;
 
+  // failures found by checks bound into the design, which the testbench
+  // module adds to its own
+  int bound_failures = 0;
+
+  function automatic void bound_fail(string message);
+    bound_failures++;
+    if (bound_failures <= REPORT_LIMIT)
+      $display("ERROR bound check at %.3f ns: %s", $realtime, message);
+  endfunction
+
   function automatic bit chance(int percent);
     return $urandom_range(99, 0) < percent;
   endfunction
