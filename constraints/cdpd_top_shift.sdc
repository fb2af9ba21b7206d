# Top constraints, scan shift mode

# Tester clock (ps, fF)
# Every chain shifts on clk
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port but the resets
set core_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n axi_aresetn}]]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Reset inputs
# rst_n is asynchronous at the pin and feeds only the first stage of the core reset
# synchronizer. Bound the wire to one functional core period, as in the functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival time, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# axi_aresetn is asynchronous at the pin and feeds only the first stage of the AXI reset
# synchronizer. Bound the wire to one functional core period, as for rst_n.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports axi_aresetn]
# The synchronizer resolves any arrival time, so axi_aresetn has no hold requirement.
set_false_path -hold -from [get_ports axi_aresetn]
