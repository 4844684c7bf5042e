# Columba-ZROP eight-lane build, functional ECO 1 sign-off limits (the eight-lane limits unchanged)
kind = "block"
kit = "asap7"
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram7_128x64 = 2.0

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Rasterizer quads
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AXI4-Lite, against axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# L2 read and write channels
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Crossing bus
[[timing.port]]
name = ["xbus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["xbus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

# Pass masks
[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# A hitting quad every 2 cycles at eight lanes, the chip's depth-fill rate
[[goal]]
figure = "bench_cycles_per_hit_quad"
max = 2.0

# Pass mask within 16 cycles of acceptance
[[goal]]
figure = "bench_hit_mask_latency"
max = 16

# Same-tile quad 4 cycles after its predecessor
[[goal]]
figure = "bench_same_tile_interval"
max = 4

# Outline fixed at RTL freeze: 240.678 x 151.200 um die, 1.6:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 36390.4
max = 36390.7
