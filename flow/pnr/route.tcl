# Global and detailed routing
# Each runs in a session of its own. The global step needs the GUI for its
# congestion map, and the detailed router wants all the memory it can get.
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
suppress_message STA 1111
suppress_message STA 1140

set step $::env(PNR_ROUTE_STEP)
set report [open $::env(PNR_DIR)/reports/route_$step.txt w]

proc record { text } {
  puts $::report $text
  utl::report $text
}

proc record_time { step } {
  set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  record [format "%-22s %.1f min, peak memory %.1f GB" $step \
    [expr {([clock seconds] - $::start_time) / 60.0}] [expr {$memory / 1048576.0}]]
}

# Detailed route
# The router reads no timing, so this session loads no Liberty and leaves
# the memory to the router.
if { $step eq "detailed" } {
  set target route
  read_db $::env(PNR_DIR)/grt.odb
  if { ![grt::have_routes] } {
    utl::error FLW 52 "grt.odb holds no global route"
  }

  # Router gcells
  # The router's memory follows its number of gcells. On the global
  # router's 0.57 um gcells it ran out of the machine's 47 GB at 147,000
  # instances. Gcells of 1.14 um, which the router takes from the database,
  # cut its peak memory by 40% for 75% more time in the first iteration.
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set gcell [expr {round($::env(PNR_ROUTE_GCELL) * [$block getDefUnits])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {([$die dx] + $gcell - 1) / $gcell}] $gcell
  $grid addGridPatternY [$die yMin] [expr {([$die dy] + $gcell - 1) / $gcell}] $gcell
  detailed_route -output_drc $::env(PNR_DIR)/reports/${target}_drc.rpt \
    -droute_end_iter $::env(PNR_ROUTE_ITERATIONS) -verbose 1
  record "detailed route violations [drt::detailed_route_num_drvs]"
  if { [check_antennas -report_file $::env(PNR_DIR)/reports/${target}_antennas.txt] > 0 } {
    record "antenna violations after detailed route, see ${target}_antennas.txt"
  }
  global_connect
  record_time "detailed route"
  write_db $::env(PNR_DIR)/$target.odb
  close $report
  exit
}

# Libraries at both corners
# The fast corner has two releases of the RVT SIMPLE cells, so each family
# is named by its release.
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

read_db $::env(PNR_DIR)/[dict get {global cts.odb design grt_routed.odb setup grt_design.odb hold grt_setup.odb} $step]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(PNR_SIGNAL_LAYERS) -clock $::env(PNR_CLOCK_LAYERS)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc record_slack { step } {
  record [format "%-22s setup WNS %7.1f TNS %10.1f (slow)   hold WNS %7.1f TNS %9.1f (fast)" $step \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
}

# Routed capacitance
# The setup repair at global route sees the signal layers' capacitance
# times the ratio that the fourth pass measured from routed to estimated.
# The electrical repair before it keeps the platform's values: with the
# scale there, the incremental route under repair_design stopped with
# GRT-0183 (heap underflow in the 3D maze route, fifth pass).
proc scale_signal_capacitance {} {
  set rc_source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_source]
  close $rc_source
  regexp {^M(\d+)-M(\d+)$} $::env(PNR_SIGNAL_LAYERS) -> lowest highest
  set signal_layers {}
  for { set level $lowest } { $level <= $highest } { incr level } {
    lappend signal_layers M$level
  }
  set scaled_layers {}
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    if { $layer in $signal_layers } {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $::env(PNR_GRT_CAP_SCALE)}]
      lappend scaled_layers $layer
    }
  }
  if { [llength $scaled_layers] == 0 } {
    utl::error FLW 55 "no signal layer capacitance found in setRC.tcl"
  }
  record "signal layer capacitance x$::env(PNR_GRT_CAP_SCALE) on $scaled_layers"
}

# Route after repair
# The route after each repair stays incremental: a full route of every net
# undid the repair (setup +0.02 to -134.5 ps, 23 pins over the slew limit,
# and the same again after a second round). Congestion that the
# incremental route leaves stops the stage.
proc route_after_repair { repair } {
  utl::teeStringBegin
  global_route -end_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(PNR_DIR)/reports/route_congestion_$repair.rpt
  set messages [utl::teeStringEnd]
  if { [regexp {GRT-0115} $messages] } {
    write_db $::env(PNR_DIR)/grt_failed.odb
    utl::error FLW 54 "global route after $repair repair left congestion, see route_congestion_$repair.rpt"
  }
  record "global route after $repair repair overflow 0"
  estimate_parasitics -global_routing
}

# The global router's total overflow, from its final report
proc global_route_overflow { args } {
  utl::teeStringBegin
  global_route {*}$args
  set messages [utl::teeStringEnd]
  if { ![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow] } {
    utl::error FLW 50 "global route gave no congestion report"
  }
  return $overflow
}

if { $step eq "global" } {
  # Global route
  # Overflow is allowed here only so that the map can be written. A route
  # that still overflows stops the stage after the report.
  set_global_routing_layer_adjustment $::env(PNR_SIGNAL_LAYERS) $::env(PNR_ROUTE_ADJUSTMENT)
  pin_access
  set overflow [global_route_overflow {*}$::env(PNR_GLOBAL_ROUTE_ARGS) -allow_congestion -verbose \
    -congestion_report_file $::env(PNR_DIR)/reports/route_congestion.rpt]
  record "global route overflow $overflow"
  record_time "global route"

  # Congestion by region
  # The map is the global router's usage against capacity over all layers, in
  # percent. Regions are the floorplan's four bands across the six columns.
  set map $::env(PNR_DIR)/reports/route_congestion.csv
  gui::dump_heatmap Routing $map

  set replay_low Inf
  set replay_high 0
  set tracker_high 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      fakeram_256x64 {
        set replay_low [expr {min($replay_low, [$box yMin])}]
        set replay_high [expr {max($replay_high, [$box yMax])}]
      }
      fakeregfile_128x64 {
        set tracker_high [expr {max($tracker_high, [$box yMax])}]
      }
    }
  }
  set core [$block getCoreArea]
  set band_tops [list $replay_low $replay_high $tracker_high [$core yMax]]
  set band_names {egress replay tracker fabric}

  set regions {}
  set source [open $map]
  gets $source
  while { [gets $source line] >= 0 } {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    set column [expr {min(5, max(0, int(($x - [$core xMin]) * 6 / [$core dx])))}]
    set band 0
    while { $band < 3 && $y >= [lindex $band_tops $band] } {
      incr band
    }
    dict lappend regions "[lindex $band_names $band] $column" $value
  }
  close $source

  record [format "%-10s %6s %8s %8s %8s" band column mean max ">100%"]
  foreach band $band_names {
    for {set column 0} {$column < 6} {incr column} {
      set values [dict get $regions "$band $column"]
      set full [llength [lmap value $values {expr {$value > 100 ? 1 : [continue]}}]]
      record [format "%-10s %6d %8.1f %8.1f %8d" $band $column \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] $full]
    }
  }
  if { $overflow > 0 } {
    write_db $::env(PNR_DIR)/grt_failed.odb
    utl::error FLW 51 "global route overflows by $overflow, see $map"
  }

  estimate_parasitics -global_routing
  record_slack "global route"
  write_db $::env(PNR_DIR)/grt_routed.odb
  close $report
  exit
}

# Repairs on global route parasitics
# Each repair is legalized and its nets are routed again incrementally, and
# each starts from the saved route in a session of its own. Run on in one
# session, the incremental route stopped with GRT-0183 (heap underflow in
# the 3D maze route) under repair_design, twice, and with GRT-0228 (edge
# usage 65533) under repair_timing after it (fifth pass). The electrical
# repair comes first.
if { $step eq "design" } {
  set_global_routing_layer_adjustment $::env(PNR_SIGNAL_LAYERS) $::env(PNR_ROUTE_ADJUSTMENT)
  estimate_parasitics -global_routing
  global_route -start_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)
  repair_design -slew_margin $::env(PNR_SLEW_MARGIN) -cap_margin $::env(PNR_CAP_MARGIN) \
    -max_wire_length $::env(PNR_MAX_WIRE_LENGTH)
  detailed_placement
  route_after_repair design
  record_slack "design repair"
  record_time "design repair"
  write_db $::env(PNR_DIR)/grt_design.odb
  close $report
  exit
}

if { $step eq "setup" } {
  set_global_routing_layer_adjustment $::env(PNR_SIGNAL_LAYERS) $::env(PNR_ROUTE_ADJUSTMENT)
  scale_signal_capacitance
  estimate_parasitics -global_routing
  record_slack "routed capacitance"
  # Buffer removal is left out: undoing a removal in the incremental route
  # drove an edge's usage below zero (GRT-0228 at the same iteration in
  # every run of the fifth pass), and without it the repair ran through.
  global_route -start_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
  detailed_placement
  route_after_repair setup
  record_slack "setup repair"
  record_time "setup repair"
  write_db $::env(PNR_DIR)/grt_setup.odb
  close $report
  exit

}

# Hold repair
# The hold step starts from the database after the setup repair, in a
# session of its own. On global route parasitics each hold buffer routes
# the design again incrementally, so the repair here aims at the tree's
# margin: at 20 ps about 10,000 endpoints were in reach and the repair had
# not ended after 50 minutes; at 10 ps there were 700 (fourth pass). The
# ECO after detailed routing takes hold to the full margin by swaps. Slew
# that the hold cells leave is repaired in the same incremental session.
set_global_routing_layer_adjustment $::env(PNR_SIGNAL_LAYERS) $::env(PNR_ROUTE_ADJUSTMENT)
estimate_parasitics -global_routing
record_slack "setup repair"
global_route -start_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)
unset_dont_use [get_lib_cells $::env(PNR_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(PNR_HOLD_MARGIN_ROUTE) -verbose
set_dont_use [get_lib_cells $::env(PNR_HOLD_CELLS)]
repair_design -slew_margin $::env(PNR_SLEW_MARGIN) -cap_margin $::env(PNR_CAP_MARGIN) \
  -max_wire_length $::env(PNR_MAX_WIRE_LENGTH)
detailed_placement
route_after_repair hold

record_slack "global route repair"

# Electrical limits
# Detailed routing starts only with every pin inside the Liberty limits on
# global route parasitics.
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
record [format "global route repair    slew %d, capacitance %d, fanout %d pins over a limit" \
  $slew_misses $capacitance_misses $fanout_misses]
if { $slew_misses + $capacitance_misses > 0 } {
  report_check_types -max_slew -max_capacitance -violators
  write_db $::env(PNR_DIR)/grt_failed.odb
  utl::error FLW 53 "pins over the slew or capacitance limit after global route repair"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this normally finds
# nothing. Jumpers are used because the kit has no diode cell.
if { [check_antennas] > 0 } {
  repair_antennas -jumper_only -iterations 5
  check_antennas -report_file $::env(PNR_DIR)/reports/route_antennas.txt
}

global_connect
check_placement -verbose
record_time "global route repair"
write_db $::env(PNR_DIR)/grt.odb
close $report
