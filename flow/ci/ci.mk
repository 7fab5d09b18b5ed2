CI := $(BUILD)/ci

.PHONY: ci-function ci-tile-early ci-tile-floorplan ci-top-early reset-check

# CONTINUOUS INTEGRATION
# Function checks of the whole design, the tile through global placement with
# its floorplan and scan targets, and the early sign-off of both levels.
ci: ci-function reset-check ci-tile ci-tile-floorplan ci-tile-early ci-top-early

ci-function:
	signoff run signoff/jacamar_gemm.toml --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-tile-floorplan: ci-tile
	$(RUN_STAGE) --log $(CI)/tile_floorplan.log -- openroad -python -exit scripts/check_floorplan.py \
	  --level tile --limits signoff/jg_tile.limits.toml --scan-odb $(TILE)/4_scan.odb \
	  --placed-odb $(TILE)/ci/global_place.odb --utilization 58 --chains 4

ci-tile-early: ci-tile
	signoff run signoff/jg_tile.toml --early $(TILE)/ci/global_place.odb --out $(CI)/tile_early

ci-top-early: $(BUILD)/jacamar_gemm/1_synth.v
	signoff run signoff/jacamar_gemm.toml --early $(BUILD)/jacamar_gemm/1_synth.v --out $(CI)/top_early

# Four-state reset check of the RTL in Icarus.
reset-check:
	$(PYTHON) scripts/reset_check.py --out $(BUILD)/reset_check
