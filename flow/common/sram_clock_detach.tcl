# SRAM clock pins off the tree

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops around them. Their clock pins leave the clock net here, and sram_clock_attach.tcl hangs
# each one on the nearest leaf net of the register tree once the tree is built.
set ::sram_clock_pins {}
foreach cell [get_cells *] {
  if { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins taken off their clock nets"
