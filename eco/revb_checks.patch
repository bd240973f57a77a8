diff -ruN a/tb/viq_four_state_tb.sv b/tb/viq_four_state_tb.sv
--- a/tb/viq_four_state_tb.sv
+++ b/tb/viq_four_state_tb.sv
@@ -145,7 +145,7 @@
     end
   end
 
-  // one dispatch and one register read once both are out of reset
+  // one dispatch and two register reads once both are out of reset
   initial begin
     #((RUN_CYCLES / 2) * PERIOD_NS);
     @(negedge clk);
@@ -168,6 +168,24 @@
     reg_req = 0;
     reg_write = 1'bx;
     reg_addr = 'x;
+
+    // ERR_KINDS reaches no other output, so its reset is checked here
+    while (reg_ack !== 1'b0)
+      @(negedge reg_clk);
+    @(negedge reg_clk);
+    reg_write = 0;
+    reg_addr = 6'h07;
+    reg_req = 1;
+    while (reg_ack !== 1'b1)
+      @(negedge reg_clk);
+    if ($isunknown(reg_rdata)) begin
+      $error("reg_rdata is %b at %.3f ns", reg_rdata, $realtime);
+      failures++;
+    end
+    reg_req = 0;
+    reg_write = 1'bx;
+    reg_addr = 'x;
+
     #((RUN_CYCLES / 2) * PERIOD_NS);
     done = 1;
     if (failures == 0)
