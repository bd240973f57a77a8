set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# scan shift
# scan_mode is static and high in test. scan_en is left free, so that its
# rise into shift and its fall out of it are timed at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc

# shift clock
set period 10000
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

# every port, half the shift period
set_input_delay {*}$clock_arrival -max [expr {0.5 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$clock_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clock_arrival -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$clock_arrival -min 0 [all_outputs]
