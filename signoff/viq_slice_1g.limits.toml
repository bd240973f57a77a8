# Vilaine-IQ issue-queue slice, 1 GHz grade: the specification's limits.
# The outline follows the grade's own synthesis at 52% starting utilization.
# Port budgets of the slice follow the top's floorplan and stand in the
# project's own configuration, not here.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the slice's estimate of 20,000 cells

[limits]
ir_drop_pct = 0.6                  # the slice's share of 3% at 1.25x full load (0.6 + 1.8 at the top = 2.4% at 1.0x)

[routing]
top_layer = "M6"                   # slices route M1 to M6
top_supply_layer = "M6"

# core clock; scan shift enters on the same pin at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000                  # 1 GHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]
