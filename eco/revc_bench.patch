diff -ruN a/model/viq_model.sv b/model/viq_model.sv
--- a/model/viq_model.sv
+++ b/model/viq_model.sv
@@ -180,6 +180,10 @@
     longint latest;
     bit optional;
     string what;
+    bit zero_fields;
+    bit could_defer;
+    bit could_flush;
+    bit saw_flush;
   endclass
 
   class viq_obligation;
@@ -284,6 +288,18 @@
     bit [7:0] kinds_open;
     longint kind_set_at[8];
 
+    // report_only and the deferred lost wakeup; the flag may be known set,
+    // known clear or either
+    bit report_only;
+    bit report_write_open;
+    bit report_write_value;
+    bit deferred;
+    bit deferred_maybe;
+    viq_fault deferred_fault;
+    longint log_write_open_at;
+    longint log_write_done_at;
+    longint deferred_end;
+
     // registers
     logic [7:0] wd_count;
     logic [7:0] disp_enable;
@@ -328,6 +344,8 @@
       failures = 0;
       reported = 0;
       enable_write_open = 0;
+      report_write_open = 0;
+      report_write_value = 0;
       next_serial = 0;
       accepted_total = 0;
       issued_total = 0;
@@ -406,6 +424,13 @@
       clear_kinds();
       kinds_open = '0;
       wd_count = WD_COUNT_RESET;
+      report_only = 0;
+      deferred = 0;
+      deferred_maybe = 0;
+      deferred_fault = null;
+      log_write_open_at = -1000;
+      log_write_done_at = -1000;
+      deferred_end = -1000;
       disp_enable = DISP_ENABLE_RESET;
       gate_force = '0;
       inject_written = -1000;
@@ -438,6 +463,17 @@
       return mask;
     endfunction
 
+    // values report_only may have in this cycle
+    function bit report_may_be(bit value);
+      if (report_only == value)
+        return 1;
+      if (report_write_open && report_write_value == value)
+        return 1;
+      if (reg_uncertain[ADDR_WD_COUNT] && reg_alternative[ADDR_WD_COUNT][8] == value)
+        return 1;
+      return 0;
+    endfunction
+
     function bit under_way();
       return flush_state == FLUSH_ARMED || flush_state == FLUSH_REQ || flush_state == FLUSH_DRAIN;
     endfunction
@@ -468,6 +504,10 @@
       fault.latest = latest;
       fault.what = what;
       fault.optional = 0;
+      fault.zero_fields = 0;
+      fault.could_defer = 0;
+      fault.could_flush = 0;
+      fault.saw_flush = 0;
       faults.push_back(fault);
     endfunction
 
@@ -504,6 +544,80 @@
           pending[i].forbidden = 1;
     endfunction
 
+    // deferred lost wakeups
+
+    function bit lost_wakeup_open();
+      foreach (faults[i])
+        if (faults[i].kind == KIND_LOST_WAKEUP && now >= faults[i].earliest && (faults[i].zero_fields || faults[i].could_defer))
+          return 1;
+      return 0;
+    endfunction
+
+    // A write that clears report_only while the flag is set makes the error
+    // unit take a kind-6 error with zero fields; the flush it raises is
+    // expected like a planted fault, until the write has completed.
+    function void expect_deferred_error(bit optional);
+      viq_fault fault = new();
+      fault.kind = KIND_LOST_WAKEUP;
+      fault.slice = 0;
+      fault.earliest = now;
+      fault.latest = NEVER;
+      fault.what = "the lost wakeup deferred under report_only";
+      fault.optional = optional;
+      fault.zero_fields = 1;
+      fault.could_defer = 0;
+      fault.could_flush = 1;
+      fault.saw_flush = 0;
+      faults.push_back(fault);
+      deferred_fault = fault;
+    endfunction
+
+    function void drop_fault(viq_fault fault);
+      foreach (faults[i])
+        if (faults[i] == fault) begin
+          faults.delete(i);
+          break;
+        end
+      if (deferred_fault == fault)
+        deferred_fault = null;
+    endfunction
+
+    // the deferred error may have been taken while a flush was under way: counted only
+    function void deferred_maybe_counted();
+      count_slack++;
+      kinds_open[KIND_LOST_WAKEUP] = 1;
+      log_changed = now;
+    endfunction
+
+    function void report_windows();
+      foreach (faults[i])
+        if (faults[i].kind == KIND_LOST_WAKEUP && now >= faults[i].earliest && now <= faults[i].latest) begin
+          if (faults[i].zero_fields) begin
+            if (under_way())
+              faults[i].saw_flush = 1;
+          end else begin
+            if (report_may_be(1))
+              faults[i].could_defer = 1;
+            if (report_may_be(0))
+              faults[i].could_flush = 1;
+          end
+        end
+    endfunction
+
+    // a planted lost wakeup that raised no flush was deferred
+    function void deferred_taken(viq_fault fault);
+      deferred_end = now;
+      if (log_write_done_at >= fault.earliest || (access_open && access_write && access_addr == ADDR_ERR_LOG) ||
+          kinds_open[KIND_LOST_WAKEUP])
+        kinds_open[KIND_LOST_WAKEUP] = 1;
+      else
+        set_kind(KIND_LOST_WAKEUP);
+      if (fault.optional)
+        deferred_maybe = 1;
+      else
+        deferred = 1;
+    endfunction
+
     // error log
 
     function void clear_kinds();
@@ -590,7 +704,7 @@
       value = '0;
       care = 32'hFFFF_FFFF;
       case (addr)
-        ADDR_WD_COUNT: value[7:0] = wd_count;
+        ADDR_WD_COUNT: value[8:0] = {report_only, wd_count};
         ADDR_DISP_ENABLE: value[7:0] = disp_enable;
         ADDR_GATE_FORCE: value[8:0] = gate_force;
         ADDR_ERR_LOG: begin
@@ -611,6 +725,8 @@
           for (int k = 1; k < 8; k++)
             if (kinds_open[k] || log_options.size() > 0 || (kinds[k] && now - kind_set_at[k] < LOG_SETTLE))
               care[k] = 0;
+          if (lost_wakeup_open())
+            care[KIND_LOST_WAKEUP] = 0;
         end
         ADDR_STATUS: begin
           value = status_value[0];
@@ -756,6 +872,7 @@
         foreach (good_now[t])
           good_now[t] = 0;
 
+        report_windows();
         completions(view, good_now, good_tags);
         flush_control(view);
         issues(view);
@@ -829,7 +946,8 @@
             end else begin
               int found = -1;
               foreach (faults[i])
-                if (found < 0 && now >= faults[i].earliest && now <= faults[i].latest)
+                if (found < 0 && now >= faults[i].earliest && now <= faults[i].latest &&
+                    !(faults[i].kind == KIND_LOST_WAKEUP && !faults[i].zero_fields && !faults[i].could_flush))
                   found = i;
               if (found < 0) begin
                 fail("flush_req rose with no error to report");
@@ -842,8 +960,15 @@
                   error.rob = faults[found].rob_set[0];
                 else if (faults[found].kind != KIND_GRANT)
                   error.rob = -1;
+                if (faults[found].zero_fields) begin
+                  error = new(KIND_LOST_WAKEUP, 0, 0, 0);
+                  deferred = 0;
+                  deferred_maybe = 0;
+                end
                 raise_error(error);
                 record_errors();
+                if (deferred_fault == faults[found])
+                  deferred_fault = null;
                 faults.delete(found);
               end
             end
@@ -878,6 +1003,20 @@
     function void take_flush();
       ack_cycle = now;
       flush_state = FLUSH_DRAIN;
+
+      // the flush clears the deferred flag and frees expired entries
+      deferred = 0;
+      deferred_maybe = 0;
+      for (int i = faults.size() - 1; i >= 0; i--)
+        if (faults[i].kind == KIND_LOST_WAKEUP && now >= faults[i].earliest) begin
+          if (faults[i].zero_fields) begin
+            deferred_maybe_counted();
+            drop_fault(faults[i]);
+          end else if (faults[i].could_defer) begin
+            kinds_open[KIND_LOST_WAKEUP] = 1;
+            drop_fault(faults[i]);
+          end
+        end
       foreach (pending[i])
         discarded.push_back(pending[i]);
       if (pending.size() != 0)
@@ -1050,9 +1189,17 @@
     function void fault_deadlines();
       for (int i = faults.size() - 1; i >= 0; i--)
         if (now > faults[i].latest) begin
-          if (!faults[i].optional)
-            fail($sformatf("no flush for %s by cycle %0d", faults[i].what, faults[i].latest));
-          faults.delete(i);
+          viq_fault fault = faults[i];
+          if (fault.kind == KIND_LOST_WAKEUP && fault.zero_fields && fault.saw_flush) begin
+            deferred_maybe_counted();
+            deferred = 0;
+            deferred_maybe = 0;
+          end else if (fault.kind == KIND_LOST_WAKEUP && !fault.zero_fields && fault.could_defer) begin
+            deferred_taken(fault);
+          end else if (!fault.optional) begin
+            fail($sformatf("no flush for %s by cycle %0d", fault.what, fault.latest));
+          end
+          drop_fault(fault);
         end
     endfunction
 
@@ -1222,6 +1369,14 @@
         enable_write_open = 1;
         enable_write_value = data[7:0];
       end
+      if (write && addr == ADDR_WD_COUNT) begin
+        if (!data[8] && (deferred || deferred_maybe) && report_may_be(1) && deferred_fault == null)
+          expect_deferred_error(!deferred);
+        report_write_open = 1;
+        report_write_value = data[8];
+      end
+      if (write && addr == ADDR_ERR_LOG)
+        log_write_open_at = now;
       accesses++;
     endfunction
 
@@ -1233,6 +1388,14 @@
         else
           write_effect(access_addr, access_wdata);
         enable_write_open = 0;
+        if (access_addr == ADDR_WD_COUNT) begin
+          report_write_open = 0;
+          if (deferred_fault != null) begin
+            if (access_reset_write)
+              deferred_fault.optional = 1;
+            deferred_fault.latest = now + FLUSH_MAX + 2;
+          end
+        end
       end else begin
         read_check();
       end
@@ -1241,7 +1404,10 @@
     function logic [31:0] written_value(logic [5:0] addr, logic [31:0] data);
       logic [31:0] value = '0;
       case (addr)
-        ADDR_WD_COUNT: value[7:0] = data[7:0] < WD_COUNT_MIN ? 8'(WD_COUNT_MIN) : data[7:0];
+        ADDR_WD_COUNT: begin
+          value[7:0] = data[7:0] < WD_COUNT_MIN ? 8'(WD_COUNT_MIN) : data[7:0];
+          value[8] = data[8];
+        end
         ADDR_DISP_ENABLE: value[7:0] = data[7:0];
         ADDR_GATE_FORCE: value[8:0] = data[8:0];
         default: ;
@@ -1251,7 +1417,10 @@
 
     function void set_register(logic [5:0] addr, logic [31:0] value);
       case (addr)
-        ADDR_WD_COUNT: wd_count = value[7:0];
+        ADDR_WD_COUNT: begin
+          wd_count = value[7:0];
+          report_only = value[8];
+        end
         ADDR_DISP_ENABLE: disp_enable = value[7:0];
         ADDR_GATE_FORCE: gate_force = value[8:0];
         default: ;
@@ -1300,6 +1469,11 @@
               log_options.push_back(option);
             end
           window_errors.delete();
+
+          // a deferred lost wakeup taken during the access may fall on either side of the clear
+          log_write_done_at = now;
+          if (lost_wakeup_open() || deferred_end >= log_write_open_at)
+            kinds_open[KIND_LOST_WAKEUP] = 1;
         end
         ADDR_INJECT: inject_written = now;
         default: ;
@@ -1331,6 +1505,8 @@
       if (write) begin
         write_uncertain(addr, data);
         enable_write_open = 0;
+        if (addr == ADDR_WD_COUNT)
+          report_abandoned();
       end
       access_open = 0;
       access_announced = 0;
@@ -1339,6 +1515,17 @@
     function void write_abandoned();
       write_uncertain(access_addr, access_wdata);
       enable_write_open = 0;
+      if (access_addr == ADDR_WD_COUNT)
+        report_abandoned();
+    endfunction
+
+    // the clk side may still perform an abandoned write a few cycles later
+    function void report_abandoned();
+      report_write_open = 0;
+      if (deferred_fault != null) begin
+        deferred_fault.optional = 1;
+        deferred_fault.latest = now + 40;
+      end
     endfunction
 
     function void read_check();
diff -ruN a/tb/viq_tb.sv b/tb/viq_tb.sv
--- a/tb/viq_tb.sv
+++ b/tb/viq_tb.sv
@@ -2132,7 +2132,7 @@
     reg_write_word(ADDR_WD_COUNT, 5);
     read_expect(ADDR_WD_COUNT, 5);
     reg_write_word(ADDR_WD_COUNT, 32'hFFFF_FF80);
-    read_expect(ADDR_WD_COUNT, 32'h80);
+    read_expect(ADDR_WD_COUNT, 32'h180);
     reg_write_word(ADDR_WD_COUNT, 32'h20);
     reg_write_word(ADDR_DISP_ENABLE, 32'hFFFF_FF5A);
     read_expect(ADDR_DISP_ENABLE, 32'h5A);
@@ -2551,6 +2551,635 @@
     wait_cycles(20);
   endtask
 
+  // report_only and the deferred lost wakeup
+
+  function automatic logic [31:0] wd_word(bit report, int limit);
+    return {23'd0, report, 8'(limit)};
+  endfunction
+
+  task automatic set_report(bit report, int limit);
+    reg_write_word(ADDR_WD_COUNT, wd_word(report, limit));
+  endtask
+
+  // a clear of report_only, optionally after setting it, that must raise no flush
+  task automatic clear_quiet(bit set_first, int limit, string what);
+    int mark = model.flushes;
+    if (set_first)
+      set_report(1, limit);
+    set_report(0, limit);
+    wait_cycles(40);
+    if (model.flushes != mark || flush_req === 1'b1)
+      bench_fail($sformatf("a flush started %s", what));
+  endtask
+
+  // stop rename and wait until only the held ops are left
+  task automatic settle(int held, int limit = 600);
+    int waited = 0;
+    auto_generate = 0;
+    while ((queue.size() > 0 || model.pending_count() > held || model.inflight_total() > 0 || exec.busy() > 0 ||
+            model.flush_state != FLUSH_IDLE || flush_req === 1'b1) && waited < limit) begin
+      @(stepped);
+      waited++;
+    end
+    if (waited >= limit)
+      bench_fail($sformatf("not settled after %0d cycles: %0d queued, %0d waiting", limit, queue.size(), model.pending_count()));
+  endtask
+
+  // The consumer in the slice misses the wakeup of its source. With
+  // report_only set the lost-wakeup error is deferred, so it stays in its
+  // expired entry; latest is the last cycle in which the error can be taken.
+  task automatic lost_under_report(int slice, int tag, bit again, output viq_bench_op consumer, output longint latest);
+    viq_bench_op producer;
+    int robs[$];
+    longint done;
+    directed_mode();
+    set_enables(8'h1 << slice);
+    reg_write_word(ADDR_INJECT, slice << 4 | 2);
+    producer = directed(0, 10, -1, -1, tag);
+    consumer = directed(1, 0, tag, -1, -1);
+    enqueue(producer);
+    enqueue(consumer);
+    wait_issued(producer);
+    if (again)
+      model.wake_may_drop(consumer.word());
+    else
+      model.forbid(consumer.word());
+    done = producer.issued + 10;
+    robs = '{consumer.rob};
+    latest = done + SCRUB_PERIOD + 8 + 8 + 8;
+    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 8 + 2, latest, "lost wakeup under report_only");
+  endtask
+
+  // The clear of report_only takes the deferred error with zero fields.
+  task automatic clear_deferred(int kind, int count, logic [7:0] kinds);
+    int mark = model.flushes;
+    set_report(0, 8);
+    wait_flush_done(200, mark);
+    if (kind == KIND_LOST_WAKEUP)
+      read_expect(ADDR_ERR_LOG, 32'hD);
+    else
+      check_log(kind, 0, -1, count);
+    read_expect(ADDR_ERR_COUNT, count);
+    check_kinds(kinds);
+  endtask
+
+  task automatic test_report_only();
+    viq_bench_op consumer;
+    viq_bench_op second;
+    longint latest;
+    longint accepted_from;
+    longint issued_from;
+    logic [31:0] data;
+    int mark;
+
+    note("report_only: reset value, read and write with the limit and its clamp");
+    drain();
+    to_clk_phase(0.25);
+    pulse_rst();
+    read_expect(ADDR_WD_COUNT, 32'h20);
+    reg_write_word(ADDR_WD_COUNT, 32'h100);
+    read_expect(ADDR_WD_COUNT, 32'h104);
+    reg_write_word(ADDR_WD_COUNT, 32'h103);
+    read_expect(ADDR_WD_COUNT, 32'h104);
+    reg_write_word(ADDR_WD_COUNT, 32'h105);
+    read_expect(ADDR_WD_COUNT, 32'h105);
+    reg_write_word(ADDR_WD_COUNT, 32'hFFFF_FFFF);
+    read_expect(ADDR_WD_COUNT, 32'h1FF);
+    reg_write_word(ADDR_WD_COUNT, 32'hFFFF_FE80);
+    read_expect(ADDR_WD_COUNT, 32'h80);
+    reg_write_word(ADDR_WD_COUNT, 32'h2A5);
+    read_expect(ADDR_WD_COUNT, 32'hA5);
+    reg_write_word(ADDR_WD_COUNT, 32'h301);
+    read_expect(ADDR_WD_COUNT, 32'h104);
+    reg_write_word(ADDR_WD_COUNT, 32'h0);
+    read_expect(ADDR_WD_COUNT, 32'h4);
+    read_expect(ADDR_ERR_KINDS, 0);
+    read_expect(ADDR_STATUS, 0);
+
+    note("report_only: rst_n alone in mid-traffic clears it; the first access after reads the reset value");
+    reg_write_word(ADDR_WD_COUNT, 32'h133);
+    traffic(6, 100, 60, 40, 70, 60, 2, 20, 10);
+    wait_cycles(60);
+    to_clk_phase(0.3);
+    pulse_rst();
+    traffic(6, 100, 60, 40, 70, 60, 2, 20, 10);
+    reg_start(0, ADDR_WD_COUNT, 0);
+    reg_finish(data);
+    expect_equal(data, 32'h20, "WD_COUNT read first after rst_n");
+
+    note("report_only: reg_rst_n alone in mid-traffic keeps it; the first access after reads it");
+    reg_write_word(ADDR_WD_COUNT, 32'h133);
+    wait_cycles(40);
+    to_reg_phase(0.15);
+    pulse_reg_rst();
+    reg_start(0, ADDR_WD_COUNT, 0);
+    reg_finish(data);
+    expect_equal(data, 32'h133, "WD_COUNT read first after reg_rst_n");
+    to_both_phases();
+    pulse_both();
+    read_expect(ADDR_WD_COUNT, 32'h20);
+    wait_cycles(40);
+    drain();
+
+    // slices 1 and 6 hold the dropped wakeups; the others take traffic
+    note("report_only: a dropped wakeup is deferred, with no log, count or flush, while dispatch and issue go on");
+    clear_record();
+    set_report(1, 8);
+    mark = model.flushes;
+    lost_under_report(1, 200, 0, consumer, latest);
+    wait_accepted(consumer);
+    set_enables(8'hFD);
+    accepted_from = accepted_count;
+    issued_from = issued_count;
+    traffic(6, 100, 50, 20, 70, 60, 2, 8, 0);
+    wait_until(latest + LOG_SETTLE + 2);
+    if (accepted_count - accepted_from < 6 * (latest - consumer.accepted) / 2)
+      bench_fail($sformatf("%0d ops accepted in %0d cycles beside a deferred lost wakeup", accepted_count - accepted_from, latest - consumer.accepted));
+    if (issued_count - issued_from < 6 * (latest - consumer.accepted) / 2)
+      bench_fail($sformatf("%0d ops issued in %0d cycles beside a deferred lost wakeup", issued_count - issued_from, latest - consumer.accepted));
+    expect_equal(model.flushes, mark, "flushes beside a deferred lost wakeup");
+    check_kinds(8'h40);
+    read_expect(ADDR_ERR_LOG, 0);
+    read_expect(ADDR_ERR_COUNT, 0);
+    read_expect(ADDR_STATUS, 32'h200, 32'h201);
+    read_expect(ADDR_WD_COUNT, 32'h108);
+    settle(1);
+    if (consumer.issued >= 0)
+      bench_fail("the op of the deferred lost wakeup issued");
+    set_enables(8'hFF);
+
+    note("report_only: its clear takes the deferred error, logged with zero fields, and the flush frees the entry");
+    clear_deferred(KIND_LOST_WAKEUP, 0, 8'h40);
+    drain();
+    note("report_only: the flag is clear after that flush");
+    clear_quiet(1, 8, "after report_only was set and cleared with no deferred error");
+    clear_record();
+
+    note("report_only: a deferred lost wakeup alone leaves the log empty; a later clear is counted behind a logged error");
+    set_report(1, 8);
+    lost_under_report(6, 201, 0, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    read_expect(ADDR_ERR_LOG, 0);
+    read_expect(ADDR_ERR_COUNT, 0);
+    check_kinds(8'h40);
+    ack_at = cycle + 1000;
+    exec.stray(3, tag_field(8'd230));
+    wait_cycles(FLUSH_MAX + 2);
+    if (flush_req !== 1'b1)
+      bench_fail("no flush for a count error beside a deferred lost wakeup");
+    wait_cycles(40);
+    note("report_only: the clear meets a flush already under way, so the deferred error is counted only");
+    set_report(0, 8);
+    wait_cycles(20);
+    ack_at = cycle + 1;
+    wait_flush_done();
+    check_log(KIND_COUNT, 0, 0, 1);
+    read_expect(ADDR_ERR_COUNT, 1);
+    check_kinds(8'h60);
+    clear_quiet(1, 8, "after the deferred error was counted during a flush");
+    drain();
+    set_enables(8'hFF);
+    clear_record();
+
+    note("report_only: the deferred error is taken behind a logged error with its own flush");
+    exec.stray(4, tag_field(8'd231));
+    wait_flush_done();
+    set_report(1, 8);
+    lost_under_report(6, 202, 0, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    check_log(KIND_COUNT, 0, 0, 0);
+    check_kinds(8'h60);
+    clear_deferred(KIND_COUNT, 1, 8'h60);
+    drain();
+    set_enables(8'hFF);
+    clear_record();
+
+    note("report_only: the op woken by a later completion of its tag issues, and the flag stays until the clear");
+    set_report(1, 8);
+    lost_under_report(6, 203, 1, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    second = directed(0, 6, -1, -1, 203);
+    enqueue(second);
+    wait_issued(consumer);
+    if (consumer.issued < second.issued + 6 + 3)
+      bench_fail($sformatf("rob %0d issued in cycle %0d before the second completion of its tag", consumer.rob, consumer.issued));
+    drain();
+    check_kinds(8'h40);
+    read_expect(ADDR_ERR_LOG, 0);
+    clear_deferred(KIND_LOST_WAKEUP, 0, 8'h40);
+    drain();
+    set_enables(8'hFF);
+    clear_record();
+
+    note("report_only: another error's flush clears the flag, so the clear raises nothing");
+    set_report(1, 8);
+    lost_under_report(1, 204, 0, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    stray_pair(5);
+    wait_flush_done();
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
+    check_kinds(8'h64);
+    drain();
+    clear_quiet(0, 8, "at the clear of report_only after another error's flush");
+    read_expect(ADDR_ERR_COUNT, 1);
+    set_enables(8'hFF);
+    clear_record();
+
+    note("report_only: reg_rst_n alone keeps the field and the flag");
+    set_report(1, 8);
+    lost_under_report(1, 205, 0, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    to_reg_phase(0.15);
+    pulse_reg_rst();
+    reg_start(0, ADDR_WD_COUNT, 0);
+    reg_finish(data);
+    expect_equal(data, 32'h108, "WD_COUNT read first after reg_rst_n with the flag set");
+    check_kinds(8'h40);
+    clear_deferred(KIND_LOST_WAKEUP, 0, 8'h40);
+    drain();
+    set_enables(8'hFF);
+    clear_record();
+
+    note("report_only: rst_n alone clears the field, the flag and the held op");
+    set_report(1, 8);
+    lost_under_report(1, 206, 0, consumer, latest);
+    wait_until(latest + LOG_SETTLE + 2);
+    check_kinds(8'h40);
+    to_clk_phase(0.3);
+    pulse_rst();
+    reg_start(0, ADDR_WD_COUNT, 0);
+    reg_finish(data);
+    expect_equal(data, 32'h20, "WD_COUNT read first after rst_n with the flag set");
+    check_kinds(0);
+    clear_quiet(0, 8, "at a clear of report_only after rst_n");
+    directed_mode();
+    set_report(0, 32);
+  endtask
+
+  // Rounds replayed from rst_n: the scrub and the watchdogs then run alike
+  // in each round, so that a lost wakeup is taken in a cycle that an earlier
+  // round with report_only clear has shown by its flush. The lost wakeup is
+  // in slice 5; a chain in slice 2 keeps an op waiting for the scrub.
+  localparam int MEET_LOST = 5;
+  localparam int MEET_STORED = 2;
+
+  longint meet_release;
+  int meet_lost_start;
+  int meet_chain_start;
+  viq_bench_op meet_consumer;
+  viq_bench_op meet_chain[$];
+  longint meet_done;
+
+  task automatic meet_reset();
+    to_clk_phase(0.25);
+    pulse_rst();
+    while (release_seen >= CYCLE_LIMIT)
+      @(stepped);
+    meet_release = release_seen;
+    dispatch_on = 1;
+    auto_generate = 0;
+    dispatch_width = 6;
+    dispatch_percent = 100;
+    scatter_lanes = 0;
+    ack_at = -1;
+  endtask
+
+  function automatic void meet_expect_lost(longint earliest, longint latest);
+    int robs[$] = '{meet_consumer.rob};
+    model.expect_fault(KIND_LOST_WAKEUP, MEET_LOST, robs, earliest, latest, "lost wakeup of the round");
+  endfunction
+
+  // the round's ops and faults, after meet_reset and the WD_COUNT write
+  task automatic meet_ops(bit lost, bit stored, bit chain, bit expect_stored, longint lost_from, longint lost_to);
+    viq_bench_op producer;
+    int robs[$];
+    if (lost)
+      reg_write_word(ADDR_INJECT, MEET_LOST << 4 | 2);
+    if (stored)
+      reg_write_word(ADDR_INJECT, MEET_STORED << 4 | 4);
+    set_enables(8'h1 << MEET_LOST);
+    if (cycle >= meet_release + meet_lost_start - 1)
+      bench_fail("the round's register writes ended after the lost wakeup's ops were due");
+    producer = directed(0, 10, -1, -1, 200);
+    meet_consumer = directed(1, 0, 200, -1, -1);
+    producer.offer_at = meet_release + meet_lost_start;
+    meet_consumer.offer_at = meet_release + meet_lost_start;
+    enqueue(producer);
+    enqueue(meet_consumer);
+    wait_issued(producer, 800);
+    meet_done = producer.issued + 10;
+    if (lost)
+      model.forbid(meet_consumer.word());
+    if (lost_from >= 0)
+      meet_expect_lost(lost_from, lost_to);
+    else if (lost)
+      meet_expect_lost(meet_done, meet_done + 9 * ENTRIES + 255 + 16 + FLUSH_MAX);
+    if (!chain)
+      return;
+
+    set_enables(8'h1 << MEET_STORED);
+    if (cycle >= meet_release + meet_chain_start - 1)
+      bench_fail("the round's register writes ended after the chain was due");
+    meet_chain.delete();
+    for (int k = 0; k < 5; k++) begin
+      meet_chain.push_back(directed(k == 4, k == 4 ? 0 : 60, k == 0 ? -1 : 220 + 2 * (k - 1), -1, k == 4 ? -1 : 220 + 2 * k));
+      meet_chain[k].offer_at = meet_release + meet_chain_start;
+      enqueue(meet_chain[k]);
+      if (k > 0)
+        robs.push_back(meet_chain[k].rob);
+    end
+    wait_accepted(meet_chain[4], 800);
+    if (expect_stored)
+      model.expect_fault(KIND_STORED_PARITY, MEET_STORED, robs, cycle, cycle + 2 * SCRUB_PERIOD + 32 + 96, "stored tag parity of the round");
+  endtask
+
+  function automatic longint meet_window(int limit);
+    return meet_done + 9 * ENTRIES + limit + 16 + FLUSH_MAX;
+  endfunction
+
+  // a flush rise after the mark, or -1
+  function automatic longint rise_after(int mark);
+    if (model.flushes > mark && model.flush_rises.size() > 0)
+      return model.flush_rises[$];
+    return -1;
+  endfunction
+
+  // calibration: the cycle of the flush after the release, for one fault
+  task automatic meet_calibrate(bit lost, bit chain, int limit, output longint rise);
+    int mark;
+    meet_reset();
+    mark = model.flushes;
+    set_report(0, limit);
+    meet_ops(lost, !lost, chain, !lost, -1, -1);
+    wait_flush_done(1200, mark);
+    rise = rise_after(mark) - meet_release;
+  endtask
+
+  // the anchor of an access started at the reg_clk falling edge at time at,
+  // as aligned_start takes it, or -1 if that edge lies near a clk edge
+  function automatic longint anchor_at(real at);
+    real edges = (at + 1.5 * REG_PERIOD_NS - time_log[cycle - 1] - period_ns / 2.0) / period_ns;
+    if (edges - $floor(edges) <= 0.25 || edges - $floor(edges) >= 0.75)
+      return -1;
+    return cycle - 1 + longint'($ceil(edges));
+  endfunction
+
+  task automatic start_at(real at, bit write, logic [5:0] addr, logic [31:0] data);
+    while ($realtime < at - 0.001)
+      @(reg_stepped);
+    if ($realtime > at + 0.001)
+      bench_fail($sformatf("the access planned at %.3f ns started at %.3f ns", at, $realtime));
+    reg_start(write, addr, data);
+  endtask
+
+  // Picks a reg_clk edge and a limit so that the lost wakeup, taken as a
+  // bad completion sent `stray` cycles before its flush would be, falls
+  // `offset` cycles after the access's anchor.
+  task automatic meet_plan(longint rise_cal, int limit_cal, int stray, int offset, output real at, output int limit);
+    longint first;
+    @(reg_stepped);
+    limit = -1;
+    for (int m = 8; m < 120 && limit < 0; m++) begin
+      longint anchor = anchor_at($realtime + m * REG_PERIOD_NS);
+      longint shift;
+      if (anchor < 0)
+        continue;
+      shift = anchor + offset - (meet_release + rise_cal - stray);
+      if (shift >= 0 && shift <= 40 && anchor >= meet_release + meet_lost_start + 60) begin
+        at = $realtime + m * REG_PERIOD_NS;
+        limit = limit_cal + int'(shift);
+      end
+    end
+    if (limit < 0)
+      bench_fail("no reg_clk edge places the access against the lost wakeup");
+  endtask
+
+  // Each round holds a flush behind a bad completion, starts an aligned
+  // STATUS read and sends flush_ack one cycle later than the round before.
+  // The read sees flush_req high once flush_ack comes in its access cycle or
+  // later, so the first such offset is the access cycle's.
+  task automatic ack_sweep(int first, int last, output int access);
+    logic [31:0] data;
+    longint anchor;
+    int mark;
+    access = last + 1;
+    for (int offset = first; offset <= last; offset++) begin
+      mark = model.flushes;
+      ack_at = cycle + 1000;
+      stray_pair(offset & 3);
+      wait_cycles(FLUSH_MAX + 2);
+      if (flush_req !== 1'b1)
+        bench_fail("no flush for a bad completion ahead of a STATUS read");
+      aligned_start(0, ADDR_STATUS, 0, anchor);
+      ack_at = anchor + offset;
+      reg_finish(data);
+      wait_flush_done(200, mark);
+      if (data[0] && access > last)
+        access = offset;
+      else if (!data[0] && access <= last)
+        bench_fail($sformatf("a STATUS read with flush_ack at offset %0d missed flush_req seen with an earlier flush_ack", offset));
+      clear_record();
+    end
+    if (access == first || access > last)
+      bench_fail($sformatf("flush_ack did not cross the STATUS read from offset %0d to %0d", first, last));
+  endtask
+
+  task automatic test_report_meet();
+    longint rise6;
+    longint rise6_late;
+    longint rise7;
+    longint stray_delay;
+    longint due;
+    int limit6;
+    int limit_meet;
+    int boundary;
+    int access;
+    int mark;
+    real at;
+    logic [31:0] data;
+    bit met;
+
+    note("report_only meets: calibration of the lost wakeup, the stored tag fault and a bad completion");
+    meet_lost_start = 360;
+    meet_chain_start = 520;
+    limit6 = 8;
+    met = 0;
+    for (int attempt = 0; attempt < 4 && !met; attempt++) begin
+      meet_calibrate(0, 1, 8, rise7);
+      meet_calibrate(1, 1, limit6, rise6);
+      limit_meet = limit6 + int'(rise7 - rise6);
+      note($sformatf("lost wakeup flushed at release + %0d, stored tag fault at + %0d", rise6, rise7));
+      if (limit_meet >= 8 && limit_meet <= 200)
+        met = 1;
+      else
+        meet_chain_start = int'(max2(meet_lost_start + 160, meet_chain_start + 104 - limit_meet));
+    end
+    if (!met)
+      bench_fail("the calibration found no WD_COUNT that puts the two faults in one cycle");
+
+
+    // a bad completion on an idle pipe, and its flush
+    mark = model.flushes;
+    due = cycle + 20;
+    wait_until(due);
+    stray_pair(3);
+    wait_flush_done(200, mark);
+    stray_delay = rise_after(mark) - due;
+    note($sformatf("a bad completion raises its flush %0d cycles later", stray_delay));
+
+    if (met) begin
+      note("report_only meets: kinds 6 and 7 in one cycle with report_only clear, kind 6 logged first");
+      meet_reset();
+      mark = model.flushes;
+      set_report(0, limit_meet);
+      meet_ops(1, 1, 1, 0, meet_release + rise7, meet_release + rise7);
+      model.expect_counted(1, KIND_STORED_PARITY);
+      wait_flush_done(1200, mark);
+      expect_equal(rise_after(mark) - meet_release, rise7, "flush of kinds 6 and 7 in one cycle, after the release");
+      check_log(KIND_LOST_WAKEUP, MEET_LOST, meet_consumer.rob, 1);
+      read_expect(ADDR_ERR_COUNT, 1);
+      check_kinds(8'hC0);
+
+      note("report_only meets: kinds 6 and 7 in one cycle under report_only, kind 7 logged, counted once and flushed");
+      meet_reset();
+      mark = model.flushes;
+      set_report(1, limit_meet);
+      meet_ops(1, 1, 1, 0, meet_release + rise7, meet_release + rise7);
+      begin
+        int robs[$];
+        for (int k = 1; k < 5; k++)
+          robs.push_back(meet_chain[k].rob);
+        model.expect_fault(KIND_STORED_PARITY, MEET_STORED, robs, meet_release + rise7, meet_release + rise7, "stored tag parity beside a deferred lost wakeup");
+      end
+      wait_flush_done(1200, mark);
+      expect_equal(rise_after(mark) - meet_release, rise7, "flush of kind 7 beside a deferred kind 6, after the release");
+      check_log(KIND_STORED_PARITY, MEET_STORED, -1, 0);
+      read_expect(ADDR_ERR_COUNT, 0);
+      check_kinds(8'hC0);
+      clear_quiet(0, limit_meet, "at the clear of report_only after the flush of kind 7");
+    end
+
+    // without the chain, and the flush cycle must follow WD_COUNT one for one
+    note("report_only meets: calibration of the lost wakeup alone");
+    meet_calibrate(1, 0, limit6, rise6);
+    meet_calibrate(1, 0, limit6 + 16, rise6_late);
+    note($sformatf("lost wakeup alone flushed at release + %0d, and + %0d with WD_COUNT 16 higher", rise6, rise6_late));
+    expect_equal(rise6_late - rise6, 16, "flush cycles after WD_COUNT raised by 16");
+
+    note("report_only meets: a deferred kind 6 and a bad completion taken in one cycle");
+    meet_reset();
+    mark = model.flushes;
+    set_report(1, limit6);
+    meet_ops(1, 0, 0, 0, meet_release + rise6, meet_release + rise6);
+    wait_until(meet_release + rise6 - stray_delay);
+    stray_pair(3);
+    wait_flush_done(200, mark);
+    expect_equal(rise_after(mark) - meet_release, rise6, "flush of a bad completion beside a deferred kind 6, after the release");
+    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
+    read_expect(ADDR_ERR_COUNT, 1);
+    check_kinds(8'h64);
+    clear_quiet(0, limit6, "at the clear of report_only after the bad completion's flush");
+
+    note("report_only meets: where an ERR_LOG write places an error of its own cycle");
+    meet_reset();
+    clear_sweep(-3, 3, boundary);
+    note($sformatf("an ERR_LOG write keeps errors of bad completions from offset %0d", boundary));
+
+    // The log takes an error of offset boundary in the access cycle, and a
+    // lost wakeup is raised two cycles before the log would take it. At
+    // boundary + 2 it is raised in the access cycle and sees the old
+    // report_only, so only offsets from boundary + 3 on are deferred.
+    for (int offset = boundary + 1; offset <= boundary + 4; offset++) begin
+      int limit;
+      bit deferred;
+      note($sformatf("report_only meets: a write setting report_only, the lost wakeup %0d cycles after the anchor", offset));
+      meet_reset();
+      mark = model.flushes;
+      meet_plan(rise6, limit6, stray_delay, offset, at, limit);
+      set_report(0, limit);
+      meet_ops(1, 0, 0, 0, meet_release + rise6 + limit - limit6, meet_release + rise6 + limit - limit6);
+      start_at(at, 1, ADDR_WD_COUNT, wd_word(1, limit));
+      reg_finish(data);
+      wait_until(meet_release + rise6 + limit - limit6 + LOG_SETTLE);
+      deferred = model.flushes == mark;
+      if (deferred != (offset > boundary + 2))
+        bench_fail($sformatf("the lost wakeup %0d cycles after the anchor was %s; a report raised in the access cycle sees the old report_only",
+                             offset, deferred ? "deferred" : "flushed"));
+      if (deferred) begin
+        read_expect(ADDR_ERR_LOG, 0);
+        read_expect(ADDR_ERR_COUNT, 0);
+        check_kinds(8'h40);
+        clear_deferred(KIND_LOST_WAKEUP, 0, 8'h40);
+      end else begin
+        wait_flush_done(200, mark);
+        check_log(KIND_LOST_WAKEUP, MEET_LOST, meet_consumer.rob, 0);
+        check_kinds(8'h40);
+        clear_quiet(0, limit, "at the clear of report_only after a lost wakeup that was flushed");
+      end
+    end
+
+    for (int offset = boundary - 1; offset <= boundary + 2; offset++) begin
+      int limit;
+      note($sformatf("report_only meets: an ERR_LOG write, a deferred lost wakeup %0d cycles after the anchor", offset));
+      meet_reset();
+      meet_plan(rise6, limit6, stray_delay, offset, at, limit);
+      set_report(1, limit);
+      meet_ops(1, 0, 0, 0, meet_release + rise6 + limit - limit6, meet_release + rise6 + limit - limit6);
+      start_at(at, 1, ADDR_ERR_LOG, $urandom);
+      reg_finish(data);
+      wait_until(meet_release + rise6 + limit - limit6 + LOG_SETTLE);
+      read_expect(ADDR_ERR_LOG, 0);
+      read_expect(ADDR_ERR_COUNT, 0);
+      check_kinds(offset >= boundary ? 8'h40 : 8'h00);
+      clear_deferred(KIND_LOST_WAKEUP, 0, 8'h40);
+    end
+
+    note("report_only meets: where flush_ack falls against a STATUS read");
+    meet_reset();
+    directed_mode();
+    ack_sweep(-2, 6, access);
+    note($sformatf("a read sees flush_req when flush_ack comes from offset %0d", access));
+
+    // The flush reaches the slices one cycle after flush_ack, so a flush_ack
+    // at access - 1 clears the flag in the access cycle itself. From access
+    // on, the flag outlives the access and the error is taken, counted only.
+    for (int offset = access - 2; offset <= access + 1; offset++) begin
+      viq_bench_op consumer;
+      longint latest;
+      longint anchor;
+      logic [31:0] count;
+      note($sformatf("report_only meets: a clear of report_only with the flag set, flush_ack %0d cycles after the anchor", offset));
+      set_report(1, 8);
+      lost_under_report(1, 210 + offset - access, 0, consumer, latest);
+      wait_until(latest + LOG_SETTLE + 2);
+      check_kinds(8'h40);
+      mark = model.flushes;
+      ack_at = cycle + 1000;
+      stray_pair(3);
+      wait_cycles(FLUSH_MAX + 2);
+      if (flush_req !== 1'b1)
+        bench_fail("no flush for a bad completion beside a deferred lost wakeup");
+      aligned_start(1, ADDR_WD_COUNT, wd_word(0, 8), anchor);
+      ack_at = anchor + offset;
+      reg_finish(data);
+      wait_flush_done(200, mark);
+      drain();
+      expect_equal(model.flushes, mark + 1, "flushes with the clear of report_only against the flush");
+      check_log(KIND_COMPLETION_PARITY, 0, 0, -1);
+      reg_read(ADDR_ERR_COUNT, count);
+      if (count != (offset >= access ? 2 : 1))
+        bench_fail($sformatf("ERR_COUNT is %0d with flush_ack %0d cycles after the anchor, the access %0d after it", count, offset, access));
+      check_kinds(8'h64);
+      clear_quiet(1, 8, "after the flush met the clear of report_only");
+      set_enables(8'hFF);
+      clear_record();
+    end
+
+    meet_reset();
+    directed_mode();
+    set_report(0, 32);
+  endtask
+
   // run control
 
   function automatic void finish_now();
@@ -2643,23 +3272,35 @@
 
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
+          "wakeups": test_wakeups();
+          "flush": test_flush();
+          "registers": test_registers();
+          "resets": test_resets();
+          "report_only": test_report_only();
+          "report_meet": test_report_meet();
+          default: bench_fail($sformatf("unknown test %s", names.substr(from, i - 1)));
+        endcase
+        from = i + 1;
+      end
+  endtask
+
   task automatic finish_test();
     logic [31:0] data;
     drain();
