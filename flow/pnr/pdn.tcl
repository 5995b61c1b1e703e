# Power grid: M9 straps down to the rails, M5, M8 and M9 mesh over the RAMs
source [file dirname [info script]]/load.tcl

read_db $::env(PNR_DIR)/taps.odb
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps
# The M9 straps run the full height and are the block's supply pins. Each
# reaches the rails it crosses through a via stack two cuts wide, which
# blocks only a few M3, M5 and M7 tracks. At a pitch of 8.64 um every
# tracker RAM (8.36 um wide) lies under a strap of each net.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# RAM supply pins
# The RAMs have their supply pins on M4, one of each net every 0.768 um.
# M5 straps cross them in pairs every 2.16 um, and join the M8 straps above
# through stacks of at most four rows of cuts, so that no M6 or M7 pad
# grows past the deck's 640 nm width limit under a 1.6 um M8 strap. The M8
# straps lie over the RAMs only. Over the rows an M8 strap runs along the
# rails and leaves those beneath it without a via to M9.
# The grid's halo is one row deep in y, so that the rail just outside a RAM
# row still gets its stacks to M9.
define_pdn_grid -macro -name rams -voltage_domains Core -cells $::env(PNR_MACROS) \
  -halo [list $::env(PNR_HALO_X) $::env(PNR_GRID_HALO_Y) $::env(PNR_HALO_X) $::env(PNR_GRID_HALO_Y)]
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid rams -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Where a rail's stack ends under an M8 strap of the RAM grid, its V8 cuts
# can stand closer to the strap's array than the deck allows.
source [file dirname [info script]]/pdn_vias.tcl
remove_close_via_arrays V8 0.057

# Every macro supply pin on the grid, the cells once they are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
