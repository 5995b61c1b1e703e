# lfu synthesis through ORFS

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_COPY = build/platform/asap7
SYNTH_DIR = build/lfu/synth
SYNTH_RESULTS = $(SYNTH_DIR)/orfs/results/asap7/lfu/base
THREADS ?= 8

# The asap7 platform sets DONT_USE_CELLS outright, so our list must go on
# make's command line. DFFHQx4 and DFFLQx4 have no scan twin, so Yosys is
# kept to the DFFHQN and DFFLQN flops that the scan flow can swap. Of the
# platform's xp cells only XOR2xp5, XNOR2xp5 and NOR2xp33 are used. Like
# the x1 and x2 cells, they have each pin on an M1 column of its own. The
# XOR cells brought the starting utilization from 57.36% to 56.64%
# (runs/sixth_pass.rst), and NOR2xp33 from 57.33% to 56.3%
# (runs/ninth_pass.rst). NAND2xp5 saved as much area, but its netlist
# placed 300 ps worse. The layout flow (PNR_DONT_USE) frees the same three.
SYNTH_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* H*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* NAND2xp33_ASAP7* NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* NOR5xp2_ASAP7* O*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

SYNTH_SOURCES = rtl/files.f $(shell cat rtl/files.f) flow/config.mk flow/synth.mk \
  flow/sdc/lfu_func.sdc flow/synth/canonicalize.tcl flow/synth/report.tcl $(PLATFORM_COPY)/config.mk

.PHONY: platform synth
platform: $(PLATFORM_COPY)/config.mk
synth: $(SYNTH_DIR)/1_synth.odb

$(PLATFORM_COPY)/config.mk: flow/platform/make_platform.sh
	flow/platform/make_platform.sh $(PLATFORM_COPY)

$(SYNTH_DIR)/1_synth.odb: $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_DIR)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_DIR)/1_synth.v
	cp $(SYNTH_RESULTS)/1_synth.sdc $(SYNTH_DIR)/1_synth.sdc
	scripts/check_withdrawn.sh $(SYNTH_DIR)/1_synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth/report.tcl RUN_LOG_NAME_STEM=1_3_report \
	  LFU_SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR)
	cat $(SYNTH_DIR)/cells.txt
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	touch -r $@ $(SYNTH_DIR)/1_synth.v
