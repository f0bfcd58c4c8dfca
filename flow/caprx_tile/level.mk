# Band tile: synthesis, floorplan, placement, checks and views
#
# OpenROAD-flow-scripts keeps its databases in $(BUILD)/caprx_tile. Each
# stage here reruns when its own inputs change: the sources and SDC for
# synthesis, the Tcl hooks of a stage, or that stage's section of config.mk.

TILE_FLOW := flow/caprx_tile
TILE_CONFIG := $(abspath $(TILE_FLOW)/config.mk)
TILE_WORK := $(abspath $(BUILD)/caprx_tile)
TILE_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/base
TILE_VIEW_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/views
TILE_VIEWS := $(TILE_WORK)/views
TILE_SDC := $(wildcard constraints/caprx_tile/*.sdc)

# Sources: caprx_tile and every module that it names, found through the
# file names (one module per file), with the package among them.
tile_modules := $(basename $(notdir $(wildcard rtl/*.sv)))
tile_uses = $(sort $(1) $(filter $(tile_modules),$(shell grep -ohwE 'caprx_[a-z0-9_]+' $(1:%=rtl/%.sv) 2>/dev/null)))
tile_closure = $(if $(filter-out $(1),$(call tile_uses,$(1))),$(call tile_closure,$(call tile_uses,$(1))),$(1))
TILE_VERILOG ?= $(abspath $(addprefix rtl/,$(addsuffix .sv,$(call tile_closure,caprx_tile))))

# Placement and repair results follow the thread count, so it is fixed.
TILE_CORES := 4

# The platform's list and DFFHQx4, which has no scan twin. Synthesis also
# leaves SLVT out, so that only timing repair brings it in.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES) \
	VERILOG_FILES="$(TILE_VERILOG)"

.PHONY: tile-synth tile-floorplan tile-place tile-abstract

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/place_checks.log
tile-abstract: $(TILE_VIEWS)/caprx_tile.lef

# A stage's settings: its sections of config.mk, rewritten only when they change
define tile_settings
$(TILE_WORK)/$(1).settings: $(TILE_CONFIG) $(TILE_FLOW)/level.mk
	@mkdir -p $$(@D)
	@awk -v want='$(2)' '/^# [A-Z][a-z]+$$$$/ { section = substr($$$$0, 3) } index(want, "|" section "|") && !/^#/' $$< > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call tile_settings,synth,||Synthesis|Corners|,$(TILE_VERILOG) $(TILE_SYNTH_DONT_USE)))
$(eval $(call tile_settings,floorplan,|Floorplan|,$(TILE_DONT_USE)))
$(eval $(call tile_settings,place,|Placement|,$(TILE_CORES)))
$(eval $(call tile_settings,views,|Views|,))

$(TILE_RESULTS)/1_synth.odb: $(TILE_VERILOG) constraints/caprx_tile/flow.sdc $(TILE_WORK)/synth.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl \
		flow/common/scan.tcl $(TILE_WORK)/floorplan.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/timing_repair.tcl \
		flow/common/scan.tcl $(TILE_WORK)/place.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-place

# Constraints, placement and supply, checked in one session per SDC
$(TILE_WORK)/place_checks.log: $(TILE_RESULTS)/3_place.odb $(TILE_FLOW)/place_checks.tcl $(TILE_SDC)
	@rm -f $@
	export TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl; \
	export TILE_SLOW_LIBS="$$($(TILE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	export TILE_FAST_LIBS="$$($(TILE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"; \
	for mode in flow func shift view; do \
		TILE_MODE=$$mode TILE_SDC_FILE=constraints/caprx_tile/$$mode.sdc \
		openroad -no_init -no_splash -threads $(TILE_CORES) -exit $(TILE_FLOW)/place_checks.tcl \
			> $(TILE_WORK)/place_checks_$$mode.log 2>&1 \
		|| { grep FAIL $(TILE_WORK)/place_checks_$$mode.log; tail -n 5 $(TILE_WORK)/place_checks_$$mode.log; exit 1; }; \
		grep -E "FAIL|failures" $(TILE_WORK)/place_checks_$$mode.log; \
	done
	cat $(TILE_WORK)/place_checks_*.log > $@

# LEF and Liberty of the placed tile, one corner per session, from the view SDC
$(TILE_VIEWS)/caprx_tile.lef: $(TILE_WORK)/place_checks.log constraints/caprx_tile/view.sdc $(TILE_WORK)/views.settings
	rm -rf $(TILE_VIEW_RESULTS) $(TILE_VIEWS)
	mkdir -p $(TILE_VIEW_RESULTS) $(TILE_VIEWS)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_VIEW_RESULTS)/3_place.odb
	cp constraints/caprx_tile/view.sdc $(TILE_VIEW_RESULTS)/3_place.sdc
	for corner in slow typ fast; do \
		$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=views CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(TILE_VIEW_RESULTS)/caprx_tile_$$corner.lib $(TILE_VIEWS)/ || exit 1; \
	done
	cp $(TILE_VIEW_RESULTS)/caprx_tile.lef $(TILE_VIEWS)/caprx_tile.lef
