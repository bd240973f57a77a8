diff -ruN a/model/viq_model.sv b/model/viq_model.sv
--- a/model/viq_model.sv
+++ b/model/viq_model.sv
@@ -39,6 +39,7 @@
   localparam logic [5:0] ADDR_ERR_COUNT = 6'h04;
   localparam logic [5:0] ADDR_INJECT = 6'h05;
   localparam logic [5:0] ADDR_STATUS = 6'h06;
+  localparam logic [5:0] ADDR_ERR_KINDS = 6'h07;
 
   localparam logic [7:0] WD_COUNT_RESET = 8'h20;
   localparam logic [7:0] DISP_ENABLE_RESET = 8'hFF;
@@ -190,7 +191,7 @@
 
   typedef enum int {FLUSH_IDLE, FLUSH_ARMED, FLUSH_REQ, FLUSH_DRAIN, FLUSH_RESUME} flush_state_t;
 
-  // one possible content of ERR_LOG and ERR_COUNT
+  // one possible content of ERR_LOG, ERR_COUNT and ERR_KINDS
   class viq_log;
     bit valid;
     int kind;
@@ -198,6 +199,8 @@
     int entry;
     int rob;
     int count;
+    bit [7:0] kinds;
+    longint kind_cycle[8];
 
     function void add(viq_error error);
       if (!valid) begin
@@ -209,6 +212,8 @@
       end else if (count < 16'hFFFF) begin
         count++;
       end
+      kinds[error.kind] = 1;
+      kind_cycle[error.kind] = error.cycle;
     endfunction
 
     function bit same_as(logic [31:0] word);
@@ -274,6 +279,11 @@
     viq_log log_options[$];
     viq_error window_errors[$];
 
+    // error kinds record; open bits may be set or not until a read settles them
+    bit [7:0] kinds;
+    bit [7:0] kinds_open;
+    longint kind_set_at[8];
+
     // registers
     logic [7:0] wd_count;
     logic [7:0] disp_enable;
@@ -296,6 +306,7 @@
     logic [31:0] access_wdata;
     logic [31:0] access_rdata;
     longint access_rise_sample;
+    longint access_open_cycle;
     bit access_saw_reset;
     bit access_reset_write;
     bit access_announced;
@@ -392,6 +403,8 @@
       log_changed = now;
       log_options.delete();
       window_errors.delete();
+      clear_kinds();
+      kinds_open = '0;
       wd_count = WD_COUNT_RESET;
       disp_enable = DISP_ENABLE_RESET;
       gate_force = '0;
@@ -471,13 +484,18 @@
           pending[i].wake_may_drop = 1;
     endfunction
 
-    // errors the design counts while a flush is held, at least this many
-    function void expect_counted(int least);
+    // errors the design counts while a flush is held, at least this many;
+    // with no kind given, any bit of ERR_KINDS may follow
+    function void expect_counted(int least, int kind = 0);
       err_count += least;
       if (err_count > 16'hFFFF)
         err_count = 16'hFFFF;
       count_slack += 64;
       log_changed = now;
+      if (kind > 0)
+        set_kind(kind);
+      else
+        kinds_open |= 8'hFE;
     endfunction
 
     function void forbid(logic [OP_BITS-1:0] word);
@@ -488,6 +506,17 @@
 
     // error log
 
+    function void clear_kinds();
+      kinds = '0;
+      for (int k = 0; k < 8; k++)
+        kind_set_at[k] = -1000;
+    endfunction
+
+    function void set_kind(int kind);
+      kinds[kind] = 1;
+      kind_set_at[kind] = now;
+    endfunction
+
     function void raise_error(viq_error error);
       cycle_errors.push_back(error);
     endfunction
@@ -523,6 +552,7 @@
         end else if (err_count < 16'hFFFF) begin
           err_count++;
         end
+        set_kind(sorted[i].kind);
       end
       log_changed = now;
       if (!under_way() && flush_state != FLUSH_REQ) begin
@@ -576,6 +606,12 @@
           if (now - inject_written < INJECT_SETTLE)
             care = 32'hFFFF_FF88;
         end
+        ADDR_ERR_KINDS: begin
+          value[7:0] = kinds;
+          for (int k = 1; k < 8; k++)
+            if (kinds_open[k] || log_options.size() > 0 || (kinds[k] && now - kind_set_at[k] < LOG_SETTLE))
+              care[k] = 0;
+        end
         ADDR_STATUS: begin
           value = status_value[0];
           care = 32'hFFFF_FFFF;
@@ -988,6 +1024,8 @@
           viq_error error = new(KIND_DISPATCH_PARITY, 0, 0, int'(op.rob()));
           raise_error(error);
           count_slack++;
+          kinds_open[KIND_SELECT_PARITY] = 1;
+          kinds_open[KIND_STORED_PARITY] = 1;
         end
         for (int j = 0; j < 2; j++) begin
           logic [7:0] tag = op.src_tag(j);
@@ -1174,6 +1212,7 @@
       access_addr = addr;
       access_wdata = data;
       access_rise_sample = reg_sample_count;
+      access_open_cycle = now;
       access_saw_reset = in_reset;
       access_reset_write = 0;
       must_one = 32'hFFFF_FFFF;
@@ -1240,8 +1279,11 @@
           log_rob = 0;
           log_rob_set.delete();
           err_count = 0;
-          if (flush_state == FLUSH_IDLE)
+          clear_kinds();
+          if (flush_state == FLUSH_IDLE) begin
             count_slack = 0;
+            kinds_open = '0;
+          end
           log_changed = now;
 
           // errors that met the write: it cleared the log before or after the errors
@@ -1275,7 +1317,10 @@
             reg_alternative[addr] = wanted;
           end
         end
-        ADDR_ERR_LOG: log_changed = now;
+        ADDR_ERR_LOG: begin
+          log_changed = now;
+          kinds_open |= kinds;
+        end
         ADDR_INJECT: inject_written = now;
         default: ;
       endcase
@@ -1312,7 +1357,7 @@
         reg_uncertain[access_addr] = 0;
         return;
       end
-      if ((access_addr == ADDR_ERR_LOG || access_addr == ADDR_ERR_COUNT) && log_options.size() > 0) begin
+      if ((access_addr == ADDR_ERR_LOG || access_addr == ADDR_ERR_COUNT || access_addr == ADDR_ERR_KINDS) && log_options.size() > 0) begin
         options_check(data);
         return;
       end
@@ -1334,14 +1379,35 @@
             member = 1;
         check(member, $sformatf("ERR_LOG holds rob %0d, which is none of the ops that could fail", data[19:12]));
       end
+      if (access_addr == ADDR_ERR_KINDS && kinds_open != '0 && flush_state == FLUSH_IDLE &&
+          access_open_cycle >= drain_end + LOG_SETTLE && access_open_cycle >= log_changed + LOG_SETTLE)
+        settle_kinds(data[7:0]);
+    endfunction
+
+    // a read taken after every open cause has passed gives the open bits
+    function void settle_kinds(logic [7:0] data);
+      for (int k = 1; k < 8; k++)
+        if (kinds_open[k]) begin
+          kinds[k] = data[k];
+          kind_set_at[k] = now - LOG_SETTLE;
+        end
+      kinds_open = '0;
     endfunction
 
     // a read narrows the open outcomes of a clear that met errors
     function void options_check(logic [31:0] data);
       viq_log kept[$];
-      foreach (log_options[i])
-        if (access_addr == ADDR_ERR_LOG ? log_options[i].same_as(data) : data == log_options[i].count)
+      logic [31:0] open_bits = {24'd0, kinds_open};
+      foreach (log_options[i]) begin
+        bit match;
+        case (access_addr)
+          ADDR_ERR_LOG: match = log_options[i].same_as(data);
+          ADDR_ERR_COUNT: match = data == log_options[i].count;
+          default: match = (data & ~open_bits) == ({24'd0, log_options[i].kinds} & ~open_bits);
+        endcase
+        if (match)
           kept.push_back(log_options[i]);
+      end
       check(kept.size() > 0, $sformatf("read of address %h gave %h, which no order of the clear and the errors gives", access_addr, data));
       if (kept.size() == 0)
         return;
@@ -1352,6 +1418,12 @@
       log_rob = kept[0].rob;
       log_rob_set.delete();
       err_count = kept[0].count;
+      clear_kinds();
+      for (int k = 1; k < 8; k++)
+        if (kept[0].kinds[k]) begin
+          kinds[k] = 1;
+          kind_set_at[k] = kept[0].kind_cycle[k];
+        end
       log_options = kept;
       if (access_addr == ADDR_ERR_COUNT || kept.size() == 1)
         log_options.delete();
diff -ruN a/tb/viq_tb.sv b/tb/viq_tb.sv
--- a/tb/viq_tb.sv
+++ b/tb/viq_tb.sv
@@ -731,6 +731,50 @@
     read_expect(ADDR_ERR_COUNT, 0);
   endtask
 
+  // bits in open may read either way
+  task automatic check_kinds(logic [7:0] expected, logic [7:0] open = 8'h00);
+    logic [31:0] data;
+    reg_read(ADDR_ERR_KINDS, data);
+    if (host_abandoned)
+      bench_fail("read of ERR_KINDS was abandoned");
+    else if (data[31:8] !== '0 || data[0] !== 1'b0 || (data[7:0] & ~open) !== (expected & ~open))
+      bench_fail($sformatf("ERR_KINDS is %h, expected %h (bits %h either way)", data, expected, open));
+  endtask
+
+  task automatic clear_record();
+    clear_log();
+    check_kinds(0);
+  endtask
+
+  task automatic wait_until(longint target);
+    while (cycle < target)
+      @(stepped);
+  endtask
+
+  // Starts an access from a reg_clk edge that lies at least a quarter period
+  // away from every clk edge, so the request synchronizer takes it on the
+  // next clk edge whatever the drift between the clocks. The anchor is the
+  // cycle that this clk edge closes.
+  task automatic aligned_start(bit write, logic [5:0] addr, logic [31:0] data, output longint anchor);
+    real launch;
+    real edges;
+    while (1) begin
+      @(reg_stepped);
+      launch = $realtime + 1.5 * REG_PERIOD_NS;
+      edges = (launch - time_log[cycle - 1] - period_ns / 2.0) / period_ns;
+      if (edges - $floor(edges) > 0.25 && edges - $floor(edges) < 0.75)
+        break;
+    end
+    reg_start(write, addr, data);
+    anchor = cycle - 1 + longint'($ceil(edges));
+  endtask
+
+  // the bad-parity completion on an idle pipe is a completion parity error
+  // and a count error in one cycle
+  task automatic stray_pair(int pipe);
+    exec.stray(pipe, tag_field(8'd248) ^ 9'h100);
+  endtask
+
   // sustained independent dispatch over all eight slices
 
   task automatic test_workload();
@@ -1147,6 +1191,90 @@
     drain();
   endtask
 
+  // one error of one kind and its flush; slice also names the pipe of a count error
+  task automatic raise_kind(int kind, int slice);
+    viq_bench_op bad;
+    viq_bench_op producer;
+    viq_bench_op consumer;
+    viq_bench_op other;
+    viq_bench_op ops[$];
+    int robs[$];
+    longint done;
+
+    directed_mode();
+    if (kind == KIND_SELECT_PARITY || kind == KIND_GRANT || kind == KIND_LOST_WAKEUP || kind == KIND_STORED_PARITY)
+      set_enables(8'h1 << slice);
+    case (kind)
+      KIND_DISPATCH_PARITY: begin
+        bad = directed(1, 0, -1, -1, -1);
+        bad.bad_field[2] = 1;
+        enqueue(bad);
+      end
+      KIND_COMPLETION_PARITY: begin
+        producer = directed(0, 8, -1, -1, 197);
+        producer.bad_completion = 1;
+        enqueue(producer);
+      end
+      KIND_SELECT_PARITY: begin
+        reg_write_word(ADDR_INJECT, slice << 4 | 1);
+        bad = directed(1, 0, -1, -1, 198);
+        enqueue(bad);
+        wait_accepted(bad);
+        model.forbid(bad.word());
+        robs = '{bad.rob};
+        model.expect_fault(KIND_SELECT_PARITY, slice, robs, bad.accepted + 3 + FLUSH_MIN, bad.accepted + 3 + FLUSH_MAX, "select parity");
+      end
+      KIND_GRANT: begin
+        reg_write_word(ADDR_INJECT, slice << 4 | 3);
+        producer = directed(0, 12, -1, -1, 199);
+        consumer = directed(1, 0, 199, -1, -1);
+        other = directed(1, 0, 199, -1, -1);
+        enqueue(producer);
+        enqueue(consumer);
+        enqueue(other);
+        wait_issued(producer);
+        wait_accepted(other);
+        model.forbid(consumer.word());
+        model.forbid(other.word());
+        done = producer.issued + 12;
+        model.expect_fault(KIND_GRANT, slice, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "double grant");
+      end
+      KIND_COUNT: exec.stray(slice, tag_field(8'd230));
+      KIND_LOST_WAKEUP: begin
+        reg_write_word(ADDR_WD_COUNT, 8);
+        reg_write_word(ADDR_INJECT, slice << 4 | 2);
+        producer = directed(0, 10, -1, -1, 200);
+        consumer = directed(1, 0, 200, -1, -1);
+        enqueue(producer);
+        enqueue(consumer);
+        wait_issued(producer);
+        model.forbid(consumer.word());
+        done = producer.issued + 10;
+        robs = '{consumer.rob};
+        model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 8 + 2, done + SCRUB_PERIOD + 8 + 8 + 8, "lost wakeup");
+      end
+      KIND_STORED_PARITY: begin
+        reg_write_word(ADDR_WD_COUNT, 32);
+        for (int k = 0; k < 5; k++) begin
+          ops.push_back(directed(k == 4, k == 4 ? 0 : 60, k == 0 ? -1 : 220 + 2 * (k - 1), -1, k == 4 ? -1 : 220 + 2 * k));
+          enqueue(ops[k]);
+          if (k > 0)
+            robs.push_back(ops[k].rob);
+        end
+        wait_accepted(ops[4]);
+        retry_latency = 4;
+        model.expect_fault(KIND_STORED_PARITY, slice, robs, cycle, cycle + 2 * SCRUB_PERIOD + 32 + 96, "stored tag parity");
+        reg_write_word(ADDR_INJECT, slice << 4 | 4);
+      end
+      default: bench_fail($sformatf("no error of kind %0d", kind));
+    endcase
+    wait_flush_done(800);
+    drain();
+    retry_latency = 0;
+    reg_write_word(ADDR_WD_COUNT, 32);
+    set_enables(8'hFF);
+  endtask
+
   task automatic test_errors();
     viq_bench_op bad;
     viq_bench_op producer;
@@ -1161,6 +1289,8 @@
     int wd;
     logic [7:0] rob_row;
     int repair_delays[$] = '{7, 8, 9, 10, 12, 16, 24, 32, 38};
+    logic [7:0] kinds;
+    logic [31:0] data;
 
     note("dispatch parity, in a source field and in an unused destination field");
     traffic(6, 100, 50, 30, 70, 60, 2, 8, 0);
@@ -1461,6 +1591,105 @@
     note("dispatch goes on after all of it");
     traffic(6, 100, 50, 30, 70, 60, 2, 8, 0);
     wait_cycles(100);
+
+    note("ERR_KINDS: each kind alone sets its own bit, and the ERR_LOG write clears it");
+    for (int kind = 1; kind < 8; kind++) begin
+      raise_kind(kind, kind);
+      check_log(kind, -1, -1, 0);
+      check_kinds(8'h1 << kind, kind == KIND_DISPATCH_PARITY ? 8'h08 : 8'h00);
+      clear_record();
+    end
+
+    note("ERR_KINDS: all seven kinds gather without a clear, in reverse order");
+    kinds = '0;
+    for (int kind = 7; kind > 0; kind--) begin
+      raise_kind(kind, 7 - kind);
+      kinds[kind] = 1;
+      check_kinds(kinds);
+    end
+    check_log(KIND_STORED_PARITY, 0, -1, 6);
+
+    note("every address while ERR_KINDS holds every kind");
+    for (int addr = 0; addr < 64; addr++)
+      if (addr < ADDR_ERR_KINDS)
+        reg_read(6'(addr), data);
+      else
+        read_expect(6'(addr), addr == ADDR_ERR_KINDS ? 32'hFE : 32'h0);
+    clear_record();
+
+    note("ERR_KINDS: completion parity and count error in one cycle");
+    directed_mode();
+    stray_pair(2);
+    wait_flush_done();
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
+    check_kinds(8'h24);
+    clear_record();
+
+    note("ERR_KINDS: dispatch parity and completion parity in one cycle");
+    producer = directed(0, 15, -1, -1, 233);
+    producer.bad_completion = 1;
+    enqueue(producer);
+    wait_issued(producer);
+    done = producer.issued + 15;
+    bad = directed(1, 0, -1, -1, -1);
+    bad.bad_field[2] = 1;
+    bad.offer_at = done;
+    enqueue(bad);
+    wait_flush_done();
+    expect_equal(bad.accepted, done, "cycle of the bad op against the bad completion");
+    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 1);
+    check_kinds(8'h06, 8'h08);
+    clear_record();
+
+    note("ERR_KINDS: dispatch parity, completion parity and count error in one cycle");
+    directed_mode();
+    bad = directed(1, 0, -1, -1, -1);
+    bad.bad_field[2] = 1;
+    bad.offer_at = cycle + 10;
+    enqueue(bad);
+    wait_until(bad.offer_at);
+    stray_pair(5);
+    wait_flush_done();
+    expect_equal(bad.accepted, bad.offer_at, "cycle of the bad op against the stray completion");
+    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 2);
+    check_kinds(8'h26, 8'h08);
+    clear_record();
+
+    // slice 5 holds two consumers that wake together, slice 2 one that
+    // wakes with them, so the grant and the parity fault fall in one cycle
+    note("ERR_KINDS: select parity in one slice and a double grant in another in one cycle");
+    directed_mode();
+    reg_write_word(ADDR_INJECT, 5 << 4 | 3);
+    reg_write_word(ADDR_INJECT, 2 << 4 | 1);
+    set_enables(8'h20);
+    other = directed(0, 60, -1, -1, 198);
+    producer = directed(0, 60, 198, -1, 199);
+    ops = '{directed(1, 0, 199, -1, -1), directed(1, 0, 199, -1, -1)};
+    enqueue(other);
+    enqueue(producer);
+    enqueue(ops[0]);
+    enqueue(ops[1]);
+    wait_accepted(ops[1]);
+    set_enables(8'h04);
+    bad = directed(1, 0, 199, -1, -1);
+    enqueue(bad);
+    wait_accepted(bad);
+    wait_issued(producer);
+    if (bad.accepted + SELECT_AFTER_TRANSFER >= producer.issued + 60)
+      bench_fail("the consumer in slice 2 was accepted after its wakeup");
+    model.forbid(ops[0].word());
+    model.forbid(ops[1].word());
+    model.forbid(bad.word());
+    done = producer.issued + 60;
+    robs = '{bad.rob};
+    model.expect_fault(KIND_SELECT_PARITY, 2, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "select parity beside a double grant");
+    model.expect_counted(1, KIND_GRANT);
+    wait_flush_done();
+    check_log(KIND_SELECT_PARITY, 2, bad.rob, 1);
+    check_kinds(8'h18);
+    clear_record();
+    drain();
+    set_enables(8'hFF);
   endtask
 
   // every planted fault in every slice
@@ -1718,6 +1947,7 @@
     viq_bench_op consumer;
     viq_bench_op bad;
     int tag;
+    int timeouts;
 
     traffic(6, 100, 60, 40, 70, 60, 2, 10, 0);
     for (int offset = 0; offset < 10; offset++) begin
@@ -1748,10 +1978,119 @@
       reg_write_word(ADDR_ERR_LOG, 0);
     end
     wait_cycles(40);
+
+    // A count error starts the flush. A bad-parity completion of an op in
+    // flight comes from three cycles before flush_ack to four after it,
+    // while a long op keeps the drain open.
+    note("ERR_KINDS: a completion parity error counted around flush_ack");
+    directed_mode();
+    for (int delta = -3; delta <= 4; delta++) begin
+      viq_bench_op holder;
+      longint due;
+      int pipe;
+      due = cycle + 40;
+      holder = directed(0, 60, -1, -1, 226);
+      bad = directed(0, 0, -1, -1, 227);
+      bad.due_at = due;
+      bad.bad_completion = 1;
+      enqueue(holder);
+      enqueue(bad);
+      wait_issued(bad);
+      wait_issued(holder);
+      pipe = 0;
+      while (pipe == holder.pipe || pipe == bad.pipe)
+        pipe++;
+      wait_until(due - 12);
+      ack_at = due - delta;
+      exec.stray(pipe, tag_field(8'd228));
+      wait_flush_done();
+      expect_equal(last_ack_cycle, due - delta, "flush_ack cycle");
+      check_log(KIND_COUNT, 0, 0, 1);
+      check_kinds(8'h24);
+      clear_record();
+    end
+
+    note("ERR_KINDS: the count error of a drain that times out");
+    directed_mode();
+    producer = directed(0, 20, -1, -1, 229);
+    producer.lose_completion = 1;
+    bad = directed(0, 10, -1, -1, 230);
+    bad.bad_completion = 1;
+    enqueue(producer);
+    enqueue(bad);
+    timeouts = model.timeouts;
+    wait_flush_done(300);
+    drain();
+    if (model.timeouts != timeouts + 1)
+      bench_fail("the drain did not time out");
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
+    check_kinds(8'h24);
+    clear_record();
   endtask
 
   // register map and port
 
+  // Each round holds a count error in the log, starts an aligned ERR_LOG
+  // write and sends a bad-parity completion to an idle pipe one cycle later
+  // than the round before. Up to the boundary the write clears both errors,
+  // from it on they stand in the cleared log, so the two rounds beside the
+  // boundary take them one cycle before the write and in its cycle.
+  task automatic clear_sweep(int first, int last, output int boundary);
+    logic [31:0] log_word;
+    logic [31:0] count;
+    logic [31:0] kinds;
+    logic [31:0] ignored;
+    longint anchor;
+    boundary = last + 1;
+    for (int offset = first; offset <= last; offset++) begin
+      bit kept;
+      reg_write_word(ADDR_ERR_LOG, 0);
+      exec.stray(4, tag_field(8'd247));
+      wait_flush_done();
+      aligned_start(1, ADDR_ERR_LOG, $urandom, anchor);
+      wait_until(anchor + offset);
+      stray_pair(offset & 3);
+      reg_finish(ignored);
+      wait_flush_done();
+      reg_read(ADDR_ERR_LOG, log_word);
+      reg_read(ADDR_ERR_COUNT, count);
+      reg_read(ADDR_ERR_KINDS, kinds);
+      kept = log_word != 0;
+      if (!(log_word == 0 && count == 0 && kinds == 0) && !(log_word == 32'h5 && count == 1 && kinds == 32'h24))
+        bench_fail($sformatf("ERR_LOG %h, ERR_COUNT %0d and ERR_KINDS %h disagree after a write at offset %0d", log_word, count, kinds, offset));
+      if (kept && boundary > last)
+        boundary = offset;
+      else if (!kept && boundary <= last)
+        bench_fail($sformatf("the write at offset %0d cleared errors that came later than ones kept before", offset));
+    end
+    if (boundary == first || boundary > last)
+      bench_fail($sformatf("the errors did not cross the ERR_LOG write from offset %0d to %0d", first, last));
+  endtask
+
+  // The same rounds with a read: up to the boundary it returns the errors,
+  // from it on they come in the cycle of the read or later.
+  task automatic read_sweep(logic [5:0] addr, logic [31:0] seen, int first, int last, output int boundary);
+    logic [31:0] data;
+    longint anchor;
+    boundary = last + 1;
+    for (int offset = first; offset <= last; offset++) begin
+      reg_write_word(ADDR_ERR_LOG, 0);
+      aligned_start(0, addr, 0, anchor);
+      wait_until(anchor + offset);
+      stray_pair(offset & 3);
+      reg_finish(data);
+      wait_flush_done();
+      if (data != 0 && data != seen)
+        bench_fail($sformatf("read of %h at offset %0d gave %h, expected 0 or %h", addr, offset, data, seen));
+      if (data == 0 && boundary > last)
+        boundary = offset;
+      else if (data != 0 && boundary <= last)
+        bench_fail($sformatf("read of %h at offset %0d saw errors that came later than ones it missed before", addr, offset));
+    end
+    if (boundary == first || boundary > last)
+      bench_fail($sformatf("the errors did not cross the read of %h from offset %0d to %0d", addr, first, last));
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] count;
@@ -1761,6 +2100,9 @@
     viq_bench_op producer;
     viq_bench_op consumer;
     viq_bench_op probe;
+    logic [31:0] written[$] = '{32'h0, 32'hFFFF_FFFF, 32'hDB, 32'hFFFF_FF01, $urandom};
+    int kinds_missed;
+    int log_missed;
 
     note("reset values");
     read_expect(ADDR_WD_COUNT, 32'h20);
@@ -1950,6 +2292,42 @@
     end
     set_enables(8'hFF);
     wait_cycles(20);
+
+    note("ERR_KINDS: writes to 0x07 are acknowledged and ignored");
+    directed_mode();
+    check_kinds(0);
+    reg_write_word(ADDR_ERR_KINDS, 32'hFFFF_FFFF);
+    check_kinds(0);
+    stray_pair(3);
+    wait_flush_done();
+    check_kinds(8'h24);
+    foreach (written[i]) begin
+      reg_write_word(ADDR_ERR_KINDS, written[i]);
+      check_kinds(8'h24);
+    end
+    reg_write_word(ADDR_ERR_COUNT, 0);
+    check_kinds(8'h24);
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
+
+    note("ERR_KINDS answers at 0x07 alone");
+    for (int addr = 0; addr < 64; addr++)
+      if (addr < ADDR_ERR_KINDS)
+        reg_read(6'(addr), data);
+      else
+        read_expect(6'(addr), addr == ADDR_ERR_KINDS ? 32'h24 : 32'h0);
+    clear_record();
+
+    note("ERR_KINDS: an ERR_LOG write and a read against errors of one cycle, one cycle apart");
+    clear_sweep(-5, 5, cleared);
+    read_sweep(ADDR_ERR_KINDS, 32'h24, -5, 5, kinds_missed);
+    read_sweep(ADDR_ERR_LOG, 32'h5, -5, 5, log_missed);
+    $display("ERR_LOG write keeps the errors from offset %0d; reads miss them from offset %0d (ERR_KINDS) and %0d (ERR_LOG)",
+             cleared, kinds_missed, log_missed);
+    if (kinds_missed != log_missed)
+      bench_fail("a read of ERR_KINDS and one of ERR_LOG place an error of their own cycle on different sides");
+    if (kinds_missed != cleared)
+      bench_fail("a read of ERR_KINDS places an error of its own cycle on another side than an ERR_LOG write does");
+    clear_record();
   endtask
 
   // resets of each domain, alone and together
@@ -2064,6 +2442,68 @@
     read_expect(ADDR_GATE_FORCE, 0);
     reset_cmpl_percent = 0;
     wait_cycles(40);
+
+    note("ERR_KINDS: reg_rst_n alone keeps it, and an error taken meanwhile sets its bit");
+    directed_mode();
+    flush_mark = model.flushes;
+    stray_pair(3);
+    wait_flush_done();
+    check_kinds(8'h24);
+    bad = directed(1, 0, -1, -1, -1);
+    bad.bad_field[2] = 1;
+    to_reg_phase(0.15);
+    fork
+      pulse_reg_rst();
+      begin
+        wait_cycles(4);
+        enqueue(bad);
+      end
+    join
+    check_kinds(8'h26, 8'h08);
+    wait_flush_done();
+
+    note("ERR_KINDS: reg_rst_n alone during a read of it");
+    reg_start(0, ADDR_ERR_KINDS, 0);
+    wait_reg_cycles(2);
+    to_reg_phase(0.15);
+    pulse_reg_rst();
+    check_kinds(8'h26, 8'h08);
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 2);
+
+    note("ERR_KINDS: rst_n alone clears it; the first access after reads zero");
+    to_clk_phase(0.3);
+    pulse_rst();
+    reg_start(0, ADDR_ERR_KINDS, 0);
+    reg_finish(data);
+    expect_equal(data, 0, "ERR_KINDS read first after rst_n");
+    read_expect(ADDR_ERR_LOG, 0);
+    read_expect(ADDR_ERR_COUNT, 0);
+
+    note("ERR_KINDS: rst_n while a flush holds a logged and a counted error");
+    flush_mark = model.flushes;
+    ack_at = cycle + 1000;
+    stray_pair(6);
+    wait_cycles(12);
+    if (flush_req !== 1'b1)
+      bench_fail("no flush before the reset");
+    exec.stray(1, tag_field(8'd232));
+    check_kinds(8'h24);
+    to_clk_phase(0.35);
+    pulse_rst();
+    ack_at = -1;
+    flush_mark = model.flushes;
+    wait_cycles(20);
+    check_kinds(0);
+    read_expect(ADDR_ERR_LOG, 0);
+
+    note("ERR_KINDS: both resets together clear it");
+    stray_pair(2);
+    wait_flush_done();
+    check_kinds(8'h24);
+    to_both_phases();
+    pulse_both();
+    check_kinds(0);
+    wait_cycles(20);
   endtask
 
   // run control
