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

# Write-data stages: the port register against bank 0's pins and the second stage against bank 2's,
# both in the bank's channel, two registers to a row, since the pins stand at twice the base's density
export WRITE_DATA_STAGES = u_write_ingress.port_data 0 channel u_staging_buffer.stage_data 2 channel

# Router gcell (um) that each staging macro's pin edge is aligned to (flow/floorplan.tcl)
export STAGING_GCELL = 0.57

# SRAM clocks: a clock more than half a trim buffer's step (about 15 ps) ahead of its lead on the
# global routes takes another buffer. Trimmed only to the tolerance's edge, three of the 16 clocks
# stood 48 to 50 ps ahead at the trim and 50.5 to 51.5 ps once extracted (trial build W7).
export SRAM_CLOCK_TRIM_AIM = 7.5
