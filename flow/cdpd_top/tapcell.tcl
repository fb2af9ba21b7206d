# Top rows and tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_south $::env(MACRO_ROWS_HALO_Y)
set halo_north $::env(TOP_NORTH_ROWS_HALO_UM)

# Cut the rows around the engines at the north halo
cut_rows -halo_width_x $halo_x -halo_width_y $halo_north

# Take out the rows within the full halo of the engines' pin edge
# The north edge has no pins, so the rows come closer there: the strip of rows above the
# engines holds the north ports' buffers, over the channels that carry their wires.
set lows {}
set highs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lows [[$inst getBBox] yMin]
    lappend highs [[$inst getBBox] yMax]
  }
}
set cut_low [expr { [tcl::mathfunc::min {*}$lows] - round($halo_south * $dbu) }]
set cut_high [expr { [tcl::mathfunc::max {*}$highs] + round($halo_north * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $cut_low && [$box yMin] < $cut_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::report "Rows: $removed taken out within the engines' halo, [llength [$block getRows]] left"

# Insert the tap cells
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_north

# Build the channels' repeater rows, with their own tap cells
source $::env(CDPD_FLOW)/cdpd_top/bands.tcl
top_channel_rows
