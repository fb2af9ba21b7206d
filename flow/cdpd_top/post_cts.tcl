# Top after the clock tree

# Balance the related clocks, then read the constraints again and repair
source $::env(CDPD_FLOW)/cdpd_top/clock_balance.tcl
source $::env(CDPD_FLOW)/common/post_cts.tcl
