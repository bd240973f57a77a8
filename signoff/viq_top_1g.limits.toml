# Vilaine-IQ top level, 1 GHz grade: eight slices on a central spine, with
# the steering, wakeup broadcast, scoreboard, conservation counters, flush
# control and register port. Port budgets are absolute, as at 850 MHz.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000 cells; the slices are hardened

[limits]
ir_drop_pct = 1.8                  # the top's share of 3% at 1.25x full load (1.8 + 0.6 in the slice = 2.4% at 1.0x)

[routing]
top_layer = "M7"                   # signals to M7; M8 and M9 carry only power
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000                  # core clock, 1 GHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                   # register port, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz, on clk and reg_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# port budgets by interface, functional mode
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.530]            # rename to dispatch
output_ns = [0.0, 0.530]           # disp_ready back to rename

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.530]            # flush_ack from the recovery unit
output_ns = [0.0, 0.530]           # flush_req to the recovery unit

[[timing.port]]
name = ["cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.590]            # completions; execution sits across the core

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 45]                # register port, 45% of the reg_clk period
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# scan shift: every port at 45% of the 100 MHz shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# drive and load at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput on independent code, from the workload run's FIGURE lines
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 6.0

[[goal]]
figure = "bench_issue_per_cycle"
min = 6.0

# outline of release 1.2 kept: 319.950 x 173.340 um, two rows of four slices on the spine
[[goal]]
figure = "die_area_um2"
max = 55461.0
