# Hand-off views in a larger floorplan

set kit $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
source [file join [file dirname [info script]] port_slack.tcl]

# Read the abstract and the model as a chip would, with the library of the SDC's driving cell
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/zrop.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $views/zrop_$corner.lib
set master [[ord::get_db] findMaster zrop]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "Views: zrop is %.3f x %.3f um" $width $height]
set faults 0

# Count the signal pins by side and layer, and find the supply pins' layers
set ports {}
set side_count {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  dict set ports $name [string tolower [$mterm getIoType]]
  set box [$mterm getBBox]
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == [$master getWidth]} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == [$master getHeight]} { lappend sides north }
  if {[llength $sides] != 1} {
    puts "Views: FAIL, pin $name is not on exactly one edge"
    incr faults
    continue
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict incr side_count "$sides $layer"
}
dict for {key count} $side_count {
  puts "Views: $count signal pins on the [lindex $key 0] edge on [lindex $key 1]"
}
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net] ? [dict keys [dict get $supply_layers $net]] : {}}]
  puts "Views: $net pin on [join $layers {, }]"
  if {$layers ne "M9"} {
    puts "Views: FAIL, $net must be a pin on M9 alone"
    incr faults
  }
}

# Expect the obstructions to cover the whole block on every signal layer
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    puts "Views: FAIL, the obstructions leave part of $layer open"
    incr faults
  }
}
puts "Views: obstructions cover the whole block on [join [lsort -dictionary $covered] {, }]"

# Write a top level that only passes every port to the block
set directions {}
set bits {}
dict for {name direction} $ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  } else {
    set base $name
  }
  dict set directions $base $direction
}
set file [open $work/chip_top_$corner.v w]
puts $file "module chip_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
  }
  puts $file "  $direction $range$base;"
}
puts $file "  zrop u_zrop ([join [lmap base [dict keys $directions] {format .%s(%s) $base $base}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/chip_top_$corner.v
link_design chip_top

# Place the block as a macro in the middle of a 400 x 300 um die, with the top-level pins on the die's edges
initialize_floorplan -die_area {0 0 400 300} -core_area {10.8 10.8 389.2 289.2} -site asap7sc7p5t
make_tracks
set_routing_layers -signal M2-M7
place_macro -macro_name u_zrop -location {84 77} -orientation R0
place_pins -hor_layers M6 -ver_layers M5
set instance [[ord::get_db_block] findInst u_zrop]
set box [$instance getBBox]
puts [format "Views: u_zrop placed at %.3f %.3f to %.3f %.3f um, %s" \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$instance getPlacementStatus]]

# Route every top-level net to the block's pins
global_route
detailed_route -output_drc $work/chip_top_drc_$corner.rpt
set file [open $work/chip_top_drc_$corner.rpt]
set report [string trim [read $file]]
close $file
puts "Views: [regexp -all -line {violation type} $report] routing violations on the nets to the block's pins"
if {$report ne ""} {
  incr faults
}
write_def $work/chip_top_$corner.def

# Time the ports by the model with the block's budgets. Leave out what names the block's inner
# cells, and keep the model's delays underated, since its arcs already hold the derates.
set file [open $views/zrop_func_$corner.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $file] "\n"] {get_pins|get_lib_cells}]
close $file
set file [open $work/chip_top_func_$corner.sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $work/chip_top_func_$corner.sdc
set_timing_derate -early -cell_delay 1.0 [get_lib_cells zrop_$corner/zrop]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells zrop_$corner/zrop]
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
write_port_slack $work/view_$corner.txt

if {$faults} {
  error "Views: $faults faults in the abstract"
}
puts "Views: abstract read and placed at $tag"
