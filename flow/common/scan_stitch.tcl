# Scan chain stitching by location

# Chain i runs from scan_in[i] to scan_out[i] through the scan flops of the i-th clock in
# SCAN_CHAIN_CLOCKS, and the flops of one clock are cut into chains of equal length. Every
# stage inverts, since SDFH has only QN.
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set strip [expr { 10 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_port_buffer { block master name input output x y } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc scan_remove_tie { net } {
  set driver [scan_driver $net]
  if { $driver == "NULL" } {
    return
  }
  set tie [$driver getInst]
  if { ![string match TIELO* [[$tie getMaster] getName]] } {
    utl::error FLW 936 "[$net getName] was driven by logic before stitching"
  }
  if { [llength [$net getITerms]] > 1 } {
    utl::error FLW 937 "The tie on [$net getName] is shared, so it can't give way to the chain"
  }
  $driver disconnect
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $tie
}

# Group the scan flops by clock
set chains_of {}
foreach clock [lsort -unique $chain_clocks] {
  dict set chains_of $clock {}
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  dict lappend chains_of [lindex $chain_clocks $chain] $chain
}
set assigned {}
set flops_of {}
foreach clock [dict keys $chains_of] {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { [$inst findITerm SI] == "NULL" } {
      continue
    }
    if { [dict exists $assigned $inst] } {
      utl::error FLW 931 "Scan flop [$inst getName] is clocked by two chain clocks"
    }
    dict set assigned $inst $clock
    lappend flops $inst
  }
  dict set flops_of $clock $flops
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && ![dict exists $assigned $inst] } {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked by none of $chain_clocks"
  }
}

# Order each clock's flops branch by branch and cut them into chains
# Flops of one gated clock branch follow each other, so that few shift paths cross between
# branches, where the skew of the tree would call for hold buffers. The branches, by their
# centres, and the flops within each follow a serpentine over strips of ten rows.
proc scan_serpentine { x y core strip } {
  set row [expr { ($y - [$core yMin]) / $strip }]
  return [list $row [expr { $row % 2 ? -$x : $x }]]
}

set core [$block getCoreArea]
dict for {clock chains} $chains_of {
  set branches {}
  foreach inst [dict get $flops_of $clock] {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed_branches {}
  dict for {net flops} $branches {
    set keyed {}
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend keyed [list {*}[scan_serpentine $x $y $core $strip] $inst]
    }
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lindex $entry 2
    }]
    set centre [scan_serpentine [expr { $sum_x / [llength $flops] }] \
      [expr { $sum_y / [llength $flops] }] $core $strip]
    lappend keyed_branches [list {*}$centre $sorted]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed_branches]] {
    lappend ordered {*}[lindex $entry 2]
  }
  set count [llength $ordered]
  set parts [llength $chains]
  if { $count < $parts } {
    utl::error FLW 933 "$clock has $count scan flops for $parts chains"
  }
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr { ($part + 1) * $count / $parts }]
    dict set members [lindex $chains $part] [lrange $ordered $start [expr { $end - 1 }]]
    set start $end
  }
}

# Stitch each chain between its ports
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set flops [dict get $members $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 934 "Chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  # Take the chain's input after the port buffer, adding one where there is none
  set net [$scan_in getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set x [[[lindex [$scan_in getBPins] 0] getBBox] xMin]
  if { [llength $loads] == 0 } {
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    scan_port_buffer $block $buffer_master scan_in_${chain}_buffer $net $previous $x [$core yMin]
  } elseif { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    utl::error FLW 935 "scan_in\[$chain\] already drives logic, so the chain can't start there"
  }

  # Link the flops, each SI from the previous QN
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    if { [$shift_in getNet] != "NULL" } {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last QN in place of the tie of the unstitched design
  set net [$scan_out getNet]
  set driver [scan_driver $net]
  set x [[[lindex [$scan_out getBPins] 0] getBBox] xMin]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    scan_remove_tie $tied
    $input connect $previous
  } else {
    scan_remove_tie $net
    scan_port_buffer $block $buffer_master scan_out_${chain}_buffer $previous $net $x [$core yMin]
  }
  puts "Scan chain $chain: [llength $flops] flops on [lindex $chain_clocks $chain]"
}
