# Top after the clock tree

# Align the port registers' clocks on the tree's arrivals
set ::clock_tree_built 1
read_sdc $::env(CDPD_FLOW_SDC)
estimate_parasitics -placement
source $::env(CDPD_FLOW)/cdpd_top/port_clock.tcl

# Read the constraints again and repair
source $::env(CDPD_FLOW)/common/post_cts.tcl

# Repair slew and capacitance once more: setup repair clones clock gates onto the scan enable's
# nets, and in T9 two such clones drove their enables with 1.72 ns of slew at sign-off, with no
# repair of the design after them
if { $::env(TOP_CTS_REPAIR_DESIGN) } {
  repair_design_helper
  detailed_placement
  check_placement -verbose
}

# Report the tree's arrivals by band
source $::env(CDPD_FLOW)/cdpd_top/clock_report.tcl
estimate_parasitics -placement
clock_arrival_report $::env(REPORTS_DIR)/4_clock_arrivals.rpt
