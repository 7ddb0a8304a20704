# Testbench runs of the derivative W256 (STAGING_W256) in Verilator and in the four-state simulator

W256_BENCH_BUILD ?= build/tb_w256
W256_BENCH_THREADS ?= $(BENCH_THREADS)
W256_BENCH_RUNS ?= $(BENCH_RUNS)
W256_BENCH_DEFINES := STAGING_W256

W256_BENCH_VERILATOR := $(W256_BENCH_BUILD)/verilator/Vresolver_tb

.PHONY: bench-w256 bench-w256-verilator bench-w256-four-state

bench-w256: bench-w256-verilator bench-w256-four-state

$(W256_BENCH_VERILATOR): $(BENCH_SOURCES) tb/bench_w256.mk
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

