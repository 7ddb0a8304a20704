# Testbench runs in Verilator and in the four-state simulator

BENCH_BUILD ?= build/tb
BENCH_THREADS ?= 4

BENCH_PACKAGES := rtl/resolver_pkg.sv rtl/control_pkg.sv
BENCH_SOURCES := $(BENCH_PACKAGES) \
	$(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
	views/thermal_voltage_sensor.sv \
	$(sort $(wildcard tb/models/*.sv)) \
	tb/sensor_stimulus_pkg.sv \
	tb/resolver_ref_pkg.sv \
	tb/resolver_tb.sv

# Runs: name and plusargs; +period_ns=1 is added last, as the sign-off does
BENCH_RUNS := workload same_extent miss_storm staging_full backpressure_5 backpressure_6 backpressure_12 \
	completion_order config_sensor reset_alone reset_traffic reset_sensor split_rule split_random
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_same_extent := +test=same_extent +seed=2
BENCH_ARGS_miss_storm := +test=miss_storm +seed=3
BENCH_ARGS_staging_full := +test=staging_full +seed=4
BENCH_ARGS_backpressure_5 := +test=backpressure +seed=5
BENCH_ARGS_backpressure_6 := +test=backpressure +seed=6
BENCH_ARGS_backpressure_12 := +test=backpressure +seed=12
BENCH_ARGS_completion_order := +test=completion_order +seed=7
BENCH_ARGS_config_sensor := +test=config_sensor +seed=8
BENCH_ARGS_reset_alone := +test=reset_alone +seed=9 +verilator+rand+reset+2 +verilator+seed+9
BENCH_ARGS_reset_traffic := +test=reset_traffic +seed=10
BENCH_ARGS_reset_sensor := +test=reset_sensor +seed=11
BENCH_ARGS_split_rule := +test=split_rule +seed=13
BENCH_ARGS_split_random := +test=split_random +seed=14

BENCH_VERILATOR := $(BENCH_BUILD)/verilator/Vresolver_tb

.PHONY: bench bench-verilator bench-four-state rule-mutants

bench: bench-verilator bench-four-state

$(BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
		--Mdir $(BENCH_BUILD)/verilator --top-module resolver_tb $(BENCH_SOURCES)

# A run passes when its last line of its own is BENCH PASS (lines from the simulator start with "- ").
# Verilator reports some failed assertions as %Error and runs on, so those lines fail the run too.
bench-verilator: $(BENCH_VERILATOR)
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; \
	$(foreach run,$(BENCH_RUNS), \
		start=$$(date +%s.%N); \
		timeout 120 $(BENCH_VERILATOR) $(BENCH_ARGS_$(run)) +period_ns=1 \
			> $(BENCH_BUILD)/logs/verilator_$(run).log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/logs/verilator_$(run).log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_BUILD)/logs/verilator_$(run).log; \
		then result=pass; else result=FAIL; status=1; fi; \
		printf '%-18s %s %6.2f s\n' $(run) $$result $$(awk "BEGIN{print $$end - $$start}"); \
	) \
	exit $$status

bench-four-state: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/logs
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_BUILD)/bench_files.f
	@status=0; \
	$(foreach run,$(BENCH_RUNS), \
		start=$$(date +%s.%N); \
		timeout 600 $(call SIMULATE_FOUR_STATE,$(BENCH_BUILD)/bench_files.f,resolver_tb,$(BENCH_THREADS)) \
			$(filter-out +verilator%,$(BENCH_ARGS_$(run))) +period_ns=1 \
			> $(BENCH_BUILD)/logs/four_state_$(run).log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		last=$$(tail -n 1 $(BENCH_BUILD)/logs/four_state_$(run).log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/logs/four_state_$(run).log; \
		then result=pass; else result=FAIL; status=1; fi; \
		printf '%-18s %s %6.2f s\n' $(run) $$result $$(awk "BEGIN{print $$end - $$start}"); \
	) \
	exit $$status

# Mutants of the split rule's sector limit, each a patched copy of the action resolver built in
# Verilator. Every one must fail a split run, and the runs must pass on the design as it is.
RULE_MUTANT_BUILD := $(BENCH_BUILD)/rule_mutants
RULE_MUTANT_RUNS := split_rule split_random
RULE_MUTANTS := limit_3 limit_5 inverted dropped
RULE_MUTANT_EDIT_limit_3 := s/SPLIT_SECTOR_LIMIT = 4'd4;/SPLIT_SECTOR_LIMIT = 4'd3;/
RULE_MUTANT_EDIT_limit_5 := s/SPLIT_SECTOR_LIMIT = 4'd4;/SPLIT_SECTOR_LIMIT = 4'd5;/
RULE_MUTANT_EDIT_inverted := s/mask_count <= SPLIT_SECTOR_LIMIT/mask_count > SPLIT_SECTOR_LIMIT/
RULE_MUTANT_EDIT_dropped := s/ \&\& mask_count <= SPLIT_SECTOR_LIMIT//

# A run passes as in bench-verilator; $(1) is the binary, $(2) the run, $(3) the log
rule_run = timeout 120 $(1) $(BENCH_ARGS_$(2)) +period_ns=1 > $(3) 2>&1 \
	&& [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q -e 'BENCH FAIL' -e '%Error' $(3)

rule-mutants: $(BENCH_VERILATOR)
	@mkdir -p $(RULE_MUTANT_BUILD)
	@status=0; \
	$(foreach run,$(RULE_MUTANT_RUNS), \
		if $(call rule_run,$(BENCH_VERILATOR),$(run),$(RULE_MUTANT_BUILD)/design_$(run).log); \
		then printf '%-10s %-14s pass\n' design $(run); \
		else printf '%-10s %-14s FAIL on the design itself\n' design $(run); status=1; fi; \
	) \
	$(foreach mutant,$(RULE_MUTANTS), \
		dir=$(RULE_MUTANT_BUILD)/$(mutant); \
		mkdir -p $$dir; \
		sed -e "$(RULE_MUTANT_EDIT_$(mutant))" rtl/action_resolver.sv > $$dir/action_resolver.sv; \
		if cmp -s rtl/action_resolver.sv $$dir/action_resolver.sv; then \
			echo "$(mutant): the edit matched nothing in rtl/action_resolver.sv"; status=1; \
		elif ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
			--Mdir $$dir/verilator --top-module resolver_tb \
			$(subst rtl/action_resolver.sv,$$dir/action_resolver.sv,$(BENCH_SOURCES)) \
			> $$dir/build.log 2>&1; then \
			echo "$(mutant): build failed, see $$dir/build.log"; status=1; \
		else \
			killed=0; \
			$(foreach run,$(RULE_MUTANT_RUNS), \
				if $(call rule_run,$$dir/verilator/Vresolver_tb,$(run),$$dir/$(run).log); \
				then printf '%-10s %-14s pass\n' $(mutant) $(run); \
				else printf '%-10s %-14s fails: %s\n' $(mutant) $(run) \
					"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$dir/$(run).log)"; killed=1; fi; \
			) \
			if [ $$killed -eq 0 ]; then echo "$(mutant): SURVIVED"; status=1; fi; \
		fi; \
	) \
	exit $$status
