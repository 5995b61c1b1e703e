# Hold ECO on the routed database after the ECO route, by swaps of the
# capturing flops' threshold voltage
# The ECO route reroutes a few nets, and the detailed router moves others
# near them, so hold can move after the ECO's own swaps: on the sixth pass
# one fabric input read +0.3 ps at FF before the ECO route and -0.3 ps at
# sign-off after it. That path runs from the port through one RVT input
# buffer, which has no slower flavour, to an LVT flop. A flop's flavours
# share one layout, so a slower capturing flop adds hold time without a
# wire changing; its own outputs must keep the setup guard.
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
suppress_message STA 1111
suppress_message STA 1140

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

file delete $::env(PNR_DIR)/eco_hold.odb $::env(PNR_DIR)/eco_hold_swaps.txt
read_db $::env(PNR_DIR)/eco_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(PNR_DIR)/reports/eco_hold.txt w]

proc record { text } {
  puts $::report $text
  utl::report $text
}

proc record_slack { step } {
  record [format "%-22s setup WNS %7.1f (slow)   hold WNS %7.1f TNS %7.1f (fast)" $step \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::total_negative_slack -scene fast -min]]
}

# Extracted parasitics, each corner reading them on its own. This session
# writes no database, since an extraction drops the detailed router's
# patches from the database that it would then write; the swaps go onto
# the routed database in a session of their own (eco_apply.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco_hold.spef
read_spef -corner slow $::env(PNR_DIR)/eco_hold.spef
read_spef -corner fast $::env(PNR_DIR)/eco_hold.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
record_slack "routed after the ECO route"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}

# Each round takes every endpoint under the margin at FF whose capturing
# register is a flop of a faster flavour, and moves that flop one step
# toward RVT where each of its outputs keeps the setup guard at SS.
set margin $::env(PNR_ECO_FLOP_HOLD_MARGIN)
set steps {SL L L R}
set swapped 0
for {set round 1} {$round <= 4 && [sta::worst_slack -scene fast -min] < $margin} {incr round} {
  set chosen [dict create]
  # The endpoints are all taken first, since the setup slacks below need a
  # search of their own, which frees the paths.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if { ![$pin is_top_level_port] } {
      lappend ends [list [$pin instance] [get_full_name $pin] [get_property $path slack]]
    }
  }
  foreach end $ends {
    lassign $end sta_inst pin_name slack
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if { ![regexp {^(SDFH|SDFL|DFFH|DFFL)\w*_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt] \
      || ![dict exists $steps $vt] || [dict exists $chosen $inst] } {
      continue
    }
    set guarded 1
    foreach output [get_pins -of_objects $sta_inst -filter "direction==output"] {
      set output_slack [get_property $output slack_max]
      if { $output_slack ne "" && $output_slack < $::env(PNR_ECO_SETUP_GUARD) } {
        set guarded 0
      }
    }
    if { !$guarded } {
      record [format "%s: hold %.1f ps, an output under the setup guard, kept" $pin_name $slack]
      continue
    }
    regsub {_(L|R|SL)$} [$master getName] _[dict get $steps $vt] name
    dict set chosen $inst [$db findMaster $name]
    record [format "%s: hold %.1f ps, %s to %s" $pin_name $slack [$master getName] $name]
  }
  # A slower capturing flop can also need more hold time, and its clock
  # pin loads the clock differently: on the eighth pass a round of two such
  # swaps took hold from -2.9 to -4.0 ps. A round that lowers the worst
  # hold slack is undone, and the rounds stop.
  set before [sta::worst_slack -scene fast -min]
  set old_masters [dict create]
  dict for {inst master} $chosen {
    dict set old_masters $inst [$inst getMaster]
    $inst swapMaster $master
  }
  record_slack "hold round $round"
  if { [dict size $chosen] == 0 } {
    break
  }
  if { [sta::worst_slack -scene fast -min] < $before } {
    dict for {inst master} $old_masters {
      $inst swapMaster $master
    }
    record_slack "round $round undone"
    break
  }
  incr swapped [dict size $chosen]
}
record "$swapped flops swapped toward RVT"

set swaps [open $::env(PNR_DIR)/eco_hold_swaps.txt w]
dict for {inst name} $masters {
  if { [[$inst getMaster] getName] ne $name } {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps

set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
record [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$memory / 1048576.0}]]
close $report
