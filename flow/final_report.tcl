# Final timing at both corners

# Extract the final layout again with the open extractor that sign-off uses, in place of the layout
# tool's own SPEF, and read it for each corner, since one read serves the first corner alone
set spef $::env(RESULTS_DIR)/6_final.spef
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/extract.tcl \
  >& $::env(LOG_DIR)/6_report_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report setup and hold at each corner
foreach corner {slow fast} {
  puts "Final: $corner corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
