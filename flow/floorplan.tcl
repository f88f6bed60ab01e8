source flow/setup.tcl
source flow/reports.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints
file mkdir $build_dir/reports
report_unit_cells $build_dir/reports/synth_cells.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# TRACKS
# As the kit's, but M7 keeps only the block's own two tracks of each group of three.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
set m7_group_pitch [expr {$m7_group * $m7_pitch}]
foreach track $m7_own {
    make_tracks M7 -x_offset [expr {$m7_offset + $track * $m7_pitch}] -x_pitch $m7_group_pitch \
        -y_offset $m7_offset -y_pitch $m7_pitch
}
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_layers

# MACROS
# Each buffer is a column pair, one row per channel from the south, with the low half of the
# flit in the west column. The west column is mirrored, so that both columns' pins face the
# channel between them. The transmit pair stands off the west edge by the strip, the receive
# pair is flush with the east edge.
set pin_grid 0.048
# Stacked macros stand two M4 pitches apart. A memory's lowest pin lies 48 nm above its
# edge, inside the 72 nm that wide metal needs from the obstruction of the macro below.
set macro_gap [expr {2 * $pin_grid}]
set column_height [expr {$macro_column_rows * $macro_height + ($macro_column_rows - 1) * $macro_gap}]
set column_y [expr {$core_y0 + ($core_height - $column_height) / 2}]
set column_y [expr {round($column_y / $pin_grid) * $pin_grid}]
set transmit_west [expr {$core_x0 + $west_strip}]
set receive_west [expr {$core_x1 - 2 * $macro_width - $channel_width}]
dict set column_x $transmit_buffer low $transmit_west
dict set column_x $transmit_buffer high [expr {$transmit_west + $macro_width + $channel_width}]
dict set column_x $receive_buffer low $receive_west
dict set column_x $receive_buffer high [expr {$core_x1 - $macro_width}]
set orientation [dict create low MY high R0]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(\w+)\.g_channel\\?\[(\d+)\\?\]\.u_(low|high)\.u_macro$} $name -> unit channel half]} {
        error "Floorplan: macro $name is not one of the buffer halves"
    }
    set x [dict get $column_x $unit $half]
    set y [expr {$column_y + $channel * ($macro_height + $macro_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $half] -exact
}

# PINS
# Ring ports run along the north edge in the ring stop's order, flit ports face their
# buffer's channel on the south edge, the sideband sits at the centre of the south edge,
# and the rest run up the west edge around the clock at its middle.
proc port_bits {names} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {![regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
            set base $port
            set index 0
        }
        dict lappend ports $base [list $index $port]
    }
    set bits {}
    foreach name $names {
        if {![dict exists $ports $name]} {
            error "Floorplan: no port $name"
        }
        foreach bit [lsort -integer -index 0 [dict get $ports $name]] {
            lappend bits [lindex $bit 1]
        }
    }
    return $bits
}

proc place_row {ports layer edge_position from to {vertical 0}} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set location [expr {$vertical ? [list $edge_position $along] : [list $along $edge_position]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Ring ingress runs over the core logic region that holds its staging, ring egress over the
# receive pair whose channel holds the egress stage.
set logic_west [expr {$transmit_west + 2 * $macro_width + $channel_width + $macro_halo}]
set logic_east [expr {$receive_west - $macro_halo}]
place_row [port_bits $ring_in_ports] $north_layer $die_height $logic_west $logic_east
place_row [port_bits $ring_out_ports] $north_layer $die_height [expr {$receive_west + $macro_halo}] [expr {$core_x1 - $macro_halo}]

proc place_centred {ports layer edge_position centre pitch {vertical 0}} {
    set half_span [expr {([llength $ports] - 1) * $pitch / 2}]
    place_row $ports $layer $edge_position [expr {$centre - $half_span}] [expr {$centre + $half_span}] $vertical
}
set transmit_channel [expr {$transmit_west + $macro_width + $channel_width / 2}]
set receive_channel [expr {$receive_west + $macro_width + $channel_width / 2}]
place_centred [port_bits $flit_tx_ports] $south_layer 0 $transmit_channel $south_pin_pitch
place_centred [port_bits $flit_rx_ports] $south_layer 0 $receive_channel $south_pin_pitch
place_centred [port_bits $sideband_ports] $south_layer 0 [expr {$die_width / 2}] [expr {2 * $south_pin_pitch}]

set middle [expr {$die_height / 2}]
place_pin -pin_name $clock_port -layer $west_layer -location [list 0 $middle] -force_to_die_boundary
set south_bits [port_bits $west_south_ports]
set north_bits [port_bits $west_north_ports]
place_row $south_bits $west_layer 0 \
    [expr {$middle - (1 + [llength $south_bits]) * $west_pin_pitch}] [expr {$middle - 2 * $west_pin_pitch}] 1
place_row $north_bits $west_layer 0 \
    [expr {$middle + 2 * $west_pin_pitch}] [expr {$middle + (1 + [llength $north_bits]) * $west_pin_pitch}] 1

# KEEP-OUTS
# Rows stop short of every macro by the halo, and a blockage over the same ring keeps the
# global placer out of it too. Taps follow the kit's spacing.
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, double([$box xMin]) / $dbu - $macro_halo)}] \
        [expr {max($core_y0, double([$box yMin]) / $dbu - $macro_halo)}] \
        [expr {min($core_x1, double([$box xMax]) / $dbu + $macro_halo)}] \
        [expr {min($core_y0 + $core_height, double([$box yMax]) / $dbu + $macro_halo)}]]
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops

# RESET SYNCHRONIZER
# Both stages stand side by side four rows above the row of the root gates, at the centre
# of the logic region, so that the reset tree starts where its loads are centred. The
# placer would otherwise leave them 120 um apart, between the west pin and the flit domain.
set reset_stages {u_clock_reset.u_core_reset_sync.first_stage u_clock_reset.u_core_reset_sync.second_stage}
set reset_row [expr {int($core_height / 2 / $row_height) + 4}]
set reset_y [expr {$core_y0 + $reset_row * $row_height}]
set reset_x [expr {round(($logic_west + $logic_east) / 2 / $site_width) * $site_width}]

# The row's taps are already placed: the pair starts east of any that it would cover.
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box yMin] == round($reset_y * $dbu)} {
        lappend taken [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set pair_width 0.0
foreach stage $reset_stages {
    set cell [get_cells -filter "is_sequential" $stage*]
    if {[llength $cell] != 1} {
        error "Floorplan: [llength $cell] registers match $stage"
    }
    set pair_width [expr {$pair_width + double([[[$block findInst [get_name $cell]] getMaster] getWidth]) / $dbu}]
}
foreach span [lsort -real -index 0 $taken] {
    lassign $span west east
    if {$west < $reset_x + $pair_width && $east > $reset_x} {
        set reset_x [expr {ceil($east / $site_width) * $site_width}]
    }
}

foreach stage $reset_stages {
    set inst [$block findInst [get_name [get_cells -filter "is_sequential" $stage*]]]
    $inst setOrient [expr {$reset_row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($reset_x * $dbu)}] [expr {round($reset_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set reset_x [expr {$reset_x + double([[$inst getMaster] getWidth]) / $dbu}]
}

source flow/power_grid.tcl

save_stage floorplan
