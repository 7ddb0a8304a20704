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

# Runs: name and plusargs; +period_ns=1 is added last, as the sign-off does. The backpressure run
# repeats release 1.6's runs of seeds 5, 6 and 12 as phases.
BENCH_RUNS := workload same_extent miss_storm staging_full backpressure completion_order config_sensor \
	reset_alone reset_traffic reset_sensor invalidate_cases invalidate_random split_rule split_random
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_same_extent := +test=same_extent +seed=2
BENCH_ARGS_miss_storm := +test=miss_storm +seed=3
BENCH_ARGS_staging_full := +test=staging_full +seed=4
BENCH_ARGS_backpressure := +test=backpressure
BENCH_ARGS_completion_order := +test=completion_order +seed=7
BENCH_ARGS_config_sensor := +test=config_sensor +seed=8
BENCH_ARGS_reset_alone := +test=reset_alone +seed=9 +verilator+rand+reset+2 +verilator+seed+9
BENCH_ARGS_reset_traffic := +test=reset_traffic +seed=10
BENCH_ARGS_reset_sensor := +test=reset_sensor +seed=11
BENCH_ARGS_invalidate_cases := +test=invalidate_cases +seed=15
BENCH_ARGS_invalidate_random := +test=invalidate_random +seed=16
BENCH_ARGS_split_rule := +test=split_rule +seed=13
BENCH_ARGS_split_random := +test=split_random +seed=14

BENCH_VERILATOR := $(BENCH_BUILD)/verilator/Vresolver_tb

.PHONY: bench bench-verilator bench-four-state rule-mutants invalidate-mutants

bench: bench-verilator bench-four-state

$(BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
		--Mdir $(BENCH_BUILD)/verilator --top-module resolver_tb $(BENCH_SOURCES)

# A run passes when its last line of its own is BENCH PASS (lines from the simulator start with "- ").
# Verilator reports some failed assertions as %Error and runs on, so those lines fail the run too.
# A failed run also prints its first failing line.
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
		if [ $$result = FAIL ]; then \
			grep -m 1 -e 'BENCH FAIL' -e '%Error' $(BENCH_BUILD)/logs/verilator_$(run).log \
				|| echo "no failing line: exit code $$code, last line $$last"; fi; \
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

# Hand mutants of the invalidate logic, each a patched copy of one RTL file built in Verilator. The
# runs go in this order until one fails, and every mutant must fail one of the twelve; the runs
# must pass on the design as it is.
INVALIDATE_MUTANT_BUILD := $(BENCH_BUILD)/invalidate_mutants
INVALIDATE_MUTANT_RUNS := invalidate_cases invalidate_random workload same_extent miss_storm staging_full \
	backpressure completion_order config_sensor reset_alone reset_traffic reset_sensor
INVALIDATE_MUTANTS := no_tag_clear wrong_way no_release_fetch early_answer marker_skipped \
	dropped_inverted count_stuck clear_skips_count not_chained release_miss_uncounted fifth_slot \
	plru_touched stale_pin turn_ignored stale_pin_2 stale_pin_25 stale_pin_34
INVALIDATE_MUTANT_FILE_no_tag_clear := map_cache.sv
INVALIDATE_MUTANT_EDIT_no_tag_clear := s/valid = !sweep_active_q \&\& !cache_clear_tag;/valid = !sweep_active_q;/
INVALIDATE_MUTANT_FILE_wrong_way := lookup_pipeline.sv
INVALIDATE_MUTANT_EDIT_wrong_way := s/assign cache_write_way = stage_way_q;/assign cache_write_way = stage_way_q ^ {1'b0, cache_clear_tag};/
INVALIDATE_MUTANT_FILE_no_release_fetch := overlap_table.sv
INVALIDATE_MUTANT_EDIT_no_release_fetch := s/end else if (retire_invalidate) begin/end else if (1'b0) begin/
INVALIDATE_MUTANT_FILE_early_answer := resolver.sv
INVALIDATE_MUTANT_EDIT_early_answer := s/\(\.invalidate_effect *\)(marker_done)/\1(invalidate_take)/
INVALIDATE_MUTANT_FILE_marker_skipped := map_port.sv
INVALIDATE_MUTANT_EDIT_marker_skipped := s/marker_done <= output_load \&\& head_marker;/marker_done <= push_marker;/
INVALIDATE_MUTANT_FILE_dropped_inverted := lookup_pipeline.sv
INVALIDATE_MUTANT_EDIT_dropped_inverted := s/assign invalidate_dropped = update_read_cached;/assign invalidate_dropped = !update_read_cached;/
INVALIDATE_MUTANT_FILE_count_stuck := config_registers.sv
INVALIDATE_MUTANT_EDIT_count_stuck := s/invalidate_count <= invalidate_count + 32'd1;/invalidate_count <= invalidate_count;/
INVALIDATE_MUTANT_FILE_clear_skips_count := config_registers.sv
INVALIDATE_MUTANT_EDIT_clear_skips_count := s/^      invalidate_count <= 32'd0;/      if (reset_q) invalidate_count <= 32'd0;/
INVALIDATE_MUTANT_FILE_not_chained := overlap_table.sv
INVALIDATE_MUTANT_EDIT_not_chained := s/valid_q \&\& tail_q \&\& extent_q == insert_extent;/valid_q \&\& tail_q \&\& extent_q == insert_extent \&\& !insert_invalidate;/
INVALIDATE_MUTANT_FILE_release_miss_uncounted := config_registers.sv
INVALIDATE_MUTANT_EDIT_release_miss_uncounted := s/32'(count_miss || count_release_miss)/32'(count_miss)/
INVALIDATE_MUTANT_FILE_fifth_slot := config_registers.sv
INVALIDATE_MUTANT_EDIT_fifth_slot := s/assign invalidate_slot_free = answer_count != 3'(ANSWER_SLOTS);/assign invalidate_slot_free = 1'b1;/
INVALIDATE_MUTANT_FILE_plru_touched := lookup_pipeline.sv
INVALIDATE_MUTANT_EDIT_plru_touched := s/((stage_lookup_q \&\& !stage_invalidate_q) || stage_fill_q)/(stage_lookup_q || stage_fill_q)/
INVALIDATE_MUTANT_FILE_stale_pin := overlap_table.sv
INVALIDATE_MUTANT_EDIT_stale_pin := s/cached_q <= deliver_cached \&\& !retire_invalidate;/cached_q <= deliver_cached;/
INVALIDATE_MUTANT_FILE_turn_ignored := config_registers.sv
INVALIDATE_MUTANT_EDIT_turn_ignored := s/ \&\& !(packet_waiting \&\& invalidate_turn_q);/;/

# The stale pin in one entry alone: below 5, the entry of the sign-off's survivor, and the last
INVALIDATE_MUTANT_FILE_stale_pin_2 := overlap_table.sv
INVALIDATE_MUTANT_EDIT_stale_pin_2 := s/cached_q <= deliver_cached \&\& !retire_invalidate;/cached_q <= deliver_cached \&\& !(retire_invalidate \&\& i != 2);/
INVALIDATE_MUTANT_FILE_stale_pin_25 := overlap_table.sv
INVALIDATE_MUTANT_EDIT_stale_pin_25 := s/cached_q <= deliver_cached \&\& !retire_invalidate;/cached_q <= deliver_cached \&\& !(retire_invalidate \&\& i != 25);/
INVALIDATE_MUTANT_FILE_stale_pin_34 := overlap_table.sv
INVALIDATE_MUTANT_EDIT_stale_pin_34 := s/cached_q <= deliver_cached \&\& !retire_invalidate;/cached_q <= deliver_cached \&\& !(retire_invalidate \&\& i != 34);/

invalidate-mutants: $(BENCH_VERILATOR)
	@mkdir -p $(INVALIDATE_MUTANT_BUILD)
	@status=0; \
	$(foreach run,invalidate_cases invalidate_random, \
		if $(call rule_run,$(BENCH_VERILATOR),$(run),$(INVALIDATE_MUTANT_BUILD)/design_$(run).log); \
		then printf '%-24s %-18s pass\n' design $(run); \
		else printf '%-24s %-18s FAIL on the design itself\n' design $(run); status=1; fi; \
	) \
	$(foreach mutant,$(INVALIDATE_MUTANTS), \
		dir=$(INVALIDATE_MUTANT_BUILD)/$(mutant); \
		file=$(INVALIDATE_MUTANT_FILE_$(mutant)); \
		mkdir -p $$dir; \
		sed -e "$(INVALIDATE_MUTANT_EDIT_$(mutant))" rtl/$$file > $$dir/$$file; \
		if cmp -s rtl/$$file $$dir/$$file; then \
			echo "$(mutant): the edit matched nothing in rtl/$$file"; status=1; \
		elif ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
			--Mdir $$dir/verilator --top-module resolver_tb \
			$(subst rtl/$(INVALIDATE_MUTANT_FILE_$(mutant)),$$dir/$(INVALIDATE_MUTANT_FILE_$(mutant)),$(BENCH_SOURCES)) \
			> $$dir/build.log 2>&1; then \
			echo "$(mutant): build failed, see $$dir/build.log"; status=1; \
		else \
			killer=""; \
			$(foreach run,$(INVALIDATE_MUTANT_RUNS), \
				if [ -z "$$killer" ] && ! { $(call rule_run,$$dir/verilator/Vresolver_tb,$(run),$$dir/$(run).log); }; \
				then killer=$(run); fi; \
			) \
			if [ -n "$$killer" ]; then printf '%-24s %-18s fails: %s\n' $(mutant) $$killer \
				"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$dir/$$killer.log)"; \
			else echo "$(mutant): SURVIVED all twelve runs"; status=1; fi; \
		fi; \
	) \
	exit $$status
