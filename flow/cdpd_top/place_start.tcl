# Port buffers and band fences before global placement

source $::env(CDPD_FLOW)/cdpd_top/bands.tcl

# Buffer the ports here, so that the buffers join their bands before the placer runs
buffer_ports
top_fence_bands
top_lift_channels
