# Port buffers and band fences before global placement

source $::env(CDPD_FLOW)/cdpd_top/bands.tcl

# Buffer the ports here, so that the buffers join their bands before the placer runs
# Name the cell, since the command otherwise takes a hold buffer that the platform bars
buffer_ports -buffer_cell $::env(TOP_PORT_BUFFER)
top_fence_bands
top_lift_channels
