# resolver: RTL to GDS in ASAP7

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/resolver.toml

.PHONY: help ci signoff-sources signoff

help:
	@echo "make bench           testbench runs in both simulators"
	@echo "make model           protocol models (outside CI)"
	@echo "make synth place     flow stages into build/"
	@echo "make ci              what CI runs"
	@echo "make signoff         the whole sign-off run"

# Sources, bench and mutants
signoff-sources:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/sources

# The flow's CI target also runs the early sign-off on the placed DEF
ci: signoff-sources flow-ci flow-check-test checks-selftest

signoff: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/resolver
