export DESIGN_NAME = hiz_tile
export DESIGN_NICKNAME = hiz_tile
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# The design's JSON holds the one list of the tile's sources.
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/hiz_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hiz_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The slow corner drives mapping. Adders are left to the RTL's own prefix
# trees, because the kit's full-adder cells ripple at 41 to 56 ps a bit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
