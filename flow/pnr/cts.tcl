# Clock tree and post-tree timing repair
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

read_db $::env(PNR_DIR)/place.odb
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(PNR_SIGNAL_LAYERS) -clock $::env(PNR_CLOCK_LAYERS)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(PNR_DIR)/reports/cts.txt w]

proc record { text } {
  puts $::report $text
  utl::report $text
}

proc record_slack { step } {
  estimate_parasitics -placement
  record [format "%-22s setup WNS %7.1f TNS %10.1f (slow)   hold WNS %7.1f TNS %9.1f (fast)" $step \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um, more than M2 has. The
# tree routes on M4 to M7, so it is sized with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# RAM clock pins
# The tree builder would give the 18 RAMs a tree of their own and clock them
# well ahead of the registers. Their clock pins are cut off here and hung on
# the register tree once it is built.
set ram_clock_pins {}
set ram_clock_nets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set lib_pin [lindex [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if { [get_property $lib_pin is_clock] } {
      dict lappend ram_clock_pins $inst $iterm
      dict set ram_clock_nets $inst $net
      $iterm disconnect
    }
  }
}

# Tree
# The builder roots the register tree at the centre of its sinks, which is
# the die centre here, since the registers fill all six columns. Branch
# points may fall on the RAM rows and are then legalized into the channels
# between them. Kept out of the RAM rows, the branches to the egress band
# ran 60 um from above the RAMs and reached the leaf buffers at 125 ps.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(PNR_CLOCK_ROOT) -buf_list $::env(PNR_CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(PNR_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(PNR_CLOCK_CLUSTER_DIAMETER) \
  -no_obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock groups
# Each register clock pin is traced up to its clock port or to the clock
# gate above it.
proc sta_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_source { net } {
  global source_of_net
  if { [info exists source_of_net($net)] } {
    return $source_of_net($net)
  }
  set source ""
  foreach port [$net getBTerms] {
    set source [$port getName]
  }
  foreach iterm [$net getITerms] {
    if { $source eq "" && [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set source [$inst getName]
      } else {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            set source [clock_source [$input getNet]]
          }
        }
      }
    }
  }
  set source_of_net($net) $source
  return $source
}

proc clock_groups {} {
  array unset ::source_of_net
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      dict lappend groups [clock_source [$iterm getNet]] $pin
    }
  }
  dict for {ram iterms} $::ram_clock_pins {
    foreach iterm $iterms {
      dict lappend groups RAM [sta_pin $iterm]
    }
  }
  return $groups
}

proc mean_latency { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register tree nets
# A leaf buffer drives register clock pins. The net that feeds it is one
# level above the leaves, and a pin hung there gets its clock edge level
# with the registers' once it has a buffer of its own.
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set leaf_buffers {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [dict exists $register_clock_pins $iterm] } {
      incr registers
    }
  }
  if { $driver ne "NULL" && $registers > 0 } {
    dict lappend leaf_buffers [clock_source $net] $driver
  }
}

proc input_net { inst } {
  if { $inst eq "" } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_net_near { source iterm } {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  set best Inf
  foreach buffer [dict get $::leaf_buffers $source] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $best } {
      set best $distance
      set nearest $buffer
    }
  }
  return [input_net $nearest]
}

# A tree buffer left without loads goes, with the branch above it that fed
# nothing else. Dummy loads, whose outputs are open, do not count.
proc remove_open_branch { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$inst getMaster] isBlock] || [llength [lmap output [$inst getITerms] {
      expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? 1 : [continue]}
    }]] > 0 } {
      return
    }
    lappend dummies $inst
  }
  set driver [driver_of $net]
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  if { $driver ne "" } {
    set upper [input_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if { $upper ne "NULL" } {
      remove_open_branch $upper
    }
  }
}

# RAM clocks on the register tree
# A RAM clock pin loads as much as 50 flops, so each RAM gets a leaf
# buffer of its own.
set ram_buffer_master [[ord::get_db] findMaster $::env(PNR_CLOCK_RAM_BUFFER)]
set ram_index 0
dict for {ram iterms} $ram_clock_pins {
  set parent [tree_net_near [clock_source [dict get $ram_clock_nets $ram]] [lindex $iterms 0]]
  set buffer [odb::dbInst_create $block $ram_buffer_master ram_clock_buffer_$ram_index]
  set clock_net [odb::dbNet_create $block ram_clock_$ram_index]
  $clock_net setSigType CLOCK
  lassign [[lindex $iterms 0] getAvgXY] - pin_x pin_y
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $clock_net
    }
  }
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  incr ram_index
}

# Clock gates on the register tree
# The builder drives the clock gates from a sparse tree of their own, whose
# long branches reached the gates at 90 ps. Each gate is moved onto the
# register tree near it instead, and that tree is removed. The gate counts
# as one level, so it hangs as many levels above the leaves as its own
# branch has buffers.
proc levels_below { net } {
  foreach iterm [$net getITerms] {
    if { [dict exists $::register_clock_pins $iterm] } {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          return [expr {1 + [levels_below [$output getNet]]}]
        }
      }
    }
  }
  return 0
}

set clock_gates [get_cells -filter "ref_name =~ ICG*"]
foreach gate $clock_gates {
  set icg [sta::sta_to_db_inst $gate]
  set clock_pin [$icg findITerm CLK]
  set old_net [$clock_pin getNet]
  set net [tree_net_near [clock_source $old_net] $clock_pin]
  for {set level [levels_below [[$icg findITerm GCLK] getNet]]} {$level > 0} {incr level -1} {
    set upper [input_net [driver_of $net]]
    if { $upper eq "NULL" } {
      break
    }
    set net $upper
  }
  $clock_pin disconnect
  $clock_pin connect $net
  remove_open_branch $old_net
}

# Trunk from the port
# The clock ports sit on the east edge, up to half a die from the roots
# that the builder placed. A small buffer at each pin, which keeps the
# outside driver's slew low, drives the trunk, with repeaters along the
# straight line to the centre of its loads.
set port_master [[ord::get_db] findMaster $::env(PNR_CLOCK_PORT_BUFFER)]
set trunk_master [[ord::get_db] findMaster [lindex $::env(PNR_CLOCK_BUFFERS) end]]
set segment [expr {$::env(PNR_CLOCK_TRUNK_SEGMENT) * $dbu}]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set net [$port getNet]
  set loads [$net getITerms]
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + double($x) / [llength $loads]}]
    set load_y [expr {$load_y + double($y) / [llength $loads]}]
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set stages [expr {max(1, int(ceil((abs($load_x - $pin_x) + abs($load_y - $pin_y)) / $segment)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master [expr {$stage == 0 ? $port_master : $trunk_master}]
    set buffer [odb::dbInst_create $block $master [$port getName]_trunk_buffer_$stage]
    $buffer setLocation [expr {round($pin_x + ($load_x - $pin_x) * $stage / $stages)}] \
      [expr {round($pin_y + ($load_y - $pin_y) * $stage / $stages)}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block [$port getName]_trunk_$stage]
    $next setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $next
      }
    }
    set net $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }

  # The root is the first buffer past the trunk that drives more than one load.
  while { [llength [$net getITerms]] == 2 } {
    set root [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set net [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  }
  lassign [[driver_of $net] getLocation] root_x root_y
  set die [$block getDieArea]
  record [format "%s: %d trunk buffers, root %s at (%.0f, %.0f) um, die centre (%.0f, %.0f) um" \
    [$port getName] $stages [[driver_of $net] getName] [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] \
    [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
}

# Clock gates against free branches
# A gate whose registers are early gets a buffer ahead of its clock pin,
# and one whose registers are late moves one level up the tree, until the
# two means agree. Once a delay buffer has gone in, the gate never moves up
# again, so the steps cannot cycle.
estimate_parasitics -placement
set groups [clock_groups]
set free_mean [mean_latency [dict get $groups core_clk]]
set delay_master [[ord::get_db] findMaster $::env(PNR_CLOCK_DELAY_BUFFER)]
set delay_index 0
foreach gate $clock_gates {
  set name [[sta::sta_to_db_inst $gate] getName]
  set pins [dict get $groups $name]
  set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
  set delayed 0
  for {set step 0} {$step < $::env(PNR_CLOCK_GATE_STEPS)} {incr step} {
    set offset [expr {[mean_latency $pins] - $free_mean}]
    if { abs($offset) <= $::env(PNR_CLOCK_GATE_TOLERANCE) || ($offset > 0 && $delayed) } {
      break
    }
    set net [$clock_pin getNet]
    if { $offset < 0 } {
      set delayed 1
      set buffer [odb::dbInst_create $block $delay_master clock_gate_delay_buffer_$delay_index]
      set delay_net [odb::dbNet_create $block clock_gate_delay_$delay_index]
      $delay_net setSigType CLOCK
      $buffer setLocation {*}[[$clock_pin getInst] getLocation]
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $delay_net
        }
      }
      $clock_pin connect $delay_net
      incr delay_index
    } else {
      set upper [input_net [driver_of $net]]
      if { $upper eq "NULL" } {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upper
    }
    estimate_parasitics -placement
  }
  record [format "clock gate %s: %d steps, registers %.0f ps from the free ones" $name $step \
    [expr {[mean_latency $pins] - $free_mean}]]
}
detailed_placement

# Tree report
estimate_parasitics -placement
set groups [clock_groups]
record "Clock tree, slow corner, placement parasitics (ps)"
record [format "%-40s %6s %6s %6s %6s %6s" group sinks min mean max slew]
dict for {group pins} [lsort -stride 2 -index 0 $groups] {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  record [format "%-40s %6d %6.0f %6.0f %6.0f %6.1f" $group [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [mean_latency $pins] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]]
}
set tree_slew 0.0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
    }
  }
}
record [format "worst slew at any clock tree pin %.1f ps" $tree_slew]
# Timing repair
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree has latency.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
record_slack "clock tree"

repair_timing -setup -repair_tns 100 -verbose
record_slack "setup repair"
# Hold delay cells
# The RAM inputs need 50 ps of hold at every corner. The platform bars the
# HB delay cells with the other weak cells, which left hold repair to strings
# of buffers, so the regular-Vt delay cells are freed for this step only.
unset_dont_use [get_lib_cells $::env(PNR_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(PNR_HOLD_MARGIN_CTS) -verbose
set_dont_use [get_lib_cells $::env(PNR_HOLD_CELLS)]
record_slack "hold repair"

detailed_placement
check_placement -verbose
record_slack "detailed placement"

record "instances [llength [$block getInsts]]"
set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
record [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$memory / 1048576.0}]]
close $report

write_db $::env(PNR_DIR)/cts.odb
