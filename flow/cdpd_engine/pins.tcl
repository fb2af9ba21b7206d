# Engine pin placement

# Every signal pin sits on the south edge, in the order of the spine's buses from west to
# east: the block beat under the west half, clk and rst_n at the centre, configuration and
# test ports, then the output burst under the east half. MX copies in the top's lower row
# keep this order, so no bus crosses another between the spine and an engine.
set order {
  blk_load blk_first blk_abort blk_table blk_beat blk_data blk_ready
  clk rst_n
  coef_we coef_half coef_addr coef_data park parked bist_start bist_done bist_fail
  scan_en scan_in scan_out
  out_valid out_data
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the ports of each group by query, bits in ascending order
set bits_of {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { ![regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index] } {
    utl::error FLW 911 "Port $name has a name that the pin order can't read"
  }
  dict lappend bits_of $base [list [expr { $index eq "" ? -1 : $index }] $name]
}
set pins {}
foreach base $order {
  if { ![dict exists $bits_of $base] } {
    utl::error FLW 912 "Port group $base of the pin order is not a port of [$block getName]"
  }
  foreach bit [lsort -integer -index 0 [dict get $bits_of $base]] {
    lappend pins [lindex $bit 1]
  }
  dict unset bits_of $base
}
if { [dict size $bits_of] > 0 } {
  utl::error FLW 913 "Ports [dict keys $bits_of] have no place in the pin order"
}

# Spread the pins evenly over the core's width, each on an M5 track
set layer [[ord::get_db_tech] findLayer M5]
set track_grid [$block findTrackGrid $layer]
set track_origin [lindex [$track_grid getGridPatternX 0] 0]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set core [$block getCoreArea]
set count [llength $pins]
set step [expr { (([$core xMax] - [$core xMin]) / $count) / $track_pitch * $track_pitch }]
if { $step < 2 * $track_pitch } {
  utl::error FLW 914 "$count pins don't fit on the south edge at two M5 tracks apart"
}
set first [expr { ([$core xMin] + [$core xMax] - ($count - 1) * $step) / 2 }]
set first [expr { $first - ($first - $track_origin) % $track_pitch }]
set width [expr { [$layer getWidth] / double($dbu) }]
set depth [expr { 4 * $width }]
set x $first
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list [expr { $x / double($dbu) }] 0] \
    -pin_size [list $width $depth] -force_to_die_boundary
  incr x $step
}
puts "Pins: $count signal pins on the south edge, [expr { $step / double($dbu) }] um apart"
