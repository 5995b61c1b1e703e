# ECO on the routed database: buffers and sizes where routed wires left a
# pin over a Liberty limit, an output short of the views' budget or a setup
# miss after the swaps, routed incrementally
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
source flow/pnr/wired.tcl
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

# Output ports against the hand-off views' budget
# The views' check, in a top of its own, reads the fabric outputs 40 to 43
# ps worse at SS than the block's own constraints do (fifth pass 117.7
# against 74.8 ps, sixth 36.0 against -4.9); the gap has not been traced
# to its cause. Outputs within the margin of their budget are therefore
# repaired with the margin added to the outside delay of the block's
# constraints (470 ps fabric, 330 ps adapter), which is then put back.
set port_margin $::env(PNR_PORT_MARGIN)
proc port_budgets { extra } {
  set_output_delay {*}$::core_outside -max [expr {470 + $extra}] $::fabric_outputs
  set_output_delay {*}$::core_outside -max [expr {330 + $extra}] $::adapter_outputs
}
proc output_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scene slow -to [all_outputs] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
port_budgets $port_margin
set outputs_short [expr {[output_slack] < 0}]
port_budgets 0
record [format "outputs with %.0f ps more outside delay: setup WNS %s" $port_margin \
  [expr {$outputs_short ? "under 0, to repair" : "0 or over"}]]

# Setup misses that the swaps left
set setup_short [expr {[sta::worst_slack -scene slow -max] < 0}]
record [format "setup WNS %.1f ps at SS after the swaps: %s" [sta::worst_slack -scene slow -max] \
  [expr {$setup_short ? "under 0, to repair" : "0 or over"}]]

if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0 && !$outputs_short
     && !$setup_short } {
  record "no pin over a limit, no output short of the views' budget and no setup miss, database unchanged"
  require_wired "ECO route"
  write_db $::env(PNR_DIR)/eco_route.odb
  close $report
  exit
}

# Masters before the repair: a cell that keeps its master, or changes only
# its flavour, keeps its wires.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}

# Setup misses after the swaps
# The resizer's setup repair stops here with RSZ-0074 on nets that the
# global routes do not reach in full (eighth pass). So each round tries, one
# at a time on the extraction, candidates on the worst paths to the five
# worst endpoints under the margin, and keeps the best while hold keeps its
# floor. The first rounds try only SLVT flavours of the paths' cells and
# flops: a flavour keeps its layout and wires, so nothing is routed again.
# Only while setup stays under 0 do later rounds also try data cells one
# drive strength up; those are legalized and their nets routed again below.
# The rounds run before the incremental global route starts: inside it,
# each trial swap marks the cell's nets for routing, and the wires of 317
# nets that no swap kept were lost (eco_route-14). The larger cells chosen
# are put back here and swapped again once that route has started.
proc cell_sizes {} {
  set sizes [dict create]
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $name -> base size vt] } {
        continue
      }
      set usable 1
      foreach pattern $::env(PNR_DONT_USE) {
        if { [string match $pattern $name] } {
          set usable 0
        }
      }
      if { $usable } {
        dict lappend sizes "$base $vt" [list $size $master]
      }
    }
  }
  return $sizes
}

proc next_size { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $name -> base size vt]
       || ![dict exists $::sizes "$base $vt"] } {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach entry [dict get $::sizes "$base $vt"] {
    lassign $entry other master
    if { $other > $size && ($best eq "NULL" || $other < $best_size) } {
      set best $master
      set best_size $other
    }
  }
  return $best
}

proc data_cell { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(ICG|DLL|DHL|DFF|SDF)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc fast_flop { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^((DFF|SDF)[A-Za-z0-9]+_ASAP7_75t_)(L|R)$} $name -> stem] } {
    return NULL
  }
  return [$::db findMaster ${stem}SL]
}

# The SLVT flavour of a data cell, if it is usable
proc fast_cell { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem] } {
    return NULL
  }
  set other ${stem}SL
  foreach pattern $::env(PNR_DONT_USE) {
    if { [string match $pattern $other] } {
      return NULL
    }
  }
  return [$::db findMaster $other]
}

# A rerun after a DRT-1231 stop applies the swaps that the first run chose,
# listed in eco_route_setup.txt, instead of repeating the rounds; the make
# rule deletes the list before its first run.
set db [ord::get_db]
set sizes [cell_sizes]
set upsized 0
set flavours 0
set larger {}
set setup_file $::env(PNR_DIR)/eco_route_setup.txt
if { [file exists $setup_file] } {
  set source [open $setup_file]
  set count 0
  foreach line [split [string trim [read $source]] "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [$db findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 3 "eco_route_setup.txt names $line, which is not in the database"
    }
    if { [data_cell $inst] && ![string equal [fast_cell $inst] $master] } {
      lappend larger [list $inst [$inst getMaster] $master]
      incr upsized
    } else {
      dict set masters $inst $master_name
      incr flavours
    }
    $inst swapMaster $master
    incr count
  }
  close $source
  record "$count setup swaps of the first run applied from eco_route_setup.txt"
  record_checks "setup swaps applied"
} else {
  set chosen {}
  set resize 0
  for {set round 1} {$setup_short && $round <= 20
       && [sta::worst_slack -scene slow -max] < $::env(PNR_SETUP_MARGIN)} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
                    -slack_max $::env(PNR_SETUP_MARGIN) -sort_by_slack] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if { $inst eq "NULL" || [dict exists $candidates $inst] } {
          continue
        }
        if { ![data_cell $inst] } {
          set master [fast_flop $inst]
        } elseif { $resize } {
          set master [next_size $inst]
        } else {
          set master [fast_cell $inst]
        }
        if { $master ne "NULL" } {
          dict set candidates $inst $master
        }
      }
    }

    set base_setup [sta::worst_slack -scene slow -max]
    set base_tns [sta::total_negative_slack -scene slow -max]
    set hold_floor [expr {min([sta::worst_slack -scene fast -min], $::env(PNR_HOLD_MARGIN))}]
    set best NULL
    set best_key [list $base_setup $base_tns]
    dict for {inst master} $candidates {
      set old [$inst getMaster]
      $inst swapMaster $master
      set setup [sta::worst_slack -scene slow -max]
      set tns [sta::total_negative_slack -scene slow -max]
      set hold [sta::worst_slack -scene fast -min]
      if { $hold >= $hold_floor && ($setup > [lindex $best_key 0] + 0.05
           || ($setup >= [lindex $best_key 0] - 0.05 && $tns > [lindex $best_key 1] + 0.05)) } {
        set best [list $inst $master]
        set best_key [list $setup $tns]
      }
      $inst swapMaster $old
    }
    if { $best eq "NULL" } {
      record "setup round $round: [dict size $candidates] cells tried, none improves setup within the hold floor"
      if { !$resize && $base_setup < 0 } {
        set resize 1
        record "setup still under 0: later rounds also try data cells one drive strength up"
        continue
      }
      break
    }
    lassign $best inst master
    record "setup round $round: [$inst getName] [[$inst getMaster] getName] -> [$master getName], [dict size $candidates] tried"
    if { [data_cell $inst] && $resize && ![string equal [fast_cell $inst] $master] } {
      lappend larger [list $inst [$inst getMaster] $master]
      incr upsized
    } else {
      dict set masters $inst [$master getName]
      incr flavours
    }
    $inst swapMaster $master
    lappend chosen [list [$inst getName] [$master getName]]
    record_checks "setup round $round"
  }
  set sink [open $setup_file w]
  foreach entry $chosen {
    puts $sink $entry
  }
  close $sink
}
record "$flavours cells and flops to SLVT and $upsized cells one drive strength up for setup"
# The larger cells wait for the incremental global route
foreach entry [lreverse $larger] {
  lassign $entry inst old master
  $inst swapMaster $old
}

# Repair
# Only pins over a limit, outputs short of the margin and setup misses are
# repaired, so that few nets change. Every cell that the repair neither adds
# nor resizes is locked while the new ones are legalized. The incremental
# global route starts first, so that it follows every change.
remove_fillers
global_route -start_incremental {*}$::env(PNR_GLOBAL_ROUTE_ARGS)
foreach entry $larger {
  lassign $entry inst old master
  $inst swapMaster $master
}
# The resizer's own repair comes first: once cells have changed, it builds
# its trees from the global routes and stops (RSZ-0074) on nets that the
# routes do not reach in full.
repair_design

if { $outputs_short } {
  port_budgets $port_margin
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -repair_tns 100
  port_budgets 0
  record_checks "outputs repaired"
}


# Nets with pins over the slew limit on the extraction
# repair_design times the global route's estimate, on which these pins may
# pass, and a stronger driver does not cure a long net: on the sixth pass
# 22 loads of one 96-load net stayed over the limit with the driver sized
# from BUFx10 up to BUFx24 (342 to 334 ps). So each such net is split: the
# half of its loads farthest from the driver move to a new buffer at their
# centroid, of the driver's Vt.
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set slow_nets [dict create]
foreach line [split $text "\n"] {
  if { ![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins $name]
  dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] [get_nets -of_objects $pin]
}
set split 0
dict for {net sta_net} $slow_nets {
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects $sta_net] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 4 } {
    continue
  }
  set vt SL
  regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt
  lassign [$driver getAvgXY] ok dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry distance iterm x y
    lappend pins [dict get $sta_pins $iterm]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set units [$block getDefUnits]
  set cx [expr {$sx / double([llength $far]) / $units}]
  set cy [expr {$sy / double([llength $far]) / $units}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -net $sta_net -load_pins $pins \
    -location [list $cx $cy] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  record [format "net %s: %d loads, the farthest %d moved to eco_slew_%d (BUFx6f_ASAP7_75t_%s) at %.2f %.2f um" \
    [$net getName] [llength $loads] [llength $far] $split $vt $cx $cy]
  incr split
}
record "[dict size $slow_nets] nets with pins over the slew limit, $split split"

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
# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that no change touched. The make rule then lists the pin
# in eco_route_rewire.txt and runs this stage again, and the wires of such
# pins' nets are routed again too.
set rewire_file $::env(PNR_DIR)/eco_route_rewire.txt
set rewired 0
if { [file exists $rewire_file] } {
  set source [open $rewire_file]
  foreach name [split [string trim [read $source]] "\n"] {
    set name [string trim $name]
    if { $name eq "" } {
      continue
    }
    set cut [string last / $name]
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 1 "eco_route_rewire.txt names $name, which is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 2 "eco_route_rewire.txt names $name, which has no net"
    }
    dict set nets [$iterm getNet] 1
    incr rewired
  }
  close $source
}
record "$rewired pins from earlier DRT-1231 stops, their nets routed again"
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
  require_wired "ECO route"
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
require_wired "ECO route"
write_db $::env(PNR_DIR)/eco_route.odb
