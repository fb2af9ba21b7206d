# Engine before the clock tree

# Take the SRAM clock pins off the tree
source $::env(CDPD_FLOW)/common/sram_clock_detach.tcl

# Swap the clock gates
source $::env(CDPD_FLOW)/common/clock_gate_swap.tcl
