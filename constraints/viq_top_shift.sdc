set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# scan shift
# scan_mode is static and high in test, so both resets are driven straight
# past their synchronizers. scan_en is left free, so that its rise into shift
# and its fall out of it are timed at the shift clocks.
set_case_analysis 1 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc

# shift clocks, both 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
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
set budget [expr {0.45 * $period}]

# ports of the reg_clk domain, and chain 18
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[18]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[18]}]
set_input_delay {*}$port_arrival -max $budget $port_inputs
set_input_delay {*}$port_arrival -min 0 $port_inputs
set_output_delay {*}$port_arrival -max $budget $port_outputs
set_output_delay {*}$port_arrival -min 0 $port_outputs

# every other port, on clk
set core_inputs [get_ports {rst_n disp_valid* disp_op* cmpl_valid* cmpl_tag* flush_ack scan_mode scan_en}]
set core_outputs [get_ports {disp_ready* issue_valid* issue_op* flush_req}]
for {set chain 0} {$chain < 18} {incr chain} {
  set core_inputs [concat $core_inputs [get_ports scan_in\[$chain\]]]
  set core_outputs [concat $core_outputs [get_ports scan_out\[$chain\]]]
}
set_input_delay {*}$core_arrival -max $budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# scan_en on reg_clk
# scan_en also enables chain 18 and the clock gates of the reg_clk domain, so
# it takes the same budget on reg_clk, and each domain is timed from the delay
# on its own clock.
set_input_delay {*}$port_arrival -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$port_arrival -min 0 -add_delay [get_ports scan_en]
# A launch on one clock caught by the other has no phase relation to it, and
# the crossing bound of one functional core period would hold the 4.5 ns
# budget to that period. It is bounded to one shift period instead, with no
# hold check, as for every crossing.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

source $viq_root/constraints/viq_top_crossings.sdc
