# Macro columns and crossing-bus regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the macros by master, in instance name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set stripes [macros_of $block fakeram_256x128]
set raws [macros_of $block fakeram7_64x256]
set tags [macros_of $block fakeram7_128x64]
if {[llength $stripes] != 4 || [llength $raws] != 2 || [llength $tags] != 1} {
  error "Floorplan: expected 4 stripes, 2 raw buffers and 1 tag SRAM, found [llength $stripes], [llength $raws], [llength $tags]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [lindex $stripes 0]] stripe_w stripe_h
lassign [size_of [lindex $raws 0]] raw_w raw_h
lassign [size_of [lindex $tags 0]] tag_w tag_h

# Snap macro rows to the M4 track pitch so that the left-edge pins sit on tracks
set m4_pitch 0.048
set channel 15.0
set stripe_y [expr {floor(($core_y1 - $stripe_h) / $m4_pitch) * $m4_pitch}]
set raw_y [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]
set tag_y [expr {floor(($core_y1 - $tag_h) / $m4_pitch) * $m4_pitch}]
# Tag SRAM orientation, which a trial can mirror
set tag_orient R0
if {[info exists ::env(TAG_SRAM_ORIENT)]} {
  set tag_orient $::env(TAG_SRAM_ORIENT)
}

# Place the west column mirrored with its pins facing east (S0 outer, S1 inner, B0 below), the east
# column as is with its pins facing west, and the tag SRAM in the north of the centre
lassign $stripes s0 s1 s2 s3
lassign $raws b0 b1
set placements [list \
  $s0 $core_x0 $stripe_y MY \
  $s1 [expr {$core_x0 + $stripe_w + $channel}] $stripe_y MY \
  $b0 $core_x0 $raw_y MY \
  $s2 [expr {$core_x1 - 2 * $stripe_w - $channel}] $stripe_y R0 \
  $s3 [expr {$core_x1 - $stripe_w}] $stripe_y R0 \
  $b1 [expr {$core_x1 - $raw_w}] $raw_y R0 \
  [lindex $tags 0] [expr {($core_x0 + $core_x1 - $tag_w) / 2}] $tag_y $tag_orient]

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %-40s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Find the crossing-bus stages by connectivity through buffers and inverters
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc flops_from_port {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc flops_to_port {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} break
    foreach in [$driver getITerms] {
      if {[$in isInputSignal]} { set net [$in getNet] }
    }
  }
  if {$driver ne "" && [[$driver getMaster] isSequential]} { return [list $driver] }
  return {}
}

proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst]]
    }
  }
  return {}
}

set stage_in {}
set stage_out {}
foreach bterm [$block getBTerms] {
  if {[string match xbus_in_* [$bterm getName]]} {
    lappend stage_in {*}[flops_from_port $bterm]
  } elseif {[string match xbus_out_* [$bterm getName]]} {
    lappend stage_out {*}[flops_to_port $bterm]
  }
}
set stage_in [lsort -unique $stage_in]
set stage_out [lsort -unique $stage_out]
foreach flop $stage_in { lappend stage_in {*}[gate_of $flop] }
foreach flop $stage_out { lappend stage_out {*}[gate_of $flop] }
set stage_in [lsort -unique $stage_in]
set stage_out [lsort -unique $stage_out]
if {[llength $stage_in] < 129 || [llength $stage_out] < 129} {
  error "Floorplan: crossing-bus stages have [llength $stage_in] and [llength $stage_out] cells, 129 or more expected"
}

# Put each stage in a region at one third and two thirds of the width, tall like the pins that feed it
proc make_region {block name members x_mid y_mid} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set width [expr {sqrt($area / 0.5 / 3.0)}]
  set height [expr {3.0 * $width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x_mid - $width / 2) * $dbu)}] [expr {round(($y_mid - $height / 2) * $dbu)}] \
    [expr {round(($x_mid + $width / 2) * $dbu)}] [expr {round(($y_mid + $height / 2) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Floorplan: region %s, %d cells, %.1f x %.1f um at %.1f %.1f" $name [llength $members] $width $height $x_mid $y_mid]
}
set y_mid [expr {($core_y0 + $core_y1) / 2}]
make_region $block xbus_stage1 $stage_in [expr {$core_x0 + ($core_x1 - $core_x0) / 3}] $y_mid
make_region $block xbus_stage2 $stage_out [expr {$core_x0 + 2 * ($core_x1 - $core_x0) / 3}] $y_mid
