export DESIGN_NAME = hiz
export DESIGN_NICKNAME = hiz
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TILE_VIEWS ?= $(PROJECT_ROOT)/build/hiz_tile/views

# The tile's own sources are left out, because the slang reader hands the
# tile's generate variables to the black box as parameters, which its Liberty
# cell lacks.
TILE_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/hiz_tile*.sv $(PROJECT_ROOT)/rtl/hiz_prefix_*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/hiz_pkg.sv \
  $(filter-out %/hiz_pkg.sv $(TILE_SOURCES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hiz_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# Every macro is read as Liberty, so synthesis keeps the tile, the banks and
# the replay register files as black boxes.
export ADDITIONAL_LEFS = $(TILE_VIEWS)/hiz_tile.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/hiz_tile_ss.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Mapped at the slow corner with every Vt. Adders are left to the RTL and ABC,
# because the kit's full-adder cells ripple.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
