# Wire parasitics

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, since the tree runs on M4 to M6, not as the platform's average
set_wire_rc -clock -layer M5
