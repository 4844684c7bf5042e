# Clock tree preparation

# Take the SRAM clock pins off the clk net, so that the tree builder gives them no tree of their
# own. The tree's own hook hangs them on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "Clock tree: [$inst getName] is not clocked by clk"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk"
