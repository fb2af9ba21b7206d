# Top constraints, functional mode

# Clocks (ps, fF)
# axi_clk is derived outside from the source of core_clk, with its rising edges on every other
# core_clk edge, so both are created on their ports and timed as one synchronous pair.
create_clock -name core_clk -period 888.889 [get_ports clk]
create_clock -name axi_clk -period 1777.778 -waveform {0 888.889} [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so that the shift paths are timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Pulse shaper
set shaper [get_ports {shaper_valid shaper_data[*]}]
set_input_delay {*}$core -max 355 $shaper
set_input_delay {*}$core -min 0 $shaper

# DAC interface
set dac [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$core -max 400 $dac
set_output_delay {*}$core -min 0 $dac

# AXI4-Lite and monitor reading
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready mon_valid mon_data[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# Each chain's ports are timed against the clock of its flops, as in the shift mode: chain 1
# holds the axi_clk flops, every other chain core_clk flops.
set scan_inputs [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[1]}]]
set scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[1]}]]
set_input_delay {*}$core -max 355 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$axi -max 890 [get_ports {scan_in[1]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$axi -max 890 [get_ports {scan_out[1]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[1]}]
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
# synchronizer. Bound the wire to one core period, as for rst_n.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports axi_aresetn]
# The synchronizer resolves any arrival time, so axi_aresetn has no hold requirement.
set_false_path -hold -from [get_ports axi_aresetn]
