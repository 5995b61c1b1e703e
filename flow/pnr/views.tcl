# Hand-off views of the final layout at one corner and in one mode
# Each corner has a session of its own. With both loaded, the fast view
# took the slow corner's clock-to-output, which hides hold misses at the top.
set_thread_count $::env(PNR_THREADS)
suppress_message STA 1140

set corner $::env(PNR_VIEW_CORNER)
set mode $::env(PNR_VIEW_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set design $::env(PNR_DESIGN)
set views $::env(PNR_VIEWS_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(PNR_VT) {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
foreach macro $::env(PNR_MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(PNR_FINAL_DIR)/6_final.odb

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction. The shift session reads the functional session's file.
set spef $views/${design}_$corner.spef
if { $mode eq "func" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints without outside drivers
# write_timing_model adds an input's driving cell to every arc from it,
# 25 ps on the clock port, so the model and the hand-off constraints leave
# the drivers to the level above.
set source [open $::env(PNR_SDC)]
set text [read $source]
close $source
set model_sdc $views/${design}_${mode}_model.sdc
set sink [open $model_sdc w]
puts -nonewline $sink [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $sink
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Liberty model, functional mode only
# The model takes its clock latency from the layout, with no source latency.
set_clock_latency -source 0 [all_clocks]
if { $mode eq "func" } {
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}

# Timing and clock figures of this corner and mode
# The mean is the reference of the port budgets in the block's constraints.
set report_name [expr {$mode eq "func" ? "${design}_$corner.txt" : "${design}_${mode}_$corner.txt"}]
set report [open $views/$report_name w]
puts $report [format "%s corner, %s mode, extracted: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $corner $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
# A latch that no rising clock edge reaches has an infinite arrival.
proc finite { values } {
  set kept {}
  foreach value $values {
    if { abs($value) < 1e20 } {
      lappend kept $value
    }
  }
  return $kept
}
set latencies [finite [lmap pin [sta::all_registers -clock_pins] {get_property $pin arrival_max_rise}]]
set block [ord::get_db_block]
set clock_slew 0.0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
  }
}
puts $report [format "clock latency at the register pins of both clocks %.0f to %.0f ps, worst slew at any clock tree pin %.1f ps" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $clock_slew]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pins [all_registers -clock $name -clock_pins]
  set early [finite [lmap pin $pins {get_property $pin arrival_min_rise}]]
  set late [finite [lmap pin $pins {get_property $pin arrival_max_rise}]]
  puts $report [format "%s insertion delay at %d register pins: min %.1f ps, mean %.1f ps, max %.1f ps" \
    $name [llength $pins] [tcl::mathfunc::min {*}$early] [mean_clock_arrival $name] [tcl::mathfunc::max {*}$late]]
  # The port delays refer to the register nearest the mean, whose early
  # and late arrivals bound the budgets' reference.
  set reference [lindex [at_mean_arrival $name] 3]
  puts $report [format "%s budget reference %s: early %.1f ps, late %.1f ps" $name [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# Worst slack at the ports of each interface, to compare with the model
# at the level above. An input that nothing reads would show its input
# delay as negative slack, so only inputs with loads count. The slack of a
# path query from the ports would do, but find_timing_paths -from crashed
# OpenROAD on its second such query in this session.
set interfaces {
  fabric   {fab_in_valid fab_in_data fab_out_credit fab_in_credit fab_out_valid fab_out_data}
  adapter  {adp_tx_credit adp_rx_valid adp_rx_data adp_ack_valid adp_ack_seq adp_link_up adp_tx_valid adp_tx_data adp_rx_credit}
  register {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata sts_irq sts_degraded}
  scan     {scan_in scan_out}
}
dict for {interface buses} $interfaces {
  foreach direction {input output} {
    set setup {}
    set hold {}
    foreach port [get_ports [lmap bus $buses {string cat $bus*}]] {
      if { [get_property $port direction] ne $direction } {
        continue
      }
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if { $direction eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0) } {
        continue
      }
      lappend setup [get_property $port slack_max]
      lappend hold [get_property $port slack_min]
    }
    set setup [finite $setup]
    set hold [finite $hold]
    if { [llength $setup] > 0 && [llength $hold] > 0 } {
      puts $report [format "%s %s ports: setup %.1f ps, hold %.1f ps" $interface $direction \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    }
  }
}

# Worst paths of the corner and mode
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts $report [format "worst %s path: %.1f ps from %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Replay read: bank RAM, bus select and wire to the egress registers
if { $mode eq "func" } {
  set path [lindex [find_timing_paths -from [get_cells -filter "ref_name == fakeram_256x64" *] -path_delay max] 0]
  puts $report [format "replay read from the bank RAMs: setup %.1f ps at %s" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report

# Constraints of this mode, from the slow sessions
if { $corner eq "slow" } {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# Abstract and netlist, from the slow functional session
if { $corner eq "slow" && $mode eq "func" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
}
