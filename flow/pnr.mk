# lfu floorplan and placement, own OpenROAD stages

PNR_DIR = build/lfu/pnr
PNR_STAGES = floorplan pins taps pdn global place
PNR_SCRIPTS = flow/pnr/load.tcl flow/pnr/scan.tcl

export PNR_DIR
export PNR_DESIGN = lfu
export PNR_NETLIST ?= build/lfu/synth/1_synth.v
export PNR_SDC ?= flow/sdc/lfu_func.sdc
export PNR_PINS = flow/pins/lfu.pins
export PLATFORM_DIR ?= build/platform/asap7
export PNR_THREADS ?= 8

# The Vt list and macros follow synthesis (flow/config.mk).
export PNR_VT = LVT RVT SLVT
export PNR_MACROS = fakeram_256x64 fakeregfile_128x64

# floorplan, in the outline frozen at RTL freeze
export PNR_OUTLINE = flow/outline.txt
export PNR_EGRESS_BAND = 22
export PNR_HALO_X = 1.08
export PNR_HALO_Y = 0.54
export PNR_GRID_HALO_Y = 0.27
export PNR_ROW_MIN_WIDTH = 4.32
export PNR_HOLD_STRIP_REPLAY = 1.62
export PNR_HOLD_STRIP_TRACKER = 3.24

# routing layers
export PNR_SIGNAL_LAYERS = M2-M7
export PNR_CLOCK_LAYERS = M4-M7
export PNR_POWER_LAYERS = M8 M9

# placement, with the synthesis list of cells to leave out
# The timing-driven placer buffers and resizes twice on the way, which took
# 45 minutes at 135,000 cells and 63 at 175,000. Without it global placement
# took 3 minutes, and the placed design ended 390 ps worse (175,000 cells).
export PNR_GLOBAL_PLACEMENT ?= -timing_driven -routability_driven
export PNR_PLACE_DENSITY = 0.60
export PNR_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* H*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* NAND2xp33_ASAP7* NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* NOR5xp2_ASAP7* O*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
export PNR_SCAN_CHAINS = 16

# repair limits, in percent and um
# A fanout limit of 24 loads buffered 3,165 nets at placement and took the
# placed design from -7.5 ps (global placement) to -291.8 ps; one of 64
# still cost 117 ps, with a 64-load repair buffer on the worst path. Repair
# therefore keeps the slew and capacitance margins and a wire-length limit
# of 200 um, above the 151 um at which the resizer starts to add delay.
export PNR_SLEW_MARGIN = 20
export PNR_CAP_MARGIN = 10
export PNR_MAX_WIRE_LENGTH = 200
# outside delay added to outputs in the ECO route, in ps (eco_route.tcl)
export PNR_PORT_MARGIN = 50

PNR_RUN = openroad -no_init -no_splash -exit
PNR_GUI = QT_QPA_PLATFORM=offscreen $(PNR_RUN) -gui
PNR_PYTHON = $(PNR_RUN) -python

.PHONY: floorplan place check_floorplan picture

floorplan: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb $(PNR_DIR)/reports/congestion.txt

build/lfu/synth/1_synth.v: build/lfu/synth/1_synth.odb ;

$(PNR_DIR)/floorplan.odb: flow/pnr/floorplan.tcl $(PNR_SCRIPTS) $(PNR_NETLIST) $(PNR_SDC) \
  $(PLATFORM_DIR)/config.mk flow/pnr.mk $(PNR_OUTLINE)
$(PNR_DIR)/pins.odb: flow/pnr/pins.tcl $(PNR_DIR)/floorplan.odb $(PNR_PINS)
$(PNR_DIR)/taps.odb: flow/pnr/taps.tcl $(PNR_DIR)/pins.odb
$(PNR_DIR)/pdn.odb: flow/pnr/pdn.tcl flow/pnr/pdn_vias.tcl $(PNR_DIR)/taps.odb
$(PNR_DIR)/global.odb: flow/pnr/global.tcl $(PNR_DIR)/pdn.odb
$(PNR_DIR)/place.odb: flow/pnr/place.tcl $(PNR_DIR)/global.odb

$(PNR_STAGES:%=$(PNR_DIR)/%.odb): $(PNR_DIR)/%.odb: $(PNR_SCRIPTS)
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(PNR_RUN) -log $(PNR_DIR)/logs/$*.log flow/pnr/$*.tcl
	@test -f $@

$(PNR_DIR)/reports/congestion.txt: flow/pnr/congestion.tcl $(PNR_DIR)/place.odb
	$(PNR_GUI) -log $(PNR_DIR)/logs/congestion.log flow/pnr/congestion.tcl

# Floorplan and scan targets on the placed design
check_floorplan: $(PNR_DIR)/place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# Placement picture for the README, cells coloured by unit
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: flow/pnr/picture.py $(PNR_DIR)/place.odb
	$(PNR_PYTHON) flow/pnr/picture.py $(PNR_DIR)/place.odb $@
