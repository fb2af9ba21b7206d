# Scan chains, channels and fences after global placement

source $::env(CDPD_FLOW)/common/scan_stitch.tcl
source $::env(CDPD_FLOW)/cdpd_top/bands.tcl
top_block_channels

# Take the fences down before repair and legalization
# Legalization moves a cell by a few microns at most, and the engine rows between the bands are
# far wider, so every cell stays in its band. The detailed placer's improvement pass stops on
# fenced cells (DPL-0400), so the fences can't stay.
top_release_bands
top_place_north_buffers
top_buffer_channel_feet
top_buffer_channel_wires
