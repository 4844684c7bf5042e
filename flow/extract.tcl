# Extraction of a routed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the platform's via resistance
source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: wrote $::env(EXTRACT_SPEF)"
