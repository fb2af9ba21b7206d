# Engine-pin registers, scan chains, channels and fences after global placement

source $::env(CDPD_FLOW)/cdpd_top/bands.tcl

# Registers that drive engine pins from afar stand under those pins, fixed, and the placer runs
# again around them with the same settings, fences and lifted channels (bands.tcl); they are
# released for legalization. The scan chains are stitched on the placement that results.
if { $::env(TOP_PULL_UM) > 0 } {
  set pulled [top_pull_engine_registers]
  if { $pulled != {} } {
    do_placement $::global_placement_args
    foreach cell $pulled {
      $cell setPlacementStatus PLACED
    }
    estimate_parasitics -placement
  }
}

source $::env(CDPD_FLOW)/common/scan_stitch.tcl
top_block_channels

# Take the fences down before repair and legalization
# Legalization moves a cell by a few microns at most, and the engine rows between the bands are
# far wider, so every cell stays in its band. The detailed placer's improvement pass stops on
# fenced cells (DPL-0400), so the fences can't stay.
top_release_bands
top_place_north_buffers
top_buffer_channel_feet
top_buffer_channel_wires
