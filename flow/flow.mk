# Physical flow of resolver from synthesis to GDS, included by the top Makefile
#
# Each stage reruns only when the content of its inputs changes: a stage's .hash file is rewritten
# only when the sums of its inputs differ, and the stage's result depends on that file alone.

include tools/tools.mk

FLOW_BUILD ?= build/flow

# Core clock period (ps) that synthesis and the layout are built for: the 1.1 GHz grade. The
# constraints read it as CORE_CLOCK_PERIOD_PS; sign-off times the same layout at either grade.
LAYOUT_CLOCK_PERIOD_PS ?= 909
LAYOUT_GRADE := $(FLOW_BUILD)/grade.txt

ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS = CORE_CLOCK_PERIOD_PS=$(LAYOUT_CLOCK_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    FLOW_DESIGN=$(DESIGN) WORK_HOME=$(ORFS_WORK) SYNTH_DIR=$(abspath $(FLOW_BUILD)/synth) NUM_CORES=$(TOOL_THREADS)

DESIGN ?= resolver
DESIGN_FILE ?= design.json
DESIGN_FIELD = $(shell echo 'package require json; set design [json::json2dict [read [open $(DESIGN_FILE)]]]; puts [expr {[dict exists $$design $(1)] ? [dict get $$design $(1)] : ""}]' | tclsh)
RTL_FILES := $(call DESIGN_FIELD,files)
RTL_DEFINES := $(call DESIGN_FIELD,defines)
KIT_MACROS := $(filter-out thermal_voltage_sensor,$(call DESIGN_FIELD,macros))
SENSOR_VIEWS := views/thermal_voltage_sensor.lef $(wildcard views/thermal_voltage_sensor_*.lib)

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT,\
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(KIT_MACROS),\
    $(ASAP7_LIBS)/$(macro).lib) views/thermal_voltage_sensor_ss.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/resolver.v
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan/resolver.def
PLACED_DEF := $(FLOW_BUILD)/place/resolver.def
PLACED_NETLIST := $(FLOW_BUILD)/place/resolver.v
POWER_SOURCES := $(FLOW_BUILD)/floorplan/power_sources.toml
CTS_DEF := $(FLOW_BUILD)/cts/resolver.def
ROUTED_DEF := $(FLOW_BUILD)/route/resolver.def
FINAL_DEF := $(FLOW_BUILD)/final/resolver.def
FINAL_GDS := $(FLOW_BUILD)/final/resolver.gds
FINAL_NETLIST := $(FLOW_BUILD)/final/resolver.v
FINAL_SPEF := $(FLOW_BUILD)/final/resolver.spef
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/resolver/base

ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(KIT_MACROS),$(ASAP7_LEFS)/$(macro).lef) \
    views/thermal_voltage_sensor.lef

# Each stage's inputs, the previous stage's result among them
SYNTH_INPUTS = $(LAYOUT_GRADE) $(DESIGN_FILE) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(SLOW_LIBS)
FLOORPLAN_INPUTS = $(LAYOUT_GRADE) $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk flow/config_w256.mk flow/scan_swap.tcl flow/floorplan.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/sensor_grid.tcl flow/bumps.tcl flow/export.tcl flow/power_sources.tcl \
    $(SENSOR_VIEWS) $(PIN_TABLE_FILE)
# Pin table of the floorplan, from flow/config.mk
PIN_TABLE_FILE := $(shell $(MAKE) --no-print-directory -s -f flow/config.mk FLOW_DIR=flow --eval 'pin-table-file: ; @echo $$(PIN_TABLE)' pin-table-file)
PLACE_INPUTS = $(LAYOUT_GRADE) $(FLOORPLAN_DEF) flow/config.mk flow/config_w256.mk flow/pins.tcl flow/first_placement.tcl flow/write_data_stages.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/port_buffers.tcl
GROUTE_INPUTS = $(LAYOUT_GRADE) $(PLACED_DEF) flow/groute.tcl
# The placement hooks' dont-touch marks travel in the database, not in the DEF
CTS_INPUTS = $(LAYOUT_GRADE) $(PLACED_DEF) flow/port_buffers.tcl flow/config.mk flow/config_w256.mk flow/cts_prepare.tcl flow/cts.tcl flow/scan_reorder.tcl constraints/func.sdc tools/tools.mk tools/place_route_settings.tcl
ROUTE_INPUTS = $(LAYOUT_GRADE) $(CTS_DEF) flow/config.mk flow/config_w256.mk flow/global_route_prepare.tcl flow/route_hold.tcl flow/sram_clock_trim.tcl constraints/func.sdc \
    tools/tools.mk tools/global_route_estimates.tcl tools/global_route_settings.tcl
FINAL_INPUTS = $(LAYOUT_GRADE) $(ROUTED_DEF) flow/config.mk flow/config_w256.mk flow/layer_rc.tcl flow/gds_pins.py

# The layout's period as a stamp, rewritten only when it changes, so that each stage that reads the
# constraints reruns for a new grade
$(LAYOUT_GRADE): FORCE
	@mkdir -p $(@D)
	@echo "CORE_CLOCK_PERIOD_PS=$(LAYOUT_CLOCK_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps, after the previous stage
$(FLOW_BUILD)/%.hash: $(LAYOUT_GRADE) FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.hash: $(SYNTH_NETLIST)
$(FLOW_BUILD)/place.hash: $(FLOORPLAN_DEF)
$(FLOW_BUILD)/groute.hash: $(PLACED_DEF)
$(FLOW_BUILD)/cts.hash: $(PLACED_DEF)
$(FLOW_BUILD)/route.hash: $(CTS_DEF)
$(FLOW_BUILD)/final.hash: $(ROUTED_DEF)

# Stage time, appended to the build's record
STAGE_START = start=$$(date +%s)
STAGE_END = echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt

.PHONY: synth floorplan place groute cts route final flow-picture flow-pictures flow-ci FORCE
FORCE:

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.hash
	rm -rf $(@D)
	mkdir -p $(@D)
	$(STAGE_START); \
	CORE_CLOCK_PERIOD_PS=$(LAYOUT_CLOCK_PERIOD_PS) SYNTH_OUT=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=constraints/func.sdc \
	    $(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	$(call STAGE_END,synth)

floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(FLOW_BUILD)/floorplan.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) do-yosys do-1_synth do-floorplan > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_floorplan \
	    EXPORT_ODB=2_floorplan.odb EXPORT_DEF=$(abspath $@) > $(@D)/export.log 2>&1 || exit 1; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/power_sources.tcl) RUN_LOG_NAME_STEM=power_sources \
	    POWER_SOURCES=$(abspath $(POWER_SOURCES)) > $(@D)/power_sources.log 2>&1 || exit 1; \
	$(call STAGE_END,floorplan)

place: $(PLACED_DEF)
$(PLACED_DEF): $(FLOW_BUILD)/place.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) do-place > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_place \
	    EXPORT_ODB=3_place.odb EXPORT_DEF=$(abspath $@) EXPORT_NETLIST=$(abspath $(PLACED_NETLIST)) \
	    > $(@D)/export.log 2>&1 || exit 1; \
	$(call STAGE_END,place)

groute: $(FLOW_BUILD)/groute/resolver.def
$(FLOW_BUILD)/groute/resolver.def: $(FLOW_BUILD)/groute.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/groute.tcl) RUN_LOG_NAME_STEM=groute \
	    GROUTE_REPORT=$(abspath $(@D)/congestion.rpt) GROUTE_GUIDES=$(abspath $(@D)/route.guide) \
	    GROUTE_DEF=$(abspath $@) > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; exit 1; }; \
	$(call STAGE_END,groute)

cts: $(CTS_DEF)
$(CTS_DEF): $(FLOW_BUILD)/cts.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) do-cts > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_cts \
	    EXPORT_ODB=4_cts.odb EXPORT_DEF=$(abspath $@) > $(@D)/export.log 2>&1 || exit 1; \
	$(call STAGE_END,cts)

# Global and detailed route, antenna repair and filler cells
route: $(ROUTED_DEF)
$(ROUTED_DEF): $(FLOW_BUILD)/route.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) do-route > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_route \
	    EXPORT_ODB=5_route.odb EXPORT_DEF=$(abspath $@) > $(@D)/export.log 2>&1 || exit 1; \
	$(call STAGE_END,route)

# The kit's layer map puts pin shapes on datatype 251 and drawn metal on 0
GDS_PIN_DATATYPE := 251
GDS_DRAWN_DATATYPE := 0

# Final report, extraction and the GDS merged with the kit's cells. The SRAMs and the sensor have
# no layout in the kit, so they stay empty cells (GDS_ALLOW_EMPTY).
final: $(FINAL_GDS)
$(FINAL_GDS): $(FLOW_BUILD)/final.hash
	mkdir -p $(@D)
	$(STAGE_START); \
	$(ORFS) do-finish > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }; \
	$(ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_final \
	    EXPORT_ODB=6_final.odb EXPORT_DEF=$(abspath $(FINAL_DEF)) > $(@D)/export.log 2>&1 || exit 1; \
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST); \
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL_SPEF); \
	$(PYTHON_EXE) flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@ $(GDS_PIN_DATATYPE) $(GDS_DRAWN_DATATYPE) \
	    > $(@D)/gds_pins.log 2>&1 \
	    || { cat $(@D)/gds_pins.log; exit 1; }; \
	$(call STAGE_END,final)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_GDS) ;

# Bump feed points for sign-off, kept in signoff/ so that its configuration reads without a build
.PHONY: signoff-power-sources
signoff-power-sources: $(FLOORPLAN_DEF)
	cp $(POWER_SOURCES) signoff/power_sources.toml

# Layout pictures of the routed block. OpenROAD draws every layer, and KLayout draws the labelled
# macros, halo, cell area and pin sides for the README.
flow-picture: $(FINAL_DEF)
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_LEFS="$(abspath $(FLOW_LEFS))" PICTURE_DEF=$(abspath $(FINAL_DEF)) \
	PICTURE_IMAGE=$(abspath $(FLOW_BUILD)/pictures/routed.png) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/picture_routed.tcl > $(FLOW_BUILD)/pictures/routed.log 2>&1
	test -s $(FLOW_BUILD)/pictures/routed.png
	PICTURE_LEFS="$(abspath $(FLOW_LEFS))" PICTURE_DEF=$(abspath $(FINAL_DEF)) \
	PICTURE_IMAGE=$(abspath $(FLOW_BUILD)/pictures/block.png) \
	    $(PYTHON_EXE) flow/picture_block.py > $(FLOW_BUILD)/pictures/block.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/pictures/block.log; exit 1; }

# Layout and congestion pictures of the trial global route, drawn by OpenROAD
flow-pictures: $(FLOW_BUILD)/groute/resolver.def
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_LEFS="$(abspath $(FLOW_LEFS))" PICTURE_DEF=$(abspath $<) PICTURE_DIR=$(abspath $(FLOW_BUILD)/pictures) \
	PICTURE_CONGESTION=$(abspath $(FLOW_BUILD)/groute/congestion.rpt) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/picture.tcl > $(FLOW_BUILD)/pictures/picture.log 2>&1
	test -s $(FLOW_BUILD)/pictures/layout.png -a -s $(FLOW_BUILD)/pictures/congestion.png

# CI: synthesis and the flow through placement, then the checks of the placed design. The floorplan
# check reads the settings files in order, the derivative's after the base's.
FLOORPLAN_SETTINGS = flow/config.mk $(if $(filter resolver_w256,$(DESIGN)),flow/config_w256.mk)
# Macros that the placed design must hold: 18 memories and the sensor, or the derivative's 14 and the sensor
PLACED_MACRO_COUNT = $(if $(filter resolver_w256,$(DESIGN)),15,19)
flow-ci: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)/checks
	for mode in func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_$$mode \
	        CHECK_MODE=$$mode CHECK_SDC=$(abspath constraints/$$mode.sdc) CHECK_MACRO_COUNT=$(PLACED_MACRO_COUNT) \
	        > $(FLOW_BUILD)/checks/$$mode.log 2>&1 || { grep -E "^FAIL|Error" $(FLOW_BUILD)/checks/$$mode.log; exit 1; }; \
	done
	TOOL_THREADS=$(TOOL_THREADS) EQUIVALENCE_DEFINES="$(RTL_DEFINES)" $(EQUIVALENCE_CHECK) $(FLOW_BUILD)/equivalence $(PLACED_NETLIST) \
	    $(FLOW_BUILD)/synth/stages "$(SLOW_LIBS)" $(RTL_FILES) > $(FLOW_BUILD)/checks/equivalence.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/checks/equivalence.log; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_BUILD)/signoff_early
	FLOORPLAN_LEFS="$(FLOW_LEFS)" FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_CONFIG="$(FLOORPLAN_SETTINGS)" \
	    $(PLACE_ROUTE) scripts/check_floorplan.tcl

# The floorplan check must fail on a placed DEF whose sensor has moved
.PHONY: flow-check-test
flow-check-test: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)/tests
	FLOORPLAN_LEFS="$(FLOW_LEFS)" FLOORPLAN_DEF=$(PLACED_DEF) MOVED_DEF=$(FLOW_BUILD)/tests/moved_sensor.def \
	    $(PLACE_ROUTE) tests/cases/floorplan/moved_sensor.tcl > $(FLOW_BUILD)/tests/moved_sensor.log 2>&1
	if FLOORPLAN_LEFS="$(FLOW_LEFS)" FLOORPLAN_DEF=$(FLOW_BUILD)/tests/moved_sensor.def FLOORPLAN_CONFIG="$(FLOORPLAN_SETTINGS)" \
	    $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_moved_sensor.log 2>&1; then \
	    echo "check_floorplan passed a DEF with the sensor moved"; exit 1; fi
	grep "FAIL: sensor centre" $(FLOW_BUILD)/tests/check_moved_sensor.log
	$(if $(filter resolver_w256,$(DESIGN)),$(MOVED_BANK_TEST))

# The derivative's check must also fail on a placed DEF whose staging bank 1 has moved
MOVED_BANK_TEST = FLOORPLAN_LEFS="$(FLOW_LEFS)" FLOORPLAN_DEF=$(PLACED_DEF) MOVED_DEF=$(FLOW_BUILD)/tests/moved_bank.def \
	    $(PLACE_ROUTE) tests/cases/floorplan/moved_bank.tcl > $(FLOW_BUILD)/tests/moved_bank.log 2>&1; \
	if FLOORPLAN_LEFS="$(FLOW_LEFS)" FLOORPLAN_DEF=$(FLOW_BUILD)/tests/moved_bank.def FLOORPLAN_CONFIG="$(FLOORPLAN_SETTINGS)" \
	    $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_moved_bank.log 2>&1; then \
	    echo "check_floorplan passed a DEF with staging bank 1 moved"; exit 1; fi; \
	grep "FAIL: staging bank 2 has a channel" $(FLOW_BUILD)/tests/check_moved_bank.log

# Pin table from release 1.4's routed DEF, which the floorplan places every pin from
.PHONY: pin-table
pin-table: $(RELEASED_DEF)
	PIN_TABLE_LEFS="$(FLOW_LEFS)" PIN_TABLE_DEF=$(RELEASED_DEF) PIN_TABLE=$(abspath flow/pins_release_1_4.tcl) \
	    openroad -no_init -exit flow/pin_table.tcl
