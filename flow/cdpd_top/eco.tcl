# Top repair on the routed database (variant eco)

# Repair on the global routes stopped three times with GRT-0183 in the incremental router
# (run T9), so the top was routed unrepaired. This stage repairs slew, capacitance, setup and
# hold on the routed top, timed with the final report's extraction of the routed wires, and
# writes the repaired placement as the variant's 4_cts.odb, from which the variant is routed
# again by the flow's own global and detailed routing. No incremental global route is used.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
log_cmd read_sdc $::env(CDPD_FLOW_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wire parasitics: the routed wires from the final report's extraction. Placement estimates
# under the SPEF stop repair_design (EST-0104, inconsistent parasitics state), so the nets that
# repair adds or changes are timed without wire until the variant is extracted again.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
}

proc eco_report { title } {
  puts "ECO: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
eco_report "routed top as read"

# Free the filler sites for the new buffers
remove_fillers
set cells_before [llength [$block getInsts]]

# Slew and capacitance first, then setup, then hold if ECO_REPAIR_HOLD is 1
# With hold repair, about 5,200 hold buffers went in (8% more cells), and the global routes
# of the repaired top stopped with 6,432 overflows (run T10a), where T9's routes cleared after
# 24 iterations. Hold is left to a fix of the clock tree (runs/top_eco.rst).
repair_design_helper
eco_report "after repair_design"
repair_timing_helper -setup
eco_report "after setup repair"
if { $::env(ECO_REPAIR_HOLD) } {
  repair_timing_helper -hold
  eco_report "after hold repair"
}

# Legalize the new and resized cells
log_cmd detailed_placement
check_placement -verbose
utl::report "ECO: [expr { [llength [$block getInsts]] - $cells_before }] cells added"

# Take the detailed wires off every signal net: the variant is routed again from global
# routing. The supply nets keep their grid.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "ECO: wires taken off $destroyed nets"

write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
write_db $::env(RESULTS_DIR)/4_cts.odb
