# Partition timing views

# One corner a session (CORNERS holds one name), because with several corners loaded the fast
# view took the slow corner's clock-to-output. The SDC has no driving cell, so that the clock
# pin's driver is not counted into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 951 "write_views.tcl takes one corner, not '$corner'"
}
# Read the routed engine, or with VIEW_STAGE an earlier stage for a provisional top
set stage [expr { [env_var_exists_and_non_empty VIEW_STAGE] ? $::env(VIEW_STAGE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# No output load in the view: write_timing_model builds the SDC's set_load into every arc, and
# the top adds its own load on the arc's load axis. It is set before the first timing update.
set_load 0 [all_outputs]
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  puts "Views: provisional, from $stage with placement parasitics"
}
set_propagated_clock [all_clocks]

# Report the slack that the view carries
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the Liberty view without source latency, and the LEF once
file mkdir $::env(VIEW_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { [env_var_equals VIEW_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views: $::env(DESIGN_NAME) $corner written to $::env(VIEW_DIR)"
