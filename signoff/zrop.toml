# Columba-ZROP sign-off configuration

include = "signoff/zrop.limits.toml"
design = "design.json"

# axi_clk is divided from the clk source, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/zrop.v"
def = "build/flow/orfs/results/asap7/zrop/base/6_final.def"
gds = "build/flow/orfs/results/asap7/zrop/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]

# SRAMs, each with its own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset, asserted asynchronously and released through u_axi_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, so the scan controller drives the domain resets"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
