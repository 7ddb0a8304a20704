# resolver, scan shift mode (ps, fF)

# Core clock, 100 MHz at both grades
create_clock -name clk -period 10000 [get_ports clk]

# The functional grade's core period in ps, which bounds the reset below: 1000 by default, or what
# CORE_CLOCK_PERIOD_PS gives (see func.sdc)
if {[info exists ::env(CORE_CLOCK_PERIOD_PS)]} {
    set core_period $::env(CORE_CLOCK_PERIOD_PS)
} else {
    set core_period 1000
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_CLOCK_PERIOD_PS must be a period in ps, not '$core_period'"
}

# The divider flops run on the falling edge of clk, so sensor_clk rises on every 16th falling edge.
# It is defined on the buffer after the last divider flop, because a generated clock on the flop's own
# output stops the clock tree builder.
create_generated_clock -name sensor_clk -source [get_ports clk] -edges {2 18 34} \
    [get_pins u_sensor_interface.u_clock_divider.u_clock_buffer/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit macros have a typical view only, and the sensor's views come from its data sheet alone,
# so these carry 10% at every corner. The list is every kit memory and the sensor among the loaded
# libraries, which are those of the configuration's macros: the base's five, or the derivative
# W256's five with the 256x256 staging macro in place of the 256x128.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile* */thermal_voltage_sensor}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift mode holds the scan enable high, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so rst_n drives the reset pipeline directly.
set_case_analysis 1 [get_ports test_mode]

# Reset
# rst_n is asynchronous to clk. Through the bypass it reaches the first reset stage, so its paths
# keep the functional bound of one core cycle of the grade and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ports
set inputs_west [get_ports {host_cmd_valid host_cmd_data[*] host_wdata_tvalid host_wdata_tdata[*] host_wdata_tlast host_rsp_ready}]
set outputs_west [get_ports {host_cmd_ready host_wdata_tready host_rsp_valid host_rsp_data[*]}]
set inputs_north [get_ports {map_req_ready map_rsp_valid map_rsp_data[*]}]
set outputs_north [get_ports {map_req_valid map_req_data[*] map_rsp_ready}]
set inputs_east [get_ports {eng_desc_ready eng_data_tready eng_cpl_valid eng_cpl_data[*]}]
set outputs_east [get_ports {eng_desc_valid eng_desc_data[*] eng_data_tvalid eng_data_tdata[*] eng_data_tlast eng_cpl_ready}]

# Neighbour blocks: a BUFx2 drives each input, and each output sees a register input 20 um away
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Host front end, west
set_input_delay {*}$outside -max 400 $inputs_west
set_input_delay {*}$outside -min 0 $inputs_west
set_output_delay {*}$outside -max 400 $outputs_west
set_output_delay {*}$outside -min 0 $outputs_west

# Map manager, north
set_input_delay {*}$outside -max 550 $inputs_north
set_input_delay {*}$outside -min 0 $inputs_north
set_output_delay {*}$outside -max 550 $outputs_north
set_output_delay {*}$outside -min 0 $outputs_north

# Compression engine, east
set_input_delay {*}$outside -max 400 $inputs_east
set_input_delay {*}$outside -min 0 $inputs_east
set_output_delay {*}$outside -max 400 $outputs_east
set_output_delay {*}$outside -min 0 $outputs_east

# Scan data, west
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
