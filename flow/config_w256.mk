# Derivative W256 on ASAP7: settings that differ from the base's (flow/config.mk includes this file
# last, for FLOW_DESIGN = resolver_w256)

# Each staging bank is one 256x256 macro, with all of its pins on one edge
SRAM_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_256x256 fakeregfile_128x64
export STAGING_BANK_MACROS = 1

# Staging macros: the four banks in bank order east of the sensor, flush with the east edge, each
# with its pin edge facing a channel on its west side. Upright, their address, enable and clock pins
# face the staging control logic above the banks. Turned upside down as in the base, those pins sat
# at the core's south edge, and the trial route overflowed by 14 tracks along bank 0's pin edge and
# under it, with -7.3 ps of slack at 909 ps, against 6 tracks and +18.8 ps upright (runs record).
export STAGING_ARRANGEMENT = single_east
export STAGING_CHANNEL = 10
export STAGING_FLIP = 0

# Write-data stages, two registers to a row against the pins, which stand at twice the base's
# density: the port register in bank 0's channel, and the second stage in bank 1's, where the port
# register's wires to bank 1 arrive anyway. With the second stage at bank 2's pins as in the base,
# bank 1's data and the second stage's input crossed bank 0 as 512 wires in its 37 um write-data
# band on M6, and the trial route overflowed by 23 tracks along bank 0's pin edge (trial build W9),
# against 2 here (W10).
export WRITE_DATA_STAGES = u_write_ingress.port_data 0 channel u_staging_buffer.stage_data 1 channel

# Router gcell (um) that each staging macro's pin edge is aligned to (flow/floorplan.tcl)
export STAGING_GCELL = 0.57

# SRAM clocks: each clock still ahead of its lead on the global routes takes trim buffers of about
# 17 ps until it is at most 2 ps early, and the buffer that drives its gates then takes the size of
# SRAM_CLOCK_TRIM_DRIVERS that brings it nearest the lead, 3 to 9 ps earlier than the BUFx4 at most.
# A buffer's step is nearly the 20 ps window: trimmed to the window's edge (as in the base), three
# of the 16 clocks came out 0.5 to 1.5 ps early of it once extracted (trial build W7), and trimmed
# to half a step, two came out 0.1 to 0.6 ps late of it (W8).
export SRAM_CLOCK_TRIM_AIM = 2
export SRAM_CLOCK_TRIM_DRIVERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
