# Top after global routing

# Repair setup and hold on the global routes, without repair_design
# In run T7, repair_design after global routing buffered 671 long nets, and setup went from
# -71 to -469 ps. Sizing and threshold swaps keep the routes; hold buffers are local.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
