# Columba-ZROP functional mode

# Clocks
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name axi_clk -period 1818 -waveform {0 909} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan controls
# The layout flow sets SCAN_CONTROLS_FREE and leaves scan_en free, so that shift paths are timed at
# the functional clock and get hold repair together with the functional paths.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Hold scan shift off, since functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
}
# Keep both reset synchronizers in the reset path, since test_mode is 0 in functional operation
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take a wider derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Rasterizer quads
set quad_in [get_ports quad_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 410 $quad_in
set_input_delay {*}$core_edge -min 0 $quad_in
set_output_delay {*}$core_edge -max 410 [get_ports quad_ready]
set_output_delay {*}$core_edge -min 0 [get_ports quad_ready]

# L2 channels
set l2_in [get_ports l2_* -filter "direction == input"]
set l2_out [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 455 $l2_in
set_input_delay {*}$core_edge -min 0 $l2_in
set_output_delay {*}$core_edge -max 455 $l2_out
set_output_delay {*}$core_edge -min 0 $l2_out

# Crossing bus
set_input_delay {*}$core_edge -max 500 [get_ports xbus_in_*]
set_input_delay {*}$core_edge -min 0 [get_ports xbus_in_*]
set_output_delay {*}$core_edge -max 320 [get_ports xbus_out_*]
set_output_delay {*}$core_edge -min 0 [get_ports xbus_out_*]

# Pass masks
set_input_delay {*}$core_edge -max 320 [get_ports mask_ready]
set_input_delay {*}$core_edge -min 0 [get_ports mask_ready]
set_output_delay {*}$core_edge -max 320 [get_ports {mask_valid mask_bits*}]
set_output_delay {*}$core_edge -min 0 [get_ports {mask_valid mask_bits*}]

# AXI4-Lite slave
set axi_in [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_out [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_edge -max 900 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 900 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# Scan ports at 40% of their chain's period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 363.6 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 363.6 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axi_edge -max 727.2 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge -max 727.2 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[15]}]
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Leave scan_en's feedthrough to the scan outputs to shift timing. Each scan output is the last
  # flop ANDed with scan_en, which is 0 in functional operation, so at the functional clock that
  # path through the scan_en tree exists only in the flow's free view.
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

# Resets
# rst_n reaches the first register of each synchronizer chain (a data pin and an asynchronous clear),
# so bound it to one clk period instead of timing it to a clock. The asynchronous set of the port
# chain's second register, which is not timed, passes its fall to the core's handshake gates, which
# no register reads, and to the data pin of core_ready_q in the AXI engine, the one register that
# samples it, on axi_clk edges, as the asynchronous event it is. The core logic reset waits for
# core_ready_q to fall, so however late the fall reaches it, the logic follows.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# Give the input a clock reference as well, so that the first sampling register counts as a
# constrained endpoint. The bound above replaces that clock's requirement.
set_input_delay 0 -clock clk [get_ports rst_n]
# Release passes two synchronizer stages, so hold from the port has no meaning
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is asserted asynchronously like rst_n, so bound it to one axi_clk period
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
# Release passes the two synchronizer stages, so hold from the port has no meaning
set_false_path -hold -from [get_ports axi_rst_n]
