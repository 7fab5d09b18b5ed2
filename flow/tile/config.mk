TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = jg_tile
export DESIGN_NICKNAME = jg_tile
export PLATFORM        = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/rtl/,jg_pkg.sv jg_clock_gate.sv jg_dot4.sv jg_tile.sv)
export SDC_FILE = $(TILE_ROOT)/constraints/jg_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SYNTHESIS
# Mapped at the slow corner in RVT alone; placement may swap to LVT and SLVT.
export CORNER = WC
export ASAP7_USE_VT = RVT
# The stock adder map (FAx1, HAxp5) gives slow ripple arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Every module is kept, down to the clock gate wrappers, so the lanes keep
# their names and ABC maps each multiplier tree on its own.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
