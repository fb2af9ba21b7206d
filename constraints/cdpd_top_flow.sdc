# Top constraints for the flow

# Read the functional constraints
source $::env(CDPD_CONSTRAINTS)/cdpd_top_func.sdc

# Free scan_en again, so that placement, the clock tree and hold repair see the shift paths too
unset_case_analysis [get_ports scan_en]

# scan_en is constant in both sign-off modes and changes only at the tester's pace, at least
# one shift period of 10 ns (11 core periods) before a capture edge. Its paths to the SE pins
# get that here, so that repair does not size its large tree for the core period.
set_multicycle_path -setup -end 11 -from [get_ports scan_en] -to [get_clocks core_clk]
# Hold stays on the launch edge, as for any multicycle path
set_multicycle_path -hold -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]
