# Fill victim test in Verilator and in the four-state simulator, and its mutant of the victim rule

# FILL_VICTIM_RTL may name the rtl folder of another checkout, with a build folder of its own
FILL_VICTIM_BUILD ?= build/fill_victim
FILL_VICTIM_RTL ?= rtl
FILL_VICTIM_THREADS ?= 4

FILL_VICTIM_PACKAGES := $(FILL_VICTIM_RTL)/resolver_pkg.sv $(FILL_VICTIM_RTL)/control_pkg.sv
FILL_VICTIM_DESIGN := $(FILL_VICTIM_PACKAGES) \
	$(filter-out $(FILL_VICTIM_PACKAGES),$(sort $(wildcard $(FILL_VICTIM_RTL)/*.sv)))
FILL_VICTIM_BENCH := tb/sensor_stimulus_pkg.sv \
	views/thermal_voltage_sensor.sv \
	$(sort $(wildcard tb/models/*.sv)) \
	tb/fill_victim_tb.sv
FILL_VICTIM_SOURCES := $(FILL_VICTIM_DESIGN) $(FILL_VICTIM_BENCH)

FILL_VICTIM_VERILATOR := $(FILL_VICTIM_BUILD)/verilator/Vfill_victim_tb

# The mutant: a fill whose tree bits name a high pair with both ways pinned still goes to that pair
FILL_VICTIM_MUTANT_RTL := $(FILL_VICTIM_BUILD)/mutant_rtl
FILL_VICTIM_MUTANT_SOURCES := $(patsubst $(FILL_VICTIM_RTL)/%,$(FILL_VICTIM_MUTANT_RTL)/%,$(FILL_VICTIM_DESIGN)) \
	$(FILL_VICTIM_BENCH)
FILL_VICTIM_MUTANT_EDIT := s/stage_way_q <= victim_way(candidate_tree_q, fill_pins);/stage_way_q <= (candidate_tree_q[0] \&\& fill_pins[2] \&\& fill_pins[3]) ? {1'b1, candidate_tree_q[2] ? !fill_pins[3] : fill_pins[2]} : victim_way(candidate_tree_q, fill_pins);/

# A run passes when it exits with 0 and prints FILL VICTIM PASS, with no failing line of its own
# and no %Error from Verilator. $(1) is the log.
fill_victim_check = [ $$code -eq 0 ] && grep -q '^FILL VICTIM PASS$$' $(1) && ! grep -q -e 'FILL VICTIM FAIL' -e '%Error' $(1)

.PHONY: fill-victim fill-victim-verilator fill-victim-four-state fill-victim-mutant

fill-victim: fill-victim-verilator fill-victim-four-state

$(FILL_VICTIM_VERILATOR): $(FILL_VICTIM_SOURCES)
	@mkdir -p $(FILL_VICTIM_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(FILL_VICTIM_THREADS) \
		--Mdir $(FILL_VICTIM_BUILD)/verilator --top-module fill_victim_tb $(FILL_VICTIM_SOURCES)

fill-victim-verilator: $(FILL_VICTIM_VERILATOR)
	@mkdir -p $(FILL_VICTIM_BUILD)/logs
	@start=$$(date +%s.%N); \
	timeout 60 $(FILL_VICTIM_VERILATOR) > $(FILL_VICTIM_BUILD)/logs/verilator.log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	if $(call fill_victim_check,$(FILL_VICTIM_BUILD)/logs/verilator.log); then result=pass; else result=FAIL; fi; \
	printf 'verilator   %s %6.2f s\n' $$result $$(awk "BEGIN{print $$end - $$start}"); \
	if [ $$result = FAIL ]; then \
		grep -m 1 -e 'FILL VICTIM FAIL' -e '%Error' $(FILL_VICTIM_BUILD)/logs/verilator.log \
			|| echo "no failing line: exit code $$code, see $(FILL_VICTIM_BUILD)/logs/verilator.log"; \
		exit 1; fi

fill-victim-four-state: $(FILL_VICTIM_SOURCES)
	@mkdir -p $(FILL_VICTIM_BUILD)/logs
	@printf '%s\n' $(FILL_VICTIM_SOURCES) > $(FILL_VICTIM_BUILD)/fill_victim_files.f
	@start=$$(date +%s.%N); \
	timeout 300 $(call SIMULATE_FOUR_STATE,$(FILL_VICTIM_BUILD)/fill_victim_files.f,fill_victim_tb,$(FILL_VICTIM_THREADS)) \
		> $(FILL_VICTIM_BUILD)/logs/four_state.log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	if $(call fill_victim_check,$(FILL_VICTIM_BUILD)/logs/four_state.log); then result=pass; else result=FAIL; fi; \
	printf 'four-state  %s %6.2f s\n' $$result $$(awk "BEGIN{print $$end - $$start}"); \
	if [ $$result = FAIL ]; then \
		grep -m 1 'FILL VICTIM FAIL' $(FILL_VICTIM_BUILD)/logs/four_state.log \
			|| echo "no failing line: exit code $$code, see $(FILL_VICTIM_BUILD)/logs/four_state.log"; \
		exit 1; fi

# The mutant passes when the test fails on it with a failing line of its own
fill-victim-mutant: $(FILL_VICTIM_SOURCES)
	@rm -rf $(FILL_VICTIM_MUTANT_RTL) $(FILL_VICTIM_BUILD)/mutant
	@mkdir -p $(FILL_VICTIM_MUTANT_RTL) $(FILL_VICTIM_BUILD)/mutant
	@cp -r $(FILL_VICTIM_RTL)/. $(FILL_VICTIM_MUTANT_RTL)/
	@sed -i -e "$(FILL_VICTIM_MUTANT_EDIT)" $(FILL_VICTIM_MUTANT_RTL)/lookup_pipeline.sv
	@changed=$$(diff $(FILL_VICTIM_RTL)/lookup_pipeline.sv $(FILL_VICTIM_MUTANT_RTL)/lookup_pipeline.sv | grep -c '^>'); \
	removed=$$(diff $(FILL_VICTIM_RTL)/lookup_pipeline.sv $(FILL_VICTIM_MUTANT_RTL)/lookup_pipeline.sv | grep -c '^<'); \
	if [ "$$changed" != 1 ] || [ "$$removed" != 1 ]; then \
		echo "mutant: the edit changed $$changed lines of lookup_pipeline.sv, not one"; exit 1; fi
	@if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(FILL_VICTIM_THREADS) \
		--Mdir $(FILL_VICTIM_BUILD)/mutant/verilator --top-module fill_victim_tb $(FILL_VICTIM_MUTANT_SOURCES) \
		> $(FILL_VICTIM_BUILD)/mutant/build.log 2>&1; then \
		echo "mutant: build failed, see $(FILL_VICTIM_BUILD)/mutant/build.log"; exit 1; fi
	@start=$$(date +%s.%N); \
	timeout 60 $(FILL_VICTIM_BUILD)/mutant/verilator/Vfill_victim_tb > $(FILL_VICTIM_BUILD)/mutant/verilator.log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	line=$$(grep -m 1 'FILL VICTIM FAIL' $(FILL_VICTIM_BUILD)/mutant/verilator.log); \
	printf 'mutant      %6.2f s, exit code %s\n' $$(awk "BEGIN{print $$end - $$start}") $$code; \
	if [ $$code -ne 0 ] && [ -n "$$line" ]; then echo "mutant killed: $$line"; \
	else echo "mutant SURVIVED, see $(FILL_VICTIM_BUILD)/mutant/verilator.log"; exit 1; fi
