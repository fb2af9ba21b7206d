# Routed engine for an ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the routed wires' parasitics from the final report's extraction
# Extracting in this session would reorder the database's wires, and the written layout then
# broke corner spacing on M2 to M6 (6,900 routing faults at sign-off).
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
}

# Read the constraints again, so that port budgets count from the new mean arrival
set ::clock_tree_built 1
log_cmd read_sdc $::env(CDPD_FLOW_SDC)
set_propagated_clock [all_clocks]
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the repair as in the functional mode, with gating checks and driven inputs
sta::set_gated_clk_checks_enabled 1
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
