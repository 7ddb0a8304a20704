include = ["signoff/resolver.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The flow's build folder (FLOW_BUILD)
[vars]
build = "build/flow"

[files]
synth = "$build/synth/resolver.v"
def = "$build/final/resolver.def"
gds = "$build/final/resolver.gds"

# Activity of the workload run between the times that it prints; bump feed points in the include
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories with our own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Sensor: a black box with our own abstract, timing views and model
[[macro]]
name = "thermal_voltage_sensor"
lef = "views/thermal_voltage_sensor.lef"
lib = { slow = "views/thermal_voltage_sensor_ss.lib", typical = "views/thermal_voltage_sensor_tt.lib", fast = "views/thermal_voltage_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/thermal_voltage_sensor.sv"]

# Scan data in functional mode, where the chains are idle
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
