# Timing ECO on the routed database by threshold-voltage swaps
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
suppress_message STA 1111
suppress_message STA 1140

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

file delete $::env(PNR_DIR)/eco.odb $::env(PNR_DIR)/eco_swaps.txt
read_db $::env(PNR_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(PNR_DIR)/reports/eco.txt w]

proc record { text } {
  puts $::report $text
  utl::report $text
}

proc record_slack { step } {
  record [format "%-22s setup WNS %7.1f TNS %10.1f (slow)   hold WNS %7.1f TNS %9.1f (fast)" $step \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
}

# Extracted parasitics
# One extraction serves both corners, since the kit has one set of rules,
# but each corner reads it on its own, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/eco.spef
read_spef -corner slow $::env(PNR_DIR)/eco.spef
read_spef -corner fast $::env(PNR_DIR)/eco.spef

# Constraints
# The port delays count from the register nearest the mean clock arrival
# (at_mean_arrival), which the SDC picks as it is read, so it is read on the
# extracted parasitics, as sign-off reads it. Read before them, it picked a
# register by placement-free delays.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
record_slack "routed"

# Threshold-voltage swaps
# The three flavours of every cell share one layout, so a swap keeps every
# wire and needs no routing. A resizer repair that added and moved cells
# left 2,763 nets to route again, and the detailed router then rerouted
# the whole design against the old wires (3.2 million markers at 60% of
# its first pass), so only swaps are made here.
proc flavour_master { inst vt } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem] } {
    return NULL
  }
  return [$::db findMaster $stem$vt]
}

# Cells of the clock trees, clock gates, lockup latches and macros keep
# their flavour.
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(ICG|DLL|DHL)} [$master getName]] } {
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

# Each round takes the worst path to each failing endpoint and moves its
# cells one step toward the faster (setup) or slower (hold) flavour, where
# the other check keeps the given margin at the cell's output. Paths are
# stale once a cell is swapped, so the cells are all chosen first.
proc swap_round { check target steps other_margin } {
  set paths [find_timing_paths -path_delay $check -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  set other [dict get {max slack_min min slack_max} $check]
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend pins $pin
      }
    }
  }

  # The other check's slack needs its own search, which frees the paths.
  set chosen {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || [dict exists $chosen $inst] || ![swappable $inst] } {
      continue
    }
    if { ![regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt] || ![dict exists $steps $vt] } {
      continue
    }
    set slack [get_property $pin $other]
    if { $slack ne "" && $slack < $other_margin } {
      continue
    }
    set master [flavour_master $inst [dict get $steps $vt]]
    if { $master ne "NULL" } {
      dict set chosen $inst $master
    }
  }
  dict for {inst master} $chosen {
    $inst swapMaster $master
  }
  return [dict size $chosen]
}

# Port registers
# A port register whose clock arrives more than the aim from its clock's
# mean arrival (the measure of the port budgets) gets a slower or faster
# flavour of the clock buffer that drives it. Registers that arrive within
# the aim on the same leaf move with it, so each buffer moves one step only.
# Registers that a port reaches through logic alone, found by walking the
# nets from each data port until a flop or latch stops the walk. The scan
# ports are left out, since the functional mode holds their paths off.
proc sequential { inst } {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc port_registers {} {
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_* [$bterm getName]] } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while { [llength $forward] > 0 } {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [sequential $inst] } {
        dict set registers $inst 1
      } elseif { ![dict exists $seen f$inst] } {
        dict set seen f$inst 1
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while { [llength $backward] > 0 } {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [sequential $inst] } {
        dict set registers $inst 1
      } elseif { ![dict exists $seen b$inst] } {
        dict set seen b$inst 1
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc leaf_buffer { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] } {
          return [$driver getInst]
        }
      }
    }
  }
  return NULL
}

set registers [port_registers]
foreach clock {core_clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set moved [dict create]
  set early 0
  set late 0
  set worst 0.0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![dict exists $registers $inst] } {
      continue
    }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
    if { abs($offset) <= $::env(PNR_ECO_PORT_AIM) } {
      continue
    }
    set buffer [leaf_buffer $inst]
    if { $buffer eq "NULL" || [dict exists $moved $buffer]
         || ![regexp {^BUF.*_(L|R|SL)$} [[$buffer getMaster] getName] -> vt] } {
      continue
    }
    set step [dict get [expr {$offset > 0 ? {R L L SL} : {SL L L R}}] $vt]
    set master [flavour_master $buffer $step]
    if { $master ne "NULL" && $step ne $vt } {
      $buffer swapMaster $master
      dict set moved $buffer 1
      incr [expr {$offset > 0 ? "late" : "early"}]
    }
  }
  record [format "port registers, slow corner: %s: mean arrival %.1f ps, worst %+.1f ps, %d leaf buffers made faster and %d slower" \
    $clock [expr {$mean * 1e12}] $worst $late $early]

  if { $late + $early > 0 } {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set worst 0.0
    dict for {pin corners} $pins {
      if { [dict exists $registers [sta::sta_to_db_inst [$pin instance]]] } {
        set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
        set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
      }
    }
    record [format "port registers, slow corner: %s after the swaps: mean arrival %.1f ps, worst %+.1f ps" \
      $clock [expr {$mean * 1e12}] $worst]
  }
}
record_slack "port registers"

set setup_swaps 0
for {set round 1} {$round <= 20 && [sta::worst_slack -scene slow -max] < $::env(PNR_SETUP_MARGIN)} {incr round} {
  set count [swap_round max $::env(PNR_SETUP_MARGIN) {R L L SL} $::env(PNR_ECO_HOLD_GUARD)]
  incr setup_swaps $count
  record_slack "setup round $round"
  if { $count == 0 } {
    break
  }
}

set hold_swaps 0
for {set round 1} {$round <= 20 && [sta::worst_slack -scene fast -min] < $::env(PNR_HOLD_MARGIN)} {incr round} {
  set count [swap_round min $::env(PNR_HOLD_MARGIN) {SL L L R} $::env(PNR_ECO_SETUP_GUARD)]
  incr hold_swaps $count
  record_slack "hold round $round"
  if { $count == 0 } {
    break
  }
}
record "$setup_swaps cells swapped toward SLVT for setup, $hold_swaps toward RVT for hold"

# Clock skew by swaps
# Where the data path has no slower cell left to swap, the clock buffers
# near a failing path's registers can still move: a launch-side buffer one
# step faster, a capture-side one one step slower. On the fourth pass all
# five failing endpoints came from one register, whose leaf arrived 23 ps
# after the mean. Each candidate is tried alone on the whole design and
# kept only if the worst setup slack improves, hold keeps its worst slack
# or the margin, and no port register leaves the aim of the port budgets.
# A buffer shared by the launch and capture paths is left alone.
proc clock_buffers { register levels } {
  set iterm NULL
  foreach candidate [$register getITerms] {
    if { [$candidate isClocked] } {
      set iterm $candidate
    }
  }
  set buffers {}
  if { $iterm eq "NULL" } {
    return $buffers
  }
  while { [llength $buffers] < $levels } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF.*_(L|R|SL)$} [[$inst getMaster] getName]] } {
      break
    }
    lappend buffers $inst
    set iterm NULL
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set iterm $input
      }
    }
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $buffers
}

proc port_offset_worst { registers } {
  set worst 0.0
  foreach clock {core_clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    dict for {pin corners} $pins {
      if { [dict exists $registers [sta::sta_to_db_inst [$pin instance]]] } {
        set offset [expr {abs([dict get $corners slow] - $mean) * 1e12}]
        set worst [expr {max($worst, $offset)}]
      }
    }
  }
  return $worst
}

# The registers that the port delays count from keep their clock: a swap
# on their path would move every port budget in this session but not in
# sign-off, which picks its register afresh. On the fourth pass a swap
# above such a register read +1.5 ps here and -4.9 ps at sign-off, on an
# input port path.
set reference_buffers [dict create]
foreach clock {core_clk reg_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if { $index >= 0 } {
    set register [[sta::sta_to_db_pin [lindex $words [expr {$index + 1}]]] getInst]
    foreach inst [clock_buffers $register 100] {
      dict set reference_buffers $inst 1
    }
    record "port delays of $clock count from [$register getName]"
  }
}

set skew_swaps 0
set port_limit [expr {max($::env(PNR_ECO_PORT_AIM), [port_offset_worst $registers])}]
for {set round 1} {$round <= 10 && [sta::worst_slack -scene slow -max] < $::env(PNR_SETUP_MARGIN)} {incr round} {
  # Candidates from the worst path to each endpoint under the margin, kept
  # as database instances, since a later search frees the paths.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                  -slack_max $::env(PNR_SETUP_MARGIN) -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [get_property $start direction] ne "output" } {
      continue
    }
    set launch [sta::sta_to_db_inst [$start instance]]
    set capture [sta::sta_to_db_inst [$end instance]]
    if { $launch ne "NULL" && $capture ne "NULL" } {
      lappend ends [list $launch $capture]
    }
  }
  set candidates [dict create]
  foreach pair $ends {
    lassign $pair launch capture
    set early [clock_buffers $launch 3]
    set late [clock_buffers $capture 3]
    foreach inst $early {
      if { [lsearch -exact $late $inst] < 0 && ![dict exists $reference_buffers $inst] } {
        dict set candidates $inst {R L L SL}
      }
    }
    foreach inst $late {
      if { [lsearch -exact $early $inst] < 0 && ![dict exists $candidates $inst]
           && ![dict exists $reference_buffers $inst] } {
        dict set candidates $inst {SL L L R}
      }
    }
  }

  set base_setup [sta::worst_slack -scene slow -max]
  set base_tns [sta::total_negative_slack -scene slow -max]
  set hold_floor [expr {min([sta::worst_slack -scene fast -min], $::env(PNR_HOLD_MARGIN))}]
  set best NULL
  set best_key [list $base_setup $base_tns]
  dict for {inst steps} $candidates {
    set old [$inst getMaster]
    if { ![regexp {_(L|R|SL)$} [$old getName] -> vt] || ![dict exists $steps $vt] } {
      continue
    }
    set master [flavour_master $inst [dict get $steps $vt]]
    if { $master eq "NULL" || [$master getName] eq [$old getName] } {
      continue
    }
    $inst swapMaster $master
    set setup [sta::worst_slack -scene slow -max]
    set tns [sta::total_negative_slack -scene slow -max]
    set hold [sta::worst_slack -scene fast -min]
    if { $hold >= $hold_floor && ($setup > [lindex $best_key 0] + 0.05
         || ($setup >= [lindex $best_key 0] - 0.05 && $tns > [lindex $best_key 1] + 0.05))
         && [port_offset_worst $registers] <= $port_limit } {
      set best [list $inst $master]
      set best_key [list $setup $tns]
    }
    $inst swapMaster $old
  }
  if { $best eq "NULL" } {
    record "clock skew round $round: [dict size $candidates] clock buffers tried, none improves setup within the hold and port limits"
    break
  }
  lassign $best inst master
  record "clock skew round $round: [$inst getName] [[$inst getMaster] getName] -> [$master getName], [dict size $candidates] tried"
  $inst swapMaster $master
  incr skew_swaps
  record_slack "clock skew round $round"
}
record [format "%d clock buffers swapped for skew; port registers at most %.1f ps from their mean arrival" \
  $skew_swaps [port_offset_worst $registers]]

# Slew
# The driver of a pin over the slew limit moves one step toward SLVT where
# hold keeps its guard at the driver's output.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  set chosen [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [dict exists $chosen $driver] || ![swappable $driver]
           || ![regexp {_(L|R|SL)$} [[$driver getMaster] getName] -> vt] || $vt eq "SL" } {
        continue
      }
      set slack [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slack_min]
      if { $slack ne "" && $slack < $::env(PNR_ECO_HOLD_GUARD) } {
        continue
      }
      dict set chosen $driver [flavour_master $driver [dict get {R L L SL} $vt]]
    }
  }
  dict for {inst master} $chosen {
    $inst swapMaster $master
  }
  record "slew round $round: [llength $violators] pins over a limit, [dict size $chosen] drivers swapped"
  if { [dict size $chosen] == 0 } {
    break
  }
}
record_slack "slew"

# Swap list
# extract_parasitics drops the detailed router's patches from this
# session's database, so the swaps are applied to a fresh copy of the
# routed database in a session of its own (eco_apply.tcl).
set swaps [open $::env(PNR_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  puts $swaps "[$inst getName] [[$inst getMaster] getName]"
}
close $swaps

set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
record [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$memory / 1048576.0}]]
close $report
