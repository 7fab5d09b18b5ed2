# OWN CHECKS
# The targets that the sign-off command doesn't measure, on the routed
# levels: scan flush, Vt mix and leakage, clock trees and flat timing.
CHECKS := $(BUILD)/checks

.PHONY: checks scan-flush vt-report clock-report flat-timing
checks: scan-flush vt-report clock-report flat-timing reset-check

# SCAN FLUSH
scan-flush: $(TILE)/final.odb $(TOP)/final.odb
	$(PYTHON) scripts/scan_flush.py --level tile --netlist $(TILE)/final.v \
	  --chains $(TILE)/reports/scan_chains.txt --out $(CHECKS)/scan_flush_tile
	$(PYTHON) scripts/scan_flush.py --level top --netlist $(TOP)/final.v --chains $(TOP)/reports/scan_chains.txt \
	  --tile-netlist $(TILE)/final.v --tile-chains $(TILE)/reports/scan_chains.txt --out $(CHECKS)/scan_flush_top

# VT MIX AND LEAKAGE
# Before recovery on the routed database, and after it on the final one,
# where the mix is held to its limits.
vt-openroad = INPUT=$(2) SPEF=$(2:.odb=.spef) VT_STAGE=$(3) VT_CHECK=$(4) CORNERS='tt ss' REPORTS=$(CHECKS)/$(1) \
  $(call run-openroad,$(CHECKS)/$(1)/vt_$(3).log,$(FLOW_SCRIPTS)/vt_report.tcl)
# The top's report reads the tile's TT view.
vt-report: $(TILE)/final.odb $(TOP)/final.odb $(TILE_VIEWS)
	mkdir -p $(CHECKS)/vt_tile $(CHECKS)/vt_top
	DESIGN=jg_tile SDC=$(TILE_SDC) CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' \
	  $(call vt-openroad,vt_tile,$(TILE)/8_route.odb,route,0)
	DESIGN=jg_tile SDC=$(TILE_SDC) CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' \
	  $(call vt-openroad,vt_tile,$(TILE)/final.odb,final,1)
	DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' TILE_LEF=$(TOP_TILE_LEF) \
	  TILE_LIB=$(TOP_TILE_LIB) $(call vt-openroad,vt_top,$(TOP)/8_route.odb,route,0)
	DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' TILE_LEF=$(TOP_TILE_LEF) \
	  TILE_LIB=$(TOP_TILE_LIB) $(call vt-openroad,vt_top,$(TOP)/final.odb,final,1)

# CLOCK TREES
# One corner a session, since a generated clock's latency mixes the corners
# of a session.
clock-openroad = INPUT=$(2)/final.odb SPEF=$(2)/final.spef CORNERS=$(3) CLOCK_TREE_BUILT=1 REPORTS=$(CHECKS)/$(1)_$(3) \
  $(call run-openroad,$(CHECKS)/$(1)_$(3)/clock_report.log,$(FLOW_SCRIPTS)/clock_report.tcl)
clock-report: $(TILE)/final.odb $(TOP)/final.odb
	for corner in ss ff; do mkdir -p $(CHECKS)/clock_tile_$$corner $(CHECKS)/clock_top_$$corner; done
	DESIGN=jg_tile SDC=$(TILE_SDC) CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' $(call clock-openroad,clock_tile,$(TILE),ss)
	DESIGN=jg_tile SDC=$(TILE_SDC) CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' $(call clock-openroad,clock_tile,$(TILE),ff)
	DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' TILE_LEF=$(TOP_TILE_LEF) \
	  TILE_LIB=$(TOP_TILE_LIB) $(call clock-openroad,clock_top,$(TOP),ss)
	DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' TILE_LEF=$(TOP_TILE_LEF) \
	  TILE_LIB=$(TOP_TILE_LIB) $(call clock-openroad,clock_top,$(TOP),ff)

# FLAT TIMING
flat-timing: $(TILE)/final.odb $(TOP)/final.odb
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP)/final.v --top-spef $(TOP)/final.spef \
	  --tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef --out $(CHECKS)/flat_timing

# SIGN-OFF
# The tile first, since the top's levels check reads the tile's run. Run with
# make -k to go on past a failing level; SIGNOFF_FLAGS=--record records both.
SIGNOFF_FLAGS :=
.PHONY: signoff signoff-tile signoff-top
signoff: signoff-tile signoff-top checks
signoff-tile: $(TILE)/final.odb $(TILE)/final.gds
	signoff run signoff/jg_tile.toml $(SIGNOFF_FLAGS)

# The top's sign-off reads the tile's Liberty view at each of its corners,
# TT among them, which no stage of the top needs.
signoff-top: $(TOP)/final.odb $(TOP)/final.gds $(TILE_VIEWS) | signoff-tile
	signoff run signoff/jacamar_gemm.toml $(SIGNOFF_FLAGS)

# IR DROP OF BOTH LEVELS
# From the two sign-off runs: each rail's drop at each level within its
# share, and their sum within 3%.
.PHONY: ir-sum
checks: ir-sum
# In make signoff, it waits for both sign-off runs.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ir-sum: | signoff-tile signoff-top
endif
ir-sum:
	$(PYTHON) scripts/ir_sum.py --tile $(BUILD)/signoff/jg_tile/report.json \
	  --top $(BUILD)/signoff/jacamar_gemm/report.json --out $(CHECKS)/ir_sum.txt

# FLOORPLAN AND SCAN TARGETS
# Utilization on the scan netlist, pin sides and order, layers, the notch,
# macro orientation and keep-outs, and the chains traced on the routed
# database.
.PHONY: floorplan-check
checks: floorplan-check
floorplan-check: $(TILE)/final.odb $(TOP)/final.odb
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_floorplan.py --level tile --limits signoff/jg_tile.limits.toml \
	  --scan-odb $(TILE)/4_scan.odb --placed-odb $(TILE)/final.odb --utilization 58 --chains 4 \
	  > $(CHECKS)/floorplan_tile.txt
	openroad -python -exit scripts/check_floorplan.py --level top --limits signoff/jacamar_gemm.limits.toml \
	  --scan-odb $(TOP)/4_scan.odb --placed-odb $(TOP)/final.odb --utilization 52 --chains 32 \
	  > $(CHECKS)/floorplan_top.txt
