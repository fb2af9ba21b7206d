# Top constraints for the timing views

# Read the flow's constraints with an input slew in place of the driving cell
# write_timing_model would count the driving cell on clk into every arc of the view. While the
# constraints are read, set_driving_cell gives every input but the clock the same 30 ps slew as
# the engine's views instead.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  set_input_transition 30 [all_inputs -no_clocks]
}
source $::env(CDPD_CONSTRAINTS)/cdpd_top_flow.sdc

# Restore the command
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
