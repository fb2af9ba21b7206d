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
