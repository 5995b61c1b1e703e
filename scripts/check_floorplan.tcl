# Floorplan and scan targets, held against the flow's settings and the placed design
#
#   openroad -no_init -exit scripts/check_floorplan.tcl   (from the root, with flow/pnr.mk's settings)

set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$::env(PNR_DIR)/floorplan.odb"}]
set place_db [expr {[info exists ::env(CHECK_PLACE_DB)] ? $::env(CHECK_PLACE_DB) : "$::env(PNR_DIR)/place.odb"}]

set passed 0
set failed 0
set open 0
proc verdict { ok text } {
  if { $ok } {
    incr ::passed
    puts "pass: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

# Misses listed in signoff/pending
# A listed miss reads OPEN and fails nothing, as the sign-off command treats
# its own pending rows, and a listed item that passes fails as a stale row.
proc pending_reason { key } {
  set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  if { ![file exists $path] } {
    return ""
  }
  set source [open $path]
  set rows [split [read $source] \n]
  close $source
  foreach row $rows {
    if { [regexp {^(\S+)\s+(.*)$} $row -> name reason] && $name eq $key } {
      return $reason
    }
  }
  return ""
}

# Targets
set target_utilization 56.0
set utilization_margin 1.0
set target_aspect 2.0
set aspect_margin 0.05
set chain_count 16
set chain_spread 0.10
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

proc layer_number { name } {
  if { ![regexp {^M(\d+)$} $name -> number] } {
    error "$name is no metal layer"
  }
  return $number
}

proc area_um2 { master dbu } {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Flow settings
verdict [expr {$::env(PNR_OUTLINE) eq "flow/outline.txt"}] \
  "floorplan outline setting $::env(PNR_OUTLINE) is the frozen flow/outline.txt"
verdict [expr {$::env(PNR_SCAN_CHAINS) == $chain_count}] \
  "scan chain setting $::env(PNR_SCAN_CHAINS) is $chain_count"
lassign [split $::env(PNR_SIGNAL_LAYERS) -] low_signal high_signal
verdict [expr {[layer_number $low_signal] >= 1 && [layer_number $high_signal] <= 7}] \
  "signal routing layers $::env(PNR_SIGNAL_LAYERS) lie within M1 to M7"
lassign [split $::env(PNR_CLOCK_LAYERS) -] low_clock high_clock
verdict [expr {[layer_number $low_clock] >= 1 && [layer_number $high_clock] <= 7}] \
  "clock routing layers $::env(PNR_CLOCK_LAYERS) lie within M1 to M7"
verdict [expr {[lsort $::env(PNR_POWER_LAYERS)] eq $power_layers}] \
  "power layers $::env(PNR_POWER_LAYERS) are M8 and M9"
verdict [expr {$::env(PNR_HALO_X) > 0 && $::env(PNR_HALO_Y) > 0}] \
  "macro halos $::env(PNR_HALO_X) x $::env(PNR_HALO_Y) um are set"

# Pin-order file
set pin_groups {}
set source [open $::env(PNR_PINS)]
while { [gets $source line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  switch [lindex $line 0] {
    edge {
      set side [lindex $line 1]
      set layers [lrange $line 2 end]
    }
    group {
      lassign $line - group from to
      lassign [split $from /] numerator denominator
      set from [expr {double($numerator) / ($denominator eq "" ? 1 : $denominator)}]
      lassign [split $to /] numerator denominator
      set to [expr {double($numerator) / ($denominator eq "" ? 1 : $denominator)}]
      lappend pin_groups [list $group $side $layers $from $to]
      set group_pins($group) {}
    }
    default {
      if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last] } {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend group_pins($group) "$bus\[$bit\]"
        }
      } else {
        lappend group_pins($group) $line
      }
    }
  }
}
close $source
set bad_layers {}
foreach entry $pin_groups {
  foreach layer [lindex $entry 2] {
    if { $layer ni $signal_layers } {
      lappend bad_layers $layer
    }
  }
}
verdict [expr {[llength $bad_layers] == 0}] "pin layers in $::env(PNR_PINS) lie within M1 to M7 $bad_layers"

# Floorplan database
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster] $dbu]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set text [format "utilization at the floorplan %.2f%% against %.0f +/- %.0f%%" $utilization $target_utilization $utilization_margin]
set met [expr {abs($utilization - $target_utilization) <= $utilization_margin}]
set reason [pending_reason utilization]
if { $reason eq "" } {
  verdict $met $text
} elseif { $met } {
  verdict 0 "$text, but signoff/pending still lists utilization: remove the row"
} else {
  incr ::open
  puts "OPEN: $text (listed in signoff/pending: $reason)"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
  [format "core aspect %.3f:1 (%.2f x %.2f um) is about %.0f:1 with the long side on the south edge" \
    $aspect [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $target_aspect]

# Placed database
read_db $place_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Macros
# Replay RAMs come in pairs, one pair per bank. Within a pair the west RAM is
# mirrored (pins east) and the east one unmirrored (pins west), so both face
# the channel between them. Tracker RAMs are mirrored, pins east, above the
# replay band.
set replay {}
set tracker {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend replay $inst }
    fakeregfile_128x64 { lappend tracker $inst }
  }
}
verdict [expr {[llength $replay] == 12 && [llength $tracker] == 6}] \
  "[llength $replay] replay and [llength $tracker] tracker RAMs (12 and 6)"

# Repair may buffer the address nets after the floorplan, so the pairs are
# found here by their bank wrapper, the instance name less its last part.
set by_address [dict create]
foreach inst $replay {
  dict lappend by_address [regsub {[./][^./]+$} [$inst getName] {}] $inst
}
set wrong {}
dict for {address pair} $by_address {
  if { [llength $pair] != 2 } {
    lappend wrong "bank $address has [llength $pair] RAMs"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
  if { [$west getOrient] ne "MY" || [$east getOrient] ne "R0" } {
    lappend wrong "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  if { [[$west getBBox] xMax] >= [[$east getBBox] xMin] } {
    lappend wrong "[$west getName] and [$east getName] leave no channel"
  }
}
foreach inst $tracker {
  if { [$inst getOrient] ne "MY" } {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
set replay_top [tcl::mathfunc::max {*}[lmap inst $replay {[$inst getBBox] yMax}]]
foreach inst $tracker {
  if { [[$inst getBBox] yMin] < $replay_top } {
    lappend wrong "[$inst getName] below the replay band"
  }
}
verdict [expr {[llength $wrong] == 0}] "macro orientations and bands as planned [join $wrong {; }]"

set wrong {}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [concat $replay $tracker] {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}
       || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
       || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
       || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0
       || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 } {
    lappend wrong [$inst getName]
  }
}
verdict [expr {[llength $wrong] == 0}] "macros fixed inside the core on the site and row grid $wrong"

# Keep-outs
set halo_x [expr {round($::env(PNR_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(PNR_HALO_Y) * $dbu)}]
set wrong {}
foreach inst [concat $replay $tracker] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if { [$area xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$area xMax]
         && [$area yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$area yMax] } {
      lappend wrong "[$row getName] in the halo of [$inst getName]"
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "rows keep the $::env(PNR_HALO_X) x $::env(PNR_HALO_Y) um halo of every macro [lrange $wrong 0 4]"

set wrong {}
foreach inst [concat $replay $tracker] {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$blockage isSoft] && [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]
         && abs(([$area xMin] + [$area xMax]) / 2 - $pin_side) < 5 * $dbu } {
      set found 1
    }
  }
  if { !$found } {
    lappend wrong [$inst getName]
  }
}
verdict [expr {[llength $wrong] == 0}] "a soft blockage keeps hold-buffer room at each RAM's pin edge $wrong"

# Pins
set wrong {}
set core_low_x [$core xMin]
set core_low_y [$core yMin]
foreach entry $pin_groups {
  lassign $entry group side layers from to
  set previous -1
  foreach pin $group_pins($group) {
    set port [$block findBTerm $pin]
    if { $port eq "NULL" } {
      lappend wrong "$pin missing"
      continue
    }
    set placed 0
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set placed 1
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if { !$placed } {
      lappend wrong "$pin unplaced"
      continue
    }
    switch $side {
      south { set on_side [expr {$y - [$die yMin] < $dbu}]; set along [expr {$x - $core_low_x}]; set length [$core dx] }
      north { set on_side [expr {[$die yMax] - $y < $dbu}]; set along [expr {$x - $core_low_x}]; set length [$core dx] }
      east { set on_side [expr {[$die xMax] - $x < $dbu}]; set along [expr {$y - $core_low_y}]; set length [$core dy] }
      west { set on_side [expr {$x - [$die xMin] < $dbu}]; set along [expr {$y - $core_low_y}]; set length [$core dy] }
    }
    set slack [expr {0.01 * $length}]
    if { !$on_side } {
      lappend wrong "$pin off the $side edge"
    } elseif { $layer ni $layers } {
      lappend wrong "$pin on $layer"
    } elseif { $along < $from * $length - $slack || $along > $to * $length + $slack } {
      lappend wrong "$pin outside group $group"
    } elseif { $along <= $previous } {
      lappend wrong "$pin out of order in group $group"
    }
    set previous $along
  }
}
set listed [dict create]
foreach entry $pin_groups {
  foreach pin $group_pins([lindex $entry 0]) {
    dict set listed $pin 1
  }
}
foreach port [$block getBTerms] {
  if { [$port getSigType] ni {POWER GROUND} && ![dict exists $listed [$port getName]] } {
    lappend wrong "[$port getName] not in the pin-order file"
  }
}
verdict [expr {[llength $wrong] == 0}] "every pin on its side, layer, group and order [lrange $wrong 0 9]"

# Layers
set wrong {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ni $signal_layers } {
        lappend wrong "pin [$port getName]"
      }
    }
  }
}
# M5 straps over a RAM reach its M4 supply pins
set ram_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ram_boxes [$inst getBBox]
  }
}
proc over_ram { wire boxes } {
  foreach box $boxes {
    if { [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
         && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] } {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        set length [expr {max([$wire getDX], [$wire getDY])}]
        # strap or rail: M1 and M2 rails, M8 and M9 straps, M5 straps over
        # the RAMs; via stacks may pass M3 to M7
        if { $length > 5 * $dbu && $layer ni [concat {M1 M2} $power_layers]
             && !($layer eq "M5" && [over_ram $wire $ram_boxes]) } {
          lappend wrong "[$net getName] strap on $layer"
        }
      }
    }
  } else {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      foreach shape [$wire getShapes] {
        if { ![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers } {
          lappend wrong "[$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "signals on M1 to M7, power straps on M8 and M9, M5 only over the RAMs [lsort -unique [lrange $wrong 0 9]]"

# Scan chains
proc clock_port { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set inst [$candidate getInst]
        foreach input {CLK A} {
          if { [$inst findITerm $input] ne "NULL" } {
            set next [[$inst findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The next scan input, lockup latch or scan output port on a chain net,
# looking through the buffers and inverters that repair may have put there.
proc chain_successor { net out } {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if { [$out getNet] eq $net } {
        return port
      }
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if { ([string match {SDF*} $master] && $name eq "SI") || ([string match {DLL*} $master] && $name eq "D") } {
          return $iterm
        }
        if { [regexp {^(BUF|INV|HB)} $master] && $name eq "A" } {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if { $output ne "NULL" } {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match {SDF*} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
set wrong {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" } {
    lappend wrong "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set count 0
  set last_clock ""
  set last_name ""
  set latched 0
  while { 1 } {
    set next [chain_successor $net $out]
    if { $next eq "port" } {
      break
    }
    if { $next eq "NULL" } {
      lappend wrong "chain $chain breaks after $count flops"
      break
    }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $seen [$inst getName]] } {
      lappend wrong "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    if { [string match {SDF*} $master] } {
      set clock [clock_port [$inst findITerm CLK]]
      if { $last_clock ne "" && $clock ne $last_clock && !$latched } {
        lappend wrong "chain $chain changes from $last_clock to $clock without a lockup latch"
      }
      set last_clock $clock
      set last_name [$inst getName]
      set latched 0
      incr count
      set net [[$inst findITerm QN] getNet]
    } else {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
    if { $net eq "NULL" } {
      lappend wrong "chain $chain ends at [$inst getName]"
      break
    }
  }
  if { [string match {*stage1_q*} $last_name] } {
    lappend wrong "chain $chain ends on the synchronizer stage $last_name"
  }
  lappend lengths $count
}
set total [tcl::mathop::+ {*}$lengths]
set mean [expr {double($total) / $chain_count}]
foreach length $lengths {
  if { abs($length - $mean) > $chain_spread * $mean } {
    lappend wrong "a chain of $length flops against a mean of [format %.1f $mean]"
  }
}
if { $total != $scan_flops } {
  lappend wrong "chains hold $total of $scan_flops scan flops"
}
verdict [expr {[llength $wrong] == 0}] \
  "$chain_count scan chains of $lengths flops, each within 10% of the mean, with lockup latches, none ending on a synchronizer [lrange $wrong 0 9]"

puts "check_floorplan: $passed passed, $failed failed, $open open"
if { $failed > 0 } {
  exit 1
}
