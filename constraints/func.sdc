# resolver, functional mode (ps, fF)

# Core clock. Its period sets the grade: the specification's 1000 ps (1.0 GHz) by default, or 909 ps
# (1.1 GHz) where CORE_CLOCK_PERIOD_PS gives it. The port budgets, uncertainty and derates below are
# the same at both grades.
if {[info exists ::env(CORE_CLOCK_PERIOD_PS)]} {
    set core_period $::env(CORE_CLOCK_PERIOD_PS)
} else {
    set core_period 1000
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_CLOCK_PERIOD_PS must be a period in ps, not '$core_period'"
}
create_clock -name clk -period $core_period [get_ports clk]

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

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in circuit.
set_case_analysis 0 [get_ports test_mode]

# Reset
# rst_n is asynchronous to clk and only reaches the synchronizer, so its paths get a bound of one
# core cycle and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Sensor interface
# The flops that drive start and select change only in the core cycle after a sensor_clk rising edge,
# half a core cycle after it, and are sampled at the next sensor edge 15.5 ns later. The testbench
# asserts that these flops change in no other cycle. Hold stays at the half cycle after the edge.
set_multicycle_path -setup -start 16 -from [get_clocks clk] -to [get_pins {u_sensor/start u_sensor/select}]
set_multicycle_path -hold -start 15 -from [get_clocks clk] -to [get_pins {u_sensor/start u_sensor/select}]

# The core captures result and done at the eighth rising edge of clk after the sensor edge that
# launched them (count 15), 7.5 core cycles after it, since that edge falls on a falling edge of clk,
# through a capture enable that the testbench asserts. Hold stays at the core edge before the sensor
# edge.
set_multicycle_path -setup -end 8 -from [get_cells u_sensor] -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from [get_cells u_sensor] -to [get_clocks clk]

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

# Scan data, west, with the shift budget in functional mode too
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
