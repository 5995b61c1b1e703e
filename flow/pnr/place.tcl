# Placement: scan chains, repair, detailed placement
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

# The chains are stitched in a session of their own after global placement,
# because the resizer crashed (signal 11 in repair_design) when the same
# session had run the timing-driven placer before the netlist was edited.
read_db $::env(PNR_DIR)/global.odb
read_constraints
set_dont_use $::env(PNR_DONT_USE)
set_global_routing_layer_adjustment $::env(PNR_SIGNAL_LAYERS) 0.25

set block [ord::get_db_block]
set report [open $::env(PNR_DIR)/reports/place.txt w]

# Scan chains
stitch_scan_chains $::env(PNR_SCAN_CHAINS)
require_constrained_endpoints

# Repair and legalization
# Repair aims inside the slew and capacitance limits, and splits the
# longest nets, because routed wires came out up to 23% slower than the
# placement estimate (a 44-load net driven from 80 um away).
# The functional constraints hold scan_en and scan_mode at zero, which would
# leave their nets unbuffered. They are freed while the design is repaired
# and held again for the timing report.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin $::env(PNR_SLEW_MARGIN) -cap_margin $::env(PNR_CAP_MARGIN) \
  -max_wire_length $::env(PNR_MAX_WIRE_LENGTH)
set_case_analysis 0 $test_ports
detailed_placement
optimize_mirroring
check_placement -verbose
record_timing $report "detailed placement"

# Supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Utilization
lassign [design_area] cell_area macro_area
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
record $report [format "utilization         %.1f%% (cells %.0f um2 with taps, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
record $report "instances           [llength [$block getInsts]]"

close $report

save_stage place
