# Flow checks for CI

TILE_PLACED := $(TILE_RESULTS)/3_place.odb

.PHONY: check-floorplan
check-floorplan: $(TILE_WORK)/place_checks.log
	TILE_DB=$(TILE_PLACED) TILE_CONFIG=$(TILE_CONFIG) \
	TILE_SYNTH_STAT=$(TILE_WORK)/reports/asap7/caprx_tile/base/synth_stat.txt \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
