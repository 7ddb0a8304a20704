# Hand-off views of the routed block, included by the top Makefile after flow/flow.mk

VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
LAYER_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Liberty of one corner: the kit's cells, the SRAMs' typical views and the sensor's own view
SRAM_VIEW_LIBS := $(filter-out views/%,$(MACRO_LIBS))
view_libs = $(foreach vt,LVT SLVT,\
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(SRAM_VIEW_LIBS) views/thermal_voltage_sensor_$(2).lib

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,resolver.gds resolver.lef resolver.v resolver_power.v resolver.spef \
    $(foreach corner,$(VIEW_CORNERS),resolver_$(corner).lib) $(foreach mode,$(VIEW_MODES),resolver_$(mode).sdc))

# A tool step writes its log, and the output is removed when the step fails
VIEW_STEP = $(PLACE_ROUTE) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
    || { rm -f $@; tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }; \
    test -s $@ || { echo "$@ is empty"; exit 1; }

.PHONY: views
views: $(VIEW_FILES)
	VIEW_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" tclsh flow/views/check.tcl | tee $(VIEWS_WORK)/check.log; \
	exit $${PIPESTATUS[0]}

$(VIEWS_DIR)/resolver.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_WORK)
	cp $< $@
	test -s $@ || { rm -f $@; echo "$< is empty"; exit 1; }

$(VIEWS_DIR)/resolver.lef: $(FINAL_DEF) flow/views/abstract.tcl $(FLOW_LEFS)
	mkdir -p $(VIEWS_WORK)
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_OUTPUT=$@ \
	    $(call VIEW_STEP,flow/views/abstract.tcl,abstract)

$(VIEWS_DIR)/resolver.v $(VIEWS_DIR)/resolver_power.v &: $(FINAL_DEF) flow/views/netlist.tcl $(FLOW_LEFS)
	mkdir -p $(VIEWS_WORK)
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_NETLIST=$(VIEWS_DIR)/resolver.v \
	VIEW_POWER_NETLIST=$(VIEWS_DIR)/resolver_power.v \
	    $(call VIEW_STEP,flow/views/netlist.tcl,netlist)
	test -s $(VIEWS_DIR)/resolver_power.v

# The kit's extraction rules hold one model, so one SPEF serves every corner
$(VIEWS_DIR)/resolver.spef: $(FINAL_DEF) flow/views/spef.tcl $(FLOW_LEFS)
	mkdir -p $(VIEWS_WORK)
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_LIBS="$(call view_libs,SS,ss)" VIEW_DEF=$(FINAL_DEF) \
	VIEW_RC_RULES=$(RC_RULES) VIEW_LAYER_RC=$(LAYER_RC) VIEW_OUTPUT=$@ \
	    $(call VIEW_STEP,flow/views/spef.tcl,spef)

# write_timing_model counts an input's driving cell into every arc, the clock's too, so the models
# are written from the functional constraints without set_driving_cell.
$(VIEWS_WORK)/timing_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@

# One session a corner: with several corners loaded, the fast model gets slow clock-to-output times
$(VIEWS_DIR)/resolver_%.lib: $(VIEWS_DIR)/resolver.spef $(VIEWS_WORK)/timing_model.sdc $(FINAL_DEF) flow/views/timing_model.tcl
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_LIBS="$(call view_libs,$(shell echo $* | tr a-z A-Z),$*)" VIEW_DEF=$(FINAL_DEF) \
	VIEW_SPEF=$< VIEW_SDC=$(VIEWS_WORK)/timing_model.sdc VIEW_CORNER=$* VIEW_OUTPUT=$@ \
	    $(call VIEW_STEP,flow/views/timing_model.tcl,timing_model_$*)

# Constraints as applied at the slow corner, with the sign-off helper's reference pins written out
$(VIEWS_DIR)/resolver_%.sdc: constraints/%.sdc $(VIEWS_DIR)/resolver.spef $(FINAL_DEF) flow/views/constraints.tcl
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_LIBS="$(call view_libs,SS,ss)" VIEW_DEF=$(FINAL_DEF) \
	VIEW_SPEF=$(VIEWS_DIR)/resolver.spef VIEW_SDC=$< VIEW_OUTPUT=$@ \
	    $(call VIEW_STEP,flow/views/constraints.tcl,constraints_$*)
