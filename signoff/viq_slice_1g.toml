include = "signoff/viq_slice_1g.limits.toml"
design = "designs/viq_slice.json"

[files]
synth = "build/slice_1g/synth/viq_slice.v"
def = "build/slice_1g/viq_slice_final.def"
gds = "build/slice_1g/viq_slice.gds"

# the workload at the grade's period; the bench runs 850 MHz unless told
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/viq_slice.sdc"]
vars = { VIQ_GRADE = "1g" }

[[mode]]
name = "shift"
sdc = ["constraints/viq_slice_shift.sdc"]
vars = { VIQ_GRADE = "1g" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# slice budgets at 1.000 ns, derived in the constraints' README from the top's floorplan
[[timing.port]]
name = ["wr_*", "wake_*", "cfg_hold", "cfg_flush"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["sbq_done", "sbq_ready", "cfg_wd_count", "cfg_gate_force", "cfg_inject", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["sbq_valid", "sbq_tag", "stat_*", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# the top's 45% plus its 200 ps share, which its scan_en tree meets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["scan_mode", "wake_tag[8]", "wake_tag[17]", "wake_tag[26]", "wake_tag[35]", "wake_tag[44]", "wake_tag[53]", "wake_tag[62]", "wake_tag[71]"]
reason = "the top checks each completion tag's parity before it broadcasts it, so the slice never reads the parity bits; the slice has no reset synchronizer or test multiplexer for scan_mode to control"
