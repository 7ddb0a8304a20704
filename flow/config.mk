# resolver on ASAP7, for the OpenROAD flow scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

export OPENROAD_EXE = $(PLACE_ROUTE_EXE)

# Design
export PLATFORM = asap7
export DESIGN_NAME = resolver
export DESIGN_NICKNAME = resolver
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/resolver.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MACROS = fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64
SENSOR_VIEW_DIR = $(PROJECT_DIR)/views

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_LEF_DIR)/$(macro).lef) \
                         $(SENSOR_VIEW_DIR)/thermal_voltage_sensor.lef
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_LIB_DIR)/$(macro).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SENSOR_VIEW_DIR)/thermal_voltage_sensor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_VIEW_DIR)/thermal_voltage_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_VIEW_DIR)/thermal_voltage_sensor_ff.lib
export GDS_ALLOW_EMPTY = fakeregfile.*|fakeram.*|thermal_voltage_sensor

# DFFHQx4 has no scan twin, so it stays barred after synthesis too. The platform sets this list
# after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan: 54% utilization of the placed design (see the specification, Sizes)
export DIE_AREA = 0 0 330 157
export CORE_AREA = 2.16 2.16 327.84 154.84
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/sensor_grid.tcl

# Staging macros: all four banks east of the sensor, flush with the east edge, each bank's halves
# facing a 10 um channel and turned upside down (see floorplan.tcl and the floorplan record)
export STAGING_ARRANGEMENT ?= all_east
export STAGING_CHANNEL ?= 10
export STAGING_FLIP ?= 1
export STAGING_LIFT ?= 0

# Descriptor queue halves as a pair on the highest VDD bump row, the map cache along the north
# edge from 3/16 of the width, its pins between it and the queue, and a soft blockage 20 um either
# side of the sensor halo over the band above it
export QUEUE_PLACE ?= pair
export MAP_CACHE_PLACE ?= west
export MAP_CACHE_INSET ?= 20
export MAP_PINS ?= between
export SENSOR_CORRIDOR_BLOCKAGE ?= 20
# A 5 um soft ring round the west, east and south of the halo. Without it the placer packed the
# issue stage and the overlap table's entry-select logic against the halo, and wires crossing the
# sensor column below it overflowed there, 26 tracks at the trial route and 48 after the tree.
export SENSOR_RING_BLOCKAGE ?= 5
# A soft blockage over the channel between the descriptor queue's halves (1 to set it). Tried after
# release 1.2 and left off: the worst VSS drop at 1.1 GHz fell from 1.49% to 1.38%, but hold buffers
# rose from 2,259 to 3,028 and the overflow after the tree from 13 to 19 tracks (runs table).
export QUEUE_CHANNEL_BLOCKAGE ?= 0
# Density limit (percent) in the passage between the staging banks and the map cache east of the
# corridor, where the overflow after the tree gathered (48 and 75 tracks on two trial builds of
# release 1.7, against 9 in release 1.6). It starts east of bank 0's channel, because over the
# channel's mouth it pushed the overlap table's logic down into the channel (floorplan.tcl).
export PASSAGE_DENSITY ?= 50

# Sensor keep-outs: no cells and no routing below M6 within the halo, and no digital M8 and M9
# within the window margin, which gives the 44 um window that the sensor pads need
export SENSOR_HALO = 5
export SENSOR_WINDOW_MARGIN = 7
# Width (um) east of the window, above the staging banks, where the rows are fed from one end and
# take no cells (flow/tapcell.tcl)
export SENSOR_WINDOW_CLEARANCE = 4

# Pins
# The chip top is built around release 1.4's pins, so the floorplan places every pin from its table
# and the pin placer does not run. With PIN_TABLE empty, flow/pins.tcl sets the sides from the
# macros and the pin placer places them, as it did for releases 1.0 to 1.3.
export PIN_TABLE ?= $(FLOW_DIR)/pins_release_1_4.tcl
export FOOTPRINT_TCL = $(PIN_TABLE)
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
# Write-data stages, the bank whose pins place them and the side (channel, or west of the bank's
# low half), each register level with the pin that it writes (flow/write_data_stages.tcl). The port
# register writes banks 0 and 1 and the second stage, which writes banks 2 and 3 from bank 2's
# channel. Left to global placement, 134 second-stage registers sat west of bank 2, low in the rows,
# and the wires to banks 2 and 3 ran along the south edge on M6 (37 tracks of overflow after the tree
# in release 1.7). The port register stands west of bank 0 rather than in its channel, where its
# inputs crossed bank 0's low half in the same band as the overlap table's wires, and rather than
# beside the ports, where its short input paths took hold buffers at 281 ends in the tree stage
# against 37.
export WRITE_DATA_STAGES = u_write_ingress.port_data 0 west u_staging_buffer.stage_data 2 channel
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
# Largest half-perimeter (um) of the flops that one scan enable buffer drives
export SCAN_ENABLE_SPAN = 60
# Input ports whose net to the port buffer repair may not change (flow/port_buffers.tcl)
export PORT_NETS_KEPT = rst_n
# Input ports that always get a port buffer of their own (setup-critical enables)
export PORT_BUFFERS_ALWAYS = map_req_ready eng_data_tready

# Spare cells for metal-only fixes: a cluster on every tile of SPARE_PITCH um, and one on every
# tile of SPARE_DENSE_PITCH um in a base tile where the cells of SPARE_DENSE_MODULES are denser
# than SPARE_DENSE_RATIO times their mean. An x1 gate at the slow corner drives 40 um of M2 to M4
# in about 40 ps (see the specification, Spare cells). SPARE_MIN_CLUSTERS is release 1.6's count,
# which the grid alone missed by one in release 1.7 (71), because the dense logic moved out from
# under the sensor.
export SPARE_PITCH = 40
export SPARE_DENSE_PITCH = 20
export SPARE_DENSE_RATIO = 1.5
export SPARE_MIN_CLUSTERS = 72
export SPARE_DENSE_MODULES = u_overlap_table u_action_resolver u_issue_stage u_lookup_pipeline \
    u_map_port u_data_egress
# A square of SPARE_FOCUS_SIDE x SPARE_FOCUS_SIDE clusters at SPARE_FOCUS_PITCH um about the
# registers that feed the action table's decision, whose logic lies between them
export SPARE_FOCUS_CELLS = u_action_resolver.operand_* u_lookup_pipeline.stage_mask_q*
export SPARE_FOCUS_PITCH = 8
export SPARE_FOCUS_SIDE = 3
# Masters and counts of one cluster, its scan flops, and one tie cell per SPARE_TIE_FANOUT inputs
export SPARE_MIX = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x2_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
    AO22x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
# The focus clusters hold two of each AND-OR gate, since a patch of the decision's outputs takes one
# per output bit and a single one a cluster spread release 1.4's patch over 20 um
export SPARE_FOCUS_MIX = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x2_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 2 \
    AO22x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
export SPARE_FLOPS = SDFHx1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 16
export SPARE_CLUSTER_ROWS = 3
# No spares within this distance (um) of a macro or the sensor halo, nor in a gap narrower than
# SPARE_CHANNEL_WIDTH between two of them (the SRAM and queue channels)
export SPARE_MACRO_CLEARANCE = 2
export SPARE_CHANNEL_WIDTH = 12.5

# Clock tree: BUFx12 on M5, with the SRAM clock pins hung on the register tree afterwards
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export PLACE_ROUTE_SETTINGS
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 40
# Release 1.7's tree filled leaves with up to 53 registers where the rows had no room for another
# leaf buffer (the staging channel registers that the passage limit pushes into the channels, and
# the action table's operands among the focus spares), and the clock pins there saw 27 to 33 ps of
# slew at TT. In release 1.8's trial build B1, leaves of 36 (release 1.5's largest) gave the same
# slew as 40 but took the standard cells 10 um2 over their limit.
export CTS_CLUSTER_SIZE = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    $(CLOCK_TREE_TOOL_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/func.sdc

# SRAM clocks aim 40 ps ahead of the registers' mean at the slow corner. The tap buffer on the
# trunk net takes about 20 ps, the buffer ahead of the gate about 70 ps, the gate at the pin 45 to
# 50 ps, and each micron of feed wire about 0.37 ps more. Release 1.5's tree gave the gate's share,
# which the plan had left out, so its latest SRAM clocks came 36 ps behind the lead.
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_TOLERANCE = 10
export SRAM_CLOCK_TAP_DELAY = 20
# Distance (um) of each SRAM's tap buffer from the trunk net's pin, along its feed
export SRAM_CLOCK_TAP_OFFSET = 10
export SRAM_CLOCK_BUFFER_DELAY = 70
export SRAM_CLOCK_GATE_DELAY = 45
export SRAM_CLOCK_WIRE_COST = 0.37
# The estimate errs by up to 12 ps either way, and the plan can delay a clock but not advance it,
# so it chooses a trunk net that brings the clock this much earlier than the target. The clock is
# padded here and trimmed after the global route (flow/sram_clock_trim.tcl).
export SRAM_CLOCK_CHOICE_MARGIN = 20
# Feeds longer than this (um) get a repeater of about this delay (ps) halfway, since the staging
# banks 240 um from the root came out 20 ps behind their lead on a single tap. The descriptor
# queue's feeds of 136 and 145 um to the east edge had none in release 1.7, ended in 64 to 71 ps
# of slew, and came out 5 ps later once extracted than the global route's estimate (others 0 to 3).
export SRAM_CLOCK_REPEATER_REACH = 120
export SRAM_CLOCK_REPEATER_DELAY = 20
# Counted with the gate, the staging banks 160 to 260 um from the clock port reach the lead only
# from the root net, so the farthest SRAMs choose first. Ten feeds on the root also took bank 0,
# whose clock then needed three delay buffers a half, packed into its channel's mouth.
export SRAM_CLOCK_FEEDS_PER_NET = 6
# Clock gate in front of each SRAM clock pin, sized up from the RTL's for the pin's 25 fF. ICGx3
# left up to 64 ps of slew at the register files' write clock pins at TT.
export SRAM_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
# Buffer ahead of the clock gate of an SRAM, and of the register file's read and write clock gates
export SRAM_CLOCK_BUFFER_CELL = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_CELL_PAIR = BUFx8_ASAP7_75t_L
# Macros whose clock buffers go this far (um) past the macro's nearer end instead of at the pins,
# which face a narrow channel (flow/cts.tcl)
export SRAM_CLOCK_BUFFER_OUTSIDE = u_descriptor_queue.*
export SRAM_CLOCK_BUFFER_CLEARANCE = 3

# Clock gates whose registers launch short paths into other gated registers, each pattern with the
# number of buffers put ahead of its gates (about 20 ps each at the slow corner, 11 ps at the fast)
export CLOCK_DELAY_GATES = u_overlap_table.g_entry*.u_action_gate.u_macro 2 \
    u_staging_buffer.u_channel*_gate.u_macro 1

# A register clock pin further than this (um) from its clock buffer gets a buffer of its own
export CLOCK_SINK_REACH = 40

# Timing repair, ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routing: signals on M2 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route: repairs on estimates read with the extraction rules, and hold repair of the ends
# under the margin alone (tools/). Without the rules the stage's hold repair pads paths against
# clocks that come out up to 47 ps earlier once routed. Without the second it also pads ends that
# meet the margin, which took 835 buffers in release 1.6 where the ends under it needed 121.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export GLOBAL_ROUTE_SETTINGS
# Power recovery after the stage's repairs, on every path with setup slack above the margin (ps),
# or above the worst slack that the repairs left where that is less (flow/global_route_prepare.tcl).
# The tree stage's repair sizes every cell for slack and area, and release 1.7 ended with 4,283 SLVT
# cells (6.74%), 4,171 of them on paths with over 60 ps to spare at 909 ps once routed. Release
# 1.5's route stage gave most of them back (5.98% to 3.49%) only because its worst path lay under
# the repair's own allowance, which made it size every cell again. Release 1.7's did not. The margin
# guards the +0.100 ns at 1.0 GHz, which release 1.7 met with 125 ps from 18 ps at this stage at
# 909 ps.
export RECOVER_POWER = 100
export RECOVER_POWER_SETUP_MARGIN = 15
# SRAM clocks trimmed to their lead on the global routes (flow/sram_clock_trim.tcl), with delay
# buffers of about 15 ps at the slow corner
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sram_clock_trim.tcl
export SRAM_CLOCK_TRIM_CELL = BUFx2_ASAP7_75t_L

# Routing: hold and slew repair again on extracted wires after detailed route. Sign-off's own
# extraction read the staging SRAMs' inputs up to 5 ps worse than the flow's, so the hold margin
# takes that on top of 5 ps. The repair used to hide it by padding ends that met the margin.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
export ROUTE_HOLD_SLACK_MARGIN = 10
export ROUTE_SLEW_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# Derivative W256: its own staging macros and the settings that follow from them
FLOW_DESIGN ?= resolver
ifeq ($(FLOW_DESIGN),resolver_w256)
include $(FLOW_DIR)/config_w256.mk
endif
