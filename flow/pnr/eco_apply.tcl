# Threshold-voltage swaps of the ECO, on the routed database
# The timing ECO swaps route.odb into eco.odb by eco_swaps.txt; the hold
# ECO names its own files (PNR_ECO_IN, PNR_ECO_SWAPS, PNR_ECO_OUT).
foreach {name default} {PNR_ECO_IN route.odb PNR_ECO_SWAPS eco_swaps.txt PNR_ECO_OUT eco.odb} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $default
  }
}
read_db $::env(PNR_DIR)/$::env(PNR_ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swaps [open $::env(PNR_DIR)/$::env(PNR_ECO_SWAPS)]
set count 0
while { [gets $swaps line] >= 0 } {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 60 "ECO swap list names $name, which the routed database does not hold"
  }
  if { [[$inst getMaster] getName] ne $master_name } {
    $inst swapMaster [$db findMaster $master_name]
    incr count
  }
}
close $swaps
utl::report "ECO: $count cells swapped, from $::env(PNR_ECO_SWAPS)"

write_db $::env(PNR_DIR)/$::env(PNR_ECO_OUT)
