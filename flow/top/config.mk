TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = jacamar_gemm
export DESIGN_NICKNAME = jacamar_gemm
export PLATFORM        = asap7
export CORNER          = WC

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/jacamar_gemm.json))
export SDC_FILE = $(TOP_ROOT)/constraints/jacamar_gemm_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
# The tile is hardened on its own and joins the top by its abstract.
export SYNTH_BLACKBOXES = jg_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) makes the 32-bit counters ripple.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_keep.tcl
