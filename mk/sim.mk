# Top-level testbench

BENCH_DIR ?= build/bench
BENCH_RUNS := workload basic retransmission latency axi_stall abort short credits errors \
	core_reset reg_reset random
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.0
BENCH_BUILD_JOBS ?= 4

# RTL from the design description, or from the source tree until that exists
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tbr_top.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/tbr_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) \
	$(wildcard rtl/top/*.sv)
endif
BENCH_MODELS := $(filter-out $(BENCH_RTL),$(wildcard models/*.sv))
BENCH_FILES := tb/tbr_ref_pkg.sv tb/tbr_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/Vtbr_tb

.PHONY: bench bench-build sustained

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) mk/sim.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_BUILD_JOBS) -Wno-fatal --top-module tbr_tb \
		-Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run each bench run with the plusargs that the design description gives it; a run passes when its
# last bench line is BENCH PASS
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(if $(RUN),$(RUN),$(BENCH_RUNS)); do \
		args="$$(python3 -c 'import json, sys; runs = json.load(open("designs/tbr_top.json"))["bench"]["plusargs"]; print(next((r for r in runs if r.split()[0] == "+test=" + sys.argv[1]), "+test=" + sys.argv[1]))' $$run) +seed=$(BENCH_SEED)"; \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s%N); \
		$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		seconds=$$(printf "%d.%d" $$((ms / 1000)) $$((ms % 1000 / 100))); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			passed=$$((passed + 1)); \
			printf "PASS %-16s %5s s  %s\n" $$run $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); \
			printf "FAIL %-16s %5s s  %s\n" $$run $$seconds "$$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sustained rate over a window long beside what a ring holds, at several seeds. It stays out of
# make test, because it runs the workload run's long window once for each seed.
SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SUSTAINED_WINDOW ?= 120000
SUSTAINED_WARMUP ?= 4000
SUSTAINED_CBS ?= 16
SUSTAINED_JOBS ?= 2

sustained: $(BENCH_BIN)
	python3 scripts/sustained_rate.py --bench $(BENCH_BIN) --out $(BENCH_DIR)/sustained --seeds $(SEEDS) \
		--window $(SUSTAINED_WINDOW) --warmup $(SUSTAINED_WARMUP) --cbs $(SUSTAINED_CBS) --jobs $(SUSTAINED_JOBS)
