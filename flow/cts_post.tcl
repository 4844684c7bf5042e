# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/scripts/clock_latency.tcl

# Collect the nets of the ungated clk tree one level above the nets that drive register clock
# pins, so that a new buffer on one of them reaches about the registers' own latency. Keep the
# net above each net of the tree, with even polarity, for the SRAM buffers to climb.
proc register_feeder_nets {block port} {
  set root [[$block findBTerm $port] getNet]
  set parent($root) ""
  set parity($root) 0
  array unset ::clock_parent
  set feeders {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set child [$output getNet]
            set parent($child) $net
            set parity($child) [expr {$parity($net) + [regexp {^(INV|CKINV)} $master]}]
            if {$parity($net) % 2 == 0} {
              set ::clock_parent([$child getName]) $net
            }
            lappend pending $child
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [$iterm isClocked] && ![string match ICG* $master]} {
        set drives_registers 1
      }
    }
    set feeder $parent($net)
    if {$drives_registers && $feeder ne "" && $parity($feeder) % 2 == 0 && $feeder ni $feeders} {
      lappend feeders $feeder
    }
  }
  return $feeders
}

# Give each SRAM a clock buffer of its own at its pin, fed from the nearest of those nets. A leaf
# that drove an SRAM pin directly over a long wire reached 223 ps of slew at SS, which slowed the
# registers on it and the reset synchronizer's removal check.
set sram_clock_cell BUFx4f_ASAP7_75t_L
set feeders [register_feeder_nets $block clk]
puts "Clock tree: [llength $feeders] nets feed the leaves of the clk register tree"
foreach name $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net $feeders {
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
  set pin_x [expr {[$pin xMin] / double($dbu)}]
  set pin_y [expr {[$pin yMin] / double($dbu)}]
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $sram_clock_cell \
    -location [list $pin_x $pin_y] -buffer_name sram_clock -net_name sram_clock
  puts [format "Clock tree: %s buffered from %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Move an SRAM's buffer one level up the tree while its clock arrives more than 20 ps after the
# registers' mean, since the wire from a far feeder can make the SRAM the latest sink
proc mean_latency {clock} {
  lindex [latency_summary [dict values [register_latencies $clock slow]]] 1
}
estimate_parasitics -placement
set clk_mean [mean_latency clk]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach name $::sram_clock_pins {
    set late [expr {[pin_latency [get_pins $name/clk] clk slow] - $clk_mean}]
    set sram_net [[[$block findInst $name] findITerm clk] getNet]
    foreach candidate [$sram_net getITerms] {
      if {[$candidate isOutputSignal]} { set buffer_input [[$candidate getInst] findITerm A] }
    }
    set feeder [[$buffer_input getNet] getName]
    puts [format "Clock tree: %s clocked %.1f ps after the register mean from %s" $name $late $feeder]
    if {$late > 20.0 && [info exists ::clock_parent($feeder)]} {
      $buffer_input disconnect
      $buffer_input connect $::clock_parent($feeder)
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
}
repair_clock_nets
detailed_placement

# Measure both trees at the slow corner
estimate_parasitics -placement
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

# Delay each reset port at its synchronizer's first registers. The functional constraints take
# hold off the reset ports, so repair never sees the removal and hold checks that shift times there,
# which missed by 61 ps at SS and 41 ps at FF. Six buffers give about twice that at both corners.
set delay_cell BUFx2_ASAP7_75t_R
foreach {synchronizer} {u_core_reset u_axi_reset} {
  set pins [get_pins [list $synchronizer.u_stage1/RESETN $synchronizer.u_stage2/SETN $synchronizer.u_sample1/D]]
  if {[llength $pins] != 3} {
    error "Clock tree: $synchronizer has no reset input pins to delay"
  }
  lassign [[$block findInst $synchronizer.u_stage1] getLocation] x y

  # Delay the pins of each net apart, since placement repair can put them behind separate buffers
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net loads} $by_net {
    for {set stage 0} {$stage < 6} {incr stage} {
      set buffer [insert_buffer -load_pins $loads -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${synchronizer}_delay -net_name ${synchronizer}_delay]
      set_dont_touch $buffer
    }
  }
}
detailed_placement

# Order the scan chains by clock leaf now that the leaves exist
source $::env(PROJECT_DIR)/flow/scan_order.tcl

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then legalize. Hold is repaired on the global routes and again on the extracted
# wires after detailed routing, where the flow reads the parasitics that sign-off reads.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_def $::env(RESULTS_DIR)/4_cts.def
