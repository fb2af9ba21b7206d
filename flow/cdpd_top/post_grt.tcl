# Top after global routing

# Report slack on the global routes
# T8's tree on routes with layers assigned by resistance had 860 slew misses, up to 2.5 ns on
# long band nets, and read setup at -228 ps (-11 ps on placement parasitics), so nets are
# buffered here before timing repair, as the flow does.
proc report_grt_slack { tag } {
  puts "Slack $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
estimate_parasitics -global_routing
report_grt_slack "global routes"

# Save the routes before repair, so that a repair can start again from them
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_routed.odb

# Repair slew and capacitance, then legalize and route the changed nets
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_grt_slack "after repair_design"

# Repair setup and hold, then legalize and route the changed nets
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_grt_slack "after repair_timing"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
