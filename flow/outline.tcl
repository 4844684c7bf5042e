# Core outline from the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    lappend flops $size $flavour
  }
}

# Add the growth of the scan swap, each DFFHQN becoming the SDFH of its size
set scan_growth 0.0
foreach {size flavour} $flops {
  set plain [$db findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set scan_growth [expr {$scan_growth + ([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / double($dbu * $dbu)}]
}
set scan_area [expr {$cell_area + $scan_growth}]

set row_height 0.270
set site_width 0.054
set aspect 1.6
set utilization 0.54
set margin 1.080

# Leave room for both macro columns, two stripes above a raw buffer and a row between them
set least_height [expr {84.0 + 46.8 + 1.08}]

# Solve for the height, with one tap each 25 um of every row as the tap estimate
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set height [expr {sqrt(($scan_area + $macro_area) / $utilization / $aspect)}]
for {set pass 0} {$pass < 5} {incr pass} {
  set taps [expr {($height / $row_height) * ($aspect * $height / 25.0 + 2)}]
  set height [expr {sqrt(($scan_area + $macro_area + $taps * $tap_area) / $utilization / $aspect)}]
}
set fitted_height $height
if {$height < $least_height} {
  set height $least_height
}

# Snap to an even number of rows and a whole number of sites
set rows [expr {2 * int(ceil($height / $row_height / 2.0))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $height / $site_width))}]
set width [expr {$sites * $site_width}]

puts [format "Outline: cells %.1f um2 (%.1f after scan), macros %.1f um2, %d flops to swap" \
  $cell_area $scan_area $macro_area [expr {[llength $flops] / 2}]]
puts [format "Outline: height %.2f um at 54%% (least %.2f), core %.3f x %.3f um" \
  $fitted_height $least_height $width $height]

# Keep a frozen outline from the settings, else take the fitted one
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  puts "Outline: frozen"
} else {
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
}
puts [format "Outline: die %s, core %s, %.1f%% of the core before taps" $::env(DIE_AREA) $::env(CORE_AREA) \
  [expr {100.0 * ($scan_area + $macro_area) / ($width * $height)}]]
