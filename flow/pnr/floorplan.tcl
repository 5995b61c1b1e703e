# Floorplan: outline, macro columns, keep-outs and tracks
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

read_cell_views
read_verilog $::env(PNR_NETLIST)
link_design $::env(PNR_DESIGN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops
# The plain flops become scan flops before the outline is sized, because
# utilization is fixed on the scan netlist.
replace_scan_flops

# Tie cells, one per load
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TIE* $master] } {
    lappend tie_cells $master
  }
}
foreach tie_cell [lsort -unique $tie_cells] {
  set output [expr {[string match TIEHI* $tie_cell] ? "H" : "L"}]
  repair_tie_fanout [lindex [get_lib_pins */$tie_cell/$output] 0]
}

# Outline
# The die and core were frozen at RTL freeze (flow/outline.txt), so
# utilization follows from the netlist and is reported here.
set outline [dict create]
set outline_file [open $::env(PNR_OUTLINE)]
while { [gets $outline_file line] >= 0 } {
  if { [regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> name value] } {
    dict set outline $name $value
  }
}
close $outline_file
foreach name {die_width die_height core_width core_height} {
  if { ![dict exists $outline $name] } {
    utl::error FLW 15 "$::env(PNR_OUTLINE) gives no $name"
  }
}
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
set core_width [dict get $outline core_width]
set core_height [dict get $outline core_height]

# The margin is a whole number of 2.16 um steps, where rows (0.27 um) and M4
# tracks (0.048 um) meet, so that macros placed on that step land on both.
set row_height 0.27
set site_width 0.054
set margin 2.16
if { abs($die_width - $core_width - 2 * $margin) > 0.0005
     || abs($die_height - $core_height - 2 * $margin) > 0.0005 } {
  utl::error FLW 16 "outline core does not sit $margin um inside the die"
}
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_constraints

lassign [design_area] cell_area macro_area
utl::report [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# Replay RAMs come in pairs that share an address bus. Pairs and tracker
# RAMs are dealt to the channel columns west to east in name order.
set replay_by_address [dict create]
set tracker_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set address [[$inst findITerm "addr_in\[0\]"] getNet]
      dict lappend replay_by_address [$address getName] [$inst getName]
    }
    fakeregfile_128x64 {
      lappend tracker_rams [$inst getName]
    }
  }
}

set columns 6
set pairs {}
dict for {address members} $replay_by_address {
  if { [llength $members] != 2 } {
    utl::error FLW 10 "address net $address drives [llength $members] replay RAMs instead of two"
  }
  lappend pairs [lsort -dictionary $members]
}
set pairs [lsort -dictionary -index 0 $pairs]
set tracker_rams [lsort -dictionary $tracker_rams]
if { [llength $pairs] != $columns || [llength $tracker_rams] != $columns } {
  utl::error FLW 11 "expected $columns replay RAM pairs and $columns tracker RAMs"
}

# Bands, from the south edge
# The 2.16 um step keeps each macro on the row and M4 track grid. The
# replay RAMs sit on the egress band, and the tracker RAMs on the first step
# above them, 1.2 um higher, since neither has pins on those edges.
set step 2.16
set replay_width 16.72
set replay_height 42.0
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set column_width [expr {$core_width / $columns}]
set replay_y [expr {$core_y + $step * round($::env(PNR_EGRESS_BAND) / $step)}]
set tracker_y [expr {$replay_y + $step * ceil($replay_height / $step)}]

# Adjacent columns put their RAMs back to back across a 1.08 um gap, which
# the halos close, so that each column keeps one central channel.
set back_gap 1.08
for {set column 0} {$column < $columns} {incr column} {
  set column_x [expr {$core_x + $column * $column_width}]
  set west_x [expr {$column_x + $back_gap / 2}]
  set east_x [expr {$column_x + $column_width - $back_gap / 2 - $replay_width}]
  set west_x [expr {$site_width * round($west_x / $site_width)}]
  set east_x [expr {$site_width * floor($east_x / $site_width)}]
  lassign [lindex $pairs $column] west_ram east_ram
  place_macro -macro_name $west_ram -location [list $west_x $replay_y] -orientation MY
  place_macro -macro_name $east_ram -location [list $east_x $replay_y] -orientation R0
  place_macro -macro_name [lindex $tracker_rams $column] -location [list $west_x $tracker_y] -orientation MY
}

# Macro legality
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 12 "[$inst getName] lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0
       || ([$box yMin] - [$core yMin]) % round($step * $dbu) != 0 } {
    utl::error FLW 13 "[$inst getName] is off the row and track grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 14 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs
# Rows stop a halo short of every macro, so that its pins stay reachable.
cut_rows -halo_width_x $::env(PNR_HALO_X) -halo_width_y $::env(PNR_HALO_Y) \
  -row_min_width $::env(PNR_ROW_MIN_WIDTH)

# Hold repair needs about five buffers on each RAM input, and they must sit
# at its pins. A soft blockage along each pin edge keeps global placement
# out of that strip while leaving it to the repair and the legalizer.
proc pin_edge_strip { name width } {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set halo [expr {round($::env(PNR_HALO_X) * $dbu)}]
  set reserve [expr {round($width * $dbu)}]
  if { [$inst getOrient] eq "MY" } {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $reserve}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $reserve}]
  }
  create_blockage -soft -region [list [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach pair $pairs {
  foreach ram $pair {
    pin_edge_strip $ram $::env(PNR_HOLD_STRIP_REPLAY)
  }
}
foreach ram $tracker_rams {
  pin_edge_strip $ram $::env(PNR_HOLD_STRIP_TRACKER)
}

save_stage floorplan
