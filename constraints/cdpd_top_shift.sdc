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

# Engine variation
# The engines' timing views carry one nominal arc for each output and nominal checks on each
# input, without the engine's own on-chip variation. Against the routed engine with its 5%
# variation, each output read needs an early cell-delay derate of at most 0.916 (FF) and 0.908
# (SS) and a late one of at least 1.092 (FF) and 1.068 (SS); the input checks lack 15 to 20 ps at
# FF and up to 30 ps at SS, nearly constant over the pins (the engine-views record under runs/).
# The output arcs get the derates, and the checks at the engines' clock pins a fixed margin
# instead of a derate, since a late check derate would scale the engine's negative setup
# constraints the wrong way. One SDC serves both corners, so each derate is the larger need.
set engines [get_cells -filter "ref_name == cdpd_engine" *]
set_timing_derate -early -cell_delay 0.90 $engines
set_timing_derate -late -cell_delay 1.092 $engines
set_timing_derate -early -cell_check 1.0 $engines
set_timing_derate -late -cell_check 1.0 $engines
# A pin's uncertainty replaces the clock's there, so each value is the clock's (27, 8) plus 31 ps.
set engine_clocks [get_pins -of_objects $engines -filter "name == clk"]
set_clock_uncertainty -setup 58 $engine_clocks
set_clock_uncertainty -hold 39 $engine_clocks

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
