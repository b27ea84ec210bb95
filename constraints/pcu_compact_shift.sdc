# Scan shift mode of the derivative pcu_compact (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins in phase at the shift rate.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan enable
# Every scan mux selects its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Scan chains
# Both clocks run in phase at the shift rate, so every scan port is budgeted
# against core_clk, also for the chains of the axi_clk flops.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The other ports are held by the tester while the chains shift. We bound
# them as in functional operation so that no endpoint is left unconstrained,
# the AXI4-Lite ports and the interrupt against axi_clk, whose registers they
# meet. The derivative's axi_clk tree is balanced to arrive 60 ps after
# core_clk's at the slow corner, as the grade's is, so budgets
# against core_clk would call for hold padding that the tester's
# held inputs never need.
set axi_outside [at_mean_arrival axi_clk]
set core_inputs [get_ports {fill_valid fill_last fill_data[*] splat_ready}]
set core_outputs [get_ports {fill_ready splat_valid splat_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# The resets are asynchronous and reach only their synchronizers. We bound the
# wire from the pin as in functional operation and drop the hold check.
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
