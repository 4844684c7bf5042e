# Clock skew and insertion delay of both domains

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SKEW_CORNER)
set limit 30.0
source $project/scripts/clock_latency.tcl

# Read the kit at one corner, with every threshold flavour and the macros
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and time it with the tree built
puts "Skew: reading $::env(SKEW_DEF) at the $corner corner"
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $project/constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
source $project/flow/layer_rc.tcl

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Pass the extraction to the timer through a SPEF file, which is how the timer takes it
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SKEW_SPEF)
  read_spef $::env(SKEW_SPEF)
  puts "Skew: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "Skew: parasitics estimated from the placement"
}

# Measure each domain
foreach clock {clk axi_clk} {
  set latencies [register_latencies $clock]
  lassign [latency_summary [dict values $latencies]] count mean($clock) least greatest
  puts [format "Skew: %-8s %6d registers, mean insertion %7.1f ps, least %7.1f ps, greatest %7.1f ps, skew %6.1f ps" \
    $clock $count $mean($clock) $least $greatest [expr {$greatest - $least}]]

  # Name the earliest and latest registers
  set ranked [lsort -real -stride 2 -index 1 $latencies]
  foreach {pin latency} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts [format "Skew: %-8s %7.1f ps at %s" $clock $latency $pin]
  }
}
report_clock_skew -digits 1

# Compare the means
set gap [expr {$mean(axi_clk) - $mean(clk)}]
puts [format "Skew: axi_clk mean minus clk mean %.1f ps at the %s corner, limit %.1f ps" $gap $corner $limit]
if {abs($gap) > $limit} {
  puts "Skew: FAIL, the two trees' mean insertion delays differ by more than $limit ps"
  exit 1
}
puts "Skew: PASS"
