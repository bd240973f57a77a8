set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# core clock
source $viq_root/constraints/grades.sdc
set period $core_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# loads and on-chip variation
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]

# write, wakeup, hold and flush, into the select loop
set fast_inputs [get_ports {wr_valid wr_op* wr_src_ready* wake_valid* wake_tag* cfg_hold cfg_flush}]
set_input_delay {*}$clock_arrival -max 300 $fast_inputs
set_input_delay {*}$clock_arrival -min 0 $fast_inputs

# scoreboard answer, settings and reset
set top_inputs [get_ports {sbq_done sbq_ready* cfg_wd_count* cfg_gate_force cfg_inject* rst_n}]
set_input_delay {*}$clock_arrival -max [expr {0.5 * $period}] $top_inputs
set_input_delay {*}$clock_arrival -min 0 $top_inputs

# issue register, routed through the top to its issue port
set issue_outputs [get_ports {iss_valid iss_op*}]
set_output_delay {*}$clock_arrival -max 750 $issue_outputs
set_output_delay {*}$clock_arrival -min 0 $issue_outputs

# scrub query, status and errors
set top_outputs [get_ports {sbq_valid sbq_tag* stat_* err_*}]
set_output_delay {*}$clock_arrival -max [expr {0.5 * $period}] $top_outputs
set_output_delay {*}$clock_arrival -min 0 $top_outputs

# scan ports, wired straight to the top's own scan ports
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$clock_arrival -max $slice_scan_budget $scan_inputs
set_input_delay {*}$clock_arrival -min 0 $scan_inputs
set_output_delay {*}$clock_arrival -max $slice_scan_budget [get_ports scan_out*]
set_output_delay {*}$clock_arrival -min 0 [get_ports scan_out*]
