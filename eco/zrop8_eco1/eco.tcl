# Functional ECO 1 of zrop8: read-and-clear counter aliases

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]
set report $::env(REPORTS_DIR)/eco_changes.txt
set changes [open $report w]

# Index the released cells by their plain names
array set by_name {}
foreach inst [$block getInsts] {
  set by_name([string map {\\ ""} [$inst getName]]) $inst
}

proc cell {name} {
  if {![info exists ::by_name($name)]} { error "ECO: no cell $name in the released database" }
  return $::by_name($name)
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Return the output net of a register, which the kit gives as QN only
proc register_qn {name} {
  set inst [cell $name]
  if {[$inst findITerm Q] ne "NULL"} { error "ECO: $name has a Q pin, not QN alone" }
  return [pin_net $inst QN]
}

# Return the copy of a net, through buffers and inverter pairs, with a load nearest the anchor, so
# that a new load adds no long wire to a register's own output
proc nearest_copy {net anchor} {
  set box [$anchor getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best $net
  set best_distance ""
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    if {[lsearch -exact $seen $current] >= 0} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!$inverted} {
        set load_box [$inst getBBox]
        set distance [expr {abs([$load_box xMin] - $x) + abs([$load_box yMin] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
      }
      if {[regexp {^(BUF|INV)x} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next [expr {[string match INV* $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $best
}

# Touched nets lose their wires before the incremental route
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Add a cell beside an anchor cell, with its output on a new net and its inputs on the given nets
set added {}
proc add_cell {master name anchor inputs} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} { error "ECO: no master $master" }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  set out [odb::dbNet_create $::block [regsub {^eco1_} $name eco1_net_]]
  [$inst findITerm Y] connect $out
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  touch $out
  lappend ::added [list $inst $anchor]
  puts $::changes "add $master $name near [$anchor getName]"
  return $out
}

# Move a load pin from its net to another one
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  puts $::changes "move [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Open an incremental route before the first edit
global_route -start_incremental

# Read address and take
# The alias of counter k is word 0x10 + k. The read decode sees every word from 0x10 to 0x17 as the
# one eight below it (address bit 4 cleared and bit 3 set), so that an alias reads as its counter.
# The other words of that range stay unmapped, as every word above 0x0C is. The address registers
# give QN only, so n<i> is the inverse of address bit i.
for {set bit 0} {$bit < 10} {incr bit} {
  set address_inst($bit) [cell "u_csr.u_axi.araddr_q\[$bit\]\$_DFF_P_"]
  set n($bit) [register_qn "u_csr.u_axi.araddr_q\[$bit\]\$_DFF_P_"]
}
set decode_anchor $address_inst(4)

set mapped_n4 [add_cell OR2x2_ASAP7_75t_R eco1_address_mapped_n4 $address_inst(4) [list A $n(4) B $n(3)]]
set mapped_n3 [add_cell AND2x2_ASAP7_75t_R eco1_address_mapped_n3 $address_inst(3) [list A $n(3) B $n(4)]]

# Move every load of address bits 4 and 3 but the scan path onto the remapped bits
proc is_scan_load {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate* [$inst getName]]}]
}
foreach {bit mapped} [list 4 $mapped_n4 3 $mapped_n3] {
  set moved 0
  foreach iterm [$n($bit) getITerms] {
    if {[$iterm isOutputSignal] || [is_scan_load $iterm]} continue
    set inst [$iterm getInst]
    if {[string match eco1_* [$inst getName]]} continue
    move_pin $inst [[$iterm getMTerm] getName] $mapped
    incr moved
  }
  if {$moved == 0} { error "ECO: address bit $bit feeds no read decode" }
  puts "ECO: address bit $bit, $moved decode pins moved"
}

# Decode words 0x10 to 0x17 for the take, and buffer the low bits for the five alias decoders
set high_zero [add_cell AND5x1_ASAP7_75t_R eco1_address_high_zero $decode_anchor \
  [list A $n(9) B $n(8) C $n(7) D $n(6) E $n(5)]]
set not_block_low [add_cell NAND2x1_ASAP7_75t_R eco1_address_not_block_low $decode_anchor \
  [list A $high_zero B $n(3)]]
set in_block [add_cell NOR2x1_ASAP7_75t_R eco1_address_in_block $decode_anchor \
  [list A $n(4) B $not_block_low]]
for {set bit 0} {$bit < 3} {incr bit} {
  set a($bit) [add_cell INVx1_ASAP7_75t_R eco1_address_bit$bit $address_inst($bit) [list A $n($bit)]]
  set b($bit) [add_cell BUFx2_ASAP7_75t_R eco1_address_bit${bit}_n $address_inst($bit) [list A $n($bit)]]
}

# The core takes a read in the first cycle of its request
set ack_inst [cell "u_csr.read_ack_q\$_SDFFE_PP0P_"]
set ack_n [register_qn "u_csr.read_ack_q\$_SDFFE_PP0P_"]
set request_n [register_qn "u_csr.u_axi.read_request_q\$_SDFFE_PP0P_"]
set axi_reset_n [nearest_copy [pin_net [cell u_axi_reset.u_logic_select] Y] $ack_inst]
set request [add_cell INVx1_ASAP7_75t_R eco1_read_request $ack_inst [list A $request_n]]
set take_alias [add_cell AND4x1_ASAP7_75t_R eco1_take_alias $ack_inst \
  [list A $ack_n B $axi_reset_n C $request D $in_block]]
puts "ECO: read take from [$ack_n getName], [$axi_reset_n getName] and [$request_n getName]"

# Counter gate opens for an alias read
set gate [cell u_csr.u_counter_gate.u_icg]
set enable [pin_net $gate ENA]
set enable_new [add_cell OR2x2_ASAP7_75t_R eco1_counter_enable $gate [list A $enable B $take_alias]]
move_pin $gate ENA $enable_new

# Counting goes on unless a core reset or a clear: the term that gates the adder's sum into
# PASS_COUNT bit 4, whose other input comes from the adder
set pass4 [cell "u_csr.pass_count_q\[4\]\$_SDFF_PP0_"]
set pass4_d [pin_net $pass4 D]
set keep ""
foreach iterm [$pass4_d getITerms] {
  if {![$iterm isOutputSignal]} continue
  set and_gate [$iterm getInst]
}
if {![string match AND2* [[$and_gate getMaster] getName]]} {
  error "ECO: PASS_COUNT bit 4 is not gated by an AND2"
}
foreach pin {A B} {
  set net [pin_net $and_gate $pin]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  if {![string match FA* $driver]} { set keep $net }
}
if {$keep eq ""} { error "ECO: no counting term found at PASS_COUNT bit 4" }
puts "ECO: counting term [$keep getName]"

# Counters, each with its alias address bits, event registers and event width
set counters {
  quad      {0 0 0} {u_quad_in.event_quad$_SDFF_PP0_}
  miss      {0 0 1} {u_fill_evict.event_miss$_SDFF_PP0_}
  expand    {0 1 0} {u_tile_cache.event_expand$_SDFF_PP0_}
  writeback {0 1 1} {u_fill_evict.event_writeback$_SDFF_PP0_}
  pass      {1 0 0} {u_mask_out.event_pass_count[0]$_SDFF_PP0_ u_mask_out.event_pass_count[1]$_SDFF_PP0_
                     u_mask_out.event_pass_count[2]$_SDFF_PP0_ u_mask_out.event_pass_count[3]$_SDFF_PP0_
                     u_mask_out.event_pass_count[4]$_SDFF_PP0_}
}

foreach {counter code events} $counters {
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend registers [cell "u_csr.${counter}_count_q\[$bit\]\$_SDFF_PP0_"]
  }
  set anchor [lindex $registers 0]

  # Decode the alias
  set select {}
  foreach bit {2 1 0} value $code {
    lappend select [expr {$value ? $a($bit) : $b($bit)}]
  }
  set alias [add_cell AND4x1_ASAP7_75t_R eco1_${counter}_alias $anchor \
    [list A $take_alias B [lindex $select 0] C [lindex $select 1] D [lindex $select 2]]]
  set load_n [add_cell NAND2x1_ASAP7_75t_R eco1_${counter}_alias_load_n $anchor [list A $alias B $keep]]

  # Two drivers of the inverse alias, one for each half of the register bits
  set alias_low_n [add_cell INVx3_ASAP7_75t_R eco1_${counter}_alias_n0 [lindex $registers 8] [list A $alias]]
  set alias_high_n [add_cell INVx3_ASAP7_75t_R eco1_${counter}_alias_n1 [lindex $registers 24] [list A $alias]]

  # Low bits load the cycle's events and the others clear
  set width [llength $events]
  for {set bit 0} {$bit < 32} {incr bit} {
    set register [lindex $registers $bit]
    set d_old [pin_net $register D]
    set alias_n [expr {$bit < 16 ? $alias_low_n : $alias_high_n}]
    if {$bit < $width} {
      set event_n [nearest_copy [register_qn [lindex $events $bit]] $register]
      set event_load [add_cell NOR2x1_ASAP7_75t_R eco1_${counter}_event_load$bit $register \
        [list A $event_n B $load_n]]
      set d_new [add_cell AO21x1_ASAP7_75t_R eco1_${counter}_next$bit $register \
        [list A1 $d_old A2 $alias_n B $event_load]]
    } else {
      set d_new [add_cell AND2x2_ASAP7_75t_R eco1_${counter}_next$bit $register \
        [list A $d_old B $alias_n]]
    }
    move_pin $register D $d_new
  }
}
puts "ECO: [llength $added] cells added, [llength $touched] nets touched"

# Place the new cells
# Every released cell is locked and the fillers are taken out, so the legalizer puts each new cell
# into the free sites nearest its anchor and moves nothing else. Fillers that no new cell overlaps
# are then put back as they were, and the gaps beside the new cells are filled again.
set status {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match eco1_* [$inst getName]]} continue
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [$master getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    continue
  }
  lappend status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach entry $added {
  lassign $entry inst anchor
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach {inst value} $status {
  $inst setPlacementStatus $value
}

# Return the fillers that no new cell overlaps
set new_boxes {}
foreach entry $added {
  set box [[lindex $entry 0] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
foreach filler $fillers {
  lassign $filler name master orient x0 y0 x1 y1
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    puts $changes "remove $master $name at $x0 $y0: its sites hold a new cell"
    incr removed
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
puts "ECO: $removed fillers removed for new cells"

# Report where the new cells went, against their anchors
set worst 0
foreach entry $added {
  lassign $entry inst anchor
  set distance [expr {abs([[$inst getBBox] xMin] - [[$anchor getBBox] xMin]) +
    abs([[$inst getBBox] yMin] - [[$anchor getBBox] yMin])}]
  if {$distance > $worst} { set worst $distance }
  puts $changes "place [$inst getName] at [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
}
puts [format "ECO: farthest new cell %.2f um from its anchor" [expr {$worst / double([$block getDbUnitsPerMicron])}]]
write_db $::env(RESULTS_DIR)/3_place.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v
write_def $::env(RESULTS_DIR)/3_place.def
if {$stop_after eq "place"} { close $changes; exit }

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing

# Repair setup on the new cells alone: a new cell on a path with less than 20 ps of setup slack
# takes its SLVT twin, which has the same footprint and pins
set swapped 0
foreach entry $added {
  set inst [lindex $entry 0]
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  set master [[$inst getMaster] getName]
  if {$slack >= 20.0 || ![regsub {_R$} $master _SL twin_name]} continue
  $inst swapMaster [$db findMaster $twin_name]
  puts $changes [format "swap [$inst getName] to $twin_name, setup slack %.1f ps" $slack]
  incr swapped
}
puts "ECO: $swapped new cells swapped to SLVT for setup"
estimate_parasitics -global_routing
set worst_hold ""
foreach pin [get_pins eco1_*/Y] {
  set slack [get_property $pin slack_min]
  if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
}
if {$worst_hold < 0} { error [format "ECO: hold misses by %.1f ps through a new cell" $worst_hold] }
puts [format "ECO: worst hold slack through a new cell %.1f ps, so no hold repair" $worst_hold]
puts "ECO: timing on the global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins eco1_*/Y] -format end -group_path_count 10 -digits 1
report_checks -path_delay min -through [get_pins eco1_*/Y] -format end -group_path_count 10 -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
if {$stop_after eq "grt"} { close $changes; exit }

# Detailed route of the touched nets around the released wires
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
  error "ECO: the detailed route left violations, listed in eco_route_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

# Hand the layout to the final report and GDS steps of the flow
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
close $changes
