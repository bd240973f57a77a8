diff -ruN a/tb/viq_tb.sv b/tb/viq_tb.sv
--- a/tb/viq_tb.sv
+++ b/tb/viq_tb.sv
@@ -2332,6 +2332,42 @@
 
   // resets of each domain, alone and together
 
+  // An access raised in the first reg_clk cycle after reg_rst_n rises, so
+  // reg_ack is watched on each rising edge before the first it may take.
+  task automatic first_access(bit both, bit write, logic [5:0] addr, logic [31:0] value);
+    logic [31:0] data;
+
+    if (both)
+      to_both_phases();
+    else
+      to_reg_phase(0.15);
+
+    fork
+      if (both)
+        pulse_rst();
+      begin
+        pulse_reg_rst();
+        reg_start(write, addr, value);
+        for (int rising = 1; rising < REG_FIRST_ACK_EDGE; rising++) begin
+          @(posedge reg_clk);
+          if (rising == 1 && reg_req !== 1'b1)
+            bench_fail("reg_req is not high at the first rising edge of reg_clk after reg_rst_n rose");
+          #(REG_PERIOD_NS / 4.0);
+          if (reg_ack !== 1'b0)
+            bench_fail($sformatf("reg_ack is high after rising edge %0d of reg_clk from the release of reg_rst_n", rising));
+        end
+      end
+    join
+
+    reg_finish(data);
+    if (host_abandoned)
+      bench_fail($sformatf("the access to %h after reg_rst_n was abandoned", addr));
+    else if (!write && data !== value)
+      bench_fail($sformatf("the read of %h after reg_rst_n gave %h, expected %h", addr, data, value));
+    if (write)
+      read_expect(addr, value);
+  endtask
+
   task automatic test_resets();
     viq_bench_op bad;
     logic [31:0] data;
@@ -2390,6 +2426,15 @@
     pulse_both();
     read_expect(ADDR_DISP_ENABLE, 32'hFF);
     wait_cycles(60);
+
+    note("an access in the first reg_clk cycle after reg_rst_n, alone and with rst_n, in mid-traffic");
+    reg_write_word(ADDR_DISP_ENABLE, 32'h7E);
+    first_access(0, 0, ADDR_DISP_ENABLE, 32'h7E);
+    first_access(0, 1, ADDR_DISP_ENABLE, 32'hDB);
+    first_access(1, 0, ADDR_DISP_ENABLE, 32'hFF);
+    first_access(1, 1, ADDR_GATE_FORCE, 32'h0C3);
+    reg_write_word(ADDR_GATE_FORCE, 0);
+    wait_cycles(20);
     drain();
 
     note("each reset in each cycle of a write; the next access starts in the first cycle after");
