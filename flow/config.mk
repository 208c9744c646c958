# ======================================================================
#  config.mk                 ORFS synthesis settings for dwm_top
# ======================================================================

export DESIGN_NAME     = dwm_top
export DESIGN_NICKNAME = dwm_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------
#  Sources
# ----------------------------------------------------------------------

DESIGN_JSON           ?= design.json
export VERILOG_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE        = constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------
#  Library
# ----------------------------------------------------------------------

# SS corner, LVT first so that flops, ties and clock buffers come out LVT
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT

MACROS                 = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------

# The stock FAx1/HAxp5 adder map and the in-synth ABC pass give slow
# logic on ASAP7, so both are off and ORFS runs its own ABC pass later.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

SYNTH_HIERARCHICAL    ?= 0
export SYNTH_HIERARCHICAL
export SYNTH_MINIMUM_KEEP_SIZE = 0
