# Hand-off: the top's Liberty views, their check against flat timing, and the manifest

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)

# Top views
# Each corner gets one flat sta session (flat_view.tcl) with the tile's netlist
# and SPEF under every instance, so that arcs through a tile see its own clock
# tree. The session also writes the earliest clock-to-output of every output,
# from which min_view.py writes the min view.
TOP_VIEW_RESULTS := $(TOP_WORK)/results/asap7/caprx/views
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEWS)/caprx_$(corner).lib $(TOP_VIEWS)/caprx_$(corner)_min.lib)

.PHONY: top-views
top-views: $(TOP_VIEW_LIBS)

$(eval $(call top_settings,views,|None|,$(HANDOFF_THREADS),constraints/caprx/view.sdc \
	$(addprefix scripts/,flat_view.tcl measure_flat_load.tcl output_arrivals.tcl min_view.py)))

# $(1) corner
define top_flat_view
	MEASURE_LIBS="$(call handoff_kit_libs,$(call handoff_kit,$(1)))" MEASURE_CORNER=$(1) \
	MEASURE_SDC=constraints/caprx/view.sdc TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	TILE_NETLIST=$(TILE_FINAL)/6_final.v TILE_SPEF=$(TILE_FINAL)/6_final.spef \
	FLAT_VIEW_LIB=$(TOP_VIEWS)/caprx_$(1).lib MIN_VIEW_TABLE=$(TOP_VIEW_RESULTS)/min_view_$(1).txt \
	sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/flat_view.tcl > $(TOP_VIEW_RESULTS)/flat_view_$(1).log 2>&1 \
		|| { tail -n 20 $(TOP_VIEW_RESULTS)/flat_view_$(1).log; exit 1; }
	! grep -E "^(FAIL|Error)" $(TOP_VIEW_RESULTS)/flat_view_$(1).log
	grep -E "^(loaded|flat view|output arrivals)" $(TOP_VIEW_RESULTS)/flat_view_$(1).log
	$(PYTHON) scripts/min_view.py $(TOP_VIEWS)/caprx_$(1).lib $(TOP_VIEW_RESULTS)/min_view_$(1).txt $(TOP_VIEWS)/caprx_$(1)_min.lib

endef

$(TOP_VIEW_LIBS) &: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TILE_FINAL)/6_final.v $(TILE_FINAL)/6_final.spef \
		$(TOP_WORK)/views.settings
	rm -rf $(TOP_VIEW_RESULTS) $(TOP_VIEWS)
	mkdir -p $(TOP_VIEW_RESULTS) $(TOP_VIEWS)
	$(foreach corner,ss tt ff,$(call top_flat_view,$(corner)))
	ls -l $(TOP_VIEWS)

# Model check
# Each Liberty view is timed in sta beside its own level's netlist and SPEF at
# the same corner, with the level's view SDC and its min view for min analysis,
# and the targets fail on whatever is not built yet. At the top the views come
# from the same kind of flat session as the flat figures, so the check catches
# what the Liberty format loses rather than a second extraction.
LIBERTY_CHECK_OUT ?= $(HANDOFF_OUT)/liberty_check
LIBERTY_CHECK_TILE_VIEWS ?= $(TILE_VIEWS)
LIBERTY_CHECK_TOP_VIEWS ?= $(TOP_VIEWS)
LIBERTY_CHECK_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
LIBERTY_CHECK_TILE_SPEF ?= $(TILE_FINAL)/6_final.spef
LIBERTY_CHECK_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
LIBERTY_CHECK_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
LIBERTY_CHECK_CORNERS := ss tt ff
LIBERTY_CHECK_RUNS := $(foreach level,tile top,$(LIBERTY_CHECK_CORNERS:%=$(level)-%))

# Kit Liberty of both levels at one corner: WC, TC or BC
handoff_kit_libs = $$(for config in $(TILE_CONFIG) $(TOP_CONFIG); do \
	$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$$config print-$(1)_NLDM_LIB_FILES \
	| sed -n 's/^$(1)_NLDM_LIB_FILES: //p'; done | tr ' ' '\n' | sort -u | tr '\n' ' ')
handoff_kit = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))
handoff_orfs_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typ,fast))

# $(1) corner, $(2) Liberty under test, $(3) work folder
liberty_check_tile = $(PYTHON) scripts/liberty_check.py --level tile --corner $(1) --liberty $(2) --min-liberty $(2:.lib=_min.lib) \
	--libs "$(call handoff_kit_libs,$(call handoff_kit,$(1)))" --sdc constraints/caprx_tile/view.sdc \
	--netlist $(LIBERTY_CHECK_TILE_NETLIST) --spef $(LIBERTY_CHECK_TILE_SPEF) \
	--work $(3) --threads $(HANDOFF_THREADS)

.PHONY: liberty-check liberty-check-selftest $(LIBERTY_CHECK_RUNS:%=liberty-check-%)
liberty-check: $(LIBERTY_CHECK_RUNS:%=liberty-check-%)

$(LIBERTY_CHECK_CORNERS:%=liberty-check-tile-%): liberty-check-tile-%:
	@mkdir -p $(LIBERTY_CHECK_OUT)
	@log=$(LIBERTY_CHECK_OUT)/tile_$*.log; \
	$(call liberty_check_tile,$*,$(LIBERTY_CHECK_TILE_VIEWS)/caprx_tile_$(call handoff_orfs_corner,$*).lib,$(LIBERTY_CHECK_OUT)/tile_$*) \
		> $$log 2>&1; \
	$(call measure_verdict,$$log,model|flat|interface|[a-z_]+ +(setup|hold|output))

$(LIBERTY_CHECK_CORNERS:%=liberty-check-top-%): liberty-check-top-%:
	@mkdir -p $(LIBERTY_CHECK_OUT)
	@log=$(LIBERTY_CHECK_OUT)/top_$*.log; \
	$(PYTHON) scripts/liberty_check.py --level top --corner $* --liberty $(LIBERTY_CHECK_TOP_VIEWS)/caprx_$*.lib \
		--min-liberty $(LIBERTY_CHECK_TOP_VIEWS)/caprx_$*_min.lib \
		--libs "$(call handoff_kit_libs,$(call handoff_kit,$*))" --sdc constraints/caprx/view.sdc \
		--netlist $(LIBERTY_CHECK_TOP_NETLIST) --spef $(LIBERTY_CHECK_TOP_SPEF) \
		--tile-netlist $(LIBERTY_CHECK_TILE_NETLIST) --tile-spef $(LIBERTY_CHECK_TILE_SPEF) \
		--work $(LIBERTY_CHECK_OUT)/top_$* --threads $(HANDOFF_THREADS) > $$log 2>&1; \
	$(call measure_verdict,$$log,model|flat|interface|[a-z_]+ +(setup|hold|output))

# Self-test on the tile: a model of the wrong corner, the max model read
# for min too, a model without the arcs of one pin, one without a pin, and a
# missing file must each fail with their own message. The others reuse the
# first case's flat table.
LIBERTY_SELFTEST := $(LIBERTY_CHECK_OUT)/selftest

# $(1) case, $(2) text of the FAIL line, $(3) Liberty, $(4) more options
define liberty_expect_fail
	@if $(call liberty_check_tile,ff,$(3),$(LIBERTY_SELFTEST)/$(1)) $(4) > $(LIBERTY_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL: selftest $(1) passed a bad model, see $(LIBERTY_SELFTEST)/$(1).log"; exit 1; fi; \
	grep -q -E "^FAIL: .*$(2)" $(LIBERTY_SELFTEST)/$(1).log \
		|| { echo "FAIL: selftest $(1) did not fail with '$(2)', see $(LIBERTY_SELFTEST)/$(1).log"; exit 1; }; \
	echo "selftest $(1): $$(grep -m 1 -E "^FAIL: .*$(2)" $(LIBERTY_SELFTEST)/$(1).log)"

endef

# Drop every timing group of pin $(1), or with $(2) = pin the whole pin group
liberty_cut = awk -v pin='pin("$(1)")' -v what=$(2) ' \
	index($$0, pin) { inside = 1; depth = 0 } \
	inside && (what == "pin" || /timing\(\) *\{/) { cutting = 1 } \
	cutting { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) { cutting = 0; inside = (what == "pin") ? 0 : inside } next } \
	inside && /^    \}/ { inside = 0 } \
	{ print }'

liberty-check-selftest:
	@rm -rf $(LIBERTY_SELFTEST)
	@mkdir -p $(LIBERTY_SELFTEST)
	@for view in fast fast_min; do \
		lib=$(LIBERTY_CHECK_TILE_VIEWS)/caprx_tile_$$view.lib; test -s $$lib || { echo "FAIL: $$lib is missing"; exit 1; }; \
		suffix=$${view#fast}; \
		$(call liberty_cut,pipe_en,arcs) $$lib > $(LIBERTY_SELFTEST)/no_arc$$suffix.lib; \
		$(call liberty_cut,cfg_sel,pin) $$lib > $(LIBERTY_SELFTEST)/no_pin$$suffix.lib; \
		! cmp -s $$lib $(LIBERTY_SELFTEST)/no_arc$$suffix.lib && ! cmp -s $$lib $(LIBERTY_SELFTEST)/no_pin$$suffix.lib \
			|| { echo "FAIL: the self-test could not cut the tile's $$view view"; exit 1; }; \
	done
	@cp $(LIBERTY_CHECK_TILE_VIEWS)/caprx_tile_fast.lib $(LIBERTY_SELFTEST)/max_for_min.lib
	@cp $(LIBERTY_CHECK_TILE_VIEWS)/caprx_tile_fast.lib $(LIBERTY_SELFTEST)/max_for_min_min.lib
	$(call liberty_expect_fail,wrong_corner,arc [^ ]+ setup .* off by,$(LIBERTY_CHECK_TILE_VIEWS)/caprx_tile_slow.lib,)
	$(call liberty_expect_fail,max_for_min,arc [^ ]+ output_min .* off by,$(LIBERTY_SELFTEST)/max_for_min.lib,\
		--flat-table $(LIBERTY_SELFTEST)/wrong_corner/flat_tile_ff.txt)
	$(call liberty_expect_fail,no_arc,arc pipe_en setup rise clk is missing from the model,$(LIBERTY_SELFTEST)/no_arc.lib,\
		--flat-table $(LIBERTY_SELFTEST)/wrong_corner/flat_tile_ff.txt)
	$(call liberty_expect_fail,no_pin,port cfg_sel is missing from the model,$(LIBERTY_SELFTEST)/no_pin.lib,\
		--flat-table $(LIBERTY_SELFTEST)/wrong_corner/flat_tile_ff.txt)
	$(call liberty_expect_fail,no_file,missing input,$(LIBERTY_SELFTEST)/none.lib,\
		--flat-table $(LIBERTY_SELFTEST)/wrong_corner/flat_tile_ff.txt)
	@echo "PASS: every bad model of the self-test failed"

# Manifest
# The SPEF at SS and FF is the sign-off command's own extraction, run alone
# (--only parasitics) on the database that each configuration names. It
# reruns when that database's content changes.
HANDOFF_EXTRACT := $(HANDOFF_OUT)/extract
SIGNOFF ?= signoff

.PHONY: handoff-manifest handoff-sources-check
handoff-manifest: $(HANDOFF_OUT)/MANIFEST.txt

define handoff_extract
$(HANDOFF_OUT)/$(1)_odb.sum: handoff-sources-check
	@mkdir -p $$(@D)
	@odb=$$$$(sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/$(1).toml); \
	test -s "$$$$odb" || { echo "FAIL: signoff/$(1).toml names no database that exists ($$$$odb)" >&2; exit 1; }; \
	md5sum $$$$odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef $(HANDOFF_EXTRACT)/$(1)/parasitics/FF.spef &: $(HANDOFF_OUT)/$(1)_odb.sum
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_EXTRACT)/$(1) \
		> $(HANDOFF_OUT)/$(1)_extract.log 2>&1 || { tail -n 5 $(HANDOFF_OUT)/$(1)_extract.log; exit 1; }
	grep -E "^PASS +parasitics" $(HANDOFF_OUT)/$(1)_extract.log
	test -s $(HANDOFF_EXTRACT)/$(1)/parasitics/SS.spef -a -s $(HANDOFF_EXTRACT)/$(1)/parasitics/FF.spef
endef

$(eval $(call handoff_extract,caprx_tile))
$(eval $(call handoff_extract,caprx))

# Stand-alone SDC
# One file for each level, mode and corner, in which every port budget is a
# number that holds the mean clock arrival of that corner. The write step
# measures the mean in an sta session that sources the sign-off SDC as
# signoff run does, and the check reads the written file in a plain sta
# session, which must constrain the same ports and give the same port slacks.
HANDOFF_SDC := $(HANDOFF_OUT)/sdc
HANDOFF_SDC_WORK := $(HANDOFF_SDC)/work
HANDOFF_SDC_CASES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
HANDOFF_SDC_TILE := $(HANDOFF_SDC_CASES:%=$(HANDOFF_SDC)/caprx_tile_%.sdc)
HANDOFF_SDC_TOP := $(HANDOFF_SDC_CASES:%=$(HANDOFF_SDC)/caprx_%.sdc)
HANDOFF_SDC_INPUTS := scripts/handoff_sdc.py scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl \
	$(foreach level,caprx_tile caprx,constraints/$(level)/func.sdc constraints/$(level)/shift.sdc)

.PHONY: handoff-sdc handoff-sdc-tile handoff-sdc-top handoff-sdc-selftest
handoff-sdc: handoff-sdc-tile handoff-sdc-top
handoff-sdc-tile: $(HANDOFF_SDC_TILE)
handoff-sdc-top: $(HANDOFF_SDC_TOP)

$(HANDOFF_SDC)/inputs.sum: handoff-sources-check
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_SDC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) level, $(2) netlist, $(3) the macros' Liberty, with CORNER for slow,
# typ or fast; the target's stem is MODE_CORNER. ASAP7 has one RC set, so
# sign-off times TT on the same extraction as SS and FF: TT reads SS.
handoff_sdc_mode = $(word 1,$(subst _, ,$*))
handoff_sdc_corner = $(word 2,$(subst _, ,$*))
handoff_sdc_inputs = --top $(1) --netlist $(2) --threads $(HANDOFF_THREADS) \
	--spef $(HANDOFF_EXTRACT)/$(1)/parasitics/$(if $(filter ff,$(handoff_sdc_corner)),FF,SS).spef \
	--libs "$(call handoff_kit_libs,$(call handoff_kit,$(handoff_sdc_corner)))" \
	--macro-libs "$(subst CORNER,$(call handoff_orfs_corner,$(handoff_sdc_corner)),$(3))"

define handoff_sdc_recipe
	@mkdir -p $(HANDOFF_SDC_WORK)
	@work=$(HANDOFF_SDC_WORK)/$(1)_$*; \
	$(PYTHON) scripts/handoff_sdc.py write --sdc constraints/$(1)/$(handoff_sdc_mode).sdc --corner $(handoff_sdc_corner) \
		--out $$work.sdc --work $$work $(call handoff_sdc_inputs,$(1),$(2),$(3)) > $$work.write.log 2>&1; \
	$(call measure_verdict,$$work.write.log,read|  |mean|wrote); \
	$(PYTHON) scripts/handoff_sdc.py check --sdc $$work.sdc --reference $$work/signoff.txt \
		--work $$work $(call handoff_sdc_inputs,$(1),$(2),$(3)) > $$work.check.log 2>&1; \
	$(call measure_verdict,$$work.check.log,read|  |reference|clk|ring_clk|constrained|setup|hold|ports)
	cp $(HANDOFF_SDC_WORK)/$(1)_$*.sdc $@
endef

$(HANDOFF_SDC_TILE): $(HANDOFF_SDC)/caprx_tile_%.sdc: $(HANDOFF_SDC)/inputs.sum $(TILE_FINAL)/6_final.v \
		$(HANDOFF_EXTRACT)/caprx_tile/parasitics/SS.spef
	$(call handoff_sdc_recipe,caprx_tile,$(TILE_FINAL)/6_final.v,)

# The top holds the tiles by their Liberty view of the corner, as in sign-off
$(HANDOFF_SDC_TOP): $(HANDOFF_SDC)/caprx_%.sdc: $(HANDOFF_SDC)/inputs.sum $(TOP_FINAL)/6_final.v \
		$(HANDOFF_EXTRACT)/caprx/parasitics/SS.spef $(foreach view,slow typ fast,$(TILE_VIEWS)/caprx_tile_$(view).lib)
	$(call handoff_sdc_recipe,caprx,$(TOP_FINAL)/6_final.v,$(TILE_VIEWS)/caprx_tile_CORNER.lib)

# Self-test on the tile's functional SDC at SS: the check must fail on a
# budget moved by 50 ps, on a source line left in, on the sign-off SDC
# itself and on a missing file, and the write step on a mean arrival used
# elsewhere than in a port budget, on a loop of SDC commands and on a
# second source line.
HANDOFF_SDC_SELFTEST := $(HANDOFF_SDC)/selftest
HANDOFF_SDC_SELFTEST_WORK := $(HANDOFF_SDC_WORK)/caprx_tile_func_ss

handoff_sdc_selftest_inputs = --top caprx_tile --netlist $(TILE_FINAL)/6_final.v \
	--spef $(HANDOFF_EXTRACT)/caprx_tile/parasitics/SS.spef --libs "$(call handoff_kit_libs,WC)" --threads $(HANDOFF_THREADS)
handoff_sdc_selftest_check = $(PYTHON) scripts/handoff_sdc.py check --sdc $(HANDOFF_SDC_SELFTEST)/$(1).sdc \
	--reference $(HANDOFF_SDC_SELFTEST_WORK)/signoff.txt --work $(HANDOFF_SDC_SELFTEST)/$(1) $(handoff_sdc_selftest_inputs)
handoff_sdc_selftest_write = $(PYTHON) scripts/handoff_sdc.py write --sdc $(HANDOFF_SDC_SELFTEST)/$(1).sdc --corner ss \
	--out $(HANDOFF_SDC_SELFTEST)/$(1)_written.sdc --work $(HANDOFF_SDC_SELFTEST)/$(1) $(handoff_sdc_selftest_inputs)

# $(1) case, $(2) text of the FAIL line, $(3) command
define handoff_sdc_expect_fail
	@if $(3) > $(HANDOFF_SDC_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL: selftest $(1) passed a bad input, see $(HANDOFF_SDC_SELFTEST)/$(1).log"; exit 1; fi; \
	grep -q -E "^FAIL: .*$(2)" $(HANDOFF_SDC_SELFTEST)/$(1).log \
		|| { echo "FAIL: selftest $(1) did not fail with '$(2)', see $(HANDOFF_SDC_SELFTEST)/$(1).log"; exit 1; }; \
	echo "selftest $(1): $$(grep -m 1 -E "^FAIL: .*$(2)" $(HANDOFF_SDC_SELFTEST)/$(1).log)"

endef

handoff-sdc-selftest: $(HANDOFF_SDC)/caprx_tile_func_ss.sdc
	@rm -rf $(HANDOFF_SDC_SELFTEST)
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	@awk '/^set_input_delay .*pipe_en/ && !done { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) += 50; done = 1 } } \
		{ print }' $< > $(HANDOFF_SDC_SELFTEST)/moved.sdc
	@! cmp -s $< $(HANDOFF_SDC_SELFTEST)/moved.sdc || { echo "FAIL: the self-test could not move the pipe_en budget"; exit 1; }
	@awk '{ print } /^# Port drive and load/ { print "source /opt/signoff/sdc.tcl" }' $< > $(HANDOFF_SDC_SELFTEST)/sourced.sdc
	@cp constraints/caprx_tile/func.sdc $(HANDOFF_SDC_SELFTEST)/signoff.sdc
	@{ cat constraints/caprx_tile/func.sdc; echo 'set_max_delay {*}$$outside 900 -to [all_outputs]'; } > $(HANDOFF_SDC_SELFTEST)/misused.sdc
	@{ cat constraints/caprx_tile/func.sdc; \
	   echo 'foreach port {pipe_en rst_n} { set_input_delay -clock clk -max 300 [get_ports $$port] }'; } > $(HANDOFF_SDC_SELFTEST)/looped.sdc
	@sed 's|^source /opt/signoff/sdc.tcl|&\nsource constraints/caprx_tile/view.sdc|' constraints/caprx_tile/func.sdc > $(HANDOFF_SDC_SELFTEST)/other_source.sdc
	$(call handoff_sdc_expect_fail,moved,setup slack of pipe_en,$(call handoff_sdc_selftest_check,moved))
	$(call handoff_sdc_expect_fail,sourced,holds a source line,$(call handoff_sdc_selftest_check,sourced))
	$(call handoff_sdc_expect_fail,signoff,holds an expansion,$(call handoff_sdc_selftest_check,signoff))
	$(call handoff_sdc_expect_fail,missing,missing input,$(call handoff_sdc_selftest_check,none))
	$(call handoff_sdc_expect_fail,misused,from at_mean_arrival is used in set_max_delay,$(call handoff_sdc_selftest_write,misused))
	$(call handoff_sdc_expect_fail,looped,neither SDC nor Tcl that expands,$(call handoff_sdc_selftest_write,looped))
	$(call handoff_sdc_expect_fail,other_source,sources constraints/caprx_tile/view.sdc,$(call handoff_sdc_selftest_write,other_source))
	@echo "PASS: every bad input of the self-test failed"

# Files of the hand-off, as name in the hand-off and source
HANDOFF_FILES = \
	caprx_tile/caprx_tile.gds:$(TILE_HANDOFF)/caprx_tile.gds \
	caprx_tile/caprx_tile.lef:$(TILE_HANDOFF)/caprx_tile.lef \
	caprx_tile/caprx_tile.v:$(TILE_HANDOFF)/caprx_tile.v \
	caprx_tile/caprx_tile_ss.spef:$(HANDOFF_EXTRACT)/caprx_tile/parasitics/SS.spef \
	caprx_tile/caprx_tile_ff.spef:$(HANDOFF_EXTRACT)/caprx_tile/parasitics/FF.spef \
	$(foreach case,$(HANDOFF_SDC_CASES),caprx_tile/caprx_tile_$(case).sdc:$(HANDOFF_SDC)/caprx_tile_$(case).sdc) \
	caprx_tile/caprx_tile_ss.lib:$(TILE_HANDOFF)/caprx_tile_slow.lib \
	caprx_tile/caprx_tile_tt.lib:$(TILE_HANDOFF)/caprx_tile_typ.lib \
	caprx_tile/caprx_tile_ff.lib:$(TILE_HANDOFF)/caprx_tile_fast.lib \
	caprx_tile/caprx_tile_ss_min.lib:$(TILE_HANDOFF)/caprx_tile_slow_min.lib \
	caprx_tile/caprx_tile_tt_min.lib:$(TILE_HANDOFF)/caprx_tile_typ_min.lib \
	caprx_tile/caprx_tile_ff_min.lib:$(TILE_HANDOFF)/caprx_tile_fast_min.lib \
	caprx/caprx.gds:$(TOP_HANDOFF)/caprx.gds \
	caprx/caprx.lef:$(TOP_HANDOFF)/caprx.lef \
	caprx/caprx.v:$(TOP_HANDOFF)/caprx.v \
	caprx/caprx_ss.spef:$(HANDOFF_EXTRACT)/caprx/parasitics/SS.spef \
	caprx/caprx_ff.spef:$(HANDOFF_EXTRACT)/caprx/parasitics/FF.spef \
	$(foreach case,$(HANDOFF_SDC_CASES),caprx/caprx_$(case).sdc:$(HANDOFF_SDC)/caprx_$(case).sdc) \
	caprx/caprx_ss.lib:$(TOP_VIEWS)/caprx_ss.lib \
	caprx/caprx_tt.lib:$(TOP_VIEWS)/caprx_tt.lib \
	caprx/caprx_ff.lib:$(TOP_VIEWS)/caprx_ff.lib \
	caprx/caprx_ss_min.lib:$(TOP_VIEWS)/caprx_ss_min.lib \
	caprx/caprx_tt_min.lib:$(TOP_VIEWS)/caprx_tt_min.lib \
	caprx/caprx_ff_min.lib:$(TOP_VIEWS)/caprx_ff_min.lib
HANDOFF_SOURCES = $(foreach file,$(HANDOFF_FILES),$(lastword $(subst :, ,$(file))))

# The sources by content and the commit, so that new content or a new
# commit assembles the hand-off again
$(HANDOFF_OUT)/sources.sum: handoff-sources-check $(TILE_HANDOFF)/caprx_tile.gds $(TOP_HANDOFF)/caprx.lef $(TOP_VIEW_LIBS) \
		$(HANDOFF_EXTRACT)/caprx_tile/parasitics/SS.spef $(HANDOFF_EXTRACT)/caprx/parasitics/SS.spef \
		$(HANDOFF_SDC_TILE) $(HANDOFF_SDC_TOP)
	@mkdir -p $(@D)
	@git describe --always --dirty > $@.new
	@md5sum $(HANDOFF_SOURCES) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_OUT)/sources.sum
	rm -rf $(HANDOFF_OUT)/caprx_tile $(HANDOFF_OUT)/caprx $@
	mkdir -p $(HANDOFF_OUT)/caprx_tile $(HANDOFF_OUT)/caprx
	@for file in $(HANDOFF_FILES); do cp $${file#*:} $(HANDOFF_OUT)/$${file%%:*} || exit 1; done
	@{ echo "# Hand-off of caprx and caprx_tile, generated by scripts/handoff.mk"; \
	   echo "# commit $$(head -n 1 $<)"; \
	   echo "# file bytes md5"; \
	   cd $(HANDOFF_OUT) && for file in $(HANDOFF_FILES); do \
		name=$${file%%:*}; echo "$$name $$(stat -c %s $$name) $$(md5sum < $$name | cut -d ' ' -f 1)"; \
	   done; } > $@.new
	mv $@.new $@
	cat $@
