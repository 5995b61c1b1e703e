# Hand-off views of lfu in a top of their own: LEF, Liberty and port budgets at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set top_sdc [expr {[info exists ::env(VIEWS_TOP_SDC)] ? $::env(VIEWS_TOP_SDC) : "$root/tests/cases/views_top.sdc"}]
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]
set report_dir $::env(VIEWS_CHECK_DIR)
file mkdir $report_dir
set report [open $report_dir/views_$corner.txt w]
set failures {}
suppress_message ORD 2056

proc note { text } {
  puts $::report $text
  puts $text
}

proc fail { text } {
  lappend ::failures $text
  note "FAIL $text"
}

proc finish {} {
  if { [llength $::failures] > 0 } {
    note "views_check: FAIL $::corner: [llength $::failures] failures, first: [lindex $::failures 0]"
    close $::report
    exit 1
  }
  note "views_check: pass $::corner: every timed port meets its budget"
  close $::report
  exit 0
}

# Views of this corner
foreach file [list $views/lfu.lef $views/lfu_$corner.lib $views/lfu_$corner.txt $top_sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
if { [llength $failures] > 0 } {
  finish
}

# Clock arrivals from the view's report
set source [open $views/lfu_$corner.txt]
set text [read $source]
close $source
foreach clock {core_clk reg_clk} {
  if { ![regexp "$clock insertion delay at \\d+ register pins: min (\\S+) ps, mean (\\S+) ps, max (\\S+) ps" $text -> early mean late] } {
    fail "lfu_$corner.txt gives no insertion delay of $clock"
    continue
  }
  note [format "%s insertion delay %s corner: min %.1f ps, mean %.1f ps, max %.1f ps" $clock $corner $early $mean $late]
  if { ![regexp "$clock budget reference (\\S+): early (\\S+) ps, late (\\S+) ps" $text -> pin early late] } {
    fail "lfu_$corner.txt gives no budget reference of $clock"
    continue
  }
  set ::${clock}_early $early
  set ::${clock}_late $late
  note [format "%s budget reference %s: early %.1f ps, late %.1f ps" $clock $pin $early $late]
}
if { [llength $failures] > 0 } {
  finish
}

# Abstract against the frozen outline
read_lef $platform/lef/asap7_tech_1x_201209.lef
if { [catch {read_lef $views/lfu.lef} message] } {
  fail "lfu.lef cannot be read: $message"
  finish
}
set master [[ord::get_db] findMaster lfu]
if { $master eq "NULL" } {
  fail "lfu.lef holds no macro lfu"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set source [open $root/flow/outline.txt]
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*(die_width|die_height)\s+([0-9.]+)} $line -> name value] } {
    set outline($name) $value
  }
}
close $source
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if { abs($width - $outline(die_width)) > 0.001 || abs($height - $outline(die_height)) > 0.001 } {
  fail "lfu.lef is $width x $height um, the outline $outline(die_width) x $outline(die_height) um"
}
note "lfu.lef: $width x $height um"

# Liberty model and top netlist
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $views/lfu_$corner.lib
read_verilog $root/tests/cases/views_top.v
link_design lfu_views_top

# Every signal pin of the abstract is a pin of the model, and the other way
set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend lef_pins [$mterm getName]
  }
}
set lib_names [lmap pin [get_lib_pins lfu_$corner/lfu/*] {get_property $pin name}]
set buses [lsort -unique [lmap name [lsearch -all -inline $lib_names {*\[*}] {regsub {\[\d+\]$} $name {}}]]
set lib_pins {}
foreach name $lib_names {
  if { $name ni $buses && $name ni {VDD VSS} } {
    lappend lib_pins $name
  }
}
set only_lef {}
foreach name $lef_pins {
  if { $name ni $lib_pins } {
    lappend only_lef $name
  }
}
set only_lib {}
foreach name $lib_pins {
  if { $name ni $lef_pins } {
    lappend only_lib $name
  }
}
if { [llength $only_lef] > 0 } {
  fail "[llength $only_lef] pins of lfu.lef are not in lfu_$corner.lib: [lrange $only_lef 0 4]"
}
if { [llength $only_lib] > 0 } {
  fail "[llength $only_lib] pins of lfu_$corner.lib are not in lfu.lef: [lrange $only_lib 0 4]"
}
note "pins: [llength $lef_pins] in lfu.lef, [llength $lib_pins] in lfu_$corner.lib"

# Budgets
if { [catch {read_sdc $top_sdc} message] } {
  fail "[file tail $top_sdc] cannot be read: $message"
  finish
}

# Ports that the block never reads or always drives low have no arc. The
# interface specification gives each such field.
proc untimed { name } {
  if { [regexp {^(fab_in_data|fab_out_data)\[(\d+)\]$} $name -> bus bit] } {
    # link area, zero at the fabric
    return [expr {$bit % 128 >= 96}]
  }
  if { [regexp {^adp_rx_data\[(\d+)\]$} $name -> bit] } {
    # seq field, not read on receive
    return [expr {$bit % 128 >= 117 && $bit % 128 <= 124}]
  }
  if { [regexp {^reg_addr\[(\d+)\]$} $name -> bit] } {
    # byte address bits
    return [expr {$bit <= 1}]
  }
  if { [regexp {^reg_wdata\[(\d+)\]$} $name -> bit] } {
    # above the widest writable field
    return [expr {$bit >= 6}]
  }
  if { [regexp {^reg_rdata\[(\d+)\]$} $name -> bit] } {
    # zero in every register
    return [expr {$bit in {19 20 21 23 28 29 31}}]
  }
  # held low by case analysis in functional operation
  expr {$name in {scan_en scan_mode}}
}

set groups {
  fabric   {fab_in_valid fab_in_data fab_out_credit fab_in_credit fab_out_valid fab_out_data}
  adapter  {adp_tx_credit adp_rx_valid adp_rx_data adp_ack_valid adp_ack_seq adp_link_up adp_tx_valid adp_tx_data adp_rx_credit}
  register {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata sts_irq sts_degraded}
  scan     {scan_en scan_mode scan_in scan_out}
  reset    {core_rst_n reg_rst_n}
}
set group_of [dict create]
dict for {group buses} $groups {
  foreach bus $buses {
    dict set group_of $bus $group
  }
}
set members [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bus [regsub {\[\d+\]$} $name {}]
  if { $bus in {core_clk reg_clk} } {
    continue
  }
  if { ![dict exists $group_of $bus] } {
    fail "$name belongs to no interface of the budgets"
    continue
  }
  dict lappend members "[dict get $group_of $bus] [get_property $port direction]" $port
}

# Slack of an input at the block's pin, of an output at the top's port
proc slack { port side } {
  set object $port
  if { [get_property $port direction] eq "input" } {
    set object [get_pins u_lfu/[get_full_name $port]]
  }
  set value [get_property $object slack_$side]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

note [format "%-9s %-6s %6s %8s %8s %10s %10s" interface dir ports untimed unbudget "setup ps" "hold ps"]
dict for {group buses} $groups {
  foreach direction {input output} {
    if { ![dict exists $members "$group $direction"] } {
      continue
    }
    set ports [dict get $members "$group $direction"]
    set untimed_count 0
    set missing {}
    set setup ""
    set hold ""
    set setup_port ""
    set hold_port ""
    foreach port $ports {
      set name [get_full_name $port]
      set max [slack $port max]
      set min [slack $port min]
      if { [untimed $name] } {
        incr untimed_count
        if { $max ne "" } {
          fail "$name is timed, though the block should leave it unread or constant"
        }
        continue
      }
      if { $max eq "" } {
        lappend missing $name
        continue
      }
      if { $setup eq "" || $max < $setup } {
        set setup $max
        set setup_port $name
      }
      if { $min ne "" && ($hold eq "" || $min < $hold) } {
        set hold $min
        set hold_port $name
      }
    }
    note [format "%-9s %-6s %6d %8d %8d %10s %10s   %s %s" $group $direction [llength $ports] $untimed_count \
      [llength $missing] [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
      $setup_port $hold_port]
    if { [llength $missing] > 0 } {
      fail "$group $direction: [llength $missing] ports have no budgeted path: [lrange $missing 0 4]"
    }
    if { $setup ne "" && $setup < 0 } {
      fail [format "%s %s: setup %.1f ps at %s" $group $direction $setup $setup_port]
    }
    if { $hold ne "" && $hold < 0 } {
      fail [format "%s %s: hold %.1f ps at %s" $group $direction $hold $hold_port]
    }
  }
}

finish
