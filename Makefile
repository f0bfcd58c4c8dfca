# Almandine-CAPRX build
#
# Each part of the project keeps its rules in a fragment of its own.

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

# Continuous integration: function checks of both levels, the tile placed,
# its floorplan and scan targets, and the early constraint checks
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early
ci: model-test cases-check ci-function tile-place check-floorplan ci-early

ci-function:
	$(SIGNOFF) run signoff/caprx_tile.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/caprx_tile-function
	$(SIGNOFF) run signoff/caprx.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/caprx-function

ci-early: tile-place top-synth
	$(SIGNOFF) run signoff/caprx_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(THREADS) --out $(CI_OUT)/caprx_tile-early
	$(SIGNOFF) run signoff/caprx.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(CI_OUT)/caprx-early
