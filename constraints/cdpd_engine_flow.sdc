# Engine constraints for the flow

# Core clock (ps, fF)
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en stays free here, so that placement, the clock tree and hold repair see the shift
# paths as well as the functional ones.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port environment
# A slew instead of a driving cell, because the timing views are written from this file and
# write_timing_model would count a driver on clk into every arc.
set_input_transition 30 [all_inputs -no_clocks]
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

# Exceptions
# scan_en is constant in both sign-off modes and changes only at the tester's pace, at least
# one shift period of 10 ns (11 core periods) before a capture edge. Its paths to the SE pins
# get that here, so that repair does not size its large tree for the core period.
set_multicycle_path -setup 11 -from [get_ports scan_en]
# Hold stays on the launch edge, as for any multicycle path.
set_multicycle_path -hold 10 -from [get_ports scan_en]
