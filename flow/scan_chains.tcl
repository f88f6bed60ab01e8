source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl
load_stage global_place
file mkdir $build_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# The clusters go in as fixed cells on the first global placement, so that the incremental
# placement spreads the logic round them. Every grid point inside a macro's halo is left out.
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set middle [expr {[$core xMin] + [$core dx] / 2}]
set macro_boxes {}
set pair_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        set pin [[$inst findITerm clk] getBBox]
        dict lappend pair_pins [[[[$inst findITerm clk] getNet] getFirstOutput] getInst] \
            [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
}

# Free sites of each row: the rows less the fixed cells (taps and end caps) and the places
# that the clock tree takes later. Each memory pair's gate and tap stand in its channel at
# the height of the pair's clock pins, and the root gates at the centre of the logic region.
set keepouts {}
foreach {gate pins} $pair_pins {
    lassign $pins x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend keepouts [list [expr {$x - 6 * $dbu}] [expr {$y - 3 * $dbu}] [expr {$x + 6 * $dbu}] [expr {$y + 3 * $dbu}]]
}
set transmit_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 2] < $middle ? [lindex $box 2] : [continue]}}]]
set receive_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[lindex $box 0] > $middle ? [lindex $box 0] : [continue]}}]]
set root_x [expr {($transmit_east + $receive_west) / 2}]
set root_y [expr {[$core yMin] + [$core dy] / 2}]
lappend keepouts [list [expr {$root_x - 5 * $dbu}] [expr {$root_y - $dbu}] [expr {$root_x + 5 * $dbu}] [expr {$root_y + $dbu}]]

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    dict for {y spans} $row_spans {
        if {$y + round($row_height * $dbu) > $y0 && $y < $y1} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
}

# The free place nearest to (x, y) for a cell of the given width, within three rows and 8 um
# of it: {x y orientation}, or nothing.
proc free_place {x y width} {
    global row_spans taken site dbu row_height
    set row_pitch [expr {round($row_height * $dbu)}]
    set reach [expr {round(8.0 * $dbu)}]
    set best {}
    set best_distance ""
    foreach row_y [dict keys $row_spans] {
        if {abs($row_y - $y) > 3 * $row_pitch} {
            continue
        }
        set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach span [dict get $row_spans $row_y] {
            lassign $span span_x0 span_x1 orientation
            set start [expr {$span_x0 + (($x - $width / 2 - $span_x0) / $site) * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                foreach cell_x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                    if {$cell_x < $span_x0 || $cell_x + $width > $span_x1} {
                        continue
                    }
                    set clear 1
                    foreach interval $used {
                        if {$cell_x < [lindex $interval 1] && $cell_x + $width > [lindex $interval 0]} {
                            set clear 0
                            break
                        }
                    }
                    set distance [expr {abs($cell_x + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$clear && ($best_distance eq "" || $distance < $best_distance)} {
                        set best [list $cell_x $row_y $orientation]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# Each cluster's flop is clocked by the branch that clocks most registers within half a
# pitch of it, or else the nearest register, so that a later fix never rewires a clock pin.
set branch_gates {u_clock_reset.u_core_gate.u_icg u_clock_reset.u_flit_gate.u_icg u_clock_reset.u_sb_gate.u_icg}
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
        if {$branch in $branch_gates} {
            lassign [$inst getLocation] x y
            lappend registers [list $x $y $branch]
        }
    }
}

# The grid is set so that the transmit channel's centre line, where the memory gates stand,
# falls midway between two columns. The tree builder takes fixed cells as obstacles, and a
# cluster beside a gate moved its tree's last buffer 37 um away and clocked the memories
# 44 ps late.
set transmit_columns [lsort -integer -index 0 [lmap box $macro_boxes {expr {[lindex $box 2] < $middle ? [lrange $box 0 2] : [continue]}}]]
set channel_x [expr {([lindex $transmit_columns 0 2] + [lindex $transmit_columns end 0]) / 2}]
set cluster_cells [concat [list $spare_flop 1] $spare_gates]
set first_x [expr {[$core xMin] + ($channel_x + $pitch / 2 - [$core xMin]) % $pitch}]
set columns [expr {([$core xMax] - $first_x) / $pitch + 1}]
set rows [expr {int([$core dy] / $pitch) + 1}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set clusters 0
set spares 0
set branch_counts {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set inside 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }

        set counts {}
        set nearest ""
        foreach register $registers {
            lassign $register register_x register_y branch
            set dx [expr {abs($register_x - $x)}]
            set dy [expr {abs($register_y - $y)}]
            if {$dx <= $pitch / 2 && $dy <= $pitch / 2} {
                dict incr counts $branch
            }
            if {$nearest eq "" || $dx + $dy < [lindex $nearest 0]} {
                set nearest [list [expr {$dx + $dy}] $branch]
            }
        }
        set branch [lindex $nearest 1]
        if {[dict size $counts]} {
            set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }

        set prefix spare_${column}_${row}
        set low [odb::dbNet_create $block ${prefix}_low]
        set members {}
        foreach {cell count} [concat [list $spare_tie 1] $cluster_cells] {
            set master [$db findMaster ${cell}_$spare_flavour]
            set kind [expr {$cell eq $spare_flop ? "flop" : $cell eq $spare_tie ? "tie" : [string tolower [regsub {x\d+$} $cell {}]]}]
            for {set index 0} {$index < $count} {incr index} {
                set place [free_place $x $y [$master getWidth]]
                if {![llength $place]} {
                    error "Spare cells: no room for $cell near [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um"
                }
                lassign $place cell_x cell_y orientation
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                $inst setOrient $orientation
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus FIRM
                dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
                lappend members $inst
            }
        }
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin eq "CLK"} {
                    $iterm connect [[[$block findInst $branch] findITerm GCLK] getNet]
                    dict incr branch_counts $branch
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        [[lindex $members 0] findITerm L] connect $low
        incr clusters
        incr spares [llength $members]
    }
}
puts "Spare cells: $spares in $clusters clusters at a pitch of $spare_pitch um, flops on [join [lmap {branch count} $branch_counts {list $branch $count}] {, }]"

# SCAN CHAINS
stitch_scan_chains $build_dir/reports/scan_chains.txt

# The supplies are joined before the spare gates are made dont_touch, which global_connect
# skips. The spare flops stay free until the tree is built, because the tree builder and the
# stitch refuse a dont_touch flop.
global_connect
hold_spare_cells

# INCREMENTAL PLACEMENT
# The lockups start on their source flops, and the placer settles them and the flops
# along the new scan wires.
global_placement -incremental -timing_driven -density $place_density
save_stage scan_chains

estimate_parasitics -placement
report_clock_slack $build_dir/reports/scan_chains_slack.txt
