# Top before global routing

# Take the clock tree's non-default rules off its nets
# The double-spaced root nets crowd the north band at the clock ports. On T8's tree, assigned
# by resistance, global routing took 35 minutes of overflow iterations with the rules and 18
# without them (run T9). The rules were first taken off against GRT-0183, which they did not
# cause.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Non-default rules taken off $count nets"

# Let every global route finish with its overflow when TOP_GRT_ALLOW_CONGESTION is 1
# The flow's own incremental route around power recovery takes no arguments from the
# configuration and stopped on the overflow left (GRT-0116, run T18b); allowed to finish, it
# left no routes for the parasitics (EST-0005, run T18c). Power recovery is not used here, so
# that incremental route is skipped, and every other global route keeps its overflow. The
# detailed router then clears what is left, and the run record gives the overflow that
# entered it.
if { $::env(TOP_GRT_ALLOW_CONGESTION) && [info commands ::top_global_route] == "" } {
  rename ::global_route ::top_global_route
  proc ::global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      puts "Global route: incremental route skipped ($args)"
      return
    }
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::top_global_route {*}$args
  }
}

# Keep the channels' vertical wires on M5 and M7
# The north ports' wires run 250 um down the channels, where no buffer can stand. On M3 (36
# ohm/um) the first global routes of T21 gave them up to 828 ps of slew and 307 ps of delay,
# while M5 and M7 (19 and 13 ohm/um) keep them within the limit, so M3 is taken out of the
# channels between the engines' bottom and top edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend engine_boxes [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { expr { $value / double($dbu) } }]
  }
}
set engine_boxes [lsort -real -index 0 $engine_boxes]
foreach west [lrange $engine_boxes 0 end-1] east [lrange $engine_boxes 1 end] {
  set channel [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  set_global_routing_region_adjustment $channel -layer M3 -adjustment $::env(TOP_CHANNEL_M3_ADJUSTMENT)
}
puts "Channels: M3 adjusted by $::env(TOP_CHANNEL_M3_ADJUSTMENT) in [expr { [llength $engine_boxes] - 1 }] channels"
