TOP_ORFS := $(TOP)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/jacamar_gemm/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/jacamar_gemm/base
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/jacamar_gemm.json"))["files"]))')
TOP_SDC := constraints/jacamar_gemm_flow.sdc
TOP_COMMON := $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/utilization.tcl flow/top/macros.tcl \
  flow/top/utilization.tcl $(TOP_SDC)

# The tile joins by its abstract: one LEF and a Liberty a corner.
TOP_TILE_LEF := $(BUILD)/jg_tile/views/jg_tile.lef
TOP_TILE_LIB := $(BUILD)/jg_tile/views/jg_tile_%s.lib
TOP_CORNERS := ss ff
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(foreach corner,$(TOP_CORNERS),$(subst %s,$(corner),$(TOP_TILE_LIB)))

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-cts top-hold top-groute top-route top-recover top-final top-report top-picture top-early top-clean
all: top
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-hold: $(TOP)/6_hold.odb
top-groute: $(TOP)/7_hold.odb
top-route: $(TOP)/8_route.odb
top-recover: $(TOP)/9_recover.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds

# $(call top-openroad,STAGE,SCRIPT,INPUT,OUTPUT,CORNERS) runs one Tcl stage of the top.
TOP_REPORTS = $(TOP)/reports
TOP_LOGS = $(TOP)/logs
top-openroad = DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' \
  REPORTS=$(TOP_REPORTS) CORNERS='$(5)' INPUT=$(3) OUTPUT=$(4) \
  TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
  $(call run-openroad,$(TOP_LOGS)/$(1).log,$(2))

TOP_CLOCK_LAYERS := M5 M6

# SYNTHESIS
# The tile is a black box here, the SRAMs are macros by their Liberty.
$(eval $(call stamp-rule,$(TOP)/stamps/synth.hash,$(TOP_RTL) designs/jacamar_gemm.json flow/top/config.mk \
  flow/top/synth_keep.tcl $(TOP_SDC) $(FLOW_SCRIPTS)/netlist_report.py,DONT_USE_CELLS))

$(TOP)/1_synth.v: $(TOP)/stamps/synth.hash
	mkdir -p $(TOP)/reports
	$(call orfs,flow/top/config.mk,$(TOP_ORFS),clean_synth) >/dev/null
	$(RUN_STAGE) --log $(TOP)/logs/1_synth.log -- \
	  $(call orfs,flow/top/config.mk,$(TOP_ORFS),$(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v)
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP)/reports/synth_stat.txt
	$(PYTHON) $(FLOW_SCRIPTS)/netlist_report.py $(TOP_ORFS_RESULTS)/1_2_yosys.v jacamar_gemm \
	  > $(TOP)/reports/synth_cells.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# The L is sized in the script for 52% of cells, taps and macros; the macro
# places, channels and pin spans follow from the macro sizes.
TOP_STRAP_PITCH := 5.4
$(eval $(call stamp-rule,$(TOP)/stamps/floorplan.hash,$(TOP)/stamps/synth.hash flow/top/floorplan.tcl \
  $(FLOW_SCRIPTS)/scan_replace.tcl $(TOP_COMMON) $(TOP_TILE_VIEWS),TOP_STRAP_PITCH))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.hash | $(TOP)/1_synth.v
	STRAP_PITCH=$(TOP_STRAP_PITCH) \
	  $(call top-openroad,2_floorplan,flow/top/floorplan.tcl,$(TOP)/1_synth.v,$@,ss)

# POWER GRID
# A VDD and a VSS strap on each of M8 and M9 every mesh pitch, which is
# under the 16 um bump pad, so every pad covers a strap of its rail. Width and pitch
# are planning values until the tile's own run gives its dense-workload power,
# from which the total and so the widths follow; the tile power below stands
# in for it in the first drop analysis.
TOP_MESH_WIDTH := 1.6
TOP_MESH_PITCH := 12.48
TOP_TILE_POWER_MW := 25
$(eval $(call stamp-rule,$(TOP)/stamps/pdn.hash,$(TOP)/stamps/floorplan.hash flow/top/pdn.tcl \
  $(TOP_COMMON),TOP_STRAP_PITCH TOP_MESH_WIDTH TOP_MESH_PITCH TOP_TILE_POWER_MW))

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn.hash | $(TOP)/2_floorplan.odb
	STRAP_PITCH=$(TOP_STRAP_PITCH) MESH_WIDTH=$(TOP_MESH_WIDTH) MESH_PITCH=$(TOP_MESH_PITCH) \
	  TILE_POWER_MW=$(TOP_TILE_POWER_MW) \
	  $(call top-openroad,3_pdn,flow/top/pdn.tcl,$(TOP)/2_floorplan.odb,$@,ss)

# SCAN
$(eval $(call stamp-rule,$(TOP)/stamps/scan.hash,$(TOP)/stamps/pdn.hash flow/top/scan.tcl \
  $(FLOW_SCRIPTS)/scan_replace.tcl $(TOP_COMMON),))

$(TOP)/4_scan.odb: $(TOP)/stamps/scan.hash | $(TOP)/3_pdn.odb
	$(call top-openroad,4_scan,flow/top/scan.tcl,$(TOP)/3_pdn.odb,$@,ss)

# PLACEMENT
# Timing-driven global placement, the scan stitch, repair at SS with FF
# loaded, and detailed placement.
TOP_PLACE_DENSITY := 0.60
TOP_CHAIN_COLUMN := 6.0
$(eval $(call stamp-rule,$(TOP)/stamps/place.hash,$(TOP)/stamps/scan.hash flow/top/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl flow/top/scan_stitch.tcl \
  flow/top/place_report.tcl $(FLOW_SCRIPTS)/picture.tcl $(FLOW_SCRIPTS)/picture.py $(MIRROR_SCRIPTS) \
  $(TOP_COMMON),TOP_PLACE_DENSITY TOP_CHAIN_COLUMN))

$(TOP)/5_place.odb: $(TOP)/stamps/place.hash | $(TOP)/4_scan.odb
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) CHAIN_COLUMN=$(TOP_CHAIN_COLUMN) \
	  $(call top-openroad,5_place,flow/top/place.tcl,$(TOP)/4_scan.odb,$@,$(TOP_CORNERS))
	$(call picture,$@,$(TOP)/reports/place.png,M9,.)

# CLOCK TREE
# A trunk of buffers every TOP_TRUNK_STEP um runs along the channels to four
# hubs, which feed the tiles, the SRAMs and the clock gates on the port net;
# the ungated registers have a tree of their own. Each is balanced to the
# registers' mean by delay cells: a tile early by its own insertion delay, an
# SRAM early by TOP_SRAM_EARLY ps for its hold, a gate by its subtree.
# Setup and SS hold are repaired with SS alone loaded and FF hold in a session
# of its own, because with both loaded cfg_clk takes the slow latency up to
# its gate at the fast corner too.
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 4
TOP_SRAM_EARLY := 80
TOP_TRUNK_STEP := 100
TOP_TILE_ARRIVAL := $(BUILD)/jg_tile/reports/final_clock_arrival.txt
# What routing adds to each group's arrival over the placement estimate,
# written by make top-clock-allowance into TOP_ALLOWANCE_FILE. With
# TOP_CLOCK_ALLOWANCE naming that file, the chains and the repair on the
# placement estimate count it (run S8); release 1.1 was built without it.
TOP_ALLOWANCE_FILE := flow/top/clock_allowance.txt
TOP_CLOCK_ALLOWANCE :=
# Skew targets of the chains (flow/top/clock_skew.txt), with TOP_CLOCK_SKEW.
TOP_CLOCK_SKEW :=
$(eval $(call stamp-rule,$(TOP)/stamps/cts.hash,$(TOP)/stamps/place.hash flow/top/cts.tcl flow/top/clock_balance.tcl $(TOP_TILE_ARRIVAL) \
  $(TOP_CLOCK_ALLOWANCE) $(TOP_CLOCK_SKEW) \
  $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/stage_report.tcl $(MIRROR_SCRIPTS) $(TOP_COMMON),TOP_SETUP_MARGIN TOP_HOLD_MARGIN \
  TOP_SRAM_EARLY TOP_TRUNK_STEP))

$(TOP)/6_cts.odb: $(TOP)/stamps/cts.hash | $(TOP)/5_place.odb
	CLOCK_ALLOWANCE=$(TOP_CLOCK_ALLOWANCE) CLOCK_SKEW=$(TOP_CLOCK_SKEW) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) TILE_CLOCK_ARRIVAL=$(TOP_TILE_ARRIVAL) \
	  SRAM_EARLY=$(TOP_SRAM_EARLY) TRUNK_STEP=$(TOP_TRUNK_STEP) $(call top-openroad,6_cts,flow/top/cts.tcl,$(TOP)/5_place.odb,$@,ss)

# GLOBAL ROUTE
# Signals on M2 to M7, over the tiles on M6 and M7; M8 and M9 carry power.
# Hold is repaired on the global routes at SS here, and at FF in a session of
# its own after.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_ROUTE_LAYERS := M5-M7
TOP_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
top-route-openroad = SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_ROUTE_LAYERS=$(TOP_CLOCK_ROUTE_LAYERS) \
  LAYER_ADJUSTMENTS='$(TOP_LAYER_ADJUSTMENTS)' CLOCK_TREE_BUILT=1 HOLD_REPAIR=$(TOP_GROUTE_HOLD) MACROS=flow/top/macros.tcl \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) FILL_CELLS='$(FILL_CELLS)' \
  CLOCK_ALLOWANCE=$(TOP_CLOCK_ALLOWANCE) CLOCK_SKEW=$(TOP_CLOCK_SKEW) $(call top-openroad,$(1),$(2),$(3),$(4),$(5))

$(eval $(call stamp-rule,$(TOP)/stamps/cts_hold.hash,$(TOP)/stamps/cts.hash flow/top/hold.tcl flow/top/clock_balance.tcl \
  $(TOP_CLOCK_ALLOWANCE),))

$(TOP)/6_hold.odb: $(TOP)/stamps/cts_hold.hash | $(TOP)/6_cts.odb
	STAGE=cts_hold REROUTE=0 $(call top-route-openroad,6_hold,flow/top/hold.tcl,$(TOP)/6_cts.odb,$@,ff)

# The global-route stage repairs hold at SS on the global routes, which read
# the groups up to 78 ps late and without their routing allowance (run S9:
# 814 cells there against S8's 30, 256 of them on load ports whose routed
# hold the skew targets had met). With the allowance, it leaves hold to the
# stages that time the groups as they route.
TOP_GROUTE_HOLD := $(if $(TOP_CLOCK_ALLOWANCE),0,1)
# Repair's repeaters on nets over the tiles may stand in the two rows between
# the tiles and the notch, 27 um from the nearest free site (run P14).
TOP_MAX_DISPLACEMENT := 60 60
$(eval $(call stamp-rule,$(TOP)/stamps/groute.hash,$(TOP)/stamps/cts_hold.hash $(FLOW_SCRIPTS)/global_route.tcl \
  $(TOP_COMMON),TOP_SIGNAL_LAYERS TOP_CLOCK_ROUTE_LAYERS TOP_LAYER_ADJUSTMENTS TOP_MAX_DISPLACEMENT TOP_GROUTE_HOLD))

$(TOP)/7_groute.odb: $(TOP)/stamps/groute.hash | $(TOP)/6_hold.odb
	MAX_DISPLACEMENT='$(TOP_MAX_DISPLACEMENT)' $(call top-route-openroad,7_groute,$(FLOW_SCRIPTS)/global_route.tcl,$(TOP)/6_hold.odb,$@,ss)

# The clock chains are set again on the global routes, at SS.
$(eval $(call stamp-rule,$(TOP)/stamps/balance.hash,$(TOP)/stamps/groute.hash flow/top/balance.tcl \
  flow/top/clock_balance.tcl $(TOP_TILE_ARRIVAL) $(TOP_CLOCK_ALLOWANCE) $(TOP_CLOCK_SKEW),TOP_SRAM_EARLY FILL_CELLS))

$(TOP)/7_balance.odb: $(TOP)/stamps/balance.hash | $(TOP)/7_groute.odb
	TILE_CLOCK_ARRIVAL=$(TOP_TILE_ARRIVAL) SRAM_EARLY=$(TOP_SRAM_EARLY) \
	  $(call top-route-openroad,7_balance,flow/top/balance.tcl,$(TOP)/7_groute.odb,$@,ss)

$(eval $(call stamp-rule,$(TOP)/stamps/groute_hold.hash,$(TOP)/stamps/balance.hash flow/top/hold.tcl flow/top/clock_balance.tcl \
  $(TOP_CLOCK_ALLOWANCE),FILL_CELLS))

$(TOP)/7_hold.odb: $(TOP)/stamps/groute_hold.hash | $(TOP)/7_balance.odb
	STAGE=groute_hold REROUTE=1 $(call top-route-openroad,7_hold,flow/top/hold.tcl,$(TOP)/7_balance.odb,$@,ff)

# DETAILED ROUTE
$(eval $(call stamp-rule,$(TOP)/stamps/route.hash,$(TOP)/stamps/groute_hold.hash $(FLOW_SCRIPTS)/detail_route.tcl,))

$(TOP)/8_route.odb: private NUM_CORES := $(ROUTE_CORES)
$(TOP)/8_route.odb: $(TOP)/stamps/route.hash | $(TOP)/7_hold.odb
	$(call top-route-openroad,8_route,$(FLOW_SCRIPTS)/detail_route.tcl,$(TOP)/7_hold.odb,$@,ss)

# VT RECOVERY
# At SS alone: a cell that goes back to RVT only gains hold.
$(eval $(call stamp-rule,$(TOP)/stamps/recover.hash,$(TOP)/stamps/route.hash $(FLOW_SCRIPTS)/vt_recover.tcl,))

$(TOP)/9_recover.odb: $(TOP)/stamps/recover.hash | $(TOP)/8_route.odb
	$(call top-route-openroad,9_recover,$(FLOW_SCRIPTS)/vt_recover.tcl,$(TOP)/8_route.odb,$@,ss)

# ECO
# As the tile's, at SS alone, with FF hold in a session of its own before
# and after. ECO_CHANGES gives the list to top-eco alone, TOP_ECO_CHANGES to
# the final stage as well. The final stage reads the ECO of the committed
# list, flow/top/eco.changes, which names instances of the build that it was
# written on (make top-eco-list); TOP_ECO_CHANGES= leaves the ECO out.
TOP_ECO := $(TOP)/eco
TOP_ECO_CHANGES := flow/top/eco.changes
TOP_ECO_LIST := $(or $(TOP_ECO_CHANGES),$(ECO_CHANGES))
TOP_ECO_INPUT := $(TOP)/9_recover.odb
TOP_ECO_SPEF := $(TOP)/8_route.spef
TOP_HOLD_CELL := BUFx2_ASAP7_75t_R
TOP_MACRO_LEFS = $(foreach master,fakeram7_256x256 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(master).lef) $(TOP_TILE_LEF)
# The ECO may keep the markers that detailed routing left, and adds none.
top-eco-route = ECO_CHANGES=$(TOP_ECO_LIST) SPEF=$(TOP_ECO_SPEF) OUTPUT_STEM=$(TOP_ECO)/final \
  BASE_VIOLATIONS=$$(grep -c 'violation type' $(TOP)/reports/route_drc.rpt) ROUTE_ITERATIONS=16 \
  $(call top-route-openroad,$(1),$(FLOW_SCRIPTS)/eco.tcl,$(TOP_ECO_INPUT),,ss)
top-hold-list = STAGE=$(1) SPEF=$(2) CLOCK_TREE_BUILT=1 HOLD_CELL=$(TOP_HOLD_CELL) \
  HOLD_LIST_MARGIN=$(TOP_HOLD_LIST_MARGIN_$(or $(5),ff)) $(call top-openroad,eco_$(1),$(FLOW_SCRIPTS)/eco_hold_list.tcl,$(3),$(4),$(or $(5),ff))

# CLOCK CHAINS ON THE ROUTED WIRES
# The delay cells that bring each held clock pin to the latest arrival on
# the routed database, as an ECO change list. Run P10 is the ECO of this
# list: make top-final TOP_ECO_CHANGES=flow/top/clock_balance.changes.
.PHONY: top-balance-list
top-balance-list: $(TOP)/9_recover.odb
	CELL_DELAY=19.0 TILE_CLOCK_ARRIVAL=$(TOP_TILE_ARRIVAL) SRAM_EARLY=$(TOP_SRAM_EARLY) SPEF=$(TOP)/8_route.spef \
	  CLOCK_TREE_BUILT=1 $(call top-openroad,balance_list,flow/top/eco_balance_list.tcl,$<,flow/top/clock_balance.changes,ss)

# ROUTING ALLOWANCE
# make top-clock-allowance TOP_ALLOWANCE_RUN=NAME writes TOP_ALLOWANCE_FILE
# from this build: each held pin's arrival on the global-route hold stage's
# database with placement parasitics and on the routed database with its
# SPEF, at SS and FF, a session each, without any allowance.
TOP_ALLOWANCE := $(TOP)/allowance
.PHONY: top-clock-allowance
top-clock-allowance: $(TOP)/8_route.odb
	@test -n "$(TOP_ALLOWANCE_RUN)" || { echo "top-clock-allowance: name the run in TOP_ALLOWANCE_RUN" >&2; exit 1; }
	mkdir -p $(TOP_ALLOWANCE)
	$(foreach corner,ss ff,TILE_CLOCK_ARRIVAL=$(TOP_TILE_ARRIVAL) SRAM_EARLY=$(TOP_SRAM_EARLY) CLOCK_TREE_BUILT=1 \
	  $(call top-openroad,allowance_estimate_$(corner),flow/top/clock_allowance.tcl,$(TOP)/7_hold.odb,$(TOP_ALLOWANCE)/estimate_$(corner).txt,$(corner)) && \
	  SPEF=$(TOP)/8_route.spef TILE_CLOCK_ARRIVAL=$(TOP_TILE_ARRIVAL) SRAM_EARLY=$(TOP_SRAM_EARLY) CLOCK_TREE_BUILT=1 \
	  $(call top-openroad,allowance_routed_$(corner),flow/top/clock_allowance.tcl,$(TOP)/8_route.odb,$(TOP_ALLOWANCE)/routed_$(corner).txt,$(corner)) && ) true
	$(PYTHON) flow/top/clock_allowance.py --run '$(TOP_ALLOWANCE_RUN)' --out $(TOP_ALLOWANCE_FILE) \
	  --estimate $(TOP_ALLOWANCE)/estimate_ss.txt $(TOP_ALLOWANCE)/estimate_ff.txt \
	  --routed $(TOP_ALLOWANCE)/routed_ss.txt $(TOP_ALLOWANCE)/routed_ff.txt

.PHONY: top-eco top-eco-list
top-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/hold_final.changes

# Hold in each sign-off mode at FF and SS, a session each, with as many
# delay cells as each shortfall needs, on the database with the round's
# setup swaps made (SWAP_LIST).
TOP_HOLD_CELL_DELAY_ff := 8
TOP_HOLD_CELL_DELAY_ss := 15
# Larger delay cells in place of stacked BUFx2 (see eco_hold_list.tcl), each
# weighted by its delay in BUFx2 delays: the Liberty tables at 1 fF give
# 1.5, 2.1 and 2.7 at FF (2.84 at SS for HB4), less a margin.
TOP_HOLD_LADDER := BUFx2_ASAP7_75t_R=1 HB2xp67_ASAP7_75t_R=1.45 HB3xp67_ASAP7_75t_R=2 HB4xp67_ASAP7_75t_R=2.6
# The lists' hold target at each corner. P17's second round moved a hold
# path at FF that it did not touch from +10.8 to -1.5 ps (the capture
# clock's last leaf), where a 4 ps target had left it, so the lists at FF
# aim at 8 ps from P17's third round on; SS keeps the flow's 4 ps.
TOP_HOLD_LIST_MARGIN_ff := 8
TOP_HOLD_LIST_MARGIN_ss := $(TOP_HOLD_MARGIN)
TOP_HOLD_LISTS := $(foreach mode,func shift,$(foreach corner,ff ss,$(TOP_ECO)/hold_$(mode)_$(corner).changes))
top-eco-list: $(TOP_HOLD_LISTS)
$(TOP_ECO)/hold_func_%.changes: private TOP_SDC := constraints/jacamar_gemm_func.sdc
$(TOP_ECO)/hold_shift_%.changes: private TOP_SDC := $(TOP_ECO)/shift_session.sdc
$(filter $(TOP_ECO)/hold_shift_%,$(TOP_HOLD_LISTS)): $(TOP_ECO)/shift_session.sdc
$(TOP_HOLD_LISTS): private TOP_REPORTS := $(TOP_ECO)/reports
$(TOP_HOLD_LISTS): private TOP_LOGS := $(TOP_ECO)/logs
# Scan chain hops from a tile into the top's chains get 10 ps more (see
# eco_hold_list.tcl); setup in shift has the 10 ns period to give.
TOP_HOLD_BLOCK_MARGIN := 14
$(TOP_ECO)/hold_shift_%.changes: private HOLD_BLOCK := HOLD_LIST_BLOCK_MARGIN=$(TOP_HOLD_BLOCK_MARGIN)
$(TOP_HOLD_LISTS): $(TOP_ECO)/hold_%.changes: $(TOP_ECO_INPUT) $(TOP_ECO)/setup_input.changes
	mkdir -p $(TOP_ECO)/reports
	$(HOLD_BLOCK) SWAP_LIST=$(TOP_ECO)/setup_input.changes HOLD_CELL_DELAY=$(TOP_HOLD_CELL_DELAY_$(lastword $(subst _, ,$*))) \
	  HOLD_LADDER='$(TOP_HOLD_LADDER)' \
	  $(call top-hold-list,$*,$(TOP_ECO_SPEF),$<,$@,$(lastword $(subst _, ,$*)))

# The installed OpenROAD passes no rising edge through the kit's ICG with SE
# held at 1, which leaves cfg_clk without its latency in shift. The shift
# sessions hold the registers' SE pins instead, as the hand-off shift SDC does.
$(TOP_ECO)/shift_session.sdc: constraints/jacamar_gemm_shift.sdc
	mkdir -p $(@D)
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/set_case_analysis 1 [get_pins -of_objects [all_registers] -filter {lib_pin_name == SE}]/' $< > $@
	grep -q 'lib_pin_name == SE' $@

# The drivers of nets over the slew target at SS, by resize or buffer, and
# the long ones by a repeater part way along (see eco_slew_list.tcl).
TOP_SLEW_TARGET := 290
TOP_REPEATER_DISTANCE := 60
top-eco-list: $(TOP_ECO)/slew_input.changes
$(TOP_ECO)/slew_input.changes: private TOP_REPORTS := $(TOP_ECO)/reports
$(TOP_ECO)/slew_input.changes: private TOP_LOGS := $(TOP_ECO)/logs
$(TOP_ECO)/slew_input.changes: $(TOP_ECO_INPUT)
	mkdir -p $(TOP_ECO)/reports
	STAGE=slew_input SPEF=$(TOP_ECO_SPEF) CLOCK_TREE_BUILT=1 SLEW_TARGET=$(TOP_SLEW_TARGET) REPEATER_DISTANCE=$(TOP_REPEATER_DISTANCE) \
	  SLEW_BUFFER=BUFx4_ASAP7_75t_R $(call top-openroad,eco_slew_input,$(FLOW_SCRIPTS)/eco_slew_list.tcl,$<,$@,ss)

# The data cells of paths under the setup target at SS, one threshold down
# a pass, timed again after each pass's swaps. The ECO routes again the
# nets near what it changes, and in P14's third round that moved a path
# that it did not touch from +5.1 to -10.5 ps, hence 15 ps.
TOP_SETUP_TARGET := 15
TOP_SETUP_PASSES := 4
top-eco-list: $(TOP_ECO)/setup_input.changes
$(TOP_ECO)/setup_input.changes: private TOP_REPORTS := $(TOP_ECO)/reports
$(TOP_ECO)/setup_input.changes: private TOP_LOGS := $(TOP_ECO)/logs
$(TOP_ECO)/setup_input.changes: $(TOP_ECO_INPUT)
	mkdir -p $(TOP_ECO)/reports
	STAGE=setup_input SPEF=$(TOP_ECO_SPEF) CLOCK_TREE_BUILT=1 SETUP_LIST_TARGET=$(TOP_SETUP_TARGET) SETUP_LIST_PASSES=$(TOP_SETUP_PASSES) \
	  $(call top-openroad,eco_setup_input,$(FLOW_SCRIPTS)/eco_setup_list.tcl,$<,$@,ss)

# The lists as one, each cell, pin and net changed once. A later round reads
# the last ECO's database (TOP_ECO_INPUT, TOP_ECO_SPEF) and extends that
# ECO's list, TOP_ECO_BASE, line for line, so that the whole list is applied
# to the recovered database again.
TOP_ECO_BASE :=
# flow/top/eco_flat.changes holds the changes that the flat timing of both
# levels asked for, written by hand with their paths. A round leaves out
# its lines that the base list holds already.
TOP_ECO_FLAT := flow/top/eco_flat.changes
# flow/top/eco_flat_hold.changes holds the hold cells for the top pins that
# the flat timing read under 8 ps at FF, written by make top-eco-flat-list
# (flow/scripts/flat_hold_list.py) from the flat timing of the database that
# the round's lists read, so that all its lines are new to that database.
TOP_ECO_FLAT_HOLD := flow/top/eco_flat_hold.changes
top-eco-list: $(TOP_ECO)/input.changes
$(TOP_ECO)/input.changes: $(TOP_HOLD_LISTS) $(foreach list,slew setup,$(TOP_ECO)/$(list)_input.changes) $(TOP_ECO_FLAT) \
  $(TOP_ECO_FLAT_HOLD)
	$(PYTHON) $(FLOW_SCRIPTS)/eco_merge.py $^ --out $@ --ladder $(TOP_HOLD_LADDER) \
	  $(if $(TOP_ECO_BASE),--base $(TOP_ECO_BASE) --made $(TOP_ECO)/reports/eco_changes.txt --once $(TOP_ECO_FLAT))

.PHONY: top-eco-flat-list
top-eco-flat-list:
	$(PYTHON) $(FLOW_SCRIPTS)/flat_hold_list.py $(foreach mode,func shift,$(CHECKS)/flat_timing/$(mode)_ff.txt.hold_list) \
	  --ladder $(TOP_HOLD_LADDER) --out $(TOP_ECO_FLAT_HOLD)

# The committed list names cells of the recovered database that it was
# written on, and another build's repair may name its cells otherwise (run
# P15). The ECO stage first checks its input's digest against the one kept
# beside the list, flow/top/eco.database, which make top-eco-digest writes
# on the build whose lists are committed (see eco_guard.tcl). The digest
# changes no cell, so it is no input of the stage's stamp.
TOP_ECO_DIGEST := flow/top/eco.database
top-eco-guard = GUARD=$(1) DIGEST_FILE=$(TOP_ECO_DIGEST) \
  $(call top-openroad,eco_guard_$(1),$(FLOW_SCRIPTS)/eco_guard.tcl,$(TOP_ECO_INPUT),,ss)
.PHONY: top-eco-digest
top-eco-digest: $(TOP_ECO_INPUT)
	$(call top-eco-guard,write)

# Pins that the ECO's detailed routing found without access point (DRT-1231)
# on this list, one a line: their nets are routed again from the first run.
# In both ECO rounds of P17, the first run stopped after 78 minutes on
# u_distribute.g_pair[0].pair_act[10] SI, whose flop has no changed cell
# within 3 um, and the run again with that net passed.
TOP_ECO_REROUTE_PINS := flow/top/eco_reroute.pins
$(eval $(call stamp-rule,$(TOP)/stamps/eco.hash,$(TOP_ECO_INPUT) $(TOP_ECO_LIST) $(TOP_ECO_REROUTE_PINS) $(FLOW_SCRIPTS)/eco.tcl \
  $(TOP_COMMON),TOP_ECO_SPEF TOP_SIGNAL_LAYERS TOP_CLOCK_ROUTE_LAYERS TOP_LAYER_ADJUSTMENTS FILL_CELLS))

$(TOP_ECO)/final.odb: private NUM_CORES := $(ROUTE_CORES)
$(TOP_ECO)/final.odb: private TOP_REPORTS := $(TOP_ECO)/reports
$(TOP_ECO)/final.odb: private TOP_LOGS := $(TOP_ECO)/logs
$(TOP_ECO)/final.odb: $(TOP)/stamps/eco.hash
	mkdir -p $(TOP_ECO)/reports
	$(if $(TOP_ECO_CHANGES),$(call top-eco-guard,check))
	REROUTE_PINS=$(TOP_ECO_REROUTE_PINS) $(call top-eco-route,eco) || { $(call access-failures,$(TOP_ECO)/logs/eco.log,$(TOP_ECO)/reroute_pins.txt) && \
	  cat $(TOP_ECO_REROUTE_PINS) >> $(TOP_ECO)/reroute_pins.txt && \
	  REROUTE_PINS=$(TOP_ECO)/reroute_pins.txt $(call top-eco-route,eco_reroute); }

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb $(BUILD)/jg_tile/final.gds
	$(call merge-gds,$(TOP_ECO),jacamar_gemm,$(TOP_MACRO_LEFS),$(BUILD)/jg_tile/final.gds)

$(TOP_ECO)/hold_final.changes: private TOP_REPORTS := $(TOP_ECO)/reports
$(TOP_ECO)/hold_final.changes: private TOP_LOGS := $(TOP_ECO)/logs
$(TOP_ECO)/hold_final.changes: $(TOP_ECO)/final.odb
	$(call top-hold-list,final_ff,$(TOP_ECO)/final.spef,$<,$@)

# FINAL
# With TOP_ECO_CHANGES given, the final stage reads the ECO's database.
TOP_FINAL_INPUT := $(if $(TOP_ECO_CHANGES),$(TOP_ECO)/final.odb,$(TOP)/9_recover.odb)
TOP_FINAL_AFTER := $(if $(TOP_ECO_CHANGES),$(TOP)/stamps/eco.hash,$(TOP)/stamps/recover.hash)
$(eval $(call stamp-rule,$(TOP)/stamps/final.hash,$(TOP_FINAL_AFTER) $(FLOW_SCRIPTS)/finish.tcl,))

$(TOP)/final.odb: $(TOP)/stamps/final.hash | $(TOP_FINAL_INPUT)
	OUTPUT_STEM=$(TOP)/final $(call top-route-openroad,10_final,$(FLOW_SCRIPTS)/finish.tcl,$(TOP_FINAL_INPUT),,ss)

$(TOP)/final.gds: $(TOP)/final.odb $(BUILD)/jg_tile/final.gds
	$(call merge-gds,$(TOP),jacamar_gemm,$(TOP_MACRO_LEFS),$(BUILD)/jg_tile/final.gds)

# BUMPS
# The drop analysis's feed points under the NPU's bumps, written from the grid
# into the sign-off configuration.
.PHONY: bumps
bumps: $(TOP)/3_pdn.odb
	openroad -python -exit scripts/bump_sources.py $< signoff/jacamar_gemm.bumps.toml

# REPORTS
top-report: $(TOP)/5_place.odb
	$(call top-openroad,report,flow/top/place_report.tcl,$(TOP)/5_place.odb,,$(TOP_CORNERS))

# Hold endpoints after the tree, before its hold repair, at SS and FF, by
# the clock groups of launch and capture (reports/hold_groups_*.txt).
.PHONY: top-hold-groups
top-hold-groups: $(TOP)/6_cts.odb
	HOLD_LIMIT=$(TOP_HOLD_MARGIN) CLOCK_TREE_BUILT=1 $(call top-openroad,hold_groups_ss,flow/top/hold_groups.tcl,$<,,ss)
	HOLD_LIMIT=$(TOP_HOLD_MARGIN) CLOCK_TREE_BUILT=1 $(call top-openroad,hold_groups_ff,flow/top/hold_groups.tcl,$<,,ff)

# One colour a top-level module; the tiles and SRAMs show as macros.
top-picture: $(TOP)/5_place.odb
	$(call picture,$<,$(TOP)/reports/place.png,M9,.)

.PHONY: top-final-picture
top-final-picture: $(TOP)/final.odb
	$(call picture,$<,$(TOP)/reports/final.png,M9,.)

top-early: $(TOP)/5_place.odb
	signoff run signoff/jacamar_gemm.toml --early $(TOP)/5_place.odb --out $(TOP)/early

top-clean:
	rm -rf $(TOP)
