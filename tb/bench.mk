# Testbenches of the tile and the top, built and run with Verilator

VERILATOR ?= verilator
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 1.0
BENCH_TIMEOUT_S := 300
BENCH_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS)

# The first $error would otherwise end a run before its summary is printed.
BENCH_RUN_FLAGS := +verilator+error+limit+1000

# File list of a design: its description under designs/ when there is one
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))

# Tile
TILE_RTL := $(call design_files,caprx_tile,rtl/caprx_pkg.sv rtl/caprx_clock_gate.sv rtl/caprx_sync2.sv $(wildcard rtl/caprx_tile*.sv))
TILE_BENCH := tb/models/icg_asap7.sv $(wildcard tb/caprx_tile_tb_*.sv) tb/caprx_tile_tb.sv
TILE_RUNS ?= +case=tile_workload +case=tile_train +case=tile_stalls +case=tile_config +case=tile_reset +case=tile_saturation +case=tile_random +case=tile_gaps +case=tile_tap_write

# Top
TOP_RTL := $(call design_files,caprx,rtl/caprx_pkg.sv $(filter-out rtl/caprx_pkg.sv,$(wildcard rtl/*.sv)))
TOP_BENCH := tb/models/icg_asap7.sv $(wildcard tb/caprx_tb_*.sv) tb/caprx_tb.sv
TOP_RUNS ?= +test=workload +test=train +test=ring,+seed=1 +test=ring,+seed=6 +test=resets,+seed=2 +test=bridge_main,+seed=3 +test=bridge_main,+seed=7 +test=bridge_ring,+seed=4 +test=bridge_ring,+seed=9,+read_back +test=dac,+seed=5 +test=stalls,+seed=6 +test=stalls,+seed=11

# Other modules that a design instantiates are found in rtl/ by module name.
$(BENCH_DIR)/caprx_tile/caprx_tile_tb: $(TILE_RTL) $(TILE_BENCH) $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -y rtl +libext+.sv --top-module caprx_tile_tb --Mdir $(@D)/obj -o ../$(@F) \
	  $(TILE_RTL) $(TILE_BENCH) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/caprx/caprx_tb: $(TOP_RTL) $(TOP_BENCH) $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -y rtl +libext+.sv --top-module caprx_tb --Mdir $(@D)/obj -o ../$(@F) \
	  $(TOP_RTL) $(TOP_BENCH) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# Each run list entry holds one run's plusargs joined by commas. A run passes
# when it exits cleanly with no error and its last line, ignoring Verilator's
# closing "- " lines, is BENCH PASS.
define run_benches
	@failed=0; \
	for run in $(2); do \
	  name=$${run//+/}; \
	  log=$(1)/$$name.log; \
	  timeout $(BENCH_TIMEOUT_S) $(1)/$(3) $${run//,/ } $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (exit $$status, see $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-tile bench-top
bench: bench-tile bench-top

bench-tile: $(BENCH_DIR)/caprx_tile/caprx_tile_tb
	$(call run_benches,$(BENCH_DIR)/caprx_tile,$(TILE_RUNS),caprx_tile_tb)

bench-top: $(BENCH_DIR)/caprx/caprx_tb
	$(call run_benches,$(BENCH_DIR)/caprx,$(TOP_RUNS),caprx_tb)
