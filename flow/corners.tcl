# CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF. The macro has a
# typical view only, so it stands in at both corners.
set corner_libs [dict create slow $slow_libs fast {}]
foreach vt {LVT RVT SLVT} {
    dict lappend corner_libs fast $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {INVBUF_%s_FF_nldm_220122 SIMPLE_%s_FF_nldm_211120 AO_%s_FF_nldm_211120 OA_%s_FF_nldm_211120} {
        dict lappend corner_libs fast $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
dict lappend corner_libs fast $macro_lib

# A stage at both corners. Behind the tree, the port budgets count from its mean arrival.
proc load_corner_stage {name {tree_built 1}} {
    global build_dir corner_libs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_layers
}

# Setup and hold slack of each clock at each corner.
proc report_corner_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %10s %12s %10s %12s" clock corner setup_wns setup_tns hold_wns hold_tns]
    foreach clock [all_clocks] {
        foreach corner [sta::scenes] {
            set corner [$corner name]
            set row [list [get_name $clock] $corner]
            foreach delay {max min} {
                set worst ""
                set total 0.0
                foreach path [find_timing_paths -to $clock -path_delay $delay -scenes $corner \
                        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [format %.1f $total]
            }
            puts $out [format "%-10s %-6s %10s %12s %10s %12s" {*}$row]
        }
    }
    close $out
    puts [exec cat $file]
}

# Clock pins of a clock's registers, without the root gates and the macros.
proc register_clock_pins {clock} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni $blocks && ![string match ICG* $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Rising clock arrival at each pin, midway between early and late, at one corner.
proc clock_arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    return $times
}

# Earliest early and latest late rising arrival of a clock over the pins at one corner, as
# the latency file takes them.
proc clock_span {clock pins corner} {
    set early {}
    set late {}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp $pattern $text -> pin_early pin_late]} {
            lappend early $pin_early
            lappend late $pin_late
        }
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc mean_arrival {pins corner} {
    set times [clock_arrivals $pins $corner]
    expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}
}

# Arrival spread of each branch of the tree at each corner, and the widest gap between
# the core branch and each divided one, over all of their registers.
proc report_clock_branches {file branches} {
    set out [open $file w]
    puts $out [format "%-8s %-6s %6s %8s %8s %8s %8s" branch corner pins min mean max skew]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set spans {}
        dict for {name pins} $branches {
            set times [clock_arrivals $pins $corner]
            if {![llength $times]} {
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set spans $name [list $low $high]
            puts $out [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $times] \
                $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
        }
        foreach divided {flit sb} {
            if {[dict exists $spans core] && [dict exists $spans $divided]} {
                lassign [dict get $spans core] core_low core_high
                lassign [dict get $spans $divided] low high
                puts $out [format "%-8s %-6s %6s %8s %8s %8s %8.1f" core/$divided $corner - - - - \
                    [expr {max($core_high - $low, $high - $core_low)}]]
            }
        }
    }
    close $out
    puts [exec cat $file]
}
