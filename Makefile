SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

# TOOLS
BUILD := build
NUM_CORES := 4
PYTHON := python3
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
# Detailed routing takes most of a run, so it gets more threads; each count is
# fixed, since the router repeats exactly only at the same count.
ROUTE_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_SCRIPTS := flow/scripts
STAMP := $(PYTHON) $(FLOW_SCRIPTS)/stamp.py
# optimize_mirroring in a session of its own, read by the placement and tree
# stages of both levels.
MIRROR_SCRIPTS := $(FLOW_SCRIPTS)/mirror.tcl $(FLOW_SCRIPTS)/mirror_session.tcl
RUN_STAGE := $(PYTHON) $(FLOW_SCRIPTS)/run_stage.py

export FLOW_HOME PLATFORM_DIR FLOW_SCRIPTS NUM_CORES
# Yosys's abc hangs with a long TMPDIR or a dumb terminal.
export TMPDIR := /tmp
export TERM := xterm

# Cells no stage may use. The platform's list plus DFFHQx4, which has no scan
# twin; ORFS takes it on make's command line, since the platform overwrites it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# Fill for the free sites, decaps first. Each flavour has its own, since a
# filler must match the implant of the cells beside it.
FILL_CELLS := $(foreach flavour,R L SL,DECAPx10_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) \
  DECAPx4_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) \
  FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# CONTENT STAMPS
# $(call stamp-rule,STAMP,FILES,SETTINGS) hashes the files and the named
# variables. The stamp is rewritten only when its text changes, so a stage
# reruns on content alone; a stamp among FILES chains the stage before.
define stamp-rule
$(1): $(2) FORCE
	@$$(STAMP) $$@ --files $(2) --settings $$(foreach name,$(3),'$$(name)=$$($$(name))')
endef

# $(call run-openroad,LOG,SCRIPT) runs one stage script in its own session.
run-openroad = $(RUN_STAGE) --log $(1) -- $(OPENROAD) $(2)

# $(call access-failures,LOG,FILE) lists the pins that a failed detailed route
# found without access point (DRT-1231), and fails if it names none.
access-failures = sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(1) \
  | sort -u > $(2) && test -s $(2)

# $(call picture,DATABASE,PNG,STRAP_LAYER,MODULE) draws a placed database,
# with one colour for the cells of each instance whose path ends in MODULE.
picture = INPUT=$(1) OUTPUT=$(2:.png=.shapes) STRAP_LAYER=$(3) \
  $(call run-openroad,$(patsubst %/reports/,%/logs/,$(dir $(2)))picture_$(notdir $(2:.png=.log)),$(FLOW_SCRIPTS)/picture.tcl) \
  >/dev/null && $(PYTHON) $(FLOW_SCRIPTS)/picture.py $(2:.png=.shapes) $(2) --module $(4)

# $(call merge-gds,DIR,DESIGN,LEFS,GDS) streams DIR/final.def into DIR/final.gds
# with the cells' layouts and the macros' LEFS and GDS. KLayout finds the LEFs
# from the DEF's folder, so the technology file is written there. The stream
# is written again without dates, so that a database always gives one file.
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
merge-gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/final.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3) \
    --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fakeram.*' $(RUN_STAGE) --log $(1)/logs/9_gds.log -- klayout -zz -rd design_name=$(2) \
    -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= \
    -rd out_file=$(1)/final.gds -rd tech_file=$(1)/final.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py && \
  klayout -zz -rd gds=$(1)/final.gds -r $(FLOW_SCRIPTS)/gds_timestamps.py

# $(call orfs,CONFIG,WORK_HOME,TARGETS) runs ORFS, which serves synthesis only.
orfs = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(3)

.PHONY: all ci clean FORCE
FORCE:

# LEVELS
TILE := $(BUILD)/jg_tile
TOP := $(BUILD)/jacamar_gemm

# The tile's views, one LEF and one Liberty a corner. They are named here,
# ahead of the level files, because make expands a rule's prerequisites as it
# reads them: flow/checks/checks.mk, read before flow/tile/tile.mk, found the
# list empty, and a clean build's top sign-off ran with no TT view of the tile.
TILE_VIEW_CORNERS := ss tt ff
TILE_VIEWS := $(TILE)/views/jg_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/views/jg_tile_$(corner).lib)

# Each level's targets; its config.mk is ORFS's and stays out of this make.
include $(filter-out %/config.mk,$(sort $(wildcard flow/*/*.mk)))
