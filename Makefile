# Almandine-CAPRX build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD ?= build

.PHONY: all
all: bench

include model/model.mk
include tb/bench.mk
include flow/caprx_tile/level.mk
include flow/caprx/level.mk
-include scripts/checks.mk
include scripts/simulation.mk
include scripts/measure.mk
include scripts/handoff.mk

# CI runs the function checks of both levels, the tile's placement with its
# floorplan and scan targets, and the early constraint checks. The lanes have
# fixed thread counts, and the top lane gets the most because its mutants are
# most of CI.
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_TOP_THREADS := 5
CI_TILE_THREADS := 2

.PHONY: ci ci-function ci-early ci-lane-top ci-lane-tile ci-lane-flow
ci:
	$(MAKE) -j 4 --output-sync=recurse --no-print-directory ci-lane-top ci-lane-tile ci-lane-flow

ci-lane-top:
	$(SIGNOFF) run signoff/caprx.toml --only $(CI_FUNCTION) -j $(CI_TOP_THREADS) --out $(CI_OUT)/caprx-function

ci-lane-tile:
	$(MAKE) -j 1 --no-print-directory model-test cases-check
	$(SIGNOFF) run signoff/caprx_tile.toml --only $(CI_FUNCTION) -j $(CI_TILE_THREADS) --out $(CI_OUT)/caprx_tile-function

ci-lane-flow:
	$(MAKE) -j 1 --no-print-directory tile-place check-floorplan ci-early

ci-function:
	$(SIGNOFF) run signoff/caprx_tile.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/caprx_tile-function
	$(SIGNOFF) run signoff/caprx.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/caprx-function

# The top is synthesized on the placed tile's views, in a folder of its own,
# so that CI needs no routed tile.
CI_TOP_WORK := $(abspath $(CI_OUT))/caprx

ci-early: tile-place
	$(MAKE) --no-print-directory tile-early-views
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP_WORK) TOP_TILE_VIEWS=$(TILE_EARLY_VIEWS)
	$(SIGNOFF) run signoff/caprx_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(THREADS) --out $(CI_OUT)/caprx_tile-early
	$(SIGNOFF) run signoff/caprx.toml --early $(CI_TOP_WORK)/results/asap7/caprx/base/1_2_yosys.v -j $(THREADS) --out $(CI_OUT)/caprx-early

# Full rebuild and sign-off. Once both levels are built, every check runs even
# if an earlier one failed, and the summary lists each result. The top's
# sign-off, its views and the simulations run side by side once the top is
# built and the tile's run has ended; the drop sum of measure reads both levels' sign-off runs, so measure
# follows the top's.
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt
SIGNOFF_TILE_THREADS := 4
SIGNOFF_TOP_THREADS := 8
SIGNOFF_VIEW_THREADS := 3
signoff_stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

# $(1) own check, $(2) make arguments
define signoff_own_check
	-$(MAKE) -k --no-print-directory $(2) $(1) > $(BUILD)/own_$(1).log 2>&1; \
		echo "$(1): exit $$?" >> $(SIGNOFF_SUMMARY)
	@$(call signoff_stamp,$(1) done)
endef

.PHONY: signoff handoff signoff-lane-tile signoff-top-build signoff-top-run signoff-lane-views signoff-lane-simulations
handoff: tile-handoff top-handoff top-views handoff-manifest

signoff:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_TIMES)
	@$(call signoff_stamp,start)
	$(MAKE) --no-print-directory tile-handoff
	@$(call signoff_stamp,tile built)
	$(MAKE) -j 2 --no-print-directory signoff-lane-tile signoff-top-build
	$(MAKE) -j 3 --no-print-directory signoff-top-run signoff-lane-views signoff-lane-simulations
	@cat $(SIGNOFF_TIMES) $(SIGNOFF_SUMMARY)
	@! grep -q -v -E "exit 0$$|exit 0 SIGNOFF PASS " $(SIGNOFF_SUMMARY)

signoff-lane-tile:
	@$(SIGNOFF) run signoff/caprx_tile.toml -j $(SIGNOFF_TILE_THREADS) > $(BUILD)/signoff_caprx_tile.log 2>&1; \
		echo "caprx_tile: exit $$? $$(tail -n 1 $(BUILD)/signoff_caprx_tile.log)" >> $(SIGNOFF_SUMMARY)
	@$(call signoff_stamp,caprx_tile sign-off done)

# The top's run reads the tile's run for its levels check and the tiles'
# power, so it starts only once the tile's run has ended.
signoff-top-build:
	$(MAKE) --no-print-directory top-handoff
	@$(call signoff_stamp,top built)

signoff-top-run:
	@$(SIGNOFF) run signoff/caprx.toml -j $(SIGNOFF_TOP_THREADS) > $(BUILD)/signoff_caprx.log 2>&1; \
		echo "caprx: exit $$? $$(tail -n 1 $(BUILD)/signoff_caprx.log)" >> $(SIGNOFF_SUMMARY)
	@$(call signoff_stamp,caprx sign-off done)
	$(call signoff_own_check,measure,MEASURE_THREADS=$(SIGNOFF_TOP_THREADS))

signoff-lane-views:
	-$(MAKE) --no-print-directory HANDOFF_THREADS=$(SIGNOFF_VIEW_THREADS) top-views handoff-manifest > $(BUILD)/handoff.log 2>&1; \
		echo "handoff: exit $$?" >> $(SIGNOFF_SUMMARY)
	@$(call signoff_stamp,hand-off views and manifest done)
	$(call signoff_own_check,liberty-check,HANDOFF_THREADS=$(SIGNOFF_VIEW_THREADS))

signoff-lane-simulations:
	$(call signoff_own_check,scan-shift,THREADS=$(SIGNOFF_VIEW_THREADS))
	$(call signoff_own_check,four-state,THREADS=$(SIGNOFF_VIEW_THREADS))
	$(call signoff_own_check,four-state-gates,THREADS=$(SIGNOFF_VIEW_THREADS))

# Cells, flops and area per RTL unit of both levels, and the placed counts
# (Almandine-CAPRX specification, Cell counts)
.PHONY: sizes
sizes:
	$(PYTHON_EXE) scripts/unit_sizes.py --out $(BUILD)/sizes --views $(TILE_VIEWS) \
		--tile-report $(TILE_WORK)/reports/asap7/caprx_tile/base/synth_stat.txt \
		--top-report $(TOP_REPORTS)/synth_stat.txt \
		--tile-netlist $(TILE_RESULTS)/1_2_yosys.v --top-netlist $(TOP_RESULTS)/1_2_yosys.v \
		--tile-db $(TILE_FINAL)/6_final.odb --top-db $(TOP_FINAL)/6_final.odb

# Pictures for runs/: both routed levels, the top's clock distribution
PICTURES := runs/pictures

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/gds_picture.py $(TILE_FINAL)/6_final.gds $(PICTURES)/caprx_tile_routed.png 500 5
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_FINAL)/6_final.gds $(PICTURES)/caprx_routed.png 800 7
	LAYOUT_DB=$(TOP_FINAL)/6_final.odb LAYOUT_BOXES=$(BUILD)/clock_boxes.txt \
		openroad -no_init -no_splash -threads 1 -exit scripts/clock_dump.tcl > $(BUILD)/clock_dump.log 2>&1
	$(PYTHON_EXE) scripts/clock_picture.py $(BUILD)/clock_boxes.txt $(TOP_FINAL)/6_final.def $(PICTURES)/caprx_clock.png 800
