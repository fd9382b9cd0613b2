# DESIGN
export DESIGN_NAME = pdc_slice
export DESIGN_NICKNAME = pdc_slice
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/pdc_pkg.sv \
                       rtl/pdc_sync2.sv \
                       rtl/pdc_clock_gate.sv \
                       rtl/pdc_sram_256x128.sv \
                       rtl/pdc_ring_node.sv \
                       $(sort $(wildcard rtl/pdc_slice*.sv))
export SDC_FILE = constraints/pdc_slice.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The platform maps for the fast corner unless told otherwise.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT comes first, so flops and clock buffers are LVT. ABC maps with the
# speed script and without the platform's adder cells, which left SLVT at
# 13 to 17% of cells against the limit of 28%.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# DFFHQx4 has no scan twin, so the scan swap could not replace it. The
# platform assigns this list after reading this file, so the make rule
# passes it on the command line as well.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
