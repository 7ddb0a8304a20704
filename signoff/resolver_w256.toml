# Derivative W256: the base's RTL with STAGING_W256 defined, each staging bank one 256x256 macro. Its
# floorplan gives the base's bump feed points.
include = ["signoff/resolver_w256.limits.toml", "signoff/power_sources.toml"]
design = "designs/resolver_w256.json"

# The flow's build folder (FLOW_BUILD), and that of release 1.4's layout, rebuilt from its commit
[vars]
build = "build/flow_w256"
released = "build/release_1_4"
# Core clock period in ps for the constraints and in ns for the workload run that gives the power:
# the specification's 1.0 GHz grade. -D period_ps=909 -D period_ns=0.909 give the 1.1 GHz grade
# (make signoff SIGNOFF_PERIOD_PS=909 sets both from one number).
period_ps = "1000"
period_ns = "1"

[files]
synth = "$build/synth/resolver.v"
def = "$build/final/resolver.def"
gds = "$build/final/resolver.gds"

# The chip top is built around release 1.4's pins and outline. Release 1.4's DEF names the base's
# 256x128 staging macro, which the derivative's views lack, so the check starts from that DEF with
# those eight macros removed (make eco-w256-start), which keeps its pins, rows and die.
[frozen]
start = "$released/w256_start.def"
keep = ["pins", "outline"]
reason = "a full-layer revision, placed and routed afresh inside release 1.4's outline and pins"

# Activity of the workload run between the times that it prints, with the bench's clock at the
# grade's period; bump feed points in the include
[power]
workload = "test=workload,seed=1 +period_ns=$period_ns"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLOCK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLOCK_PERIOD_PS = "$period_ps" }

# Kit memories with our own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Sensor: a black box with our own abstract, timing views and model
[[macro]]
name = "thermal_voltage_sensor"
lef = "views/thermal_voltage_sensor.lef"
lib = { slow = "views/thermal_voltage_sensor_ss.lib", typical = "views/thermal_voltage_sensor_tt.lib", fast = "views/thermal_voltage_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/thermal_voltage_sensor.sv"]

# The split rule's directed and random runs, beyond the twelve runs of the design's description
[[extra_bench]]
top = "resolver_tb"
files = ["tb/sensor_stimulus_pkg.sv", "tb/resolver_ref_pkg.sv", "tb/resolver_tb.sv"]
defines = ["STAGING_W256"]
plusargs = ["+test=split_rule +seed=13", "+test=split_random +seed=14"]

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

# Reserved fields of the packet formats
[[allow]]
what = "constant_output"
names = ["map_req_data[96]", "map_req_data[97]", "map_req_data[98]", "map_req_data[99]", "map_req_data[100]", "map_req_data[101]", "map_req_data[102]", "map_req_data[103]", "map_req_data[104]", "map_req_data[105]", "map_req_data[106]", "map_req_data[107]", "map_req_data[108]", "map_req_data[109]", "map_req_data[110]", "map_req_data[111]", "map_req_data[112]", "map_req_data[113]", "map_req_data[114]", "map_req_data[115]", "map_req_data[116]", "map_req_data[117]", "map_req_data[118]", "map_req_data[119]", "map_req_data[120]", "map_req_data[121]", "map_req_data[122]", "map_req_data[123]", "map_req_data[124]", "map_req_data[125]"]
reason = "reserved bits 125:96 of a map request, sent as zero"

[[allow]]
what = "unread_input"
names = ["eng_cpl_data[0]", "eng_cpl_data[1]", "eng_cpl_data[2]", "eng_cpl_data[3]", "eng_cpl_data[4]", "eng_cpl_data[5]", "eng_cpl_data[6]", "eng_cpl_data[7]", "eng_cpl_data[8]", "eng_cpl_data[9]"]
reason = "reserved bits 9:0 of a completion, ignored on receipt"

[[allow]]
what = "unread_input"
names = ["host_cmd_data[40]", "host_cmd_data[41]", "host_cmd_data[42]", "host_cmd_data[43]", "host_cmd_data[44]", "host_cmd_data[45]", "host_cmd_data[46]", "host_cmd_data[47]", "host_cmd_data[48]", "host_cmd_data[49]", "host_cmd_data[50]", "host_cmd_data[51]", "host_cmd_data[52]", "host_cmd_data[53]", "host_cmd_data[54]", "host_cmd_data[55]", "host_cmd_data[56]", "host_cmd_data[57]", "host_cmd_data[58]", "host_cmd_data[59]", "host_cmd_data[60]", "host_cmd_data[61]", "host_cmd_data[62]", "host_cmd_data[63]", "host_cmd_data[64]", "host_cmd_data[65]", "host_cmd_data[66]", "host_cmd_data[67]", "host_cmd_data[68]", "host_cmd_data[69]", "host_cmd_data[70]", "host_cmd_data[71]", "host_cmd_data[72]", "host_cmd_data[73]", "host_cmd_data[74]", "host_cmd_data[75]", "host_cmd_data[76]", "host_cmd_data[77]", "host_cmd_data[78]", "host_cmd_data[79]", "host_cmd_data[80]", "host_cmd_data[81]", "host_cmd_data[82]", "host_cmd_data[83]", "host_cmd_data[84]", "host_cmd_data[85]", "host_cmd_data[86]", "host_cmd_data[87]", "host_cmd_data[88]", "host_cmd_data[89]", "host_cmd_data[90]", "host_cmd_data[91]", "host_cmd_data[92]", "host_cmd_data[93]", "host_cmd_data[94]", "host_cmd_data[95]", "host_cmd_data[96]", "host_cmd_data[97]", "host_cmd_data[98]", "host_cmd_data[99]"]
reason = "reserved bits 99:40 of a command, ignored on receipt"

[[allow]]
what = "unread_input"
names = ["map_rsp_data[64]", "map_rsp_data[65]", "map_rsp_data[66]", "map_rsp_data[67]", "map_rsp_data[68]", "map_rsp_data[69]", "map_rsp_data[70]", "map_rsp_data[71]", "map_rsp_data[72]", "map_rsp_data[73]", "map_rsp_data[74]", "map_rsp_data[75]", "map_rsp_data[76]", "map_rsp_data[77]", "map_rsp_data[78]", "map_rsp_data[79]", "map_rsp_data[80]", "map_rsp_data[81]", "map_rsp_data[82]", "map_rsp_data[83]", "map_rsp_data[84]", "map_rsp_data[85]", "map_rsp_data[86]", "map_rsp_data[87]", "map_rsp_data[88]", "map_rsp_data[89]", "map_rsp_data[90]", "map_rsp_data[91]", "map_rsp_data[92]", "map_rsp_data[93]", "map_rsp_data[94]", "map_rsp_data[95]", "map_rsp_data[96]", "map_rsp_data[97]", "map_rsp_data[98]", "map_rsp_data[99]", "map_rsp_data[100]", "map_rsp_data[101]", "map_rsp_data[102]", "map_rsp_data[103]", "map_rsp_data[104]", "map_rsp_data[105]", "map_rsp_data[106]", "map_rsp_data[107]", "map_rsp_data[108]", "map_rsp_data[109]", "map_rsp_data[110]", "map_rsp_data[111]", "map_rsp_data[112]", "map_rsp_data[113]", "map_rsp_data[114]", "map_rsp_data[115]", "map_rsp_data[116]", "map_rsp_data[117]", "map_rsp_data[118]", "map_rsp_data[119]", "map_rsp_data[120]", "map_rsp_data[121]", "map_rsp_data[122]", "map_rsp_data[123]", "map_rsp_data[124]", "map_rsp_data[125]", "map_rsp_data[126]", "map_rsp_data[127]"]
reason = "a map response's reserved bits and its extent echo; responses are matched to fetches by order, so the echo is not read"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.first_stage", "u_reset_synchronizer.second_stage"]
modes = ["func"]
reason = "rst_n is synchronized once, with asynchronous assertion and release after two clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["reset_stage"]
modes = ["func"]
reason = "the reset pipeline's first stage samples the synchronizer's output, which asserts asynchronously by design; a metastable assertion still gives an asserted reset a cycle later, and release is synchronous"

# Mutants of the split rule's sector limit, each caught by the split runs of the derivative's bench
[[fault]]
name = "split_limit_3"
build = "sed -i \"s/SPLIT_SECTOR_LIMIT = 4'd4;/SPLIT_SECTOR_LIMIT = 4'd3;/\" rtl/action_resolver.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='split_rule split_random'"
says = "FAIL"

[[fault]]
name = "split_limit_5"
build = "sed -i \"s/SPLIT_SECTOR_LIMIT = 4'd4;/SPLIT_SECTOR_LIMIT = 4'd5;/\" rtl/action_resolver.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='split_rule split_random'"
says = "FAIL"

[[fault]]
name = "split_limit_inverted"
build = "sed -i 's/mask_count <= SPLIT_SECTOR_LIMIT/mask_count > SPLIT_SECTOR_LIMIT/' rtl/action_resolver.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='split_rule split_random'"
says = "FAIL"

[[fault]]
name = "split_limit_dropped"
build = "sed -i 's/ && mask_count <= SPLIT_SECTOR_LIMIT//' rtl/action_resolver.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='split_rule split_random'"
says = "FAIL"

# Macro clock gates stuck closed, each caught by the derivative's bench: the workload reads and
# writes every SRAM, and the backpressure run fills the descriptor queue, which the workload only writes
[[fault]]
name = "tag_gate_stuck_closed"
build = "sed -i \"s/assign clock_enable = chip_enable;/assign clock_enable = 1'b0;/\" rtl/sram_256x32.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='workload'"
says = "FAIL"

# The same tag gate with the wrapper's assertion deleted: the bench's own hit prediction fails
# the workload, whose extents stay cached once warm
[[fault]]
name = "tag_gate_stuck_closed_unasserted"
build = "sed -i -e \"s/assign clock_enable = chip_enable;/assign clock_enable = 1'b0;/\" -e '/access_finds_edge: assert/d' rtl/sram_256x32.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='workload'"
says = "was predicted to hit, but it fetched"

[[fault]]
name = "entry_gate_stuck_closed"
build = "sed -i \"s/assign clock_enable = chip_enable;/assign clock_enable = 1'b0;/\" rtl/sram_256x64.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='workload'"
says = "FAIL"

[[fault]]
name = "queue_read_gate_stuck_closed"
build = "sed -i \"s/assign read_clock_enable = read_enable;/assign read_clock_enable = 1'b0;/\" rtl/regfile_128x64.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='backpressure'"
says = "FAIL"

[[fault]]
name = "queue_write_gate_stuck_closed"
build = "sed -i \"s/assign write_clock_enable = write_enable;/assign write_clock_enable = 1'b0;/\" rtl/regfile_128x64.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='backpressure'"
says = "FAIL"

# The answer turn after a finished sensor read reverted to the turn before it: the answer-turn phase
# of invalidate_cases sees a packet's answer where an invalidate's must go
[[fault]]
name = "turn_kept_after_sensor"
build = "sed -i 's/end else if (execute || sensor_answer_load) begin/end else if (execute) begin/' rtl/config_registers.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='invalidate_cases'"
says = "FAIL"

# The 256x256 staging macro's clock gate held closed, as staging_gate_stuck_closed does to the
# base's 256x128 halves: the wrapper's assertion fires at bank 0's first access
[[fault]]
name = "staging_w256_gate_stuck_closed"
build = "sed -i \"s/assign clock_enable = chip_enable;/assign clock_enable = 1'b0;/\" rtl/sram_256x256.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='workload'"
says = "u_staging_buffer.u_bank0.access_finds_edge"

# The upper half of every staged beat lost: the macro writes zeros to bits 255:128, which hold
# the bench's command tag, so the first beat out names the wrong command
[[fault]]
name = "staging_w256_upper_half_dropped"
build = "sed -i \"s/(write_data),/({128'd0, write_data[127:0]}),/\" rtl/sram_256x256.sv"
command = "make bench-w256-verilator W256_BENCH_RUNS='workload'"
says = "eng_data beat carries command"
