# Outline of an lfu database against flow/outline.txt, and the starting utilization
#
#   openroad -no_init -exit scripts/check_outline.tcl   (from the root)

proc setting { name default } {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Databases
# The floorplan gives the starting utilization.
set outline_file [setting CHECK_OUTLINE_FILE flow/outline.txt]
set checked_db [setting CHECK_OUTLINE_DB build/lfu/final/6_final.odb]
set start_db [setting CHECK_OUTLINE_START_DB build/lfu/pnr/floorplan.odb]
set target_utilization 56.0
set utilization_margin 1.0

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

proc fail { text } {
  puts "check_outline: FAIL $text"
  exit 1
}

# Die and core sizes in um, and the standard cell and macro area in um2
proc measure { path } {
  if { ![file exists $path] } {
    fail "$path not found"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    fail "$path could not be read: $message"
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set sizes [dict create \
    die_width [expr {[$die dx] / $dbu}] \
    die_height [expr {[$die dy] / $dbu}] \
    core_width [expr {[$core dx] / $dbu}] \
    core_height [expr {[$core dy] / $dbu}] \
    cell_area $area]
  odb::dbDatabase_destroy $db
  return $sizes
}

set names {die_width die_height core_width core_height}
set start [measure $start_db]

# Outline file
if { ![file exists $outline_file] } {
  fail "$outline_file not found"
}
set expected [dict create]
set source [open $outline_file]
while { [gets $source line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 2 || [lindex $line 0] ni $names || ![string is double -strict [lindex $line 1]] } {
    fail "$outline_file: cannot read '$line'"
  }
  dict set expected {*}$line
}
close $source
foreach name $names {
  if { ![dict exists $expected $name] } {
    fail "$outline_file has no $name"
  }
}

set failed 0

# Outline, to the database unit
foreach path [lsort -unique [list $start_db $checked_db]] {
  set sizes [expr {$path eq $start_db ? $start : [measure $path]}]
  set wrong {}
  foreach name $names {
    if { abs([dict get $sizes $name] - [dict get $expected $name]) > 0.0005 } {
      lappend wrong [format "%s %.3f instead of %.3f" $name [dict get $sizes $name] [dict get $expected $name]]
    }
  }
  set text [format "die %.3f x %.3f um, core %.3f x %.3f um" {*}[lmap name $names {dict get $sizes $name}]]
  if { [llength $wrong] > 0 } {
    puts "check_outline: FAIL $path: [join $wrong {, }]"
    incr failed
  } else {
    puts "check_outline: pass $path: $text as in $outline_file"
  }
}

# Starting utilization
# It is read at the floorplan, because the later stages add clock tree,
# repair buffers, taps and fill.
set utilization [expr {100.0 * [dict get $start cell_area] / ([dict get $start core_width] * [dict get $start core_height])}]
set text [format "starting utilization %.2f%% against %.0f +/- %.0f%%, from %s" \
  $utilization $target_utilization $utilization_margin $start_db]
set met [expr {abs($utilization - $target_utilization) <= $utilization_margin}]
set reason [pending_reason utilization]
if { $reason ne "" && $met } {
  puts "check_outline: FAIL $text, but signoff/pending still lists utilization: remove the row"
  incr failed
} elseif { $reason ne "" } {
  puts "check_outline: OPEN $text (listed in signoff/pending: $reason)"
} elseif { !$met } {
  puts "check_outline: FAIL $text"
  incr failed
} else {
  puts "check_outline: pass $text"
}

if { $failed > 0 } {
  exit 1
}
