# Supply via arrays whose cuts stand too close

# Cut boxes of a via shape, in database units
proc via_cuts { sbox cut_layer } {
  set via [$sbox getBlockVia]
  if { $via eq "NULL" } {
    return {}
  }
  lassign [$sbox getViaXY] x y
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq $cut_layer } {
      lappend cuts [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $cuts
}

proc cut_distance { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  expr {hypot($dx, $dy)}
}

# Two arrays clash where a cut of one stands closer than the spacing to a
# cut of the other without being the same cut.
proc arrays_clash { cuts other_cuts spacing } {
  foreach cut $cuts {
    foreach other $other_cuts {
      if { $cut eq $other } {
        continue
      }
      if { [cut_distance $cut $other] < $spacing } {
        return 1
      }
    }
  }
  return 0
}

# The smaller of two clashing arrays of one net goes. It lies on metal of
# that net on both layers, which the larger array already joins, so no
# shape loses its connection.
proc remove_close_via_arrays { cut_layer spacing_um } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set spacing [expr {$spacing_um * $dbu}]
  set bucket_size [expr {10 * $dbu}]

  set arrays {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set cuts [via_cuts $sbox $cut_layer]
        if { [llength $cuts] == 0 } {
          continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
        lappend arrays [list $net_name $sbox $cuts [list $x0 $y0 $x1 $y1]]
      }
    }
  }

  # Arrays by 10 um bucket, for neighbours
  set buckets [dict create]
  for {set index 0} {$index < [llength $arrays]} {incr index} {
    lassign [lindex $arrays $index 3] x0 y0 x1 y1
    for {set bx [expr {int(($x0 - $spacing) / $bucket_size)}]} {$bx <= int(($x1 + $spacing) / $bucket_size)} {incr bx} {
      for {set by [expr {int(($y0 - $spacing) / $bucket_size)}]} {$by <= int(($y1 + $spacing) / $bucket_size)} {incr by} {
        dict lappend buckets "$bx,$by" $index
      }
    }
  }

  set removed [dict create]
  dict for {key members} $buckets {
    foreach first $members {
      foreach second $members {
        if { $second <= $first || [dict exists $removed $first] || [dict exists $removed $second] } {
          continue
        }
        set box [lindex $arrays $first 3]
        set other_box [lindex $arrays $second 3]
        if { [cut_distance $box $other_box] >= $spacing } {
          continue
        }
        if { ![arrays_clash [lindex $arrays $first 2] [lindex $arrays $second 2] $spacing] } {
          continue
        }
        if { [lindex $arrays $first 0] ne [lindex $arrays $second 0] } {
          lassign $box x0 y0
          utl::warn FLW 17 [format "%s arrays of VDD and VSS clash at (%.3f, %.3f)" \
            $cut_layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          continue
        }
        if { [llength [lindex $arrays $first 2]] <= [llength [lindex $arrays $second 2]] } {
          dict set removed $first 1
        } else {
          dict set removed $second 1
        }
      }
    }
  }

  foreach index [dict keys $removed] {
    lassign [lindex $arrays $index] net_name sbox cuts box
    lassign $box x0 y0
    utl::report [format "removed %s array of %d cuts at (%.3f, %.3f) on %s" \
      $cut_layer [llength $cuts] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $net_name]
    odb::dbSBox_destroy $sbox
  }
  utl::report "[dict size $removed] $cut_layer via arrays removed of [llength $arrays]"
}
