# Register clock latency

# Return the latency in ps of each rising-edge register of a clock by clock pin name, midway
# between early and late arrival. The SRAMs and clock gates are left out, since they are no sinks
# of the register tree.
proc register_latencies {clock {scene ""}} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
    dict set latencies [get_full_name $pin] [pin_latency $pin $clock $scene]
  }
  if {![dict size $latencies]} {
    error "Latency: $clock reaches no register"
  }
  return $latencies
}

# Return the rising-edge latency in ps of a clock at one pin, midway between early and late
proc pin_latency {pin clock {scene ""}} {
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -scene $scene]
  }
  set head "($clock ^) r "

  # Build the command as a list, since the capture runs it outside this procedure
  with_output_to_variable text [list report_arrival {*}$scene_option -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "Latency: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Summarize a list of latencies as count, mean, least and greatest
proc latency_summary {latencies} {
  set sum 0.0
  foreach value $latencies {
    set sum [expr {$sum + $value}]
  }
  list [llength $latencies] [expr {$sum / [llength $latencies]}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]
}
