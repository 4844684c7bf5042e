# Abstract of the routed block

read_db $::env(VIEWS_LAYOUT)/6_final.odb

# Cover each layer that the block uses over its whole area, so that no top-level wire can enter it
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

# Keep the obstructions on the routing layers up to M8 only. M9 carries nothing but the VDD and VSS
# pins, which the chip's grid lands on, and the implant layers are no concern of the chip's router.
set channel [open $::env(VIEWS_OUT)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
  if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}}]
  }
  if {!$skip} { lappend kept $line }
}
set channel [open $::env(VIEWS_OUT) w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "Views: obstructions kept on M1 to M8"
