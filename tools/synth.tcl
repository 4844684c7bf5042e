# Synthesis of zrop

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# Read the SS libraries, LVT first for the units, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin, latches, scan and clock-gate cells, and the platform's congested sizes.
# The RTL instantiates its own clock gates and synchronizer flops, which stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# Take the build's defines, such as the lane count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top zrop {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/zrop.v

# Hold SLVT to 35% of the cells
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
}
puts [format "Synthesis: %d of %d cells are SLVT (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.35 * $total} {
  error "Synthesis: SLVT share over 35%"
}
