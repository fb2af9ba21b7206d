# Top outline and bands

source $::env(CDPD_FLOW)/cdpd_top/bands.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set ::top_row_height [expr { [$site getHeight] / double($dbu) }]
    set site_width [expr { [$site getWidth] / double($dbu) }]
  }
}

# Swap the flops for scan flops first, so the bands are sized for them
source $::env(CDPD_FLOW)/common/scan_swap.tcl

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend engines $inst
  }
}
set engine_count [llength $engines]
if { $engine_count < 6 || $engine_count > 8 } {
  utl::error FLW 101 "cdpd_top holds $engine_count hardened blocks, expected 6 to 8 engines"
}
set engine_master [[lindex $engines 0] getMaster]
foreach inst $engines {
  if { [$inst getMaster] != $engine_master } {
    utl::error FLW 102 "[$inst getName] is a [[$inst getMaster] getName], not a [$engine_master getName]"
  }
}
set engine_width [expr { [$engine_master getWidth] / double($dbu) }]
set engine_height [expr { [$engine_master getHeight] / double($dbu) }]

# Count the pins on the engine's pin edge
set engine_pins 0
foreach mterm [$engine_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    incr engine_pins
  }
}

# Sum the top's own cells by band
# The few cells left unlabeled are spread over the bands in proportion.
set band_of [top_band_labels]
set band_area [dict create]
foreach band [dict keys $::top_band_patterns] {
  dict set band_area $band 0
}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set top_area [expr { $top_area + $area }]
  if { [dict exists $band_of $inst] } {
    set band [dict get $band_of $inst]
    dict set band_area $band [expr { [dict get $band_area $band] + $area }]
  }
}
set labeled [tcl::mathop::+ {*}[dict values $band_area]]
dict for { band area } $band_area {
  dict set band_area $band [expr { $area * $top_area / $labeled }]
}

# Lay the engines out in rows with plain channels
# An engine's x origin stays on a multiple of the site and M5 track pitches, so its pins land on tracks.
set util [expr { $::env(TOP_UTIL) / 100.0 }]
set channel $::env(TOP_CHANNEL_UM)
set halo $::env(TOP_ROW_HALO_UM)
set margin $::env(TOP_DIE_MARGIN_UM)
set x_grid 0.432
if { $channel > 12.0 - $x_grid } {
  utl::error FLW 104 "TOP_CHANNEL_UM $channel leaves no room to snap under the 12 um channel limit"
}
set row_a_count [expr { $::top_layout == "line" ? $engine_count : ($engine_count + 1) / 2 }]
set pitch [expr { ceil(($engine_width + $channel) / $x_grid) * $x_grid }]
# Round the core up to whole sites, because the rows stop at the last whole site
set core_width [expr { ($row_a_count - 1) * $pitch + $engine_width }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]

# Size the bands from their cells, and the band beside the engine pins also from its wires
# About one engine's pins of wires run along that band at any cut, on M4 and M6 at half their
# tracks, above the cells.
proc top_rows { height } {
  return [expr { ceil($height / $::top_row_height - 1e-6) * $::top_row_height }]
}
set least [expr { 10 * $::top_row_height }]
set wires [expr { $engine_pins / (0.5 * (1.0 / 0.048 + 1.0 / 0.064)) }]
# The north band is deep enough for its cells to sit under the span of the north pins, so that
# it stays compact rather than a thin strip across the die.
if { [dict exists $band_area north] } {
  set north [top_rows [expr { max([dict get $band_area north] / ([top_north_span $core_width] * $util), $least) }]]
} else {
  set north 0.0
}
set core_x [expr { ceil($margin / $x_grid) * $x_grid }]
set core_y [top_rows $margin]
if { $::top_layout == "line" } {
  # One row of engines, pins south, on the south band
  set south_cells [expr { [dict get $band_area south] / ($core_width * $util) }]
  set south_least [expr { [env_var_exists_and_non_empty TOP_SOUTH_MIN_UM] ? $::env(TOP_SOUTH_MIN_UM) : 0 }]
  set south [top_rows [expr { max($south_cells, $wires, $least, $south_least) }]]
  set row_a_y [expr { $core_y + $south + $halo }]
  set row_b_y $row_a_y
  set core_top [expr { $row_a_y + $engine_height + $halo + $north }]
  set band_report [format "south %.2f um (cells %.1f, wires %.1f), north %.2f um" $south $south_cells $wires $north]
} else {
  # Two rows of engines, pins facing the spine between them
  set half_width [expr { $core_width / 2.0 }]
  set south_cells [expr { max([dict get $band_area south_west], [dict get $band_area south_east]) / ($half_width * $util) }]
  set south [top_rows [expr { max($south_cells, $least) }]]
  set spine_cells [expr { [dict get $band_area spine] / ($core_width * $util) }]
  set spine [top_rows [expr { max($spine_cells, $wires, $least) }]]
  set row_a_y [expr { $core_y + $south + $halo }]
  set row_b_y [expr { $row_a_y + $engine_height + 2 * $halo + $spine }]
  set core_top [expr { $row_b_y + $engine_height + $halo + $north }]
  set band_report [format "south %.2f um, spine %.2f um (cells %.1f, wires %.1f), north %.2f um" \
    $south $spine $spine_cells $wires $north]
}
set core_right [expr { $core_x + $core_width }]
set die_width [expr { $core_right + $core_x }]
set die_height [expr { $core_top + $core_y }]
set ::env(CORE_AREA) [list $core_x $core_y $core_right $core_top]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

# Keep the layout for the footprint step
set ::top_floorplan [dict create engines $engines row_a_count $row_a_count pitch $pitch \
  core_x $core_x row_a_y $row_a_y row_b_y $row_b_y engine_width $engine_width \
  engine_height $engine_height halo $halo]

# Report the outline
set engine_cells [expr { $util * $engine_width * $engine_height }]
set engine_basis "estimated at TOP_UTIL"
if { [env_var_exists_and_non_empty ENGINE_CELL_AREA] } {
  set engine_cells $::env(ENGINE_CELL_AREA)
  set engine_basis "ENGINE_CELL_AREA"
}
set core_area [expr { $core_width * ($core_top - $core_y) }]
set flat [expr { ($top_area + $engine_count * $engine_cells) / $core_area }]
utl::report [format "Engine %s: %.2f x %.2f um, %d signal pins, %d placed" \
  [$engine_master getName] $engine_width $engine_height $engine_pins $engine_count]
utl::report [format "Top cells: %.0f um2 (%s)" $top_area \
  [join [lmap { band area } $band_area { format "%s %.0f" $band $area }] ", "]]
utl::report "Bands: $band_report"
utl::report [format "Die %.3f x %.3f um (%.0f um2), aspect %.2f, engine pitch %.3f um, channel %.3f um" \
  $die_width $die_height [expr { $die_width * $die_height }] [expr { $die_width / $die_height }] $pitch [expr { $pitch - $engine_width }]]
utl::report [format "Flat utilization %.1f%% (engine content %.0f um2, %s)" \
  [expr { 100 * $flat }] $engine_cells $engine_basis]
