# Setup and hold at the counter registers and through the new cells, on one routed layout at one corner
#
# Reads TIMING_DEF at TIMING_CORNER (slow or fast), extracts its wires as sign-off's rules do into
# TIMING_SPEF, and reports the worst slack of the whole design, at the D pins of the 160 counter
# registers, and through the cells that the ECO added, if the layout has any.

set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)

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

read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $project/constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
source $project/flow/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "slow" ? "max" : "min"}]
set what [expr {$corner eq "slow" ? "setup" : "hold"}]

proc worst {pins check} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$check]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "Timing: no timed pin in the group" }
  return $worst
}

set counters [get_pins -quiet u_csr.*_count_q*/D]
if {[llength $counters] != 160} { error "Timing: [llength $counters] counter register inputs, not 160" }
puts [format "Timing: $corner $what, whole design %.1f ps" [sta::worst_slack -$check]]
puts [format "Timing: $corner $what, counter register inputs (160) %.1f ps" [worst $counters $check]]
set new [get_pins -quiet eco1_*/Y]
if {[llength $new] > 0} {
  puts [format "Timing: $corner $what, through the new cells ([llength $new]) %.1f ps" [worst $new $check]]
  report_checks -path_delay $check -through $new -format end -group_path_count 5 -digits 1
} else {
  puts "Timing: $corner $what, the layout has no new cell"
}
report_checks -path_delay $check -to $counters -digits 1
