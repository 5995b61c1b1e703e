# Scan flops and chains

# Every plain edge flop becomes the scan flop of the same edge and drive.
# ASAP7's scan flops have only QN, like the DFFHQN and DFFLQN flops that
# synthesis is kept to, so the swap keeps every functional connection.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]

  set swapped 0
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
      if { [$master isSequential] && ![$master isBlock] && ![string match {SDF*} [$master getName]]
           && ![string match {ICG*} [$master getName]] } {
        lappend unscanned "[$inst getName] ([$master getName])"
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  if { [llength $unscanned] > 0 } {
    utl::error FLW 20 "sequential cells without a scan twin: [join $unscanned {, }]"
  }
  utl::report "Scan: $swapped flops replaced by scan flops"
}

proc scan_port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 21 "port $name is missing"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The clock port that a register pin hangs from, through buffers,
# inverters and clock gates.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 22 "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell whose outputs lost their last load goes, and so do the nets and
# cells before it that fed nothing else.
proc remove_unloaded_inst { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] } {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
      foreach driver $drivers {
        remove_unloaded_inst $driver
      }
    }
  }
}

# A group of flops reordered to end on one that is no synchronizer's first
# stage
proc end_on_plain_flop { group chain } {
  for {set last [expr {[llength $group] - 1}]} {$last >= 0} {incr last -1} {
    if { ![string match {*stage1_q*} [[lindex $group $last 0] getName]] } {
      return [concat [lreplace $group $last $last] [list [lindex $group $last]]]
    }
  }
  if { [llength $group] == 0 } {
    return $group
  }
  utl::error FLW 24 "scan chain $chain has a clock group of synchronizer first stages only"
}

# A synchronizer's first stage whose strip holds no other flop of its clock
# would end a segment, so it moves to the nearest strip that has one.
proc move_lone_first_stages { strips } {
  set count [llength $strips]
  for {set chain 0} {$chain < $count} {incr chain} {
    set plain [dict create]
    set first [dict create]
    foreach flop [lindex $strips $chain] {
      set kind [expr {[string match {*stage1_q*} [[lindex $flop 0] getName]] ? "first" : "plain"}]
      dict lappend $kind [lindex $flop 3] $flop
    }
    dict for {clock stages} $first {
      if { [dict exists $plain $clock] } {
        continue
      }
      set target -1
      for {set distance 1} {$distance < $count && $target < 0} {incr distance} {
        foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
          if { $other < 0 || $other >= $count || $target >= 0 } {
            continue
          }
          foreach flop [lindex $strips $other] {
            if { [lindex $flop 3] eq $clock && ![string match {*stage1_q*} [[lindex $flop 0] getName]] } {
              set target $other
              break
            }
          }
        }
      }
      if { $target < 0 } {
        utl::error FLW 25 "no scan chain has a plain flop on the clock of [[lindex $stages 0 0] getName]"
      }
      set kept {}
      foreach flop [lindex $strips $chain] {
        if { [lsearch -exact $stages $flop] < 0 } {
          lappend kept $flop
        }
      }
      lset strips $chain $kept
      lset strips $target [concat [lindex $strips $target] $stages]
      utl::report "Scan: [llength $stages] first stages of [[lindex $stages 0 0] getName]'s clock moved from chain $chain to chain $target"
    }
  }
  return $strips
}

# Chains are cut from the placed flops by height, so that each takes one
# horizontal strip of the core. A chain runs west along the lower half of its
# strip and back east along the upper half, which starts and ends it near its
# scan ports on the east edge. Flops of one clock stay together, with a
# lockup latch where the chain changes clock, and no chain ends on the first
# stage of a synchronizer.
proc stitch_scan_chains { chain_count } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match {SDF*} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if { $total < $chain_count } {
    utl::error FLW 23 "$total scan flops cannot fill $chain_count chains"
  }

  set enable [scan_port_net scan_en]
  set vt [lindex [split [[[lindex $flops 0 0] getMaster] getName] _] end]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  set strips {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    lappend strips [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  set strips [move_lone_first_stages $strips]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set half [expr {[llength $strip] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set route [concat $lower $upper]

    # Clock groups
    # The largest group holds the chain's ends, so that both stay in the
    # clock of the scan ports, and the smaller groups go just before its
    # last flop. A lockup latch or the scan port follows the end of every
    # segment, so no segment ends on a synchronizer's first stage.
    set clocks [dict create]
    foreach flop $route {
      dict lappend clocks [lindex $flop 3] $flop
    }
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
      [dict values $clocks]]
    set main [end_on_plain_flop [lindex $groups 0] $chain]
    set others [lmap group [lrange $groups 1 end] {end_on_plain_flop $group $chain}]
    set order [concat [end_on_plain_flop [lrange $main 0 end-1] $chain] {*}$others [lrange $main end end]]

    # Stitching, with a lockup latch on the launching clock at each change
    set previous [scan_port_net "scan_in\[$chain\]"]
    set clock ""
    set latches 0
    foreach flop $order {
      set inst [lindex $flop 0]
      if { $clock ne "" && [lindex $flop 3] ne $clock } {
        incr latches
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        $latch setLocation {*}[$launch getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous
      }
      [$inst findITerm SI] connect $previous
      if { [[$inst findITerm SE] getNet] eq "NULL" } {
        [$inst findITerm SE] connect $enable
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]_qn"]
        $output connect $previous
      }
      set clock [lindex $flop 3]
      set launch $inst
    }

    # The port keeps its net, whose tie driver gives way to a buffer from
    # the chain's last flop.
    set port_net [scan_port_net "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie [$iterm getInst]
        $iterm disconnect
        remove_unloaded_inst $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net

    utl::report "Scan: chain $chain has [llength $route] flops and $latches lockup latches"
  }
}
