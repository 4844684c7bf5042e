# Power grid check

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
