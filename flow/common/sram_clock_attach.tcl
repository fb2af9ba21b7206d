# SRAM clock pins onto the register tree

# Each pin joins the net, below its old clock net and above every clock gate, that clocks
# registers or gates and whose driver stands nearest to it. The SRAM is then clocked with the
# tree's last ungated level instead of on a branch of its own.
proc tree_leaf_nets { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|CKINV|INV)} [$master getName]] } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [$iterm getMTerm] == [$master findMTerm CLK] } {
        set registers 1
      }
    }
    if { $registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 941 "No register leaf below [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "SRAM clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
