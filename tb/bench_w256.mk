# Testbench runs of the derivative W256 (STAGING_W256) in Verilator and in the four-state simulator

W256_BENCH_BUILD ?= build/tb_w256
W256_BENCH_THREADS ?= $(BENCH_THREADS)
W256_BENCH_RUNS ?= $(BENCH_RUNS)
W256_BENCH_DEFINES := STAGING_W256

W256_BENCH_VERILATOR := $(W256_BENCH_BUILD)/verilator/Vresolver_tb

.PHONY: bench-w256 bench-w256-verilator bench-w256-four-state

bench-w256: bench-w256-verilator bench-w256-four-state

$(W256_BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(W256_BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(W256_BENCH_THREADS) \
		$(addprefix +define+,$(W256_BENCH_DEFINES)) \
		--Mdir $(W256_BENCH_BUILD)/verilator --top-module resolver_tb $(BENCH_SOURCES)

# Each run takes the base's plusargs (BENCH_ARGS_<run>) and is judged as in bench-verilator
bench-w256-verilator: $(W256_BENCH_VERILATOR)
	@mkdir -p $(W256_BENCH_BUILD)/logs
	@status=0; \
	$(foreach run,$(W256_BENCH_RUNS), \
		log=$(W256_BENCH_BUILD)/logs/verilator_$(run).log; \
		start=$$(date +%s.%N); \
		timeout 120 $(W256_BENCH_VERILATOR) $(BENCH_ARGS_$(run)) +period_ns=1 > $$log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ -n "$(BENCH_ARGS_$(run))" ] && [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; \
		then result=pass; else result=FAIL; status=1; fi; \
		printf '%-18s %s %6.2f s\n' $(run) $$result $$(awk "BEGIN{print $$end - $$start}"); \
		if [ $$result = FAIL ]; then \
			grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log \
				|| echo "no failing line: exit code $$code, last line $$last"; fi; \
	) \
	exit $$status

bench-w256-four-state: $(BENCH_SOURCES)
	@mkdir -p $(W256_BENCH_BUILD)/logs
	@printf '%s\n' $(addprefix +define+,$(W256_BENCH_DEFINES)) $(BENCH_SOURCES) > $(W256_BENCH_BUILD)/bench_files.f
	@status=0; \
	$(foreach run,$(W256_BENCH_RUNS), \
		log=$(W256_BENCH_BUILD)/logs/four_state_$(run).log; \
		start=$$(date +%s.%N); \
		timeout 600 $(call SIMULATE_FOUR_STATE,$(W256_BENCH_BUILD)/bench_files.f,resolver_tb,$(W256_BENCH_THREADS)) \
			$(filter-out +verilator%,$(BENCH_ARGS_$(run))) +period_ns=1 > $$log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		last=$$(tail -n 1 $$log); \
		if [ -n "$(BENCH_ARGS_$(run))" ] && [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; \
		then result=pass; else result=FAIL; status=1; fi; \
		printf '%-18s %s %6.2f s\n' $(run) $$result $$(awk "BEGIN{print $$end - $$start}"); \
		if [ $$result = FAIL ]; then \
			grep -m 1 'BENCH FAIL' $$log || echo "no failing line: exit code $$code, last line $$last"; fi; \
	) \
	exit $$status

# Bench figures and end-of-phase counts of the derivative against the base's, run by run. They
# must be equal, since the derivative differs from the base in the staging macros alone.
BENCH_COMPARE_RUNS ?= $(BENCH_RUNS)
BENCH_COMPARE_OUTPUT ?= $(W256_BENCH_BUILD)/bench_compare.txt
BENCH_COMPARE = python3 scripts/compare_bench_figures.py $(1) $(2) $(3) $(if $(4),--output $(4))

.PHONY: bench-compare bench-compare-selftest

bench-compare: bench-verilator bench-w256-verilator
	@$(call BENCH_COMPARE,$(BENCH_BUILD)/logs,$(W256_BENCH_BUILD)/logs,$(BENCH_COMPARE_RUNS),$(BENCH_COMPARE_OUTPUT))

# Self-test: the comparison must fail on the workload's log with one figure changed, with one
# count line reworded, with its counts and figures deleted, and with the log missing
BENCH_COMPARE_SELFTEST := $(W256_BENCH_BUILD)/compare_selftest
BENCH_COMPARE_CASES := tests/cases/bench_compare
BENCH_COMPARE_EXPECT_figure_changed := FIGURE hit_latency_cycles .* DIFFER
BENCH_COMPARE_EXPECT_count_unparsed := unparsed count line
BENCH_COMPARE_EXPECT_counts_deleted := 0 complete phases
BENCH_COMPARE_EXPECT_log_missing := missing log

bench-compare-selftest: bench-compare
	@rm -rf $(BENCH_COMPARE_SELFTEST)
	@status=0; \
	$(foreach case,figure_changed count_unparsed counts_deleted log_missing, \
		dir=$(BENCH_COMPARE_SELFTEST)/$(case); \
		mkdir -p $$dir; \
		edit=$(wildcard $(BENCH_COMPARE_CASES)/$(case).sed); \
		if [ -n "$$edit" ]; then \
			sed -f $$edit $(BENCH_BUILD)/logs/verilator_workload.log > $$dir/verilator_workload.log; fi; \
		if [ -n "$$edit" ] && cmp -s $(BENCH_BUILD)/logs/verilator_workload.log $$dir/verilator_workload.log; then \
			echo "$(case): the edit no longer applies to the workload's log"; status=1; \
		elif $(call BENCH_COMPARE,$(BENCH_BUILD)/logs,$$dir,workload) > $$dir/compare.txt 2>&1; then \
			echo "$(case): the comparison passed"; status=1; \
		elif ! grep -q -e '$(BENCH_COMPARE_EXPECT_$(case))' $$dir/compare.txt; then \
			echo "$(case): failed without '$(BENCH_COMPARE_EXPECT_$(case))'"; tail -n 3 $$dir/compare.txt; status=1; \
		else echo "$(case): failed as expected: $$(grep -m 1 -e '$(BENCH_COMPARE_EXPECT_$(case))' $$dir/compare.txt)"; fi; \
	) \
	exit $$status
