# Scan chains ordered by clock leaf

# Each chain keeps its flops and its ports, and only the order inside it changes. Flops that share
# a leaf net of the tree are joined one after another, so that most scan links launch and capture on
# the same leaf and need no hold buffer. The leaves follow the order in which the placement-time
# stitch first met their flops, which keeps the chain's path through the strip.
set block [ord::get_db_block]
set chains_file $::env(REPORTS_DIR)/scan_chains.txt

# Read the chains that placement stitched
set chains {}
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
    lappend chains [list $index $clock $count {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list $name]]
  }
}
close $channel

# Follow each chain from its scan_in port, and fail on a chain that the netlist no longer matches
proc chain_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "Scan order: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  return $net
}

set report [open $chains_file w]
set links 0
set shared 0
foreach chain $chains {
  lassign $chain index clock count names
  if {[llength $names] != $count} {
    error "Scan order: chain $index lists [llength $names] flops under a count of $count"
  }

  # Group the flops by the net at their clock pin, in order of first appearance
  set leaves {}
  set rank 0
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "Scan order: chain $index names $name, which is not in the design"
    }
    set leaf [[chain_net_of [$flop findITerm CLK]] getName]
    dict lappend leaves $leaf [list $flop $rank]
    incr rank
  }

  # Order the leaves by the mean position of their flops in the placement-time order
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members { incr sum [lindex $member 1] }
    lappend keyed [list $leaf [expr {double($sum) / [llength $members]}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $keyed] {
    foreach member [dict get $leaves [lindex $entry 0]] {
      lappend ordered [lindex $member 0]
    }
  }

  # Remove the buffers that a scan link leaves driving nothing once its SI pin moves away
proc drop_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver $iterm
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::scan_order_dropped
    set net $upstream
  }
}
set ::scan_order_dropped 0

# Join scan_in to the first SI and each QN to the next SI, and move the scan_out gate to the last QN
  set previous [chain_net_of [[$block findInst [lindex $names 0]] findITerm SI]]
  set previous_leaf ""
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    drop_dangling $old
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne ""} {
      incr links
      if {$leaf eq $previous_leaf} { incr shared }
    }
    set previous_leaf $leaf
    set previous [chain_net_of [$flop findITerm QN]]
  }
  set gate_input [[$block findInst "scan_out_gate_$index"] findITerm A]
  set old [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous
  drop_dangling $old

  puts $report "chain $index $clock $count"
  foreach flop $ordered {
    puts $report "  [$flop getName]"
  }
  puts "Scan order: chain $index on $clock, $count flops on [dict size $leaves] leaves"
}
close $report
puts [format "Scan order: %d of %d scan links launch and capture on one leaf net, %d link buffers removed" \
  $shared $links $::scan_order_dropped]
