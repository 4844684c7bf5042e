# Core reset fall at the two registers that sample it on one edge

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(WINDOW_CORNER)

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

# Read the routed layout and its extraction, with only the two clocks and the tree built. The
# constraints' bound on rst_n would replace each register's clock arrival and setup time.
puts "Window: reading $::env(WINDOW_DEF) at the $corner corner"
read_def $::env(WINDOW_DEF)
source $project/flow/layer_rc.tcl
read_spef $::env(WINDOW_SPEF)
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports rst_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Time the fall through the asynchronous set of the port chain as well
set sta_preset_clear_arcs_enabled 1

# Find the latest time, from the ideal clock edge, at which rst_n may fall for a register to take the
# fall at that edge: the clock's arrival at the register less the fall's delay and the setup time
proc latest_fall {pin period} {
  sta::redirect_string_begin
  report_checks -fall_from [get_ports rst_n] -to [get_pins $pin] -path_delay max -format full_clock_expanded -digits 1
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {([-0-9.]+)\s+clock clk \(rise edge\)} $report -> launch] ||
      ![regexp {([-0-9.]+)\s+data arrival time} $report -> arrival] ||
      ![regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time\s+([-0-9.]+)\s+data required time} $report -> setup required]} {
    error "Window: no timed fall of rst_n to $pin"
  }
  set clock_arrival [expr {$required - $setup - $period}]
  set arrival [expr {$arrival - $launch}]
  set latest [expr {$clock_arrival - $arrival + $setup}]
  puts [format "Window: %s clock arrival %.1f ps, fall arrival %.1f ps, setup %.1f ps, latest fall %.1f ps" \
    $pin $clock_arrival $arrival [expr {-$setup}] $latest]
  return $latest
}

set sample_latest [latest_fall u_core_reset.u_sample1/D 909.0]
set ready_latest [latest_fall {u_csr.u_axi.core_ready_q$_DFF_P_/D} 1818.0]
puts [format "Window: a fall of rst_n from %.1f to %.1f ps about an axi_clk edge reaches u_sample1 at that edge and core_ready_q at the next, %.1f ps, and the core logic reset then waits one axi_clk edge for core_ready_q" \
  $ready_latest $sample_latest [expr {$sample_latest - $ready_latest}]]
