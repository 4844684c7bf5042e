# Power grid check

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "Grid: $net is not connected in one piece"
  }
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
