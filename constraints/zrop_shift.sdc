# Columba-ZROP scan shift mode

# Clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan controls
# Shift with every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]
# Bypass both reset synchronizers so that the reset ports drive the domain resets directly
set_case_analysis 1 [get_ports test_mode]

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

# Core ports at 40% of the period
set core_in [get_ports -filter "direction == input" {quad_* l2_* xbus_in_* mask_* rst_n scan_en test_mode}]
set core_out [get_ports -filter "direction == output" {quad_* l2_* xbus_out_* mask_*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# AXI ports and the AXI chain at 40% of the period
set axi_in [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r* scan_in[15]}]
set axi_out [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r* scan_out[15]}]
set_input_delay {*}$axi_edge -max 4000 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 4000 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out
