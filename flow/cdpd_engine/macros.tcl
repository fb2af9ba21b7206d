# Engine SRAM placement

# The SRAMs stand in one row, in the order in which the data passes them from west to east.
# ENGINE_SRAM_ROW sets the row's height as a share of the core's free height: 1 puts it flush
# with the north edge, away from the pins, and 0.5 halfway up a tall engine. Each pin edge faces the middle of the engine, where the
# datapath around it lies: west in R0, east in MY. Laid flat in R90 with the pins facing
# south, the pins sit 0.1 um apart on one M4 track, and routes to them broke M4 end-of-line
# rules by the thousand.
set order {u_fft_sram u_coef_sram u_ifft_sram}
set orientations {u_fft_sram MY u_coef_sram R0 u_ifft_sram R0}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master and name
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  set owner [lindex [split [$inst getName] "./"] 0]
  if { $owner ni $order || [dict exists $srams $owner] } {
    utl::error FLW 921 "SRAM [$inst getName] is not one of $order, or repeats one"
  }
  dict set srams $owner $inst
}
if { [dict size $srams] != [llength $order] } {
  utl::error FLW 922 "Found SRAMs in [dict keys $srams], expected $order"
}

# Spread them evenly over the core's width, at the row's height
set core [$block getCoreArea]
set row_share [expr { [env_var_exists_and_non_empty ENGINE_SRAM_ROW] ? $::env(ENGINE_SRAM_ROW) : 1.0 }]
set slot_width [expr { ([$core xMax] - [$core xMin]) / [llength $order] }]
set vertical [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set horizontal [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$vertical getGridPatternX 0] x_origin - x_pitch
lassign [$horizontal getGridPatternY 0] y_origin - y_pitch
set slot 0
foreach owner $order {
  set inst [dict get $srams $owner]
  $inst setOrient [dict get $orientations $owner]
  set box [$inst getBBox]
  if { [$box getDX] > $slot_width } {
    utl::error FLW 923 "The core is too narrow for [llength $order] SRAMs side by side"
  }
  set x [expr { [$core xMin] + ($slot * 2 + 1) * $slot_width / 2 - [$box getDX] / 2 }]
  set y [expr { round([$core yMin] + $row_share * ([$core dy] - [$box getDY])) }]
  $inst setLocation $x $y

  # Shift it down and west until its pins sit on M4 tracks, and on M5 tracks across
  set signals [lmap iterm [$inst getITerms] {
    expr { [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue] }
  }]
  set pin [[lindex $signals 0] getBBox]
  set x_offset [expr { (([$pin xMin] + [$pin xMax]) / 2 - $x_origin) % $x_pitch }]
  set y_offset [expr { (([$pin yMin] + [$pin yMax]) / 2 - $y_origin) % $y_pitch }]
  $inst setLocation [expr { $x - $x_offset }] [expr { $y - $y_offset }]
  $inst setPlacementStatus FIRM
  incr slot
}

# Report the placement
foreach owner $order {
  set inst [dict get $srams $owner]
  lassign [$inst getLocation] x y
  puts "SRAM $owner at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }]) [$inst getOrient]"
}
