# resolver: RTL to GDS in ASAP7

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/resolver.toml

.PHONY: help ci signoff-sources signoff

help:
	@echo "make bench           testbench runs in both simulators"
	@echo "make model           protocol models (outside CI)"
	@echo "make synth place     flow stages into build/"
	@echo "make ci              what CI runs"
	@echo "make views           hand-off views of the routed block into build/flow/views"
	@echo "make signoff         layout from the sources, the whole sign-off and the own checks"

# Sources, bench, coverage (from the RTL freeze on) and mutants
signoff-sources:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# The flow's CI target also runs the early sign-off on the placed DEF
ci: signoff-sources flow-ci flow-check-test checks-selftest

# The whole sign-off on a layout rebuilt from the sources, then the own checks on it.
# Both run even when the first fails, and the target fails if either did. The sign-off reads the
# bump feed points from signoff/, so they must be the ones that this floorplan gives.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	cmp -s $(POWER_SOURCES) signoff/power_sources.toml \
	    || { echo "signoff/power_sources.toml differs from $(POWER_SOURCES): make signoff-power-sources"; exit 1; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --out $(FLOW_BUILD)/signoff/resolver $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks check-clock-skew CHECK_NETLIST=$(FINAL_NETLIST) \
	    CHECK_CLOCK_LAYOUT=$(FINAL_DEF) CHECK_CLOCK_SPEF=$(FINAL_SPEF) || status=1; \
	exit $$status
