# Clock of the SRAM clock sample (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports clk]
