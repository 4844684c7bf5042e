# Detailed route record and clock branch fix

write_db $::env(RESULTS_DIR)/5_2_route_unfixed.odb

# Extract the routed wires for both corners with the open extractor that sign-off uses. The layout
# tool's own extraction read up to 6 ps more hold than sign-off on the SRAM clock branches.
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/clock_latency.tcl
set spef $::env(RESULTS_DIR)/5_2_route.spef
proc extract_routed {project spef} {
  set def $::env(RESULTS_DIR)/5_2_route_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -threads $::env(NUM_CORES) -exit $project/flow/extract.tcl \
    >& $::env(LOG_DIR)/5_2_route_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed $project $spef

# Return the late rising arrival in ps of a clock at a register's clock pin
proc late_latency {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "Clock branch: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Return the cell that drives a pin's net, or an empty string at a port
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

# Count, for each buffer and clock gate above a register, its registers and the late ones among them.
# Port skew is judged on late arrivals with derates, so a register more than 30 ps after the mean is
# taken as late, against the limit of 45 ps.
set block [ord::get_db_block]
set latencies {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
  dict set latencies [get_full_name $pin] [late_latency $pin clk]
}
lassign [latency_summary [dict values $latencies]] count mean least greatest
puts [format "Clock branch: %d clk registers, late arrival mean %.1f ps, greatest %.1f ps" $count $mean $greatest]
set limit [expr {$mean + 30.0}]
array set total {}
array set late {}
dict for {name latency} $latencies {
  lassign [split $name /] instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  for {set level 0} {$level < 32} {incr level} {
    set driver [clock_driver $iterm]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} break
    set key [$driver getName]
    incr total($key)
    if {$latency > $limit} { incr late($key) }
    set iterm [$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# Swap each cell whose registers are all late to its SLVT twin, which has the same footprint and pins,
# so the routed wires stay as they are
set swapped 0
foreach key [array names total] {
  if {![info exists late($key)] || $late($key) != $total($key)} continue
  set instance [$block findInst $key]
  set name [[$instance getMaster] getName]
  if {![regsub {_R$|_L$} $name _SL twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Clock branch: no master $twin_name"
  }
  $instance swapMaster $twin
  puts "Clock branch: $key from $name to $twin_name above $total($key) late registers"
  incr swapped
}

# Time the result again
set latencies {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
  dict set latencies [get_full_name $pin] [late_latency $pin clk]
}
lassign [latency_summary [dict values $latencies]] count mean least greatest
puts [format "Clock branch: %d cells swapped, late arrival mean %.1f ps, greatest %.1f ps" $swapped $mean $greatest]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Read the constraints again, so that the port budgets count from the clock arrivals of the routed
# and extracted tree, as sign-off counts them. From the tree's estimate they took another reference
# register in zrop8, and its inputs read 5 ps more hold than sign-off.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Repair hold on the extracted wires, where the flow reads what sign-off reads, until the block's
# own margin holds. Every placed cell is locked first, so that only the new buffers move, and the nets
# that they touch are routed again.
proc worst_hold {} {
  with_output_to_variable text {report_worst_slack -min -digits 3}
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
    error "Routed hold: no worst hold slack in '$text'"
  }
  return $slack
}
for {set round 1} {$round <= 3} {incr round} {
  set worst [worst_hold]
  puts [format "Routed hold: round %d, worst hold %.1f ps against a margin of %s ps" $round $worst $::env(BLOCK_HOLD_MARGIN)]
  if {$worst >= $::env(BLOCK_HOLD_MARGIN)} break

  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Give the first round a setup margin, so that a hold cell on a net that a critical path shares is
  # a buffer just long enough for hold rather than a delay cell that takes the path's slack
  set setup_margin {}
  if {[info exists ::env(ROUTED_HOLD_SETUP_MARGIN)] && $round == 1} {
    set setup_margin [list -setup_margin $::env(ROUTED_HOLD_SETUP_MARGIN)]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$setup_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a new or resized cell
  set changed 0
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  global_route -end_incremental
  puts "Routed hold: $changed cells new or resized, $rewired more nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1

  # Extract the new wires
  extract_routed $project $spef
}
if {[worst_hold] < $::env(BLOCK_HOLD_MARGIN)} {
  puts "Routed hold: worst hold still under the block's margin after three rounds"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1

write_def $::env(RESULTS_DIR)/5_2_route.def
