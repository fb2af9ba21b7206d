# Clock leaves and port register clocks after the tree

# The sign-off bounds each port register's clock arrival to 5% of the period (44.4 ps) from
# the mean arrival at all of the clock's registers, at every corner. The tree builder balances
# gated branches coarsely: on the placed top, the AXI registers sat behind two levels of buffers
# under their gates, 60 to 87 ps after the gates, and the rail maps' code registers spread over
# 58 ps between gates. This step takes the buffers out from under the clock gates that sit on
# port paths, so that each gate drives its registers itself or through one buffer, then delays
# every early group of port registers towards the registers' mean, at the highest point of the
# tree that serves port registers alone.

source $::env(CDPD_FLOW)/cdpd_top/clock_report.tcl
source $::env(CDPD_FLOW)/cdpd_top/clock_leaves.tcl
set port_clock_tolerance $::env(TOP_PORT_CLOCK_TOLERANCE)
set port_clock_rounds $::env(TOP_PORT_CLOCK_ROUNDS)
set port_clock_block [ord::get_db_block]
set port_clock_direct 16
set dbu [$port_clock_block getDbUnitsPerMicron]

# Collect the sinks below a tree cell, following buffers and gates
proc port_clock_sinks { inst } {
  set sinks {}
  set net [[port_clock_output $inst] getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [port_clock_is_dummy $load] } {
      continue
    }
    if { [port_clock_is_buffer $load] || ([port_clock_is_gate $load] && [$iterm getMTerm] != "NULL"
         && [[$iterm getMTerm] getName] == "CLK") } {
      lappend sinks {*}[port_clock_sinks $load]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# Clock pin of a register or gate, and its arrival at the slow corner
proc port_clock_input_of { inst } {
  foreach name { CLK clk } {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  utl::error FLW 981 "no clock pin on [$inst getName]"
}

proc port_clock_arrival { inst } {
  get_property [port_clock_pin [port_clock_input_of $inst]] arrival_max_rise
}

# Mean slow-corner arrival at the clock pins of all the port clock's registers
proc port_clock_register_mean { } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $::env(TOP_PORT_CLOCK) -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival != "INF" } {
      lappend arrivals $arrival
    }
  }
  if { $arrivals == {} } {
    utl::error FLW 982 "no register of $::env(TOP_PORT_CLOCK) has a clock arrival"
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

port_clock_split_leaves "after the tree" $::env(TOP_CLOCK_LEAF_SLEW) $::env(TOP_CLOCK_LEAF_MODE)

set cells [port_path_cells]
set gates [dict filter $cells script { name inst } { port_clock_is_gate $inst }]
set registers [dict filter $cells script { name inst } { expr { ![port_clock_is_gate $inst] } }]
puts "Port clocks: [dict size $registers] port registers, [dict size $gates] clock gates on port paths"

# Let each gate on a port path drive its registers itself
set removed 0
set large [dict create]
set port_tree_count 0
dict for { name gate } $gates {
  set gate_net [[port_clock_output $gate] getNet]
  set sinks [port_clock_sinks $gate]
  set buffers {}
  foreach iterm [$gate_net getITerms] {
    if { ![$iterm isOutputSignal] && [port_clock_is_buffer [$iterm getInst]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] == 0 } {
    continue
  }
  set queue $buffers
  set all_buffers {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue buffer]
    lappend all_buffers $buffer
    foreach iterm [[[port_clock_output $buffer] getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [port_clock_is_buffer [$iterm getInst]] } {
        lappend queue [$iterm getInst]
      }
    }
  }
  foreach sink $sinks {
    foreach iterm [$sink getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [lsearch -exact $all_buffers [$driver getInst]] >= 0 } {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
  }
  foreach buffer $all_buffers {
    set net [[port_clock_output $buffer] getNet]
    foreach iterm [$net getITerms] {
      if { [port_clock_is_dummy [$iterm getInst]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $buffer
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  # Size the gate for its registers, or give a large group one tree buffer below
  set count [llength $sinks]
  if { $count <= $port_clock_direct } {
    set size [expr { $count <= 8 ? "x2" : "x3" }]
    $gate swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
    puts "Port clocks: [$gate getName] drives its $count registers, ICG$size"
  } else {
    dict set large $name $sinks
  }
}
puts "Port clocks: $removed buffers taken out from under gates on port paths"
estimate_parasitics -placement
dict for { name sinks } $large {
  set pins {}
  set x 0
  set y 0
  foreach sink $sinks {
    lappend pins [port_clock_pin [port_clock_input_of $sink]]
    lassign [$sink getLocation] sink_x sink_y
    set x [expr { $x + $sink_x }]
    set y [expr { $y + $sink_y }]
  }
  set count [llength $sinks]
  set buffer_name port_tree_[llength $pins]_[incr port_tree_count]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pins \
    -location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "Port clocks: $name drives its $count registers through one $::env(CTS_BUF_LIST)"
}
estimate_parasitics -placement

# Put a delay buffer ahead of a group's pins, at their middle
proc port_clock_delay { iterms name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  set count [llength $iterms]
  set cell [lindex $::env(TOP_PORT_CLOCK_BUFFERS) [expr { $count <= 8 ? 0 : 1 }]]
  insert_buffer -buffer_cell $cell \
    -load_pins [lmap iterm $iterms { port_clock_pin $iterm }] \
    -location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
}

# Hang every load below a tree cell's buffers on the cell itself, and likewise below its gates
# A gate is sized for the registers that it then drives. Returns the buffers taken out.
proc port_clock_collapse { inst } {
  set net [[port_clock_output $inst] getNet]
  set removed 0
  set gates {}
  set queue {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [port_clock_is_buffer $load] } {
      lappend queue $load
    } elseif { [port_clock_is_gate $load] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend gates $load
    }
  }
  while { $queue != {} } {
    set queue [lassign $queue buffer]
    set buffer_net [[port_clock_output $buffer] getNet]
    if { $buffer_net != "NULL" } {
      foreach iterm [$buffer_net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [port_clock_is_dummy $load] } {
          odb::dbInst_destroy $load
          continue
        }
        $iterm disconnect
        $iterm connect $net
        if { [port_clock_is_buffer $load] } {
          lappend queue $load
        } elseif { [port_clock_is_gate $load] && [[$iterm getMTerm] getName] == "CLK" } {
          lappend gates $load
        }
      }
    }
    [port_clock_input $buffer] disconnect
    odb::dbInst_destroy $buffer
    if { $buffer_net != "NULL" } {
      odb::dbNet_destroy $buffer_net
    }
    incr removed
  }
  foreach gate $gates {
    incr removed [port_clock_collapse $gate]
  }
  if { [port_clock_is_gate $inst] } {
    set count 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![port_clock_is_dummy [$iterm getInst]] } {
        incr count
      }
    }
    if { $count <= 16 } {
      $inst swapMaster [[ord::get_db] findMaster ICG[expr { $count <= 8 ? "x2" : "x3" }]_ASAP7_75t_SL]
    }
  }
  return $removed
}

# Tell whether a tree cell clocks port cells alone; a gate on a port path counts as one with
# all below it
proc port_clock_alone { inst registers gates } {
  foreach iterm [[[port_clock_output $inst] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set name [$load getName]
    if { [dict exists $gates $name] || [dict exists $registers $name] || [port_clock_is_dummy $load] } {
      continue
    }
    if { ![port_clock_is_buffer $load] || ![port_clock_alone $load $registers $gates] } {
      return 0
    }
  }
  return 1
}

# Find the highest tree pin that serves port cells alone, or "" if it is the register's own
# A register below a gate on a port path, or below its one tree buffer, moves with its gate.
proc port_clock_point { inst registers gates } {
  set point ""
  set clock_iterm [port_clock_input_of $inst]
  while { 1 } {
    set net [$clock_iterm getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      break
    }
    set parent [[$net getFirstOutput] getInst]
    if { !([port_clock_is_buffer $parent] || [port_clock_is_gate $parent]) } {
      break
    }
    if { ![dict exists $gates [$parent getName]] && ![string match port_tree_* [$parent getName]]
         && ![port_clock_alone $parent $registers $gates] } {
      break
    }
    set clock_iterm [port_clock_input $parent]
    set point $clock_iterm
  }
  return $point
}

# Bring the groups towards the registers' mean, a step a round
# A group is the port registers below one tree pin that serves them alone, or those on one
# leaf net that also clocks other registers. An early group gets a delay buffer; a late one is
# hung on the input net of the tree buffer above it. On T32's first tree the port registers
# came to -17.9 to +58.9 ps of the mean with delays alone.
for { set round 1 } { $round <= $port_clock_rounds } { incr round } {
  set groups [dict create]
  set loads [dict create]
  dict for { name inst } $registers {
    set point [port_clock_point $inst $registers $gates]
    if { $point == "" } {
      set iterm [port_clock_input_of $inst]
      set key net:[[$iterm getNet] getName]
    } else {
      set iterm $point
      set key pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if { ![dict exists $loads $key] || [lsearch -exact [dict get $loads $key] $iterm] < 0 } {
      dict lappend loads $key $iterm
    }
    dict lappend groups $key [port_clock_arrival $inst]
  }
  set means [dict create]
  dict for { key arrivals } $groups {
    dict set means $key [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }

  # Fix the target at the mean arrival of all the clock's registers in the first round
  # The sign-off measures the port registers from that mean. T31 aimed at the latest group, a
  # lone register behind a split leaf, and its port registers came out 74 ps after the mean.
  if { $round == 1 } {
    set target [port_clock_register_mean]
    foreach { key mean } [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 9] {
      puts [format "Port clocks: group %s at %.1f ps, %d registers" $key $mean [llength [dict get $groups $key]]]
    }
    set late [dict filter $means script { key mean } { expr { $mean > $target + $port_clock_tolerance } }]
    puts [format "Port clocks: target %.1f ps, the registers' mean; %d groups later than %.0f ps over it" \
      $target [dict size $late] $port_clock_tolerance]
  }
  # Take the tree buffers out from under each late group's tree pin
  # The registers below a tree pin that serves port registers alone join that pin's cell
  # directly, and gates below it drive their registers directly too. Hung one level higher
  # through a delay buffer instead, the late groups of T32's first tree kept their arrivals,
  # since the delay came from their load.
  set collapsed 0
  dict for { key mean } $means {
    if { $mean <= $target + $port_clock_tolerance || ![string match pin:* $key] } {
      continue
    }
    set inst [[lindex [dict get $loads $key] 0] getInst]
    if { [port_clock_is_buffer $inst] || [port_clock_is_gate $inst] } {
      incr collapsed [port_clock_collapse $inst]
    }
  }
  estimate_parasitics -placement

  set inserted 0
  dict for { key mean } $means {
    if { $mean >= $target - $port_clock_tolerance } {
      continue
    }
    port_clock_delay [dict get $loads $key] port_delay_${round}_$inserted
    incr inserted
  }

  estimate_parasitics -placement
  puts [format "Port clocks: round %d, %d groups, target %.1f ps, groups from %.1f to %.1f ps, %d delayed, %d tree buffers taken out" \
    $round [dict size $means] $target [tcl::mathfunc::min {*}[dict values $means]] \
    [tcl::mathfunc::max {*}[dict values $means]] $inserted $collapsed]
  if { $inserted == 0 && $collapsed == 0 } {
    break
  }
}

# Split the leaves that the port step made long again (TOP_CLOCK_LEAF_MODE = box)
# Taking the tree buffers out from under a late group hangs its registers on one leaf: on T32's
# tree, clkbuf_3_7_0_clk_regs then drove 22 port registers spread over 82 x 34 um, and two of
# them read 62.8 ps of clock slew at TT at sign-off, over the limit of 60. Copies of the leaf's
# buffer on its own input net keep those registers at their level of the tree.
if { $::env(TOP_CLOCK_LEAF_MODE) == "box" } {
  port_clock_split_leaves "after the port step" $::env(TOP_CLOCK_LEAF_SLEW) box
}

# Report the port registers' spread from the mean of all registers
set mean [port_clock_register_mean]
set arrivals [lmap inst [dict values $registers] { port_clock_arrival $inst }]
puts [format "Port clocks: %d port registers from %+.1f to %+.1f ps of the registers' mean, %.1f ps" \
  [llength $arrivals] [expr { [tcl::mathfunc::min {*}$arrivals] - $mean }] \
  [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }] $mean]

# Report the slowest edge at a port register's clock pin
set slews [lmap inst [dict values $registers] {
  get_property [port_clock_pin [port_clock_input_of $inst]] slew_max
}]
puts [format "Port clocks: clock pin slew at most %.1f ps" [tcl::mathfunc::max {*}$slews]]
