# Clock tree cells and the split of long clock leaves
# Sourced by the tree step (port_clock.tcl) and the routed slew ECO (eco_route.tcl).

proc port_clock_is_gate { inst } {
  string match ICG* [[$inst getMaster] getName]
}

# The tree builder's dummy loads, which balance a branch
proc port_clock_is_dummy { inst } {
  string match clkload* [$inst getName]
}

proc port_clock_is_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

# Clock input and output of a tree cell
proc port_clock_input { inst } {
  $inst findITerm [expr { [port_clock_is_gate $inst] ? "CLK" : "A" }]
}

proc port_clock_output { inst } {
  $inst findITerm [expr { [port_clock_is_gate $inst] ? "GCLK" : "Y" }]
}

proc port_clock_pin { iterm } {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Split the tree's long leaves
# The tree builder left leaves whose registers lie up to a few hundred microns apart along
# the band, with 128 ps of slew at TT at their clock pins (T30), where the sign-off allows 60.
# Each such leaf's loads are cut into runs of at most TOP_CLOCK_LEAF_SPAN um. A leaf
# buffer is copied for each further run, beside it on the same input net, so that its registers
# keep their level of the tree: a buffer below the leaf for each run (T31) clocked those
# registers up to 80 ps after the others. A clock gate's leaf gets a buffer for each run.
# STAGE names the call in the log, LEAF_SLEW is the slew in ps at a clock pin over which a leaf
# is split, MODE is x (runs along x, the tree builder's dummy loads kept: T32's tree) or box
# (see port_clock_leaf_runs, dummy loads taken off the split leaves), and ESTIMATE 0 leaves the parasitics as they are afterwards (the routed ECO, which
# reads no timing after the split). New buffers take the next names that are free.
# Cut a leaf's sinks ({x y iterm} each) in halves along the longer side of their box, until each
# run's box is at most SPAN on both sides. Cut along x alone, T33's first tree kept 21 registers
# over 37 x 33 um on one leaf, with up to 108 ps of slew at their clock pins.
proc port_clock_leaf_runs { sinks span } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] < 2 || max($dx, $dy) <= $span } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [port_clock_leaf_runs [lrange $sorted 0 [expr { $half - 1 }]] $span] \
            [port_clock_leaf_runs [lrange $sorted $half end] $span]]
}

if { ![info exists ::port_clock_split] } {
  set ::port_clock_split 0
}
proc port_clock_split_leaves { stage leaf_slew mode { estimate 1 } } {
  global port_clock_split
  set port_clock_block [ord::get_db_block]
  set dbu [$port_clock_block getDbUnitsPerMicron]
  set leaf_span [expr { $::env(TOP_CLOCK_LEAF_SPAN) * $dbu }]
  set split 0
  set leaf_count 0
  foreach inst [$port_clock_block getInsts] {
    if { !([port_clock_is_buffer $inst] || [port_clock_is_gate $inst]) } {
      continue
    }
    set output [port_clock_output $inst]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || ![sta::is_clock [port_clock_pin $output]] } {
      continue
    }
    set sinks {}
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [port_clock_is_dummy [$iterm getInst]] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$load getMaster] isBlock] } {
        set sinks {}
        break
      }
      lassign [$load getLocation] x y
      lappend sinks [list $x $y $iterm]
      set worst [expr { max($worst, [get_property [port_clock_pin $iterm] slew_max]) }]
    }
    if { [llength $sinks] < 2 || $worst <= $leaf_slew } {
      continue
    }
    incr leaf_count
    if { $mode == "box" } {
      # The tree builder's dummy loads on a split leaf only add wire: T33's first tree left one
      # 45 um from the 21 registers of its leaf, with 149 ps of slew at its pin
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] && [port_clock_is_dummy [$iterm getInst]] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      set runs [port_clock_leaf_runs $sinks $leaf_span]
    } else {
      set runs {}
      set run {}
      foreach sink [lsort -integer -index 0 $sinks] {
        if { [llength $run] > 0 && [lindex $sink 0] - [lindex $run 0 0] > $leaf_span } {
          lappend runs $run
          set run {}
        }
        lappend run $sink
      }
      lappend runs $run
    }
    set copy [port_clock_is_buffer $inst]
    set first 1
    foreach run $runs {
      set x 0
      set y 0
      foreach sink $run {
        set x [expr { $x + [lindex $sink 0] }]
        set y [expr { $y + [lindex $sink 1] }]
      }
      set count [llength $run]
      set x [expr { round(double($x) / $count) }]
      set y [expr { round(double($y) / $count) }]
      if { $copy && $first } {
        # The first run stays on the leaf buffer, moved to its middle
        $inst setLocation $x $y
        set first 0
        continue
      }
      # The next free name, so that a later call or a later session adds no twin names
      while { [$port_clock_block findInst clock_leaf_$port_clock_split] != "NULL"
              || [$port_clock_block findNet clock_leaf_${port_clock_split}_net] != "NULL" } {
        incr port_clock_split
      }
      set name clock_leaf_$port_clock_split
      incr port_clock_split
      incr split
      if { !$copy } {
        if { !$estimate } {
          puts "Clock leaves, $stage: [$inst getName] is a clock gate, whose leaf is split only with estimated parasitics; left as it is"
          continue
        }
        insert_buffer -buffer_cell $::env(TOP_CLOCK_LEAF_BUFFER) \
          -load_pins [lmap sink $run { port_clock_pin [lindex $sink 2] }] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name $name -net_name ${name}_net
        continue
      }
      set twin [odb::dbInst_create $port_clock_block [$inst getMaster] $name]
      set twin_net [odb::dbNet_create $port_clock_block ${name}_net]
      $twin_net setSigType CLOCK
      [port_clock_input $twin] connect [[port_clock_input $inst] getNet]
      [port_clock_output $twin] connect $twin_net
      foreach sink $run {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
    }
  }
  global_connect
  if { $estimate } {
    estimate_parasitics -placement
  }
  puts "Clock leaves, $stage: $leaf_count over $leaf_slew ps of slew, $split buffers added"
}
