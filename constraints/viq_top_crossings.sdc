set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]
source $viq_root/constraints/grades.sdc

# register port crossings
# bounded, not cut. The request and the done level each cross through a
# two-flop synchronizer, and the held address, write data and read result are
# sampled no sooner than two edges of the receiving clock after their
# qualifier arrives. A bound of one functional core period, in both
# directions and in both modes, keeps every held field settled a full core
# cycle before it is used.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# the two clocks have no phase relation, so a hold check across them is void
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
