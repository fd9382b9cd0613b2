PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = pdc_cache
export DESIGN_NICKNAME = pdc_cache
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# The slice's sources are parsed for its ports only, since it stays a black
# box.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  pdc_pkg.sv pdc_sync2.sv pdc_reset_sync.sv pdc_clock_gate.sv \
  pdc_sram_256x128.sv pdc_sram_2048x39.sv pdc_regfile_64x64.sv pdc_ring_node.sv \
  pdc_slice_pkg.sv) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/pdc_slice*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/pdc_top_*.sv)) \
  $(PROJECT_ROOT)/rtl/pdc_cache.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdc_cache.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# HARD BLOCKS
# The slice is synthesized on its own and enters the top as a black box. Its
# abstract is added once the slice has been placed.
export SYNTH_BLACKBOXES = pdc_slice
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/pdc_slice/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(wildcard $(SLICE_ABSTRACT)/pdc_slice.lef)
# The slice's sources name its SRAM, so that view is read as well.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(wildcard $(SLICE_ABSTRACT)/pdc_slice.slow.lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
