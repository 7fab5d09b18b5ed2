TILE_ORFS := $(TILE)/orfs
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/jg_tile/base
TILE_ORFS_REPORTS := $(TILE_ORFS)/reports/asap7/jg_tile/base
TILE_RTL := rtl/jg_pkg.sv rtl/jg_clock_gate.sv rtl/jg_dot4.sv rtl/jg_tile.sv
TILE_SDC := constraints/jg_tile_flow.sdc
TILE_COMMON := $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/utilization.tcl $(TILE_SDC)

# The views come from the routed tile, with its extracted parasitics.
TILE_LATEST := $(TILE)/final.odb
TILE_LATEST_STAMP := $(TILE)/stamps/final.hash
TILE_LATEST_SPEF := $(TILE)/final.spef
TILE_CLOCK_TREE := 1

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-groute tile-route tile-recover tile-final tile-abstract
.PHONY: tile-report tile-early tile-clean ci-tile
all: tile tile-abstract
ci: ci-tile
clean: tile-clean
tile: tile-place
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-scan: $(TILE)/4_scan.odb
tile-place: $(TILE)/5_place.odb
tile-cts: $(TILE)/6_cts.odb
tile-groute: $(TILE)/7_groute.odb
tile-route: $(TILE)/8_route.odb
tile-recover: $(TILE)/9_recover.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds

# $(call tile-openroad,STAGE,SCRIPT,INPUT,OUTPUT,CORNERS[,SDC]) runs one Tcl stage of the tile.
TILE_REPORTS = $(TILE)/reports
TILE_LOGS = $(TILE)/logs
tile-openroad = DESIGN=jg_tile SDC=$(strip $(or $(6),$(TILE_SDC))) CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' \
  REPORTS=$(TILE_REPORTS) CORNERS='$(strip $(5))' INPUT=$(strip $(3)) OUTPUT=$(strip $(4)) \
  $(call run-openroad,$(TILE_LOGS)/$(strip $(1)).log,$(strip $(2)))

TILE_CLOCK_LAYERS := M4 M5

# SYNTHESIS
$(eval $(call stamp-rule,$(TILE)/stamps/synth.hash,$(TILE_RTL) flow/tile/config.mk $(TILE_SDC) \
  $(FLOW_SCRIPTS)/netlist_report.py,DONT_USE_CELLS))

$(TILE)/1_synth.v: $(TILE)/stamps/synth.hash
	mkdir -p $(TILE)/reports
	$(call orfs,flow/tile/config.mk,$(TILE_ORFS),clean_synth) >/dev/null
	$(RUN_STAGE) --log $(TILE)/logs/1_synth.log -- $(call orfs,flow/tile/config.mk,$(TILE_ORFS),synth)
	cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE)/reports/synth_stat.txt
	$(PYTHON) $(FLOW_SCRIPTS)/netlist_report.py $(TILE_ORFS_RESULTS)/1_2_yosys.v jg_tile \
	  > $(TILE)/reports/synth_cells.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
TILE_UTILIZATION := 0.58
TILE_CORE_MARGIN := 1.08
TILE_PIN_LAYER := M5
$(eval $(call stamp-rule,$(TILE)/stamps/floorplan.hash,$(TILE)/stamps/synth.hash flow/tile/floorplan.tcl \
  $(FLOW_SCRIPTS)/scan_replace.tcl $(TILE_COMMON),TILE_UTILIZATION TILE_CORE_MARGIN TILE_PIN_LAYER))

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan.hash | $(TILE)/1_synth.v
	UTILIZATION=$(TILE_UTILIZATION) CORE_MARGIN=$(TILE_CORE_MARGIN) PIN_LAYER=$(TILE_PIN_LAYER) \
	  $(call tile-openroad,2_floorplan,flow/tile/floorplan.tcl,$(TILE)/1_synth.v,$@,ss)

# POWER GRID
TILE_STRAP_WIDTH := 0.12
TILE_STRAP_SPACING := 0.072
TILE_STRAP_PITCH := 2.976
$(eval $(call stamp-rule,$(TILE)/stamps/pdn.hash,$(TILE)/stamps/floorplan.hash flow/tile/pdn.tcl \
  $(TILE_COMMON),TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH))

$(TILE)/3_pdn.odb: $(TILE)/stamps/pdn.hash | $(TILE)/2_floorplan.odb
	STRAP_WIDTH=$(TILE_STRAP_WIDTH) STRAP_SPACING=$(TILE_STRAP_SPACING) STRAP_PITCH=$(TILE_STRAP_PITCH) \
	  $(call tile-openroad,3_pdn,flow/tile/pdn.tcl,$(TILE)/2_floorplan.odb,$@,ss)

# SCAN
$(eval $(call stamp-rule,$(TILE)/stamps/scan.hash,$(TILE)/stamps/pdn.hash flow/tile/scan.tcl \
  $(FLOW_SCRIPTS)/scan_replace.tcl $(TILE_COMMON),))

$(TILE)/4_scan.odb: $(TILE)/stamps/scan.hash | $(TILE)/3_pdn.odb
	$(call tile-openroad,4_scan,flow/tile/scan.tcl,$(TILE)/3_pdn.odb,$@,ss)

# PLACEMENT
TILE_PLACE_DENSITY := 0.68
TILE_CHAIN_COLUMN := 3.0
TILE_PLACE_CORNERS := ss ff
TILE_PLACE_SCRIPTS := flow/tile/place.tcl flow/tile/place_report.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
  $(FLOW_SCRIPTS)/picture.tcl $(FLOW_SCRIPTS)/picture.py $(MIRROR_SCRIPTS)
$(eval $(call stamp-rule,$(TILE)/stamps/place.hash,$(TILE)/stamps/scan.hash $(TILE_PLACE_SCRIPTS) \
  $(TILE_COMMON),TILE_PLACE_DENSITY TILE_CHAIN_COLUMN TILE_PLACE_CORNERS))

$(TILE)/5_place.odb: $(TILE)/stamps/place.hash | $(TILE)/4_scan.odb
	PLACE_DENSITY=$(TILE_PLACE_DENSITY) CHAIN_COLUMN=$(TILE_CHAIN_COLUMN) \
	  $(call tile-openroad,5_place,flow/tile/place.tcl,$(TILE)/4_scan.odb,$@,$(TILE_PLACE_CORNERS))
	$(call picture,$@,$(TILE)/reports/place.png,M5,u_dot/)

# CLOCK TREE
# Hold keeps a margin over the SDC's uncertainty, since flat timing reads a
# few ps worse inside the tile than the tile does alone.
TILE_SETUP_MARGIN := 10
TILE_HOLD_MARGIN := 6
TILE_ROUTE_CORNERS := ss ff
TILE_TREE_SCRIPTS := $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/stage_report.tcl $(MIRROR_SCRIPTS)
$(eval $(call stamp-rule,$(TILE)/stamps/cts.hash,$(TILE)/stamps/place.hash flow/tile/cts.tcl \
  $(TILE_TREE_SCRIPTS) $(TILE_COMMON),TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_ROUTE_CORNERS))

$(TILE)/6_cts.odb: $(TILE)/stamps/cts.hash | $(TILE)/5_place.odb
	SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(call tile-openroad,6_cts,flow/tile/cts.tcl,$(TILE)/5_place.odb,$@,$(TILE_ROUTE_CORNERS))

# GLOBAL ROUTE
# Signals on M2 to M5 with the pins' M1, the clock on M4 and M5. M2 loses
# half its capacity to the rails' vias and the cells' pins.
TILE_SIGNAL_LAYERS := M2-M5
TILE_CLOCK_ROUTE_LAYERS := M4-M5
TILE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.2
tile-route-openroad = SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_ROUTE_LAYERS=$(TILE_CLOCK_ROUTE_LAYERS) \
  LAYER_ADJUSTMENTS='$(TILE_LAYER_ADJUSTMENTS)' CLOCK_TREE_BUILT=1 HOLD_REPAIR=1 \
  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) FILL_CELLS='$(FILL_CELLS)' \
  $(call tile-openroad,$(1),$(2),$(3),$(4),$(TILE_ROUTE_CORNERS))
$(eval $(call stamp-rule,$(TILE)/stamps/groute.hash,$(TILE)/stamps/cts.hash $(FLOW_SCRIPTS)/global_route.tcl \
  $(TILE_COMMON),TILE_SIGNAL_LAYERS TILE_CLOCK_ROUTE_LAYERS TILE_LAYER_ADJUSTMENTS FILL_CELLS))

$(TILE)/7_groute.odb: $(TILE)/stamps/groute.hash | $(TILE)/6_cts.odb
	$(call tile-route-openroad,7_groute,$(FLOW_SCRIPTS)/global_route.tcl,$(TILE)/6_cts.odb,$@)

# DETAILED ROUTE AND FILL
$(eval $(call stamp-rule,$(TILE)/stamps/route.hash,$(TILE)/stamps/groute.hash $(FLOW_SCRIPTS)/detail_route.tcl,))

$(TILE)/8_route.odb: private NUM_CORES := $(ROUTE_CORES)
$(TILE)/8_route.odb: $(TILE)/stamps/route.hash | $(TILE)/7_groute.odb
	$(call tile-route-openroad,8_route,$(FLOW_SCRIPTS)/detail_route.tcl,$(TILE)/7_groute.odb,$@)

# VT RECOVERY
$(eval $(call stamp-rule,$(TILE)/stamps/recover.hash,$(TILE)/stamps/route.hash $(FLOW_SCRIPTS)/vt_recover.tcl,))

$(TILE)/9_recover.odb: $(TILE)/stamps/recover.hash | $(TILE)/8_route.odb
	$(call tile-route-openroad,9_recover,$(FLOW_SCRIPTS)/vt_recover.tcl,$(TILE)/8_route.odb,$@)

# ECO
# A change list applied to a routed database by eco.tcl, which writes the
# final views into $(TILE_ECO). FF hold is reported in a session of its own
# before and after. By default the ECO starts from the recovered database,
# whose wires recovery keeps, so the routed stage's SPEF serves it.
# ECO_CHANGES gives the list to tile-eco alone. TILE_ECO_CHANGES also makes
# the final stage, and so the GDS, views and hand-off, start from the ECO.
TILE_ECO := $(TILE)/eco
TILE_ECO_CHANGES :=
TILE_ECO_LIST := $(or $(TILE_ECO_CHANGES),$(ECO_CHANGES))
TILE_ECO_INPUT := $(TILE)/9_recover.odb
TILE_ECO_SPEF := $(TILE)/8_route.spef
TILE_HOLD_CELL := BUFx2_ASAP7_75t_R
tile-eco-route = ECO_CHANGES=$(TILE_ECO_LIST) SPEF=$(TILE_ECO_SPEF) OUTPUT_STEM=$(TILE_ECO)/final \
  BASE_VIOLATIONS=0 ROUTE_ITERATIONS=64 \
  $(call tile-route-openroad,$(1),$(FLOW_SCRIPTS)/eco.tcl,$(TILE_ECO_INPUT),)
tile-hold-list = STAGE=$(1) SPEF=$(2) CLOCK_TREE_BUILT=1 HOLD_CELL=$(TILE_HOLD_CELL) \
  HOLD_LIST_MARGIN=$(TILE_HOLD_MARGIN) $(call tile-openroad,eco_$(1),$(FLOW_SCRIPTS)/eco_hold_list.tcl,$(3),$(4),ff)

.PHONY: tile-eco tile-eco-list
tile-eco: $(TILE_ECO)/final.gds $(TILE_ECO)/hold_final.changes

tile-eco-list: private TILE_REPORTS := $(TILE_ECO)/reports
tile-eco-list: private TILE_LOGS := $(TILE_ECO)/logs
tile-eco-list: $(TILE_ECO_INPUT)
	mkdir -p $(TILE_ECO)/reports
	$(call tile-hold-list,input_ff,$(TILE_ECO_SPEF),$(TILE_ECO_INPUT),$(TILE_ECO)/hold_input.changes)

$(eval $(call stamp-rule,$(TILE)/stamps/eco.hash,$(TILE_ECO_INPUT) $(TILE_ECO_LIST) $(FLOW_SCRIPTS)/eco.tcl \
  $(TILE_COMMON),TILE_ECO_SPEF TILE_SIGNAL_LAYERS TILE_CLOCK_ROUTE_LAYERS TILE_LAYER_ADJUSTMENTS FILL_CELLS))

# A run that stops on DRT-1231 is repeated once, with the named pins' nets
# routed again as well.
$(TILE_ECO)/final.odb: private TILE_REPORTS := $(TILE_ECO)/reports
$(TILE_ECO)/final.odb: private TILE_LOGS := $(TILE_ECO)/logs
$(TILE_ECO)/final.odb: $(TILE)/stamps/eco.hash
	mkdir -p $(TILE_ECO)/reports
	$(call tile-eco-route,eco) || { $(call access-failures,$(TILE_ECO)/logs/eco.log,$(TILE_ECO)/reroute_pins.txt) && \
	  REROUTE_PINS=$(TILE_ECO)/reroute_pins.txt $(call tile-eco-route,eco_reroute); }

$(TILE_ECO)/final.gds: $(TILE_ECO)/final.odb
	$(call merge-gds,$(TILE_ECO),jg_tile,,)

$(TILE_ECO)/hold_final.changes: private TILE_REPORTS := $(TILE_ECO)/reports
$(TILE_ECO)/hold_final.changes: private TILE_LOGS := $(TILE_ECO)/logs
$(TILE_ECO)/hold_final.changes: $(TILE_ECO)/final.odb
	$(call tile-hold-list,final_ff,$(TILE_ECO)/final.spef,$<,$@)

# FINAL
# The database, DEF, netlist and SPEF, and the GDS merged by KLayout. With
# TILE_ECO_CHANGES given, the final stage reads the ECO's database in place
# of the recovered one.
TILE_FINAL_INPUT := $(if $(TILE_ECO_CHANGES),$(TILE_ECO)/final.odb,$(TILE)/9_recover.odb)
TILE_FINAL_AFTER := $(if $(TILE_ECO_CHANGES),$(TILE)/stamps/eco.hash,$(TILE)/stamps/recover.hash)
$(eval $(call stamp-rule,$(TILE)/stamps/final.hash,$(TILE_FINAL_AFTER) $(FLOW_SCRIPTS)/finish.tcl,))

$(TILE)/final.odb: $(TILE)/stamps/final.hash | $(TILE_FINAL_INPUT)
	OUTPUT_STEM=$(TILE)/final $(call tile-route-openroad,10_final,$(FLOW_SCRIPTS)/finish.tcl,$(TILE_FINAL_INPUT),)

$(TILE)/final.gds: $(TILE)/final.odb
	$(call merge-gds,$(TILE),jg_tile,,)

# The final stage writes the clock arrivals that the top's tree is balanced
# to (finish.tcl); a build from an empty folder finds them by this rule.
$(TILE)/reports/final_clock_arrival.txt: $(TILE)/final.odb ;

# ABSTRACT
# One LEF, and one Liberty a corner, each corner in a session of its own:
# with several loaded, every view takes the slow clock-to-output. The flow's
# constraints leave scan_en free, so the views keep the scan arcs. TILE_VIEWS
# is set in the Makefile.
tile-abstract: $(TILE_VIEWS)

$(eval $(call stamp-rule,$(TILE)/stamps/abstract.hash,$(TILE_LATEST_STAMP) flow/tile/abstract.tcl \
  $(TILE_COMMON),TILE_LATEST TILE_LATEST_SPEF TILE_CLOCK_TREE))

$(TILE)/views/jg_tile.lef: $(TILE)/stamps/abstract.hash | $(TILE_LATEST)
	mkdir -p $(TILE)/views
	CLOCK_TREE_BUILT=$(TILE_CLOCK_TREE) SPEF=$(TILE_LATEST_SPEF) $(call tile-openroad,abstract_lef,flow/tile/abstract.tcl,$(TILE_LATEST),$@,ss)

$(TILE)/views/jg_tile_%.lib: $(TILE)/stamps/abstract.hash | $(TILE_LATEST)
	mkdir -p $(TILE)/views
	CLOCK_TREE_BUILT=$(TILE_CLOCK_TREE) SPEF=$(TILE_LATEST_SPEF) $(call tile-openroad,abstract_$*,flow/tile/abstract.tcl,$(TILE_LATEST),$@,$*)

# REPORTS
tile-report: $(TILE_LATEST)
	$(call tile-openroad,report,flow/tile/place_report.tcl,$(TILE_LATEST),,$(TILE_PLACE_CORNERS))
	$(call picture,$(TILE_LATEST),$(TILE)/reports/latest.png,M5,u_dot/)

tile-early: $(TILE)/5_place.odb
	signoff run signoff/jg_tile.toml --early $(TILE)/5_place.odb --out $(TILE)/early

# CONTINUOUS INTEGRATION
# Through global placement and the stitch; fails on unconstrained endpoints,
# names that match nothing, illegal macros and unconnected supplies.
TILE_CI := $(TILE)/ci/global_place.odb
ci-tile: $(TILE)/4_scan.odb
	mkdir -p $(TILE)/ci
	PLACE_DENSITY=$(TILE_PLACE_DENSITY) CHAIN_COLUMN=$(TILE_CHAIN_COLUMN) \
	  $(call tile-openroad,ci_place,flow/tile/ci_check.tcl,$<,$(TILE_CI),ss)
	CHECK_SETUP=1 $(call tile-openroad,ci_func,$(FLOW_SCRIPTS)/check_mode.tcl,$(TILE_CI),\
	$(TILE)/reports/ci_check_setup_func.txt,ss,constraints/jg_tile_func.sdc)
	CHECK_SETUP=0 $(call tile-openroad,ci_shift,$(FLOW_SCRIPTS)/check_mode.tcl,$(TILE_CI),,ss,\
	constraints/jg_tile_shift.sdc)

tile-clean:
	rm -rf $(TILE)
