# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/scripts/clock_latency.tcl

# Collect the nets of the ungated clk tree that drive register clock pins, with the polarity of each
proc register_leaf_nets {block port} {
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set parity [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] $parity
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [$iterm isClocked] && ![string match ICG* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf net of the register tree
set leaves [register_leaf_nets $block clk]
puts "Clock tree: [llength $leaves] leaf nets of the clk register tree"
foreach name $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      lassign [[$candidate getInst] getLocation] x y
      set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Measure both trees at the slow corner
estimate_parasitics -placement
proc mean_latency {clock} {
  lindex [latency_summary [register_latencies $clock slow]] 1
}
set clk_mean [mean_latency clk]
set axi_mean [mean_latency axi_clk]
puts [format "Clock tree: mean insertion clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
write_def $::env(RESULTS_DIR)/4_cts_unpadded.def

# Pad the axi_clk root with buffers at its port until its mean insertion delay comes within half the
# 30 ps limit of the clk tree's. The pads are kept from later repair, which would take them out.
set pad_cell BUFx4_ASAP7_75t_L
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu - 2.0}]
set pads 0
while {$clk_mean - $axi_mean > 15.0} {
  if {$pads == 40} {
    error "Clock tree: axi_clk still [expr {$clk_mean - $axi_mean}] ps early after $pads pads"
  }
  set root [get_nets -of_objects [get_ports axi_clk]]
  set pad [insert_buffer -net $root -buffer_cell $pad_cell -location [list $port_x $port_y] \
    -buffer_name axi_clk_pad -net_name axi_clk_pad]
  set_dont_touch $pad
  incr pads
  estimate_parasitics -placement
  set axi_mean [mean_latency axi_clk]
}
detailed_placement
estimate_parasitics -placement
set axi_mean [mean_latency axi_clk]
puts [format "Clock tree: %d pads at the axi_clk root, mean insertion clk %.1f ps, axi_clk %.1f ps" \
  $pads $clk_mean $axi_mean]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_def $::env(RESULTS_DIR)/4_cts.def
