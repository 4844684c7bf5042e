# Timing model at one corner

source [file join [file dirname [info script]] views_load.tcl]
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Find the derates that the constraints set on every cell and net
set file [open $::env(VIEWS_SDC)]
set derates {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay ([0-9.]+)$} $line -> side kind factor]} {
    dict set derates $side $kind $factor
  }
}
close $file
foreach side {early late} {
  if {![dict exists $derates $side cell] || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "Views: the $side derate must be set once for cells and nets alike"
  }
}

# Write the model as it comes, and keep it beside the scaled copy
set model $::env(VIEWS_OUT).raw
write_timing_model -library_name zrop_$corner -cell_name zrop $model

# The model holds the derates in its checks but leaves them out of its delay arcs and clock tree
# paths. Scale every delay table, since the clock tree, registers and output buffers behind an arc
# all take the same derate: the early one for the shortest clock tree path and in groups with an
# sdf_cond, where the model keeps its early times, and the late one elsewhere.
set input [open $model]
set output [open $::env(VIEWS_OUT) w]
set factor 1.0
set scaled 0
set in_table 0
set in_values 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*timing\(\)} $line]} {
    set factor [dict get $derates late cell]
  } elseif {[regexp {^\s*sdf_cond\s*:} $line] || [regexp {^\s*timing_type\s*:\s*min_clock_tree_path} $line]} {
    set factor [dict get $derates early cell]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set in_table 1
    incr scaled
  } elseif {$in_table && [regexp {^\s*\}} $line]} {
    set in_table 0
  }
  if {$in_table && [regexp {^\s*values\(} $line]} {
    set in_values 1
  }
  if {$in_values} {
    set parts [split $line "\""]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
      set numbers [lmap number [split [lindex $parts $index] ","] {format %.2f [expr {$number * $factor}]}]
      lset parts $index [join $numbers ","]
    }
    set line [join $parts "\""]
    if {[string match "*);" [string trim $line]]} {
      set in_values 0
    }
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  error "Views: the model has no delay table to scale"
}
puts "Views: $scaled delay tables scaled by [dict get $derates early cell] (early) and [dict get $derates late cell] (late)"
