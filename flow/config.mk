# lfu on ASAP7, ORFS synthesis

LFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = lfu
export DESIGN_NICKNAME = lfu
export PLATFORM = asap7

# The run-time copy lacks fakeram_256x128, so any reference to it fails here.
export PLATFORM_DIR = $(LFU_ROOT)/build/platform/asap7

# sources
export VERILOG_FILES = $(addprefix $(LFU_ROOT)/,$(filter-out rtl/models/%,$(shell cat $(LFU_ROOT)/rtl/files.f)))
export SDC_FILE = $(LFU_ROOT)/flow/sdc/lfu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Vt and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(LFU_ROOT)/flow/synth/canonicalize.tcl
# The stock FAx1 and HAxp5 adder map is slow at this clock, so adders are
# left to ABC, and Yosys skips its own early ABC pass.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Flat, because the failover controls fan out across module boundaries. Kept
# hierarchy left those nets unbuffered and their cones unoptimized, which cost
# 10% more cells and 300 ps on the slowest path.
export SYNTH_HIERARCHICAL = 0
