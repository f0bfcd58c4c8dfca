# Band tile caprx_tile

TILE_FLOW := flow/caprx_tile
TILE_CONFIG := $(abspath $(TILE_FLOW)/config.mk)
TILE_WORK := $(abspath $(BUILD)/caprx_tile)
TILE_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/base
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/eco
TILE_FINAL := $(TILE_ECO_RESULTS)
TILE_VIEW_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/views
TILE_VIEWS := $(TILE_WORK)/views
TILE_HANDOFF := $(TILE_WORK)/handoff
TILE_SDC := $(wildcard constraints/caprx_tile/*.sdc)

# Sources: caprx_tile and every module that it names, found through the
# file names (one module per file), with the package among them.
tile_modules := $(basename $(notdir $(wildcard rtl/*.sv)))
tile_uses = $(sort $(1) $(filter $(tile_modules),$(shell grep -ohwE 'caprx_[a-z0-9_]+' $(1:%=rtl/%.sv) 2>/dev/null)))
tile_closure = $(if $(filter-out $(1),$(call tile_uses,$(1))),$(call tile_closure,$(call tile_uses,$(1))),$(1))
TILE_VERILOG ?= $(abspath $(addprefix rtl/,$(addsuffix .sv,$(call tile_closure,caprx_tile))))

# Placement and repair results follow the thread count, so it is fixed.
# Detailed routing takes 8, which changes nothing but its run time.
TILE_CORES := 4
TILE_ROUTE_CORES := 8

# The platform's list and DFFHQx4, which has no scan twin. Synthesis also
# leaves SLVT out, so that only timing repair brings it in.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

tile_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(1) \
	VERILOG_FILES="$(TILE_VERILOG)"
TILE_ORFS = $(call tile_orfs,$(TILE_CORES))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-views tile-abstract tile-handoff

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/place_checks.log
tile-cts: $(TILE_WORK)/clock_latency_cts.txt
tile-route: $(TILE_WORK)/route_checks.log
tile-eco: $(TILE_WORK)/eco_checks.log
tile-views: $(TILE_VIEWS)/caprx_tile.lef
tile-abstract: tile-views
tile-handoff: $(TILE_HANDOFF)/caprx_tile.gds

# A stage's settings: its sections of config.mk, the values that level.mk
# gives it, and the content of its scripts and other inputs, rewritten only
# when they change. A stage therefore reruns when the content of an input
# changes, and not when a new checkout renews the files' dates. A section
# starts at a comment line of one or two words.
.PHONY: settings-check
define tile_settings
$(TILE_WORK)/$(1).settings: settings-check
	@mkdir -p $$(@D)
	@awk -v want='$(2)' '/^# [A-Z][a-z]+( [a-z]+)?$$$$/ { section = substr($$$$0, 3) } index(want, "|" section "|") && !/^#/' $(TILE_CONFIG) > $$@.new
	@echo '$(3)' >> $$@.new
	@$(if $(strip $(4)),md5sum $(4) | cut -d ' ' -f 1 >> $$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call tile_settings,synth,||Synthesis|Corners|,$(TILE_VERILOG) $(TILE_SYNTH_DONT_USE),$(TILE_VERILOG) constraints/caprx_tile/flow.sdc))
$(eval $(call tile_settings,floorplan,|Floorplan|,$(TILE_DONT_USE),$(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl flow/common/scan.tcl))
$(eval $(call tile_settings,place,|Placement|,$(TILE_CORES),$(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/timing_repair.tcl flow/common/scan.tcl))
$(eval $(call tile_settings,place_checks,|None|,$(TILE_CORES),$(TILE_FLOW)/place_checks.tcl $(TILE_SDC)))
$(eval $(call tile_settings,cts,|Clock tree|,$(TILE_CORES) $(TILE_DONT_USE),constraints/caprx_tile/flow.sdc flow/common/scan.tcl \
	$(addprefix $(TILE_FLOW)/,clock_tree_pre.tcl clock_tree.tcl timing_report.tcl)))
$(eval $(call tile_settings,latency,|None|,$(TILE_CORES),$(TILE_FLOW)/clock_latency.tcl))
$(eval $(call tile_settings,grt,|Global route|,$(TILE_CORES) $(TILE_DONT_USE),flow/common/scan.tcl $(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/timing_report.tcl))
$(eval $(call tile_settings,route,|Detailed route|,$(TILE_ROUTE_CORES),))
$(eval $(call tile_settings,eco,|Routed repair|,$(TILE_DONT_USE),$(TILE_FLOW)/eco.tcl $(TILE_FLOW)/timing_report.tcl))
$(eval $(call tile_settings,views,|Views|,,constraints/caprx_tile/view.sdc $(TILE_FLOW)/clock_latency.tcl $(TILE_FLOW)/view_check.py scripts/min_view.tcl scripts/min_view.py))
$(eval $(call tile_settings,early_views,|None|,,constraints/caprx_tile/view.sdc))

$(TILE_RESULTS)/1_synth.odb: $(TILE_WORK)/synth.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_WORK)/floorplan.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_WORK)/place.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-place

# Constraints, placement and supply, checked in one session per SDC
$(TILE_WORK)/place_checks.log: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/place_checks.settings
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

# Clock tree, then its latency at every register at SS and FF
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/cts.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-cts

# $(1) database, $(2) parasitics or none, $(3) SDC, $(4) report
define tile_latency
	rm -f $(4)
	export TILE_DB=$(1) TILE_SPEF=$(2) TILE_SDC_FILE=$(3) TILE_LATENCY_FILE=$(4) \
		TILE_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl; \
	for corner in slow fast; do \
		case $$corner in slow) key=SLOW;; fast) key=FAST;; esac; \
		TILE_CORNER=$$corner TILE_LIBS="$$($(TILE_ORFS) print-$${key}_LIB_FILES | sed -n "s/^$${key}_LIB_FILES: //p")" \
		openroad -no_init -no_splash -threads $(TILE_CORES) -exit $(TILE_FLOW)/clock_latency.tcl \
			> $(4:.txt=_$$corner.log) 2>&1 || { tail -n 5 $(4:.txt=_$$corner.log); exit 1; }; \
	done
	cat $(4)
endef

$(TILE_WORK)/clock_latency_cts.txt: $(TILE_RESULTS)/4_cts.odb $(TILE_WORK)/latency.settings
	$(call tile_latency,$<,none,constraints/caprx_tile/flow.sdc,$@)

# Global route with timing repair, then detailed route, fill and the final stage
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_WORK)/grt.settings
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_WORK)/route.settings
	$(call tile_orfs,$(TILE_ROUTE_CORES)) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The top's flow names the GDS as its input, so the final database stands
# for both here.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-gds

# Overflow, routing violations and antennas, from the stage logs
TILE_LOGS := $(TILE_WORK)/logs/asap7/caprx_tile/base
$(TILE_WORK)/route_checks.log: $(TILE_RESULTS)/6_final.odb
	@rm -f $@
	grep -h -E "^Total +[0-9]" $(TILE_LOGS)/5_1_grt.log | tail -n 1 > $@.new
	grep -h -E "Number of violations" $(TILE_LOGS)/5_2_route.log | tail -n 1 >> $@.new
	grep -h -E "Found [0-9]+ (net|pin) violations" $(TILE_LOGS)/5_2_route.log | tail -n 2 >> $@.new
	cat $@.new
	grep -q -E "^Total .* 0 / +0 / +0$$" $@.new
	grep -q -E "Number of violations = 0\.?$$" $@.new
	grep -q "Found 0 net violations" $@.new
	test -s $(TILE_RESULTS)/6_final.spef
	mv $@.new $@

# Setup ECO on a copy of the routed tile (threshold swaps on extracted
# parasitics), then the stock finish stage and GDS. Its result is the tile:
# sign-off, the views, the hand-off and the top all read the eco variant.
TILE_ECO_LOGS := $(TILE_WORK)/logs/asap7/caprx_tile/eco
$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_WORK)/route_checks.log $(TILE_WORK)/eco.settings
	rm -rf $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS) $(TILE_WORK)/reports/asap7/caprx_tile/eco
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/
	set -o pipefail; $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=eco \
		RUN_SCRIPT=$(abspath $(TILE_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=5_eco run > /dev/null
	test -s $(TILE_ECO_RESULTS)/5_route.odb
	rm $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=eco do-finish
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=eco do-gds

$(TILE_WORK)/eco_checks.log: $(TILE_ECO_RESULTS)/6_final.gds
	@rm -f $@
	grep -h -E "FLW-0910|^slack|^eco round" $(TILE_ECO_LOGS)/5_eco.log > $@.new
	cat $@.new
	grep -q "FLW-0910" $@.new
	test -s $(TILE_ECO_RESULTS)/6_final.spef
	mv $@.new $@

# LEF and Liberty of the tile after its ECO, one corner per session, from the view
# SDC, with the clock latency that the top balances its tree against
$(TILE_VIEWS)/caprx_tile.lef: $(TILE_WORK)/eco_checks.log $(TILE_WORK)/views.settings
	rm -rf $(TILE_VIEW_RESULTS) $(TILE_VIEWS)
	mkdir -p $(TILE_VIEW_RESULTS) $(TILE_VIEWS)
	cp $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.spef $(TILE_VIEW_RESULTS)/
	cp constraints/caprx_tile/view.sdc $(TILE_VIEW_RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
		$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=views CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(TILE_VIEW_RESULTS)/caprx_tile_$$corner.lib $(TILE_VIEWS)/ || exit 1; \
		$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=views CORNERS=$$corner \
			RUN_SCRIPT=$(abspath scripts/min_view.tcl) RUN_LOG_NAME_STEM=min_view_$$corner \
			MIN_VIEW_TABLE=$(TILE_VIEW_RESULTS)/min_view_$$corner.txt run > /dev/null || exit 1; \
		$(PYTHON) scripts/min_view.py $(TILE_VIEWS)/caprx_tile_$$corner.lib $(TILE_VIEW_RESULTS)/min_view_$$corner.txt \
			$(TILE_VIEWS)/caprx_tile_$${corner}_min.lib || exit 1; \
	done
	$(call tile_latency,$(TILE_FINAL)/6_final.odb,$(TILE_FINAL)/6_final.spef,constraints/caprx_tile/view.sdc,$(TILE_VIEWS)/caprx_tile_latency.txt)
	$(PYTHON_EXE) $(TILE_FLOW)/view_check.py $(TILE_VIEWS)/caprx_tile_slow.lib $(TILE_VIEWS)/caprx_tile_typ.lib $(TILE_VIEWS)/caprx_tile_fast.lib
	cp $(TILE_VIEW_RESULTS)/caprx_tile.lef $(TILE_VIEWS)/caprx_tile.lef

# Views of the placed tile, for the top's early check in CI, which does not
# route the tile. Their timing has no clock tree behind it.
TILE_EARLY_RESULTS := $(TILE_WORK)/results/asap7/caprx_tile/early
TILE_EARLY_VIEWS := $(TILE_WORK)/early_views

.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY_VIEWS)/caprx_tile.lef

$(TILE_EARLY_VIEWS)/caprx_tile.lef: $(TILE_WORK)/place_checks.log $(TILE_WORK)/early_views.settings
	rm -rf $(TILE_EARLY_RESULTS) $(TILE_EARLY_VIEWS)
	mkdir -p $(TILE_EARLY_RESULTS) $(TILE_EARLY_VIEWS)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_EARLY_RESULTS)/3_place.odb
	cp constraints/caprx_tile/view.sdc $(TILE_EARLY_RESULTS)/3_place.sdc
	for corner in slow typ fast; do \
		$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=early ABSTRACT_SOURCE=3_place CORNERS=$$corner \
			do-generate_abstract || exit 1; \
		cp $(TILE_EARLY_RESULTS)/caprx_tile_$$corner.lib $(TILE_EARLY_VIEWS)/ || exit 1; \
	done
	cp $(TILE_EARLY_RESULTS)/caprx_tile.lef $@

# Hand-off: layout, views, netlist, parasitics and constraints of the tile
# after its ECO
$(TILE_HANDOFF)/caprx_tile.gds: $(TILE_VIEWS)/caprx_tile.lef
	rm -rf $(TILE_HANDOFF)
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE_VIEWS)/caprx_tile.lef $(TILE_VIEWS)/caprx_tile_slow.lib $(TILE_VIEWS)/caprx_tile_typ.lib \
		$(TILE_VIEWS)/caprx_tile_fast.lib $(TILE_VIEWS)/caprx_tile_slow_min.lib $(TILE_VIEWS)/caprx_tile_typ_min.lib \
		$(TILE_VIEWS)/caprx_tile_fast_min.lib $(TILE_VIEWS)/caprx_tile_latency.txt $(TILE_HANDOFF)/
	cp $(TILE_FINAL)/6_final.v $(TILE_HANDOFF)/caprx_tile.v
	cp $(TILE_FINAL)/6_final.spef $(TILE_HANDOFF)/caprx_tile.spef
	cp $(TILE_FINAL)/6_final.sdc $(TILE_HANDOFF)/caprx_tile.sdc
	cp $(TILE_FINAL)/6_final.gds $(TILE_HANDOFF)/caprx_tile.gds
