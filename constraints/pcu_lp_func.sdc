# Functional mode of the low-power revision pcu_lp (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
# axi_clk is divided from the same source outside the block, so its rising
# edges fall on every other core_clk rising edge. Both clocks are timed
# together, with no exception between them.
create_clock -name core_clk -period 1250 -waveform {0 625} [get_ports core_clk]
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_clk]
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
# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Fill port
set core_outside [at_mean_arrival core_clk]
set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$core_outside -max 680 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 680 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Splat port
set splat_outputs [get_ports {splat_valid splat_data[*]}]
set_output_delay {*}$core_outside -max 500 $splat_outputs
set_output_delay {*}$core_outside -min 0 $splat_outputs
set_input_delay {*}$core_outside -max 500 [get_ports splat_ready]
set_input_delay {*}$core_outside -min 0 [get_ports splat_ready]

# AXI4-Lite slave and interrupt
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 1250 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1250 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# core_rst_n and axi_rst_n are asynchronous and reach only the two-flop
# synchronizer of their own clock. We bound the wire from the pin to one core
# period and drop the hold check, which has no meaning for an asynchronous
# input.
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# In functional operation the scan pins carry no data, but the scan muxes
# keep them in the timing graph. They get half a core period outside, so
# that no endpoint is left without a constraint.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 625 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 625 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
