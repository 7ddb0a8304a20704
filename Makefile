# resolver: RTL to GDS in ASAP7

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Design: the base (resolver) or the derivative W256 (resolver_w256), each with its design file,
# sign-off configuration and flow build folder
DESIGN ?= resolver
DESIGN_FILE := $(if $(filter resolver,$(DESIGN)),design.json,designs/$(DESIGN).json)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_BUILD ?= build/$(if $(filter resolver,$(DESIGN)),flow,flow_$(patsubst resolver_%,%,$(DESIGN)))

include tools/tools.mk
include tb/bench.mk
include tb/bench_w256.mk
include tb/measure.mk
include tb/fill_victim.mk
include model/model.mk
include flow/flow.mk
include flow/views.mk
include flow/eco/eco.mk
include scripts/checks.mk


.PHONY: help ci signoff-sources signoff-sources-w256 signoff

help:
	@echo "make bench           testbench runs in both simulators"
	@echo "make bench-w256      the same runs on the derivative W256"
	@echo "make bench-compare   the derivative's bench figures against the base's"
	@echo "make model           protocol models (outside CI)"
	@echo "make synth place     flow stages into build/"
	@echo "make ci              what CI runs"
	@echo "make views           hand-off views of the routed block into build/flow/views"
	@echo "make eco             release 1.4's layout from its commit, for the pins and outline"
	@echo "make signoff         the layout from the sources, the whole sign-off and the own checks"

# Sources, bench, coverage (from the RTL freeze on) and mutants
signoff-sources:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# The same checks on the derivative W256's sources
signoff-sources-w256:
	mkdir -p build/signoff
	signoff run signoff/resolver_w256.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources_w256

# CI: each design's sources checks and its flow through placement with the flow's checks (the early
# sign-off among them), and the bench comparison, as three lines of work side by side
CI_JOBS ?= 3
.PHONY: ci-base ci-w256 ci-bench
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-base ci-w256 ci-bench
ci-base:
	$(MAKE) --no-print-directory -j1 signoff-sources flow-ci flow-check-test checks-selftest DESIGN=resolver
ci-w256:
	$(MAKE) --no-print-directory -j1 signoff-sources-w256 flow-ci flow-check-test DESIGN=resolver_w256
ci-bench:
	$(MAKE) --no-print-directory -j1 bench-compare bench-compare-selftest fill-victim fill-victim-mutant

# The whole sign-off on the layout rebuilt from the sources, then the own checks on it. Both run even
# when the first fails, and the target fails if either did. Release 1.4's layout is rebuilt too,
# since the sign-off holds the pins and outline to it. The sign-off reads the bump feed points from
# signoff/, so they must be the ones that the floorplan gives (make signoff-power-sources).
# SIGNOFF_PERIOD_PS picks the grade that the layout is timed at: 1000 (1.0 GHz, the specification's,
# the default) or 909 (1.1 GHz, into a folder of its own). SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv, which holds the 1.0 GHz grade's alone. The derivative W256 has the
# 1.0 GHz grade only.
SIGNOFF_FLAGS ?=
SIGNOFF_PERIOD_PS ?= 1000
SIGNOFF_PERIOD_NS = $(shell awk 'BEGIN { printf "%g", $(SIGNOFF_PERIOD_PS) / 1000 }')
SIGNOFF_OUT = $(FLOW_BUILD)/signoff/$(DESIGN)$(if $(filter 1000,$(SIGNOFF_PERIOD_PS)),,_$(SIGNOFF_PERIOD_PS)ps)
signoff: final eco eco-w256-start
	cmp -s $(POWER_SOURCES) signoff/power_sources.toml \
	    || { echo "signoff/power_sources.toml differs from $(POWER_SOURCES): make signoff-power-sources"; exit 1; }
	if [ "$(SIGNOFF_PERIOD_PS)" != 1000 ] && echo " $(SIGNOFF_FLAGS) " | grep -q -- ' --record '; then \
	    echo "runs/signoff.csv holds the 1.0 GHz grade: --record only with SIGNOFF_PERIOD_PS=1000"; exit 1; fi
	if [ "$(SIGNOFF_PERIOD_PS)" != 1000 ] && [ "$(DESIGN)" != resolver ]; then \
	    echo "$(DESIGN) has the 1.0 GHz grade only"; exit 1; fi
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) -D released=$(RELEASED_BUILD) \
	    -D period_ps=$(SIGNOFF_PERIOD_PS) -D period_ns=$(SIGNOFF_PERIOD_NS) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_FLAGS) || status=1; \
	CORE_CLOCK_PERIOD_PS=$(SIGNOFF_PERIOD_PS) $(MAKE) --no-print-directory checks check-clock-skew \
	    CHECK_NETLIST=$(FINAL_NETLIST) CHECK_CLOCK_LAYOUT=$(FINAL_DEF) CHECK_CLOCK_SPEF=$(FINAL_SPEF) \
	    CHECKS_BUILD=$(SIGNOFF_OUT)_checks || status=1; \
	CORE_CLOCK_PERIOD_PS=$(SIGNOFF_PERIOD_PS) $(MAKE) --no-print-directory check-sram-clock \
	    SRAM_CLOCK_RUN=$(SIGNOFF_OUT) CHECKS_BUILD=$(SIGNOFF_OUT)_checks || status=1; \
	exit $$status
