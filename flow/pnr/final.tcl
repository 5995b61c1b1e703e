# Fill, final database, DEF, netlist and GDS
set start_time [clock seconds]
set_thread_count $::env(PNR_THREADS)
source flow/pnr/wired.tcl

read_db $::env(PNR_DIR)/eco_hold.odb
set block [ord::get_db_block]
set final_dir $::env(PNR_FINAL_DIR)
file mkdir $final_dir

# Fill
# Each Vt has its own implant, so every Vt brings its own fill cells. Decap
# cells are left out, because placed after routing they can break spacing
# to the wires.
set fill_cells {}
foreach vt $::env(PNR_VT) {
  foreach cell $::env(PNR_FILL_CELLS) {
    lappend fill_cells ${cell}_[string map {VT {}} $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Database, DEF and netlist
# Taps and fill have no function and stay out of the netlist.
require_wired "Final"
write_db $final_dir/6_final.odb
write_def $final_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/6_final.v

# GDS
# KLayout reads the LEF paths in the technology file relative to the
# DEF's folder. Written from anywhere else, the GDS loses its vias with no
# more than a warning, so the technology file is made for this folder.
set platform [file normalize $::env(PLATFORM_DIR)]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(PNR_VT) {
  set tag [string map {VT {}} $vt]
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $::env(PNR_MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $final_dir/lfu.lyt \
  --lef-files {*}$lefs --reference-dir $final_dir

# KLayout splits a DEF wire whose first or last segment is shorter than
# half its width, and warns. Read as joined paths such a wire stays whole.
set tech [open $final_dir/lfu.lyt]
set text [read $tech]
close $tech
set tech [open $final_dir/lfu.lyt w]
puts -nonewline $tech [string map {</lefdef> "  <joined-paths>true</joined-paths>\n  </lefdef>"} $text]
close $tech

# The RAMs are abstracts with no layout in the kit, so only they may stay
# empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) ^([join $::env(PNR_MACROS) |])$
exec klayout -zz -rd design_name=$::env(PNR_DESIGN) -rd in_def=$final_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$final_dir/6_final.gds \
  -rd tech_file=$final_dir/lfu.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

set memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
utl::report [format "final: %d instances, %.1f min, peak memory %.1f GB" [llength [$block getInsts]] \
  [expr {([clock seconds] - $start_time) / 60.0}] [expr {$memory / 1048576.0}]]
