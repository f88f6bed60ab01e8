# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps that also cross the macros' M4 supply bars,
# and an M8/M9 mesh with the block pins on M9. Each M5 strap is centred on one of the block's
# own M7 tracks, so that the stacked vias up to M8 land on it and never on the top's tracks.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set m7_group_pitch [expr {$m7_group * $m7_pitch}]
set first_track [expr {$m7_offset + ceil(($core_left + $strap_m5_offset - $m7_offset) / $m7_group_pitch) * $m7_group_pitch}]
set m5_offset [expr {$first_track - $core_left - $strap_m5_width / 2}]

define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_m9_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from an M5 strap to an M8 strap is a column of at most four of the kit's fixed
# vias. The generated M7-M8 via has no M7 enclosure, which the V7 enclosure rule refuses on
# a pad only one track wide, and a taller stack gives M6 pads over their 640 nm limit. The
# M8 straps are twice as dense as the M9 ones to make up the cuts for the memories' supply.
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -cut_pitch $stack_cut_pitch -ongrid {M6 M7} -max_rows 4 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The core's M5 straps cross each macro; only the vias down to its M4 supply bars are added.
define_pdn_grid -name macros -macro -cells $macro_name -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
