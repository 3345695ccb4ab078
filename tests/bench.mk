# ============================================================================
# bench.mk    Verilator build and runs of the testbench
# ============================================================================

BENCH_DIR      ?= $(BUILD)/bench
BENCH_BINARY   := $(BENCH_DIR)/Vatikokan_cat_tb
BENCH_THREADS  ?= 4
BENCH_MODELS   := tests/models/fakeram_256x128.sv \
                  tests/models/fakeram_256x64.sv \
                  tests/models/ICGx1_ASAP7_75t_L.sv
BENCH_SOURCES  := tb/atikokan_cat_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

# Each run is test:phase, the phase placing axi_clk rising edges on odd or even clk edges.
# clear_twice holds the double-clear cases that open the clear run. Sign-off takes twelve
# runs at most, so design.json lists clear alone.
BENCH_RUNS     := smoke:odd workload:even saturation:odd roam:even core_reset:odd axi_reset:even \
                  ecc:odd failing:even axi:odd axi:even clear:odd \
                  clear_twice:odd clear_twice:even reset_events:even

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty, so the bench has no design to build))
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint --timescale 1ns/1ps -j $(BENCH_THREADS) \
	    --top-module atikokan_cat_tb -Itb --Mdir $(BENCH_DIR) -o Vatikokan_cat_tb \
	    $(BENCH_MODELS) $(RTL_FILES) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when its last line is BENCH PASS, whatever its exit status.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run%%:*}; \
	    phase=$${run##*:}; \
	    log=$(BENCH_DIR)/$$name-$$phase.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$name +axi_phase=$$phase +window_depth=12 +period_ns=1 > $$log 2>&1 || true; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        printf 'pass  %-12s %-5s %6.2f s\n' $$name $$phase $$seconds; \
	    else \
	        printf 'FAIL  %-12s %-5s %6.2f s  %s\n' $$name $$phase $$seconds $$log; \
	        grep -m 3 'BENCH FAIL' $$log || tail -n 3 $$log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
