# Standard-cell power of one run

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x128 fakeram7_64x256}

# Read the typical libraries of every threshold flavour, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take extracted parasitics where they exist, else estimate them from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $::env(POWER_LAYER_RC)
  estimate_parasitics -placement
  puts "power: note: no SPEF, parasitics estimated from the placement"
}

# Annotate the run's activity and report
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -digits 9 -format json > $::env(POWER_REPORT)
puts "power: report in $::env(POWER_REPORT)"
