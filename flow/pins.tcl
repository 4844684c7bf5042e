# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Take the centre span between the stripe columns, and the wider one between the raw buffers
set west_edge 0.0
set east_edge $die_x1
set west_raw 0.0
set east_raw $die_x1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeram7_64x256}} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$master eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, $x1)}]
  } elseif {$master eq "fakeram_256x128"} {
    set east_edge [expr {min($east_edge, $x0)}]
  } elseif {[$inst getOrient] eq "MY"} {
    set west_raw [expr {max($west_raw, $x1)}]
  } else {
    set east_raw [expr {min($east_raw, $x0)}]
  }
}
set middle [expr {$die_x1 / 2}]
set y_mid [expr {$die_y1 / 2}]

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports $pattern]
    if {![llength $found]} {
      error "Pins: no port matches $pattern"
    }
    lappend names {*}[lmap port $found {get_full_name $port}]
  }
  return $names
}

# Keep clocks and resets in the middle of the north edge
set_io_pin_constraint -pin_names [ports_of {clk axi_clk rst_n axi_rst_n}] \
  -region top:[expr {$middle - 4}]-[expr {$middle + 4}]

# Put the quad input, AXI4-Lite and scan ports on the north edge over the centre
set_io_pin_constraint -pin_names [ports_of {quad_* axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp* scan_* test_mode}] \
  -region top:$west_edge-$east_edge

# Put both L2 channels on the south edge under the centre
set_io_pin_constraint -pin_names [ports_of {l2_*}] -region bottom:$west_raw-$east_raw

# Bring the crossing bus in at mid-height on the west and out on the east, masks just below it
set_io_pin_constraint -pin_names [ports_of {xbus_in_*}] -region left:[expr {$y_mid - 22}]-[expr {$y_mid + 22}]
set_io_pin_constraint -pin_names [ports_of {xbus_out_*}] -region right:[expr {$y_mid - 22}]-[expr {$y_mid + 22}]
set_io_pin_constraint -pin_names [ports_of {mask_*}] -region right:[expr {$y_mid - 32}]-[expr {$y_mid - 23}]
puts [format "Pins: north span %.2f to %.2f um, south span %.2f to %.2f um, crossing bus around y %.2f um" \
  $west_edge $east_edge $west_raw $east_raw $y_mid]
