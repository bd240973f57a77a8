set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# clocks
source $viq_root/constraints/grades.sdc
set period $core_period
set port_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# loads and on-chip variation
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival reg_clk]

# dispatch from rename
set dispatch_inputs [get_ports {disp_valid* disp_op*}]
set_input_delay {*}$core_arrival -max 530 $dispatch_inputs
set_input_delay {*}$core_arrival -min 0 $dispatch_inputs
set_output_delay {*}$core_arrival -max 530 [get_ports disp_ready*]
set_output_delay {*}$core_arrival -min 0 [get_ports disp_ready*]

# flush handshake with the recovery unit
set_input_delay {*}$core_arrival -max 530 [get_ports flush_ack]
set_input_delay {*}$core_arrival -min 0 [get_ports flush_ack]
set_output_delay {*}$core_arrival -max 530 [get_ports flush_req]
set_output_delay {*}$core_arrival -min 0 [get_ports flush_req]

# completions from execution
set completion_inputs [get_ports {cmpl_valid* cmpl_tag*}]
set_input_delay {*}$core_arrival -max 590 $completion_inputs
set_input_delay {*}$core_arrival -min 0 $completion_inputs

# issue to execution
set issue_outputs [get_ports {issue_valid* issue_op*}]
set_output_delay {*}$core_arrival -max 470 $issue_outputs
set_output_delay {*}$core_arrival -min 0 $issue_outputs

# register port
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_arrival -max [expr {0.45 * $port_period}] $port_inputs
set_input_delay {*}$port_arrival -min 0 $port_inputs
set_output_delay {*}$port_arrival -max [expr {0.45 * $port_period}] $port_outputs
set_output_delay {*}$port_arrival -min 0 $port_outputs

# scan, 45% of the clock of each chain; chain 18 runs on reg_clk
set core_scan_inputs [get_ports {scan_mode scan_en}]
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports scan_in\[$chain\]]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports scan_out\[$chain\]]]
}
set_input_delay {*}$core_arrival -max [expr {0.45 * $period}] $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max [expr {0.45 * $period}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$port_arrival -max [expr {0.45 * $port_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$port_arrival -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$port_arrival -max [expr {0.45 * $port_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$port_arrival -min 0 [get_ports {scan_out[18]}]

# scan_en on reg_clk
# scan_en also enables chain 18 and the clock gates of the reg_clk domain, so
# it takes that clock's 45% as well, and each domain is timed from the delay
# on its own clock.
set_input_delay {*}$port_arrival -max [expr {0.45 * $port_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$port_arrival -min 0 -add_delay [get_ports scan_en]
# A launch on one clock caught by the other has no phase relation to it, and
# the crossing bound of one core period would hold the 4.5 ns budget on
# reg_clk to that period. It is bounded to one reg_clk period instead, with
# no hold check, as for every crossing.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay $port_period -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# asynchronous resets
# both are asserted asynchronously into their reset synchronizers and released
# through them, so they carry no input delay. Each is bounded to one period of
# its own clock, which brings the assertion to the synchronizer within a cycle,
# and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $port_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

source $viq_root/constraints/viq_top_crossings.sdc
