# Layout picture of the ECO, with the places of its new cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Drop the power grid with its pins and the signal wires from this session only, so that the cells show
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# List the new cells' boxes in microns for the markers, and frame them with 3 um around
set boxes [open $::env(PICTURE_BOXES) w]
set frame {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  puts $boxes [format "%.3f %.3f %.3f %.3f" {*}$corners]
  if {$frame eq ""} {
    set frame $corners
  } else {
    lassign $frame x0 y0 x1 y1
    set frame [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
}
close $boxes
lassign $frame x0 y0 x1 y1
set frame [list [expr {$x0 - 3}] [expr {$y0 - 3}] [expr {$x1 + 3}] [expr {$y1 + 3}]]
set out [open $::env(PICTURE_FRAME) w]
puts $out $frame
close $out

# Picture the die at 0.1 um a pixel, and the frame at 0.02
set die [$block getDieArea]
save_image -resolution 0.1 -area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] \
  $::env(PICTURE_PNG)
save_image -resolution 0.02 -area $frame $::env(PICTURE_ZOOM_PNG)
