# Placed design checks and reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Join new cells to the supplies, then check that every supply pin has its net
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "Check: $open_supplies unconnected supply pins"
if {$open_supplies} { lappend failures "$open_supplies unconnected supply pins" }

# Check legal placement of cells
if {[catch {check_placement -verbose} message]} {
  puts "Check: $message"
  lappend failures "illegal placement"
}

# Check that every macro is fixed, on the grid, inside the core and clear of the others
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    set edge [$other getBBox]
    if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Check: [llength $macros] macros"

# Read the constraints again and note every query that finds nothing. The flow sources this file
# inside a procedure, so the list is global.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
        lappend ::empty_queries "QUERY $pattern"
      }
    }
    return [uplevel 1 [list ::checked_QUERY {*}$args]]
  }]
}
source $::env(CONSTRAINTS_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename ::checked_$query $query
}
foreach query $::empty_queries {
  puts "Check: constraint matches nothing: $query"
  lappend failures "constraint matches nothing: $query"
}

# Check that every endpoint is constrained
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp -nocase {unconstrained|no clock|loop|multiple clock} $setup_report]} { lappend failures "check_setup reports problems" }

# Report logic density for the centre and the channels and pockets of each column
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set side [expr {[$inst getOrient] eq "MY" ? "west" : "east"}]
  if {$master eq "fakeram_256x128"} {
    lappend stripes($side) [list [[$inst getBBox] xMin] [$inst getBBox]]
  } elseif {$master eq "fakeram7_64x256"} {
    set raw($side) [$inst getBBox]
  }
}
lassign [lmap entry [lsort -integer -index 0 $stripes(west)] {lindex $entry 1}] west_outer west_inner
lassign [lmap entry [lsort -integer -index 0 $stripes(east)] {lindex $entry 1}] east_inner east_outer
set areas [list \
  centre [list [$west_inner xMax] [$core yMin] [$east_inner xMin] [$core yMax]] \
  west_channel [list [$west_outer xMax] [$west_outer yMin] [$west_inner xMin] [$west_outer yMax]] \
  east_channel [list [$east_inner xMax] [$east_outer yMin] [$east_outer xMin] [$east_outer yMax]] \
  west_pocket [list [$raw(west) xMax] [$core yMin] [$west_inner xMax] [$raw(west) yMax]] \
  east_pocket [list [$east_inner xMin] [$core yMin] [$raw(east) xMin] [$raw(east) yMax]]]
foreach {name box} $areas {
  set used($name) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name area} $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used($name) [expr {$used($name) + [$master getWidth] * double([$master getHeight])}]
    }
  }
}
foreach {name area} $areas {
  lassign $area x0 y0 x1 y1
  puts [format "Density: %-13s %6.1f x %6.1f um, cells %8.1f um2, %5.1f%%" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$used($name) / $dbu / $dbu}] [expr {100.0 * $used($name) / (($x1 - $x0) * double($y1 - $y0))}]]
}

# Time the placed design at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
if {[llength $failures]} {
  error "Check: [llength $failures] failures: [join $failures {; }]"
}
puts "Check: placed design passes"
