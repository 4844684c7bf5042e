# Global route record and port buffers

set block [ord::get_db_block]

# Put a buffer back at each input port whose own buffer setup repair took out, since every port
# that switches must meet a buffer first
global_route -start_incremental
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer
    puts "Ports: buffer added at [$bterm getName]"
    incr added
  }
}
detailed_placement
global_route -end_incremental
puts "Ports: $added input buffers added"

# Repair slew and load limits on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental

# Repair setup. Hold waits for the extracted wires after detailed routing, because the global
# routes misjudge it both ways by up to 10 ps and buffers put in here cost setup where none are needed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
write_guides $::env(RESULTS_DIR)/route_repaired.guide

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_def $::env(RESULTS_DIR)/5_1_grt.def
