# Metal-only ECO of a released layout: the base is rebuilt from its commit, the patch is synthesized
# onto the spare cells' masters and mapped onto free spares, and only metal and vias change.

ECO_BUILD ?= build/eco
# Release 1.3 and the SHA-256 of the routed DEF of its release run
ECO_BASE_COMMIT ?= a2b7de5b949da7432de5a73cae179411f7758dc4
ECO_BASE_DEF_SHA256 ?= d71f6b902319601036d5d318f9a957325570322bc2be62c6874b9bbb5359d695
# The base's release run built it at this thread count, which its DEF depends on
ECO_BASE_THREADS := 8
# Highest layer of the patch nets' route guides. The router may still move wires above it.
ECO_TOP_LAYER ?= M5

# Spare masters from the layout's settings; synthesis also needs a buffer, which the mapping then refuses
SPARE_PREFIX ?= spare_
SPARE_MIX_SETTING := $(shell $(MAKE) --no-print-directory -s -f flow/config.mk --eval 'spare-mix: ; @echo $$(SPARE_MIX)' spare-mix)
SPARE_GATE_CELLS ?= $(filter %_ASAP7_75t_L %_ASAP7_75t_SL,$(SPARE_MIX_SETTING))
PATCH_CELLS = $(SPARE_GATE_CELLS) BUFx2_ASAP7_75t_L

ECO_BASE_SOURCE := $(ECO_BUILD)/base_source
ECO_BASE_BUILD := $(abspath $(ECO_BUILD)/base)
ECO_BASE_DEF := $(ECO_BASE_BUILD)/final/resolver.def
ECO_BASE_RESULTS := $(ECO_BASE_BUILD)/orfs/results/asap7/resolver/base
ECO_WORK := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/asap7/resolver/base
ECO_PATCH := $(ECO_BUILD)/patch/patch.v
ECO_DEF := $(ECO_BUILD)/final/resolver.def
ECO_GDS := $(ECO_BUILD)/final/resolver.gds
ECO_NETLIST := $(ECO_BUILD)/final/resolver.v
ECO_SPEF := $(ECO_BUILD)/final/resolver.spef
ECO_REPORT := $(ECO_BUILD)/patch_report.txt

ORFS_ECO = CORE_CLOCK_PERIOD_PS=$(LAYOUT_CLOCK_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_WORK) NUM_CORES=$(TOOL_THREADS)

PATCH_INPUTS = flow/eco/split_limit_patch.sv flow/eco/split_limit_patch.sdc rtl/resolver_pkg.sv flow/config.mk \
    tools/synth_patch.tcl tools/tools.mk
ECO_INPUTS = $(ECO_PATCH) $(ECO_BASE_DEF) flow/eco/apply.tcl flow/eco/split_limit_points.tcl flow/eco/compare_routing.py \
    flow/config.mk flow/eco/eco.mk flow/gds_pins.py flow/export.tcl

.PHONY: eco-base eco-patch eco

# The base layout from its release commit, checked against that release run's DEF
eco-base: $(ECO_BASE_DEF)
$(ECO_BUILD)/base_commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BASE_DEF): $(ECO_BUILD)/base_commit.txt
	rm -rf $(ECO_BASE_SOURCE) $(ECO_BASE_BUILD)
	mkdir -p $(ECO_BASE_SOURCE)
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_SOURCE)
	$(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) final FLOW_BUILD=$(ECO_BASE_BUILD) TOOL_THREADS=$(ECO_BASE_THREADS)
	echo "$(ECO_BASE_DEF_SHA256)  $@" | sha256sum -c

# Patch logic on the spares' masters
eco-patch: $(ECO_PATCH)
$(ECO_PATCH): $(ECO_BUILD)/patch.hash
	rm -rf $(@D)
	mkdir -p $(@D)
	PATCH_OUT=$(@D) PATCH_LIBS="$(SLOW_CELL_LIBS)" PATCH_CELLS="$(PATCH_CELLS)" PATCH_TOP=split_limit_patch \
	PATCH_RTL="rtl/resolver_pkg.sv flow/eco/split_limit_patch.sv" PATCH_SDC=flow/eco/split_limit_patch.sdc \
	PATCH_CLOCK_PERIOD_PS=$(LAYOUT_CLOCK_PERIOD_PS) \
	    $(call SYNTHESIZE_PATCH,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The patch on the base's routed database, then the final report, GDS and views as in the flow
eco: $(ECO_GDS)
$(ECO_GDS): $(ECO_BUILD)/eco.hash
	rm -rf $(ECO_WORK) $(@D)
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_BASE_RESULTS)/2_floorplan.sdc $(ECO_RESULTS)/2_floorplan.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco/apply.tcl) RUN_LOG_NAME_STEM=eco \
	    ECO_POINTS=$(abspath flow/eco/split_limit_points.tcl) ECO_PATCH_NETLIST=$(abspath $(ECO_PATCH)) \
	    ECO_REPORT=$(abspath $(ECO_REPORT)) ECO_TOP_LAYER=$(ECO_TOP_LAYER) SPARE_PREFIX=$(SPARE_PREFIX) \
	    > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(ORFS_ECO) do-finish > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	$(ORFS_ECO) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_final \
	    EXPORT_ODB=6_final.odb EXPORT_DEF=$(abspath $(ECO_DEF)) > $(@D)/export.log 2>&1 || exit 1
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_SPEF)
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $@ $(GDS_PIN_DATATYPE) $(GDS_DRAWN_DATATYPE) \
	    > $(@D)/gds_pins.log 2>&1 || { cat $(@D)/gds_pins.log; exit 1; }
	{ echo; grep -E "^worst slack|Number of violations" $(@D)/eco.log | tail -3; } >> $(ECO_REPORT)
	python3 flow/eco/compare_routing.py $(ECO_BASE_DEF) $(ECO_DEF) >> $(ECO_REPORT)
	cat $(ECO_REPORT)

$(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF): $(ECO_GDS) ;

$(ECO_BUILD)/patch.hash $(ECO_BUILD)/eco.hash: $(ECO_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); echo "$(PATCH_CELLS) $(ECO_TOP_LAYER) $(ECO_BASE_COMMIT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/eco.hash: $(ECO_PATCH) $(ECO_BASE_DEF)
