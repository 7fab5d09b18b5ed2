TOP := $(BUILD)/jacamar_gemm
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

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-report top-picture top-early top-clean
all: top
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb

# $(call top-openroad,STAGE,SCRIPT,INPUT,OUTPUT,CORNERS) runs one Tcl stage of the top.
top-openroad = DESIGN=jacamar_gemm SDC=$(TOP_SDC) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' \
  REPORTS=$(TOP)/reports CORNERS='$(5)' INPUT=$(3) OUTPUT=$(4) \
  TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
  $(call run-openroad,$(TOP)/logs/$(1).log,$(2))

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
# A VDD and a VSS strap on each of M8 and M9 every mesh pitch. Width and pitch
# are planning values until the tile's own run gives its dense-workload power,
# from which the total and so the widths follow; the tile power below stands
# in for it in the first drop analysis.
TOP_MESH_WIDTH := 1.6
TOP_MESH_PITCH := 20.16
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
# Timing-driven global placement, repair at SS with FF loaded, and detailed
# placement. The chains are stitched in a later stage.
TOP_PLACE_DENSITY := 0.60
$(eval $(call stamp-rule,$(TOP)/stamps/place.hash,$(TOP)/stamps/scan.hash flow/top/place.tcl \
  flow/top/place_report.tcl $(FLOW_SCRIPTS)/picture.tcl $(FLOW_SCRIPTS)/picture.py \
  $(TOP_COMMON),TOP_PLACE_DENSITY))

$(TOP)/5_place.odb: $(TOP)/stamps/place.hash | $(TOP)/4_scan.odb
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(call top-openroad,5_place,flow/top/place.tcl,$(TOP)/4_scan.odb,$@,$(TOP_CORNERS))
	$(call picture,$@,$(TOP)/reports/place.png,M9,.)

# REPORTS
top-report: $(TOP)/5_place.odb
	$(call top-openroad,report,flow/top/place_report.tcl,$(TOP)/5_place.odb,,$(TOP_CORNERS))

# One colour a top-level module; the tiles and SRAMs show as macros.
top-picture: $(TOP)/5_place.odb
	$(call picture,$<,$(TOP)/reports/place.png,M9,.)

top-early: $(TOP)/5_place.odb
	signoff run signoff/jacamar_gemm.toml --early $(TOP)/5_place.odb --out $(TOP)/early

top-clean:
	rm -rf $(TOP)
