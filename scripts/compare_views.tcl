# Port slack of the views against flat timing

set corners [lassign $argv folder tolerance]
set shown {quad_valid l2_wr_credit xbus_in_data[0] axi_awvalid mask_valid xbus_out_data[10] axi_rdata[0] axi_awready rst_n}

# The reset inputs are bounded with -ignore_clock_latency, which a model can't carry, since its
# arcs count from the clock pin and hold the insertion delay
set unbounded {rst_n axi_rst_n}

# Read a slack file into {port {setup hold}}
proc read_slack {name} {
  set file [open $name]
  set slack {}
  foreach line [split [string trim [read $file]] "\n"] {
    dict set slack [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  return $slack
}

set faults 0
foreach corner $corners {
  set tag [string toupper $corner]
  set view [read_slack $folder/view_$corner.txt]
  set flat [read_slack $folder/flat_func_$corner.txt]

  # Show the chosen ports
  puts [format "Views: %s %-18s %9s %9s %7s %9s %9s %7s" $tag port "setup" "flat" "diff" "hold" "flat" "diff"]
  foreach port $shown {
    set line [format "Views: %s %-18s" $tag $port]
    foreach side {0 1} {
      set own [lindex [dict get $view $port] $side]
      set other [lindex [dict get $flat $port] $side]
      if {$own eq "none" || $other eq "none"} {
        append line [format " %9s %9s %7s" $own $other ""]
      } else {
        append line [format " %9.1f %9.1f %+7.1f" $own $other [expr {$own - $other}]]
      }
    }
    puts $line
  }

  # Judge every port of the view against flat timing
  foreach {side side_name} {0 setup 1 hold} {
    set worst 0.0
    set worst_port none
    set count 0
    dict for {port slacks} $flat {
      if {$port in $unbounded} continue
      set other [lindex $slacks $side]
      set own [lindex [dict get $view $port] $side]
      if {$own eq "none" || $other eq "none"} {
        if {$own ne $other} {
          puts "Views: FAIL, $port $side_name is timed in only one of view and flat at $tag ($own, $other)"
          incr faults
        }
        continue
      }
      incr count
      set difference [expr {$own - $other}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port $port
      }
      if {abs($difference) > $tolerance} {
        puts [format "Views: FAIL, %s %s differs by %+.1f ps at %s" $port $side_name $difference $tag]
        incr faults
      }
    }
    puts [format "Views: %s %s, %d ports, view minus flat at most %+.1f ps (%s)" $tag $side_name $count $worst $worst_port]
  }

  # Expect the stand-alone constraints of each mode never to be looser than the project's
  foreach mode {func shift} {
    if {![file exists $folder/project_${mode}_$corner.txt]} continue
    set plain [read_slack $folder/flat_${mode}_$corner.txt]
    set project [read_slack $folder/project_${mode}_$corner.txt]
    foreach {side side_name} {0 setup 1 hold} {
      set looser 0.0
      set stricter 0.0
      dict for {port slacks} $project {
        set original [lindex $slacks $side]
        set own [lindex [dict get $plain $port] $side]
        if {$own eq "none" || $original eq "none"} {
          if {$own ne $original} {
            puts "Views: FAIL, $port $side_name in $mode is timed by only one set of constraints at $tag"
            incr faults
          }
          continue
        }
        set looser [expr {max($looser, $own - $original)}]
        set stricter [expr {max($stricter, $original - $own)}]
      }
      puts [format "Views: %s %s %s, stand-alone constraints at most %.1f ps stricter and %.1f ps looser than the project's" \
        $tag $mode $side_name $stricter $looser]
      if {$looser > 0.5} {
        puts "Views: FAIL, the stand-alone $mode constraints are looser than the project's at $tag"
        incr faults
      }
    }
  }
}

if {$faults} {
  puts "Views: FAIL, $faults faults"
  exit 1
}
puts "Views: PASS, every port within $tolerance ps of flat timing"
