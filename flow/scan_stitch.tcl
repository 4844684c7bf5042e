# Scan chains stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_chains 15

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Sort the scan flops by clock
set by_clock [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] clock inversions
  if {![dict exists $by_clock $clock] || $inversions % 2} {
    error "Scan stitch: [$inst getName] is clocked from '$clock' with $inversions inversions"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}
puts "Scan stitch: [llength [dict get $by_clock clk]] clk flops, [llength [dict get $by_clock axi_clk]] axi_clk flops"

# Order a strip down its west half and up its east half, so both ends lie at the north edge
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# Cut the clk flops into strips of equal count from west to east; the axi_clk flops make one chain
set clk_flops [lsort -integer -index 1 [dict get $by_clock clk]]
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine [dict get $by_clock axi_clk]]

# Make sure that a pin has a net to join
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Join scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_q_[$flop getName]"]
  }

  # Release scan_out from its tie cell and drive it from the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  # Gate scan_out with scan_en, because a chain can end on a register without reset, whose
  # unknown power-up value would otherwise show at the port in functional mode
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated

  set clock [expr {$chain < $core_chains ? "clk" : "axi_clk"}]
  puts $report "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts "Scan stitch: chain $chain on $clock, [llength $flops] flops"
}
close $report
