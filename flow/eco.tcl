source flow/setup.tcl
source flow/reports.tcl
source flow/corners.tcl
file mkdir $build_dir/reports

# SESSION
# Both modes are timed as sign-off times them, each at SS and FF, on extracted wires.
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty $lib
    }
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corner_libs] {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
source $rc_script
set_dont_use $dont_use
set_layers
set_mode func

proc extract_routed {} {
    global platform_dir
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Setup and hold slack of each clock in each mode and corner, and the count of limit
# violations, into one report. Returns the worst setup and hold slack.
proc report_eco_timing {file} {
    set worst_slack [dict create max 1e6 min 1e6]
    set out [open $file w]
    puts $out [format "%-6s %-10s %-12s %10s %12s %10s %12s" mode clock scene setup_wns setup_tns hold_wns hold_tns]
    foreach mode {func shift} {
        set_mode $mode
        foreach clock [all_clocks] {
            foreach scene [lmap scene [sta::scenes] {$scene name}] {
                if {![string match ${mode}_* $scene]} {
                    continue
                }
                set row [list $mode [get_name $clock] $scene]
                foreach delay {max min} {
                    set worst ""
                    set total 0.0
                    foreach path [find_timing_paths -to $clock -path_delay $delay -scenes $scene \
                            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
                        set slack [get_property $path slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                        if {$slack < 0} {
                            set total [expr {$total + $slack}]
                        }
                    }
                    if {$worst ne ""} {
                        dict set worst_slack $delay [expr {min([dict get $worst_slack $delay], $worst)}]
                    }
                    lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [format %.1f $total]
                }
                puts $out [format "%-6s %-10s %-12s %10s %12s %10s %12s" {*}$row]
            }
        }
        with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        set violations [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
        puts $out "$mode: $violations slew, capacitance or fanout violations"
    }
    set_mode func
    close $out
    puts [exec cat $file]
    return $worst_slack
}

# Master, location and orientation of every cell but the fillers.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# BEFORE
extract_routed
set worst_before [report_eco_timing $build_dir/reports/eco_before.txt]
set cells_before [cell_snapshot]
set nets_before [signal_nets]

# GUARD BANDS
# Slack and limit margins in ps and percent, for the difference between the flow's
# timing and sign-off's, as derived in the plan.
set eco_setup_margin 10
set eco_hold_margin 12
set eco_slew_margin 10
set eco_cap_margin 10

# REPAIR
# Fillers make room for new and resized cells. Setup and hold are repaired only where an
# end misses its guard band, because the hold repair otherwise pads every narrow end.
remove_fillers
global_route -start_incremental
hold_port_buffers
hold_spare_cells 1
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
cap_slvt
if {[dict get $worst_before max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_buffer_removal -skip_cell_moves
}
if {[dict get $worst_before min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
}

# Every cell that the repair left alone is locked through legalization, so that only new
# and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGES
# Each change is listed cell by cell, and every net on a new, resized or moved cell loses
# its wires, so that the router joins the pins where they now stand.
set cells_after [cell_snapshot]
set changes {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changes [list added $name [lindex $state 0]]
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend changes [list resized $name "[lindex [dict get $cells_before $name] 0] -> [lindex $state 0]"]
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend changes [list moved $name [lindex $state 0]]
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changes [list removed $name [lindex $state 0]]
    }
}

set rewired {}
foreach change $changes {
    lassign $change kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rewired [$net getName]] < 0} {
            lappend rewired [$net getName]
        }
    }
}
set nets_after [signal_nets]

set out [open $build_dir/reports/eco_changes.txt w]
foreach change $changes {
    puts $out [format "cell %-8s %-60s %s" {*}$change]
}
foreach name $nets_after {
    if {$name ni $nets_before} {
        puts $out [format "net  %-8s %s" added $name]
    }
}
foreach name $nets_before {
    if {$name ni $nets_after} {
        puts $out [format "net  %-8s %s" removed $name]
    }
}
foreach name $rewired {
    if {$name in $nets_before} {
        puts $out [format "net  %-8s %s" rerouted $name]
    }
}
if {![llength $changes]} {
    puts $out "no change: every path, limit and guard band was met on the routed layout"
}
close $out
puts [exec cat $build_dir/reports/eco_changes.txt]

# UNCHANGED
# With nothing to change, the routed layout goes on as it stands.
if {![llength $changes]} {
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file copy -force $build_dir/route.def $build_dir/eco.def
    file copy -force $build_dir/reports/eco_before.txt $build_dir/reports/eco_after.txt
    exit
}

# INCREMENTAL ROUTE
foreach name $rewired {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

filler_placement $filler_masters
global_connect

# CHECKS
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/eco_check_drc.rpt
set drc_faults [llength [regexp -all -inline -line {^\s*violation type} [exec cat $build_dir/reports/eco_check_drc.rpt]]]
puts "ECO checks: $wiring_faults wiring faults, $drc_faults DRC violations"

# AFTER
extract_routed
report_eco_timing $build_dir/reports/eco_after.txt
save_stage eco
