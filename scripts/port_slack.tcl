# Worst slack at each port

# Write a line for each data port with its worst setup and hold slack in ps, or none where no path is timed
proc write_port_slack {file_name} {
  set ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
  set file [open $file_name w]
  foreach name [lsort -dictionary $ports] {
    set line $name
    foreach side {slack_max slack_min} {
      set slack [get_property [get_ports $name] $side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        append line " none"
      } else {
        append line [format " %.2f" $slack]
      }
    }
    puts $file $line
  }
  close $file
  puts "Port slack: [llength $ports] ports written to $file_name"
}
