# Top after global routing

# Report slack on the global routes, without repair
# Repair here stopped three times with GRT-0183 (heap underflow) in the incremental router,
# on nets that repair_design or hold repair had just buffered: twice inside this stage and
# once in a session of its own from the saved routes (run T9). The top is therefore routed
# unrepaired, and its timing is repaired on the routed database.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Path and rule reports on the global routes, for the run records: the routes' parasitics
# live only in this session, so the paths are read here
set grt_reports $::env(REPORTS_DIR)
set path_fields {slew capacitance fanout net}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $path_fields \
  -digits 1 > $grt_reports/5_1_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields $path_fields \
  -digits 1 > $grt_reports/5_1_grt_hold_paths.rpt
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack -format end -digits 1 > $grt_reports/5_1_grt_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack -format end -digits 1 > $grt_reports/5_1_grt_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators -format end > $grt_reports/5_1_grt_rules.rpt
