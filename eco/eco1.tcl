source flow/setup.tcl
source flow/reports.tcl
source flow/corners.tcl
set start_db $::env(ECO_START)
set unit_dir $::env(ECO_UNITS)
file mkdir $build_dir/reports $build_dir/final

# SESSION
# Both modes at SS and FF, as in the flow's ECO stage, defined once the edits are done.
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty $lib
    }
}
read_db $start_db
source $rc_script
set_dont_use $dont_use
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

source eco/eco1_edit.tcl

# BEFORE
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

set cells_before [cell_snapshot]
proc moved_report {label} {
    set moved 0
    dict for {name state} [cell_snapshot] {
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] ne $state} {
            incr moved
        }
    }
    puts "Start cells off their place after $label: $moved"
}
set nets_before [signal_nets]
remove_fillers
global_route -start_incremental

# EDITS
set new_cells [eco1_edit $unit_dir]

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean place of the placed cells it joins, taken again until
# every new cell has one, and is then legalized into the nearest free sites with every
# other cell locked.
set unplaced $new_cells
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        } else {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "[llength $waiting] new cells join no placed cell"
    }
    set unplaced $waiting
}

proc legalize_new {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
legalize_new $cells_before
moved_report placed
global_connect
global_route -end_incremental

# TIMING
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corner_libs] {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
set_mode func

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

proc report_new_paths {file} {
    set out [open $file w]
    foreach end [list {u_flit_packer.tx_valid$_DFF_P_/D} u_rx_unpacker.eco1_seq_valid_gated_n u_rx_unpacker.eco1_link_down_next] {
        foreach delay {max min} {
            if {[string match */D $end]} {
                with_output_to_variable text {report_checks -to [get_pins $end] -path_delay $delay -format full -fields {fanout}}
            } else {
                with_output_to_variable text {report_checks -through [get_nets $end] -path_delay $delay -format full -fields {fanout}}
            }
            puts $out $text
        }
    }
    close $out
}

estimate_parasitics -global_routing
set worst_placed [report_eco_timing $build_dir/reports/eco1_placed.txt]
report_new_paths $build_dir/reports/eco1_placed_paths.txt

# GUARD BANDS
# The margins of the flow's ECO stage, from the plan.
set eco_setup_margin 10
set eco_hold_margin 5
set sideband_hold_margin 20
set eco_slew_margin 10
set eco_cap_margin 10

# REPAIR
# The placement is frozen, so every start cell is held: repair may add buffers in free
# sites and swap new cells between threshold voltages of the same footprint, and removes
# no buffer.
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
moved_report repair_design
if {[dict get $worst_placed max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer,vt_swap -match_cell_footprint \
        -skip_buffer_removal -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap
}
if {[dict get $worst_placed min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint -skip_cell_moves -skip_buffer_removal
}

# SIDEBAND INPUT HOLD
# The sideband inputs now end at the ECO's registers, whose clock leaves little hold slack
# against the port budget's mean arrival, and the route took 14 ps of it on the first ECO
# layout. Their hold is repaired once more with a margin for the route, with every other
# start of a hold path left out of that one call.
set other_starts [dict create]
foreach mode {func shift} {
    set_mode $mode
    set sideband_names [lmap port [get_ports {sb_rx_valid sb_rx_data[*]}] {get_name $port}]
    set other_ports [lmap port [all_inputs] {expr {[get_name $port] in $sideband_names ? [continue] : $port}}]
    dict set other_starts $mode [concat [all_registers -clock_pins] $other_ports]
    set_false_path -hold -from [dict get $other_starts $mode]
}
set_mode func
repair_timing -hold -hold_margin $sideband_hold_margin -match_cell_footprint -skip_cell_moves -skip_buffer_removal
foreach mode {func shift} {
    set_mode $mode
    unset_path_exceptions -hold -from [dict get $other_starts $mode]
}
set_mode func
moved_report repair_timing

# Repair makes room for its buffers by shifting neighbours, so every start cell is put back
# where it stood, and the new cells are legalized around them.
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [list [$db findMaster [lindex $state 0]] {*}[lrange $state 1 3]]} {
        $inst setLocation [lindex $state 1] [lindex $state 2]
        $inst setOrient [lindex $state 3]
    }
}
legalize_new $cells_before
moved_report legalized
global_connect
global_route -end_incremental

# CHANGES
# Each change is listed cell by cell, and every net on a new, resized or moved cell, or
# whose pins the edits moved, loses its wires, so that the router joins its pins anew.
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

set rewired [dict create]
foreach change $changes {
    set inst [$block findInst [lindex $change 1]]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rewired [$net getName] 1
        }
    }
}
foreach edit $edits {
    if {[lrange $edit 0 1] eq {pin moved}} {
        regexp {^\S+ (\S+) -> (\S+)$} [lindex $edit 2] -> from to
        dict set rewired $from 1
        dict set rewired $to 1
    }
}

# INCREMENTAL ROUTE
foreach name [dict keys $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# HELD WIRES
# The router moves the wires of other nets to make way for the new ones. Every net that
# keeps its pins therefore gets a copy of its wiring as special wires for the route, which
# the router treats as fixed, and loses the copy afterwards. Where held wires shut a pin
# of a new cell in, the router's pin access names the pin and stops, and the nets with
# wire or via over that pin, on the layers that reach it, are routed again.
proc via_origin {via shape} {
    set box [$via getBBox]
    list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

proc hold {net} {
    set copy [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $copy $via {*}[via_origin $via $shape] NONE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
}

proc unhold {net} {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
}

# Held nets with a wire or via box over an area on the layers that reach cell pins.
proc nets_over {held area} {
    lassign $area left bottom right top
    set shape [odb::dbShape]
    set found {}
    dict for {name net} $held {
        set box [[$net getWire] getBBox]
        if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} {
            continue
        }
        set itr [odb::dbWireShapeItr]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
            if {$layer in {M1 M2 V0 V1} && [$shape xMin] < $right && [$shape xMax] > $left
                    && [$shape yMin] < $top && [$shape yMax] > $bottom} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Each round holds every wire that the ECO has not released, routes, and checks. The held
# nets that a rule violation names are released for the next round, and a violation among
# released nets alone is routed again with the rest held.
proc hold_unreleased {} {
    global block rewired
    set held [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $rewired [$net getName]]} {
            hold $net
            dict set held [$net getName] $net
        }
    }
    return $held
}

proc release {held name} {
    set net [dict get $held $name]
    unhold $net
    odb::dbWire_destroy [$net getWire]
    dict set ::rewired $name 1
}

set freed {}
for {set drc_round 1} {1} {incr drc_round} {
    set held [hold_unreleased]
    puts "Held wires: [dict size $held] nets"
    for {set round 1} {1} {incr round} {
        with_output_to_variable messages {
            set status [catch {detailed_route -output_drc $build_dir/reports/eco1_drc.rpt -verbose 1} failure]
        }
        puts $messages
        if {!$status} {
            break
        }
        if {![regexp {No access point for (\S+)/(\S+) } $messages -> inst_name pin] || $round > 12} {
            error $failure
        }
        set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
        set margin 200
        set released [nets_over $held [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
        foreach name $released {
            release $held $name
            dict unset held $name
        }
        puts "Route round $drc_round.$round: $inst_name/$pin shut in, [llength $released] nets over it routed again"
        if {![llength $released]} {
            error "no held net found over $inst_name/$pin"
        }
        lappend freed {*}$released
    }
    dict for {name net} $held {
        unhold $net
    }
    detailed_route -check_only -output_drc $build_dir/reports/eco1_round_drc.rpt
    set text [exec cat $build_dir/reports/eco1_round_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} $text]]
    set named {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {[dict exists $held $name] && $name ni $named} {
            lappend named $name
        }
    }
    puts "Route round $drc_round: $violations violations, [llength $named] held nets among them"
    if {!$violations || $drc_round >= 4} {
        break
    }
    # A violation among released nets alone is cornered by held wires near it.
    if {![llength $named]} {
        set dbu [$block getDbUnitsPerMicron]
        set margin 500
        foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            set area [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
            foreach name [nets_over $held $area] {
                if {$name ni $named} {
                    lappend named $name
                }
            }
        }
        puts "Route round $drc_round: [llength $named] held nets near the violations"
    }
    foreach name $named {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        dict set rewired $name 1
    }
    lappend freed {*}$named
}
puts "Nets released from hold and routed again: [llength $freed]"

# CHANGE LIST
# Written once the route has settled which start nets lost their wires.
set nets_after [signal_nets]
set out [open $build_dir/reports/eco1_changes.txt w]
foreach edit $edits {
    puts $out [format "edit %-6s %-7s %s" {*}$edit]
}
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
foreach name [dict keys $rewired] {
    if {$name in $nets_before} {
        puts $out [format "net  %-8s %s%s" rerouted $name [expr {$name in $freed ? " (released from hold)" : ""}]]
    }
}
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach change $changes {
    dict incr counts [lindex $change 0]
}
set new_nets [llength [lmap name $nets_after {expr {$name in $nets_before ? [continue] : $name}}]]
set rerouted [llength [lmap name [dict keys $rewired] {expr {$name in $nets_before ? $name : [continue]}}]]
puts $out "summary: [join [lmap kind {added removed resized moved} {string cat $kind " " [dict get $counts $kind]}] {, }] cells;\
    $new_nets nets added, $rerouted start nets rerouted ([llength $freed] of them released from hold)"
close $out
puts [exec tail -1 $build_dir/reports/eco1_changes.txt]

# REPAIR AND ROUTE BUDGETS
# The plan bounds the ECO by the netlist difference and these two budgets (Functional
# ECOs): at most one repair buffer for each cell that the edits add, and at most 100 start
# nets released from hold.
set edit_cells [llength [lmap edit $edits {expr {[lrange $edit 0 1] eq {cell added} ? 1 : [continue]}}]]
set repair_cells [expr {[dict get $counts added] - $edit_cells}]
puts "ECO budgets: $edit_cells cells from the edits, $repair_cells from repair, [llength $freed] nets released from hold"
if {$repair_cells > $edit_cells || [llength $freed] > 100} {
    error "the ECO exceeds its repair or route budget"
}

filler_placement $filler_masters
global_connect

# CHECKS
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/eco1_check_drc.rpt
set drc_faults [llength [regexp -all -inline -line {^\s*violation type} [exec cat $build_dir/reports/eco1_check_drc.rpt]]]
puts "ECO checks: $wiring_faults wiring faults, $drc_faults DRC violations"

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $build_dir/final/$design.def
save_stage eco

# AFTER
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_eco_timing $build_dir/reports/eco1_after.txt
report_new_paths $build_dir/reports/eco1_after_paths.txt
if {$wiring_faults || $drc_faults} {
    error "ECO layout has $wiring_faults wiring faults and $drc_faults DRC violations"
}
