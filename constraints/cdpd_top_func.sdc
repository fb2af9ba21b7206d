# Top constraints, functional mode

# Clocks (ps, fF)
# Every register runs on core_clk. axi_clk is the AXI clock outside, derived from core_clk's
# source with a rising edge on every other core_clk edge. It reaches no register here and is
# virtual, so that the AXI and monitor ports keep their budgets against it.
create_clock -name core_clk -period 888.889 [get_ports clk]
create_clock -name axi_clk -period 1777.778 -waveform {0 888.889}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so that the shift paths are timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Put axi_clk's edges on core_clk's mean arrival at the registers. This is a source latency,
# because the flow propagates every clock after the tree, which drops a virtual clock's network
# latency. With both of the flow's corners loaded, the slow corner's mean stands for both.
set_clock_latency -source [mean_clock_arrival core_clk slow] [get_clocks axi_clk]

# Pulse shaper
set shaper [get_ports {shaper_valid shaper_data[*]}]
set_input_delay {*}$core -max 355 $shaper
set_input_delay {*}$core -min 0 $shaper

# DAC interface
set dac [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$core -max 400 $dac
set_output_delay {*}$core -min 0 $dac

# AXI clock phase
set phase [get_ports axi_phase]
set_input_delay {*}$core -max 355 $phase
set_input_delay {*}$core -min 0 $phase

# AXI4-Lite and monitor reading
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready mon_valid mon_data[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock axi_clk -max 890 $axi_inputs
set_input_delay -clock axi_clk -min 0 $axi_inputs
set_output_delay -clock axi_clk -max 890 $axi_outputs
set_output_delay -clock axi_clk -min 0 $axi_outputs
# The AXI slave's registers load only at the core_clk edges that end a cycle with axi_phase
# high, which are axi_clk's edges, so each port path has two core periods. Setup counts core
# periods at the capturing register for the inputs (-end) and at the launching register for the
# outputs (-start), and hold goes back to the edge of launch. The assertions at the end of
# cdpd_axi_slave check in simulation that every register there, the port outputs among them,
# changes only after a cycle with axi_phase high, and that axi_phase is never high in two
# cycles in a row; every path from these inputs ends in that module, every path to these
# outputs starts there.
set_multicycle_path -setup -end 2 -from $axi_inputs
set_multicycle_path -hold -end 1 -from $axi_inputs
set_multicycle_path -setup -start 2 -to $axi_outputs
set_multicycle_path -hold -start 1 -to $axi_outputs

# Scan ports
# Every chain holds core_clk flops
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 355 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
# With scan_en held at 0 no SI pin is selected, so scan_in reaches no register, and nothing
# samples scan_out; the shift mode times both at the tester's rate. The scan stitch stops if
# scan_in drives anything but a chain. Hold stays timed, as in the shift mode.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Reset inputs
# rst_n is asynchronous at the pin and feeds only the first stage of the core reset
# synchronizer. Bound the wire to one core period so that the stage sees it within a cycle.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival time, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# axi_aresetn is asynchronous at the pin and feeds only the first stage of the AXI reset
# synchronizer, which loads at axi_clk's edges. Bound the wire to one core period, as for rst_n.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports axi_aresetn]
# The synchronizer resolves any arrival time, so axi_aresetn has no hold requirement.
set_false_path -hold -from [get_ports axi_aresetn]
