# Wire parasitics

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, since the tree runs on M4 to M6, not as the platform's average
set_wire_rc -clock -layer M5

# A level may give its own estimates per micron, as "resistance capacitance" in kohm and fF,
# calibrated against its global routes (WIRE_RC_SIGNAL, WIRE_RC_CLOCK)
if { [env_var_exists_and_non_empty WIRE_RC_SIGNAL] } {
  lassign $::env(WIRE_RC_SIGNAL) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  puts "Signal wires estimated at $resistance kohm/um and $capacitance fF/um"
}
if { [env_var_exists_and_non_empty WIRE_RC_CLOCK] } {
  lassign $::env(WIRE_RC_CLOCK) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  puts "Clock wires estimated at $resistance kohm/um and $capacitance fF/um"
}
