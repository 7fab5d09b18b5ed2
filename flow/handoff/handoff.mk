# HAND-OFF VIEWS
# GDS, LEF, one Liberty a corner, netlists, SPEF and an SDC a mode of the
# macro and of the tile, each corner's Liberty in a session of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := $(HANDOFF)/jacamar_gemm.gds $(HANDOFF)/jacamar_gemm.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jacamar_gemm_$(corner).lib) \
  $(HANDOFF)/jacamar_gemm.v $(HANDOFF)/jg_tile.v $(HANDOFF)/jacamar_gemm.spef $(HANDOFF)/jg_tile.spef \
  $(HANDOFF)/jacamar_gemm_func.sdc $(HANDOFF)/jacamar_gemm_shift.sdc \
  $(HANDOFF)/jg_tile.gds $(HANDOFF)/jg_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jg_tile_$(corner).lib) \
  $(HANDOFF)/jg_tile_func.sdc $(HANDOFF)/jg_tile_shift.sdc

.PHONY: handoff
all: handoff
handoff: $(HANDOFF_VIEWS)

# $(call handoff-openroad,OUTPUT,CORNER,SCRIPT,SDC) writes one view of the top.
handoff-openroad = DESIGN=jacamar_gemm SDC=$(4) CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' \
  REPORTS=$(HANDOFF) CORNERS='$(2)' INPUT=$(TOP)/final.odb OUTPUT=$(1) SPEF=$(TOP)/final.spef \
  CLOCK_TREE_BUILT=1 MACROS=flow/top/macros.tcl TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
  $(call run-openroad,$(HANDOFF)/logs/$(notdir $(1)).log,$(3))

$(HANDOFF)/jacamar_gemm.lef: $(TOP)/final.odb $(FLOW_SCRIPTS)/abstract.tcl
	mkdir -p $(HANDOFF)/logs
	$(call handoff-openroad,$@,ss,$(FLOW_SCRIPTS)/abstract.tcl,constraints/jacamar_gemm_func.sdc)

$(HANDOFF)/jacamar_gemm_%.lib: $(TOP)/final.odb $(TILE)/views/jg_tile_%.lib
	mkdir -p $(HANDOFF)/logs
	$(call handoff-openroad,$@,$*,$(FLOW_SCRIPTS)/abstract.tcl,constraints/jacamar_gemm_func.sdc)

# CONSTRAINTS
# Each mode's SDC stands alone: the port budgets, which the flow counts from
# the mean clock arrival, become plain numbers measured at SS on the routed
# level with its SPEF, and the clocks are propagated.
$(HANDOFF)/jacamar_gemm_%.sdc: constraints/jacamar_gemm_%.sdc $(TOP)/final.odb $(FLOW_SCRIPTS)/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	$(call handoff-openroad,$@,ss,$(FLOW_SCRIPTS)/handoff_sdc.tcl,$<)

$(HANDOFF)/jg_tile_%.sdc: constraints/jg_tile_%.sdc $(TILE)/final.odb $(FLOW_SCRIPTS)/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	DESIGN=jg_tile SDC=$< CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' REPORTS=$(HANDOFF) CORNERS=ss \
	  INPUT=$(TILE)/final.odb OUTPUT=$@ SPEF=$(TILE)/final.spef CLOCK_TREE_BUILT=$(TILE_CLOCK_TREE) \
	  $(call run-openroad,$(HANDOFF)/logs/$(notdir $@).log,$(FLOW_SCRIPTS)/handoff_sdc.tcl)

$(HANDOFF)/jacamar_gemm.gds: $(TOP)/final.gds
	mkdir -p $(HANDOFF) && cp $< $@

# The levels' netlists and SPEF are reached here through pattern rules, and
# make deleted them once as intermediate files after a run with -o: keep them.
.SECONDARY: $(TOP)/final.v $(TOP)/final.spef $(TILE)/final.v $(TILE)/final.spef

$(HANDOFF)/jacamar_gemm.%: $(TOP)/final.%
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/jg_tile.%: $(TILE)/final.%
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/jg_tile.lef: $(TILE)/views/jg_tile.lef
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/jg_tile_%.lib: $(TILE)/views/jg_tile_%.lib
	mkdir -p $(HANDOFF) && cp $< $@

# HAND-OFF CHECK
# The views as the NPU team reads them: the LEF's notch, and each SDC in a
# fresh sta session on the hand-off netlists and SPEF with the kit's SS
# Liberty. The notch is the north-east quarter, half the width and half the
# height. Both checks run before either failure is reported.
HANDOFF_CHECK := $(BUILD)/checks/handoff
HANDOFF_NOTCH_FRACTION := 0.5

.PHONY: handoff-check
handoff-check:
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	$(PYTHON) scripts/check_lef_notch.py $(HANDOFF)/jacamar_gemm.lef --notch-fraction $(HANDOFF_NOTCH_FRACTION) \
	  | tee $(HANDOFF_CHECK)/lef_notch.txt || status=1; \
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --out $(HANDOFF_CHECK) --threads $(NUM_CORES) || status=1; \
	exit $$status
