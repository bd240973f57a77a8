// A register-port request left from power-up: the reg_clk side holds a
// write request to INJECT (kind 4 on slice 3) until four cycles after the
// clk side leaves reset, as when reg_clk has not yet ticked in reset.
module regport_powerup;
  initial begin
    force viq_tb.dut.u_regport.request = 1'b1;
    force viq_tb.dut.u_regport.request_write = 1'b1;
    force viq_tb.dut.u_regport.request_addr = 6'h05;
    force viq_tb.dut.u_regport.request_wdata = 9'h034;
    wait (viq_tb.dut.core_rst_n === 1'b1);
    repeat (4) @(posedge viq_tb.dut.clk);
    release viq_tb.dut.u_regport.request;
    release viq_tb.dut.u_regport.request_write;
    release viq_tb.dut.u_regport.request_addr;
    release viq_tb.dut.u_regport.request_wdata;
    $display("regport_powerup: request released at %0t", $time);
  end
endmodule
bind viq_tb regport_powerup u_regport_powerup();
