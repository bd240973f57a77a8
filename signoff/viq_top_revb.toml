include = ["signoff/viq_top.limits.toml", "signoff/viq_top_bumps.toml"]
name = "viq_top_revb"
design = "build/revb/source/design.json"
patience = 3

[files]
synth = "build/revb/synth/viq_top.v"
def = "build/revb/viq_top_final.def"
gds = "build/revb/viq_top.gds"

# against release 1.1's routed top
[frozen]
start = "build/top/viq_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_error.err_kinds*", "u_error.error_kinds*", "_17609_", "_17610_", "_17611_", "_17612_",
  "_17616_", "_17620_", "_17624_", "_17625_", "_17629_", "_17633_", "_17637_", "_17638_", "_17639_",
  "_17648_", "_17649_", "_17650_", "_17651_", "_17652_", "_17653_", "_17654_", "_17655_", "_17660_",
  "_17661_", "_17662_", "_17664_", "_17665_", "_17666_", "_17667_", "_17668_", "_17669_", "_17672_",
  "_17673_", "_17674_", "_17675_", "_17676_", "_17677_", "_17678_", "_17679_", "_17680_", "_17681_",
  "_17682_", "_17683_", "_17684_", "_17685_", "_17686_", "_25785_", "_25786_", "_25787_", "_25788_",
  "_25789_", "_25791_", "_25792_", "_25793_", "_25794_", "_25795_", "_25796_", "_25797_", "_25798_",
  "_25799_", "_25800_", "_25801_", "_25802_", "_25803_", "_25804_", "_25805_", "rebuffer39134",
  "rebuffer39287", "rebuffer39288", "rebuffer39289", "rebuffer39290", "rebuffer39389", "rebuffer39390",
  "rebuffer39391", "rebuffer39392", "rebuffer39522", "rebuffer39523", "rebuffer39524", "rebuffer39685",
  "rebuffer39686", "rebuffer39784", "rebuffer39850", "rebuffer39851", "rebuffer39860", "rebuffer39869",
  "rebuffer39870", "rebuffer39871", "rebuffer39889"]
reason = "the fourteen new flops of ERR_KINDS join the clock tree as new sinks; the read logic of register bits 1 to 7 and the error count logic, with their repair buffers, are removed where the cones copied from the new netlist replace them"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "viq_slice"
lef = "build/slice/viq_slice.lef"
gds = "build/slice/viq_slice.gds"
report = "build/signoff/viq_slice/report.json"
lib = { slow = "build/slice/viq_slice_slow.lib", typical = "build/slice/viq_slice_typical.lib", fast = "build/slice/viq_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/viq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viq_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "register port request level into clk, two-flop synchronizer u_regport.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.done"]
reason = "register port done level into reg_clk, two-flop synchronizer u_regport.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_addr", "u_regport.request_wdata"]
reason = "held from launch until the next launch; sampled into access_* only while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.result"]
reason = "held from the access until the next one; sampled into reg_rdata only while the synchronized done is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through u_core_reset and u_port_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives the resets as clocked inputs"

# register map
[[allow]]
what = "constant_output"
names = ["reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 19, and unlisted bits read as zero (Vilaine-IQ interface, Register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 8, so those write-data bits are never taken"

# the committed bump feeds must be the ones the floorplan gives
[[rebuilt]]
committed = "signoff/viq_top_bumps.toml"
built = "build/top/power_sources.toml"
