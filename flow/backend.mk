# lfu clock tree, routing, ECO, finishing and hand-off views

export PNR_FINAL_DIR = build/lfu/final
export PNR_VIEWS_DIR = build/lfu/views
export FLOW_HOME
export PYTHON_EXE ?= python3

# clock tree
# Flops and clock buffers are LVT. BUFx24 roots the tree, and the leaves
# reach 20 registers within 30 um.
export PNR_CLOCK_ROOT = BUFx24_ASAP7_75t_L
export PNR_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PNR_CLOCK_CLUSTER_SIZE = 20
export PNR_CLOCK_CLUSTER_DIAMETER = 30
export PNR_CLOCK_PORT_BUFFER = BUFx4_ASAP7_75t_L
export PNR_CLOCK_TRUNK_SEGMENT = 60
export PNR_CLOCK_RAM_BUFFER = BUFx16f_ASAP7_75t_L
export PNR_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export PNR_CLOCK_GATE_STEPS = 6
export PNR_CLOCK_GATE_TOLERANCE = 10

# timing repair, in ps
# The ECO aims at a setup margin, because sign-off's extraction differs
# from the flow's.
export PNR_HOLD_MARGIN = 20
# The tree's repair aims lower, since 20 ps there took 14,888 endpoints and
# 11,000 cells, and their congestion stopped the route after repair.
export PNR_HOLD_MARGIN_CTS = 10
# The global route's hold repair aims there too: each hold buffer routes
# the design again, and 20 ps put 9,585 endpoints in reach (fourth pass).
export PNR_HOLD_MARGIN_ROUTE = 10
export PNR_SETUP_MARGIN = 10
export PNR_HOLD_CELLS = HB*xp67_ASAP7_75t_R

# ECO swaps, in ps: a swap for setup keeps this much hold slack at the
# cell, and one for hold this much setup slack
export PNR_ECO_HOLD_GUARD = 15
export PNR_ECO_SETUP_GUARD = 30
# hold margin at FF of the hold ECO after the ECO route, in ps (eco_hold.tcl)
export PNR_ECO_FLOP_HOLD_MARGIN = 2

# ECO aim for port registers, in ps from the mean clock arrival: the
# limit is 5% of the period, 47 ps
export PNR_ECO_PORT_AIM = 40

# routing
export PNR_ROUTE_ADJUSTMENT = 0.25
# The global router puts wires on the lowest free layers. The third pass's
# tree read -2.8 ps on placement parasitics and -294.2 ps after a plain
# global route, with the critical nets on M2 to M4 (46 to 20 ohm/um) and
# the clock 78 ps later on average. Routed resistance-aware, with the
# 30% most critical nets (clock nets always among them) lifted to the
# upper layers, the same database read -26.4 ps and the clock 8 ps earlier
# than the estimate, without overflow (runs/fourth_pass.rst).
export PNR_GLOBAL_ROUTE_ARGS = -resistance_aware -critical_nets_percentage 30
# The global route's estimate takes each layer's capacitance from the
# platform's correlation table. On the fourth pass's routed database the
# nets of the 300 worst paths carried 14,240 fF extracted against 13,128 fF
# estimated (8.5% more), and setup fell by 93 ps in detailed routing. The
# setup repair at global route scales the signal layers' capacitance by
# that ratio, so that it aims at the routed figure.
export PNR_GRT_CAP_SCALE = 1.085
export PNR_ROUTE_ITERATIONS = 64
export PNR_ROUTE_GCELL = 1.14

# The detailed router counted the same markers at every step on four and
# twelve threads. Twelve took 89 minutes and peaked at 30 GB.
$(PNR_DIR)/route.odb $(PNR_DIR)/eco.odb $(PNR_DIR)/eco_route.odb $(PNR_DIR)/eco_hold.odb: PNR_THREADS = 12

# finishing
export PNR_FILL_CELLS = FILLER_ASAP7_75t FILLERxp5_ASAP7_75t

.PHONY: cts grt route eco eco_route eco_hold final views view-files final_picture

cts: $(PNR_DIR)/cts.odb
grt: $(PNR_DIR)/grt.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
eco_route: $(PNR_DIR)/eco_route.odb
eco_hold: $(PNR_DIR)/eco_hold.odb
final: $(PNR_FINAL_DIR)/6_final.gds
# The three corners' views are written side by side, each in a session of
# its own on four threads, which saves about 20 minutes of make signoff.
views: $(PNR_FINAL_DIR)/6_final.gds
	$(MAKE) --no-print-directory -j 3 view-files
view-files: $(PNR_VIEWS_DIR)/lfu_slow.lib $(PNR_VIEWS_DIR)/lfu_typical.lib $(PNR_VIEWS_DIR)/lfu_fast.lib \
  $(PNR_VIEWS_DIR)/lfu_shift.sdc

$(PNR_DIR)/cts.odb: flow/pnr/cts.tcl $(PNR_DIR)/place.odb flow/backend.mk $(PNR_SDC)
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(PNR_RUN) -log $(PNR_DIR)/logs/cts.log flow/pnr/cts.tcl
	@test -f $@

# The congestion map of the global route exists only in the GUI, which
# runs offscreen. The electrical repair, the setup repair, then the hold
# repair with the electrical gate follow in sessions of their own.
$(PNR_DIR)/grt_routed.odb: flow/pnr/route.tcl $(PNR_DIR)/cts.odb
	PNR_ROUTE_STEP=global $(PNR_GUI) -log $(PNR_DIR)/logs/grt.log flow/pnr/route.tcl
	@test -f $@

$(PNR_DIR)/grt_design.odb: flow/pnr/route.tcl $(PNR_DIR)/grt_routed.odb
	PNR_ROUTE_STEP=design $(PNR_RUN) -log $(PNR_DIR)/logs/grt_design.log flow/pnr/route.tcl
	@test -f $@

$(PNR_DIR)/grt_setup.odb: flow/pnr/route.tcl $(PNR_DIR)/grt_design.odb
	PNR_ROUTE_STEP=setup $(PNR_RUN) -log $(PNR_DIR)/logs/grt_setup.log flow/pnr/route.tcl
	@test -f $@

$(PNR_DIR)/grt.odb: flow/pnr/route.tcl $(PNR_DIR)/grt_setup.odb
	PNR_ROUTE_STEP=hold $(PNR_RUN) -log $(PNR_DIR)/logs/grt_hold.log flow/pnr/route.tcl
	@test -f $@

$(PNR_DIR)/route.odb: $(PNR_DIR)/grt.odb
	PNR_ROUTE_STEP=detailed $(PNR_RUN) -log $(PNR_DIR)/logs/route.log flow/pnr/route.tcl
	@test -f $@

$(PNR_DIR)/eco.odb: flow/pnr/eco.tcl flow/pnr/eco_apply.tcl $(PNR_DIR)/route.odb
	$(PNR_RUN) -log $(PNR_DIR)/logs/eco.log flow/pnr/eco.tcl
	$(PNR_RUN) -log $(PNR_DIR)/logs/eco_apply.log flow/pnr/eco_apply.tcl
	@test -f $@

# Pins still over a Liberty limit after the swaps, and outputs short of
# the views' budget, get buffers and sizes; setup misses get SLVT cells and
# flops, and larger cells only while setup stays under 0. Buffers and
# larger cells are routed incrementally; with none, the wires pass
# unchanged. When the detailed router stops with DRT-1231 (a pin without an
# access point), the pin's net joins the nets to route again, and the stage
# runs again with the setup swaps of its first run, at most six times.
$(PNR_DIR)/eco_route.odb: flow/pnr/eco_route.tcl flow/pnr/wired.tcl $(PNR_DIR)/eco.odb
	@rm -f $(PNR_DIR)/eco_route_rewire.txt $(PNR_DIR)/eco_route_setup.txt $(PNR_DIR)/logs/eco_route_*.log
	@for run in 1 2 3 4 5 6; do \
	  $(PNR_RUN) -log $(PNR_DIR)/logs/eco_route.log flow/pnr/eco_route.tcl && exit 0; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(PNR_DIR)/logs/eco_route.log | head -n 1); \
	  test -n "$$pin" || exit 1; \
	  cp $(PNR_DIR)/logs/eco_route.log $(PNR_DIR)/logs/eco_route_$$run.log; \
	  echo "eco_route: run $$run stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(PNR_DIR)/eco_route_rewire.txt; \
	done; exit 1
	@test -f $@

# Endpoints under the flop hold margin after the ECO route get a slower
# flavour of their capturing flop, which changes no wire.
$(PNR_DIR)/eco_hold.odb: flow/pnr/eco_hold.tcl flow/pnr/eco_apply.tcl $(PNR_DIR)/eco_route.odb
	$(PNR_RUN) -log $(PNR_DIR)/logs/eco_hold.log flow/pnr/eco_hold.tcl
	PNR_ECO_IN=eco_route.odb PNR_ECO_SWAPS=eco_hold_swaps.txt PNR_ECO_OUT=eco_hold.odb \
	  $(PNR_RUN) -log $(PNR_DIR)/logs/eco_hold_apply.log flow/pnr/eco_apply.tcl
	@test -f $@

$(PNR_FINAL_DIR)/6_final.gds: flow/pnr/final.tcl flow/pnr/wired.tcl $(PNR_DIR)/eco_hold.odb
	@mkdir -p $(PNR_FINAL_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/logs/final.log flow/pnr/final.tcl
	@test -f $(PNR_FINAL_DIR)/6_final.odb
	@test -f $@

$(PNR_VIEWS_DIR)/lfu_%.lib $(PNR_VIEWS_DIR)/lfu_shift.sdc: PNR_THREADS = 4
$(PNR_VIEWS_DIR)/lfu_%.lib: flow/pnr/views.tcl $(PNR_FINAL_DIR)/6_final.gds flow/sdc/lfu_func.sdc
	@mkdir -p $(PNR_VIEWS_DIR) $(PNR_DIR)/logs
	PNR_VIEW_CORNER=$* PNR_VIEW_MODE=func PNR_SDC=flow/sdc/lfu_func.sdc \
	  $(PNR_RUN) -log $(PNR_DIR)/logs/views_$*.log flow/pnr/views.tcl
	@test -f $@

# The shift constraints take the slow functional session's parasitics.
$(PNR_VIEWS_DIR)/lfu_shift.sdc: flow/pnr/views.tcl flow/sdc/lfu_shift.sdc $(PNR_VIEWS_DIR)/lfu_slow.lib
	PNR_VIEW_CORNER=slow PNR_VIEW_MODE=shift PNR_SDC=flow/sdc/lfu_shift.sdc \
	  $(PNR_RUN) -log $(PNR_DIR)/logs/views_shift.log flow/pnr/views.tcl
	@test -f $@

final_picture: $(PNR_FINAL_DIR)/6_final.png

$(PNR_FINAL_DIR)/6_final.png: flow/pnr/picture_final.tcl $(PNR_FINAL_DIR)/6_final.gds
	$(PNR_GUI) -log $(PNR_DIR)/logs/picture_final.log flow/pnr/picture_final.tcl
