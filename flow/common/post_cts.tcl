# After the clock tree

# Hang the SRAM clock pins on the register tree, where sram_clock_detach.tcl took them off
if { [info exists ::sram_clock_pins] } {
  source $::env(CDPD_FLOW)/common/sram_clock_attach.tcl
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CDPD_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
