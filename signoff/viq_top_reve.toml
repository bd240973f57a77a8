include = ["signoff/viq_top.limits.toml", "signoff/viq_top_bumps.toml"]
name = "viq_top_reve"
design = "build/reve/source/design.json"
patience = 3

[files]
synth = "build/top/synth/viq_top.v"
def = "build/top/viq_top_final.def"
gds = "build/top/viq_top.gds"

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
from = ["u_port_reset.u_second"]
reason = "the register port's reset synchronizer, second stage, into clk through the two-flop synchronizer u_regport.u_port_sync: the clk side takes no request while the reg_clk side is in reset"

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
reason = "held from the access until the next one; sampled into reg_rdata only while the synchronized done is seen. rst_n alone, held its minimum of 32 clk cycles, keeps the clk side from the next access until a done from before it has been taken and the request has fallen"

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
