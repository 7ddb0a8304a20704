# The SRAM clock gate left at the RTL's x1 drive
s/^ ICGx3_ASAP7_75t_L sram_clock_gate / ICGx1_ASAP7_75t_L sram_clock_gate /
