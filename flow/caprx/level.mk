# Top level caprx: synthesis, floorplan and placement, with caprx_tile as a
# hardened macro
#
# OpenROAD-flow-scripts keeps its databases in $(BUILD)/caprx. The tile's
# LEF and Liberty views come from tile-abstract.

TOP_FLOW := flow/caprx
TOP_CONFIG := $(abspath $(TOP_FLOW)/config.mk)
TOP_WORK := $(abspath $(BUILD)/caprx)
TOP_RESULTS := $(TOP_WORK)/results/asap7/caprx/base

# Sources: caprx and every module that it names, except the tile and what
# only the tile uses
top_modules := $(basename $(notdir $(wildcard rtl/*.sv)))
top_uses = $(sort $(1) $(filter-out caprx_tile,$(filter $(top_modules),$(shell grep -ohwE 'caprx_[a-z0-9_]+' $(1:%=rtl/%.sv) 2>/dev/null))))
top_closure = $(if $(filter-out $(1),$(call top_uses,$(1))),$(call top_closure,$(call top_uses,$(1))),$(1))
TOP_VERILOG ?= $(abspath $(addprefix rtl/,$(addsuffix .sv,$(call top_closure,caprx))))

# Placement and repair results follow the thread count, so it is fixed.
TOP_CORES := 4

# The platform sets DONT_USE_CELLS itself, so the additions go on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	VERILOG_FILES="$(TOP_VERILOG)" CAPRX_TILE_VIEWS=$(TILE_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_FLOORPLAN_TCL := $(addprefix $(TOP_FLOW)/,die_area.tcl floorplan.tcl regions.tcl tile_blockages.tcl taps.tcl pdn.tcl)
TOP_PLACE_TCL := $(addprefix $(TOP_FLOW)/,pre_global_place.tcl post_global_place.tcl pre_detail_place.tcl regions.tcl)

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_WORK)/place_report.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_VERILOG) constraints/caprx/flow.sdc $(TOP_CONFIG) $(TOP_FLOW)/level.mk \
		$(TILE_VIEWS)/caprx_tile.lef
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_TCL) flow/common/scan.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_TCL) flow/common/scan.tcl
	$(TOP_ORFS) do-place

# Placed timing at both corners, utilization and regions
$(TOP_WORK)/place_report.log: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/place_report.tcl
	@rm -f $@
	export TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC_FILE=constraints/caprx/flow.sdc \
		TOP_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		TOP_FLOW_DIR=$(abspath $(TOP_FLOW)); \
	export TOP_SLOW_LIBS="$$($(TOP_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	export TOP_FAST_LIBS="$$($(TOP_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"; \
	openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/place_report.tcl > $@.new 2>&1 \
		|| { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
	grep -E "^(setup|hold|tns|utilization|regions|cells)" $@
