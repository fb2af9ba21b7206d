# Engine constraints, functional mode

# Core clock (ps, fF)
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en low, so that the shift paths are timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every engine port is registered at the boundary. The top drives the inputs from flops in the
# spine and captures the outputs in the collector's OR tree, with long wires along the spine
# in between, so it takes 60% of the core period (533 ps) on either side. The engine keeps
# 356 ps, less the setup uncertainty, for the wire between its pin and the port flop. The
# minimum delays of 0 take the top's flops to change no earlier than the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 533 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 533 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
