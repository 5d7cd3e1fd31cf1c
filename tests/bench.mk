# tile testbench: generated cases, model tests, and the runs in Verilator and in the simulator
# the simulator's command line comes from the tools' make include as the function
# simulate_bench (arguments: file list, top module, plusargs, log)

BENCH_TILE_DIR := build/bench_tile
BENCH_TILE_TESTS := workload chain short arith fird move writeback loads reset illegal random
BENCH_TILE_PERIOD_NS ?= 0.943
BENCH_TILE_PACKAGES := $(wildcard rtl/*_pkg.sv)
BENCH_TILE_SOURCES := $(BENCH_TILE_PACKAGES) $(filter-out $(BENCH_TILE_PACKAGES),$(wildcard rtl/*.sv)) \
	$(wildcard tb/models/*.v) tb/vfu_tile_tb.sv
BENCH_TILE_BINARY := $(BENCH_TILE_DIR)/verilator/Vvfu_tile_tb

.PHONY: cases model-test bench-tile bench-tile-sim

cases:
	python3 tests/gen_tile_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_functional_patch.py tests/test_check_spares.py

$(BENCH_TILE_BINARY): $(BENCH_TILE_SOURCES)
	mkdir -p $(BENCH_TILE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module vfu_tile_tb --Mdir $(BENCH_TILE_DIR)/verilator \
		-o Vvfu_tile_tb $(BENCH_TILE_SOURCES) > $(BENCH_TILE_DIR)/verilator.log 2>&1 \
		|| (tail -n 30 $(BENCH_TILE_DIR)/verilator.log; exit 1)

# every run must end in BENCH PASS, ahead of Verilator's own closing lines; a missing line or a crash fails
bench-tile: $(BENCH_TILE_BINARY)
	@status=0; \
	for test in $(BENCH_TILE_TESTS); do \
		$(BENCH_TILE_BINARY) +test=$$test +period_ns=$(BENCH_TILE_PERIOD_NS) > $(BENCH_TILE_DIR)/$$test.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_TILE_DIR)/$$test.log | tail -n 1); \
		echo "$$test: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-tile-sim: $(BENCH_TILE_SOURCES)
	$(if $(value simulate_bench),,$(error simulate_bench is not defined: include the tools' make include))
	mkdir -p $(BENCH_TILE_DIR)/simulator
	printf '%s\n' $(BENCH_TILE_SOURCES) > $(BENCH_TILE_DIR)/simulator/sources.f
	@status=0; \
	for test in $(BENCH_TILE_TESTS); do \
		$(call simulate_bench,$(BENCH_TILE_DIR)/simulator/sources.f,vfu_tile_tb,+test=$$test +period_ns=$(BENCH_TILE_PERIOD_NS),$(BENCH_TILE_DIR)/simulator/$$test.log); \
		last=$$(grep -v '^- ' $(BENCH_TILE_DIR)/simulator/$$test.log | tail -n 1); \
		echo "$$test: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
