# Columba-ZROP eight-lane sign-off configuration

include = "signoff/zrop8.limits.toml"
design = "design_zrop8.json"

# axi_clk is divided from the clk source, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/zrop8/flow/synth/zrop.v"
def = "build/zrop8/flow/orfs/results/asap7/zrop/base/6_final.def"
gds = "build/zrop8/flow/orfs/results/asap7/zrop/base/6_final.gds"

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

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15, so the upper data half and its strobes are never read"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
