# One-extent gap and lone hit latency, measured in Verilator and in the four-state simulator

# MEASURE_RTL may name the rtl folder of another checkout, with a build folder of its own, to compare
# the figures of two versions
MEASURE_BUILD ?= build/measure
MEASURE_RTL ?= rtl
MEASURE_THREADS ?= 4

MEASURE_PACKAGES := $(MEASURE_RTL)/resolver_pkg.sv $(MEASURE_RTL)/control_pkg.sv
MEASURE_SOURCES := $(MEASURE_PACKAGES) \
	$(filter-out $(MEASURE_PACKAGES),$(sort $(wildcard $(MEASURE_RTL)/*.sv))) \
	tb/sensor_stimulus_pkg.sv \
	views/thermal_voltage_sensor.sv \
	$(sort $(wildcard tb/models/*.sv)) \
	tb/measure_gap_tb.sv

MEASURE_VERILATOR := $(MEASURE_BUILD)/verilator/Vmeasure_gap_tb

# A run passes when it prints MEASURE DONE and exits with 0. Its figures are the GAP and HIT lines,
# and the DETAIL lines break them down
measure_check = [ $$code -eq 0 ] && grep -q '^MEASURE DONE' $(1) && ! grep -q -e 'MEASURE FAIL' -e '%Error' $(1)

.PHONY: measure-gap measure-gap-verilator measure-gap-four-state

measure-gap: measure-gap-verilator measure-gap-four-state

$(MEASURE_VERILATOR): $(MEASURE_SOURCES)
	@mkdir -p $(MEASURE_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(MEASURE_THREADS) \
		--Mdir $(MEASURE_BUILD)/verilator --top-module measure_gap_tb $(MEASURE_SOURCES)

measure-gap-verilator: $(MEASURE_VERILATOR)
	@mkdir -p $(MEASURE_BUILD)/logs
	@timeout 60 $(MEASURE_VERILATOR) > $(MEASURE_BUILD)/logs/verilator.log 2>&1; \
	code=$$?; \
	grep -e '^GAP ' -e '^HIT ' -e '^DETAIL ' $(MEASURE_BUILD)/logs/verilator.log | sed 's/^/verilator   /'; \
	if $(call measure_check,$(MEASURE_BUILD)/logs/verilator.log); then echo "verilator   done"; \
	else echo "verilator   FAIL, see $(MEASURE_BUILD)/logs/verilator.log"; exit 1; fi

measure-gap-four-state: $(MEASURE_SOURCES)
	@mkdir -p $(MEASURE_BUILD)/logs
	@printf '%s\n' $(MEASURE_SOURCES) > $(MEASURE_BUILD)/measure_files.f
	@timeout 300 $(call SIMULATE_FOUR_STATE,$(MEASURE_BUILD)/measure_files.f,measure_gap_tb,$(MEASURE_THREADS)) \
		> $(MEASURE_BUILD)/logs/four_state.log 2>&1; \
	code=$$?; \
	grep -e '^GAP ' -e '^HIT ' -e '^DETAIL ' $(MEASURE_BUILD)/logs/four_state.log | sed 's/^/four-state  /'; \
	if $(call measure_check,$(MEASURE_BUILD)/logs/four_state.log); then echo "four-state  done"; \
	else echo "four-state  FAIL, see $(MEASURE_BUILD)/logs/four_state.log"; exit 1; fi
