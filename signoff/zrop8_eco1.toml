# Columba-ZROP eight-lane build with functional ECO 1

include = "signoff/zrop8_eco1.limits.toml"
design = "eco/zrop8_eco1/design.json"

# axi_clk is divided from the clk source, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The patched sources, synthesized and laid out
[files]
synth = "build/zrop8_eco1/flow/synth/zrop.v"
def = "build/zrop8_eco1/flow/orfs/results/asap7/zrop/base/6_final.def"
gds = "build/zrop8_eco1/flow/orfs/results/asap7/zrop/base/6_final.gds"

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

# The second random-state seed, as a bench of its own, since the ECO's counter_alias run makes thirteen
# and a design's bench holds twelve runs at most
[[extra_bench]]
top = "zrop_tb"
files = ["build/zrop8_eco1/checkout/model/zrop_ref_pkg.sv", "build/zrop8_eco1/checkout/tb/zrop_tb_pkg.sv", "build/zrop8_eco1/checkout/tb/zrop_l2_model.sv", "build/zrop8_eco1/checkout/tb/zrop_color_model.sv", "build/zrop8_eco1/checkout/tb/zrop_tb.sv"]
defines = { ZROP_LANES = "8" }
plusargs = ["+test=random_state +seed=2"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through u_core_reset; its asynchronous fall reaches the core handshake gates through the port chain of u_core_reset and, in the AXI engine, only core_ready_q, which samples the core port reset on axi_clk edges"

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

# Committed hand-off views, each equal to the one that make views builds from the layout
[[rebuilt]]
committed = "views/zrop8_eco1/zrop.lef"
built = "build/zrop8_eco1/views/zrop.lef"

[[rebuilt]]
committed = "views/zrop8_eco1/zrop_ss.lib"
built = "build/zrop8_eco1/views/zrop_ss.lib"

[[rebuilt]]
committed = "views/zrop8_eco1/zrop_ff.lib"
built = "build/zrop8_eco1/views/zrop_ff.lib"

# Faults of the released build, planted in the patched copy
[[fault]]
name = "review_d1_no_seven_cycle_rule"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_d1_no_seven_cycle_rule.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "pipeline8_one_base_copy"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/pipeline8_one_base_copy.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "pipeline8_two_quads_of_results"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/pipeline8_two_quads_of_results.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "review_case1_fill_over_victim"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_case1_fill_over_victim.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "review_case2_tags_cleared_at_writeback"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_case2_tags_cleared_at_writeback.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "review_case5_write_before_accepted_quads"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_case5_write_before_accepted_quads.patch"
fails = "bench:run/test=drain"

[[fault]]
name = "review_case4_phase_without_drain"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_case5_write_before_accepted_quads.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "review_case6_read_in_write_slot"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_case6_read_in_write_slot.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "review_r1_one_quad_of_results"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r1_one_quad_of_results.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "review_r2_raw_position_ignored"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r2_raw_position_ignored.patch"
fails = "bench:run/test=same_tile"

# The fault breaks several runs, and any bench run that it turns from pass to fail catches it
[[fault]]
name = "review_r3_gated_credit_count"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r3_gated_credit_count.patch"
fails = "bench"

# The fault breaks several runs, and any bench run that it turns from pass to fail catches it
[[fault]]
name = "review_r4_quad_ready_in_reset"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r4_quad_ready_in_reset.patch"
fails = "bench"

[[fault]]
name = "review_r4_awready_in_reset"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r4_awready_in_reset.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "review_r4_bvalid_in_reset"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r4_bvalid_in_reset.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "review_r4_rvalid_in_reset"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r4_rvalid_in_reset.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "review_r5_no_free_raw_slot"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r5_no_free_raw_slot.patch"
fails = "bench:run/test=raw_evict"

[[fault]]
name = "review_r6_even_issue_spacing_8"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_r6_even_issue_spacing_8.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "review_flush_without_drain"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_flush_without_drain.patch"
fails = "bench:run/test=random_state,seed=1"

[[fault]]
name = "review_same_position_stale_merge"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/review_same_position_stale_merge.patch"
fails = "bench:run/test=same_tile"

[[fault]]
name = "lost_tag"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/lost_tag.patch"
fails = "bench"

[[fault]]
name = "case3_both_guards"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/case3_both_guards.patch"
fails = "bench:run/test=raw_evict"

# The ECO's own faults: the released RTL under the new testbench, and alias reads that load 0
[[fault]]
name = "eco1_released_rtl"
build = "make eco-checkout-anew ECO_PATCHES=eco/zrop8_eco1/testbench.patch"
fails = "bench:run/test=counter_alias"

[[fault]]
name = "eco1_alias_loads_zero"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/eco1_alias_loads_zero.patch"
fails = "bench:run/test=counter_alias"

# The AXI readies of release 2.0, which fall with rst_n between axi_clk edges
[[fault]]
name = "axi_readies_fall_with_rst_n"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/axi_readies_fall_with_rst_n.patch"
fails = "bench:run/test=axi_core_reset_edges"

# The core logic reset of the first AXI ready fix, which does not wait for core_ready_q
[[fault]]
name = "reset_logic_before_readies"
build = "make eco-checkout-anew ECO_FAULT=tests/cases/reset_skew_port_chain_late.patch"
command = "make check-reset-skew BUILD=zrop8_eco1"
says = "readies open at an axi_clk edge with the core logic in reset"
