# Overwrite resolver, derivative W256 (staging buffer in four 256x256 macros, in the base's
# outline and pins): the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power assumed for the macros; a 256x256 staging macro as the two 256x128 macros that it replaces
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.thermal_voltage_sensor = 0.5

# Sensor clock, core clock divided by 16
[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sensor_clk"
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.008, 0.030]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Map manager, north edge
[[timing.port]]
name = "map_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Host front end, west edge
[[timing.port]]
name = "host_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Compression engine, east edge
[[timing.port]]
name = "eng_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Scan data, west edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.4]

# Every macro of the derivative's plan, sensor included: 16,847 um2 (the base's set is 16,911)
[[goal]]
figure = "macro_area_um2"
min = 16840
max = 16850

# Sustained rates, from the workload run
[[goal]]
figure = "bench_commands_per_kcycle"
min = 500

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# Descriptor within 10 cycles of a hit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# The base's outline, frozen with its RTL: 330 x 157 um
[[goal]]
figure = "die_area_um2"
min = 51800
max = 51820
