# Slew ECO on the routed database: buffers and sizes where routed wires
# left a pin over a Liberty limit, routed incrementally
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
suppress_message STA 1111
suppress_message STA 1140

# Libraries at both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(PNR_VT) {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
  foreach macro $::env(PNR_MACROS) {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
}

file delete $::env(PNR_DIR)/eco_route.odb
read_db $::env(PNR_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(PNR_SIGNAL_LAYERS) -clock $::env(PNR_CLOCK_LAYERS)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set report [open $::env(PNR_DIR)/reports/eco_route.txt w]

proc record { text } {
  puts $::report $text
  utl::report $text
}

proc record_checks { step } {
  record [format "%-22s setup WNS %7.1f (slow)   hold WNS %7.1f (fast)   slew %d, capacitance %d pins over a limit" \
    $step [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extracted parasitics of the ECO's own extraction
# This session extracts nothing, since an extraction drops the detailed
# router's patches from the database that it would then write.
read_spef -corner slow $::env(PNR_DIR)/eco.spef
read_spef -corner fast $::env(PNR_DIR)/eco.spef
record_checks "routed, swapped"

if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0 } {
  record "no pin over a limit, database unchanged"
  write_db $::env(PNR_DIR)/eco_route.odb
  close $report
  exit
}

# Repair
# Only pins over a limit are repaired, with no margin, so that few nets
# change. Every cell that the repair neither adds nor resizes is locked
# while the new ones are legalized.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)
repair_design

set changed {}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
record "[llength $changed] cells added or resized, [dict size $nets] nets to route again"
global_route -end_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)

# The repair sees the misses on the global route's estimate, and may find
# none. The detailed router is then not run: on the sixth pass it stopped
# with DRT-1231 on a scan pin of an untouched net when nothing had changed.
if { [llength $changed] == 0 } {
  record "no cell changed, wires unchanged"
  write_db $::env(PNR_DIR)/eco_route.odb
  close $report
  exit
}

# Router gcells as in the routing stage, for the router's memory
set grid [$block getGCellGrid]
set die [$block getDieArea]
set gcell [expr {round($::env(PNR_ROUTE_GCELL) * [$block getDefUnits])}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $gcell - 1) / $gcell}] $gcell
$grid addGridPatternY [$die yMin] [expr {([$die dy] + $gcell - 1) / $gcell}] $gcell
detailed_route -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $::env(PNR_DIR)/reports/eco_route_drc.rpt
record "detailed route violations [drt::detailed_route_num_drvs]"
global_connect

# Figures on placement estimates for the new nets and the old extraction
# for the rest; sign-off extracts the result.
estimate_parasitics -global_routing
record_checks "rerouted (estimate)"

set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
record [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$memory / 1048576.0}]]
close $report
write_db $::env(PNR_DIR)/eco_route.odb
