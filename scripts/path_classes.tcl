source flow/config.tcl
source flow/corners.tcl

# SESSION
# One corner in a session of its own. A placed stage is timed on ideal clocks and placement
# estimates, a routed one on its tree and extracted wires, as sign-off times it.
set corner [string toupper $::env(CLASS_CORNER)]
set corner_sets {SS slow FF fast}
if {![dict exists $corner_sets $corner]} {
    error "CLASS_CORNER is $corner, not SS or FF"
}
set db_file $::env(CLASS_DB)
set out_file $::env(CLASS_OUT)
foreach file [list $db_file constraints/func.sdc constraints/shift.sdc] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}
foreach lib [dict get $corner_libs [dict get $corner_sets $corner]] {
    read_liberty $lib
}
read_db $db_file
set routed [design_is_routed]
set ::clock_tree_built $routed
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    if {$routed} {
        set_propagated_clock [all_clocks]
    }
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs [dict get $corner_sets $corner]]
}
source $rc_script
set_mode func
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
    # With CLASS_TERMS=1 the placement stages' model of the tree terms is added too.
    if {[info exists ::env(CLASS_TERMS)] && $::env(CLASS_TERMS)} {
        set ::env(FLOW_BUILD) [file dirname $db_file]
        source flow/setup.tcl
        set_mode func
        model_tree_terms
        append parasitics ", tree terms modelled"
    }
}

# CLASSES
# Each class is one or more path selections (find_timing_paths options) in one mode. A path
# may fall in several classes, the reset paths into the flit domain among the crossings.
set sequential [get_cells -filter "is_sequential"]
proc registers {pattern} {
    set cells [get_cells -quiet -filter "is_sequential" $pattern]
    if {![llength $cells]} {
        error "no registers match $pattern"
    }
    return $cells
}
set macros [get_cells -filter "ref_name == $macro_name" *]
set memory_gates [get_pins {u_replay_buffer.g_channel*.u_clock_gate.u_icg/ENA u_rx_buffer.g_channel*.u_clock_gate.u_icg/ENA}]
set memory_enables [get_pins -of_objects $macros -filter "direction == input && name == ce_in"]
proc ports {pattern direction} {
    get_ports -filter "direction == $direction" $pattern
}

set classes [list \
    "reset distribution" func [list [list -from [registers u_clock_reset.u_core_reset_sync.second_stage*]]] \
    "hazard search and grant" func [list [list -from [registers u_hazard_table.*]]] \
    "core to flit" func [list [list -from [get_clocks core_clk] -to [get_clocks flit_clk]]] \
    "flit to core" func [list [list -from [get_clocks flit_clk] -to [get_clocks core_clk]]] \
    "core and sideband" func [list [list -from [get_clocks core_clk] -to [get_clocks sb_clk]] \
        [list -from [get_clocks sb_clk] -to [get_clocks core_clk]]] \
    "gated memory enables" func [list [list -to $memory_gates]] \
    "memory enables at the macro" func [list [list -to $memory_enables]] \
    "memory read data" func [list [list -from $macros]] \
    "ring ports" func [list [list -from [ports ring_* input]] [list -to [ports ring_* output]]] \
    "flit ports" func [list [list -from [ports flit_* input]] [list -to [ports flit_* output]]] \
    "sideband ports" func [list [list -from [ports sb_* input]] [list -to [ports sb_* output]]] \
    "APB crossings" func [list [list -from [get_clocks apb_clk] -to [get_clocks core_clk]] \
        [list -from [get_clocks core_clk] -to [get_clocks apb_clk]]] \
    "all paths, functional" func [list {}] \
    "scan shift" shift [list {}]]

# Worst slack and failing endpoints of a class, setup or hold, with its worst path's ends.
proc class_figures {mode selections delay} {
    global corner
    set_mode $mode
    set worst ""
    set worst_path ""
    set failing [dict create]
    foreach selection $selections {
        foreach path [find_timing_paths {*}$selection -path_delay $delay -scenes ${mode}_$corner \
                -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path $path
            }
            if {$slack < 0} {
                dict set failing [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    # The APB crossings have no hold check, so a class may select no hold path at all.
    if {$worst eq ""} {
        if {$delay eq "max"} {
            error "class in $mode selects no setup path: $selections"
        }
        return [list - 0 -]
    }
    set ends [format "%s -> %s" [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
    list $worst [dict size $failing] $ends
}

set out [open $out_file w]
puts $out "# [file tail $db_file] at $corner, [expr {$routed ? "routed" : "placed"}], $parasitics"
puts $out [format "%-28s %-6s %10s %8s %10s %8s  %s" class mode setup_ps failing hold_ps failing "worst setup path"]
foreach {name mode selections} $classes {
    lassign [class_figures $mode $selections max] setup setup_failing ends
    lassign [class_figures $mode $selections min] hold hold_failing
    if {$hold ne "-"} {
        set hold [format %.1f $hold]
    }
    puts $out [format "%-28s %-6s %10.1f %8d %10s %8d  %s" $name $mode $setup $setup_failing $hold $hold_failing $ends]
}

# TREE TERMS
# What the tree adds to the crossings and the gated enables, measured on a routed layout for
# the placement stage's model of them.
if {$routed} {
    set_mode func
    set scene func_$corner

    # Gate and tap lead: each memory gate's clock pin against the mean of its two macros'.
    proc late_arrival {pin} {
        global scene
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        return [list $early $late]
    }
    puts $out ""
    puts $out [format "%-44s %10s %10s %10s" "memory gate" gate_clk_ps macros_ps lead_ps]
    set leads {}
    foreach gate [get_cells {u_replay_buffer.g_channel*.u_clock_gate.u_icg u_rx_buffer.g_channel*.u_clock_gate.u_icg}] {
        set gate_name [get_full_name $gate]
        set unit [string range $gate_name 0 [expr {[string last .u_clock_gate $gate_name] - 1}]]
        set gate_arrival [lindex [late_arrival [get_pins $gate_name/CLK]] 1]
        set macro_arrivals [lmap macro {u_low u_high} {lindex [late_arrival [get_pins $unit.$macro.u_macro/clk]] 1}]
        set mean [expr {([lindex $macro_arrivals 0] + [lindex $macro_arrivals 1]) / 2}]
        lappend leads [expr {$mean - $gate_arrival}]
        puts $out [format "%-44s %10.1f %10.1f %10.1f" $gate_name $gate_arrival $mean [lindex $leads end]]
    }
    puts $out [format "largest gate and tap lead %.1f ps" [tcl::mathfunc::max {*}$leads]]

    # Clock-path OCV: the crossings' worst slack with the derates on the clock paths set to 1.
    set crossings [list [list -from [get_clocks core_clk] -to [get_clocks flit_clk]] \
        [list -from [get_clocks flit_clk] -to [get_clocks core_clk]] \
        [list -from [get_clocks core_clk] -to [get_clocks sb_clk]] \
        [list -from [get_clocks sb_clk] -to [get_clocks core_clk]]]
    proc crossing_worst {crossings} {
        global scene
        lmap selection $crossings {get_property [lindex [find_timing_paths {*}$selection -path_delay max -scenes $scene] 0] slack}
    }
    set derated [crossing_worst $crossings]
    set_timing_derate -clock -early 1.0 -cell_delay
    set_timing_derate -clock -late 1.0 -cell_delay
    set_timing_derate -clock -early 1.0 -net_delay
    set_timing_derate -clock -late 1.0 -net_delay
    set nominal [crossing_worst $crossings]
    puts $out ""
    puts $out [format "%-16s %12s %12s %10s" crossing derated_ps nominal_ps ocv_ps]
    set ocv {}
    foreach name {"core to flit" "flit to core" "core to sb" "sb to core"} with $derated without $nominal {
        lappend ocv [expr {$without - $with}]
        puts $out [format "%-16s %12.1f %12.1f %10.1f" $name $with $without [lindex $ocv end]]
    }
    puts $out [format "largest clock-path OCV on a crossing's worst path %.1f ps" [tcl::mathfunc::max {*}$ocv]]

    # Adverse skew: launch clock arrival less capture clock arrival, at nominal clock delays,
    # over the worst path of every crossing endpoint within 300 ps of failing. Paths from or
    # to a port have no register at that end and are left out, and so are the memory gates,
    # whose lead is the term above.
    proc clock_pin {pin} {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [get_full_name $cell] eq ""} {
            return ""
        }
        set pins [get_pins -of_objects $cell -filter "is_clock"]
        # The clock gates' clock pins are not marked as such.
        if {![llength $pins]} {
            set pins [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {[llength $pins] != 1} {
            error "[get_full_name $pin] ([get_full_name $cell]) has [llength $pins] clock pins"
        }
        return $pins
    }
    set worst_skew -1e6
    set worst_pair ""
    set count 0
    foreach selection $crossings {
        foreach path [find_timing_paths {*}$selection -path_delay max -scenes $scene -group_path_count 200000 \
                -endpoint_path_count 1 -slack_max 300] {
            set launch_pin [clock_pin [get_property $path startpoint]]
            set capture_pin [clock_pin [get_property $path endpoint]]
            if {$launch_pin eq "" || $capture_pin eq ""} {
                continue
            }
            if {[string match ICG* [get_property [get_cells -of_objects $capture_pin] ref_name]]} {
                continue
            }
            set launch [lindex [late_arrival $launch_pin] 1]
            set capture [lindex [late_arrival $capture_pin] 1]
            incr count
            if {$launch - $capture > $worst_skew} {
                set worst_skew [expr {$launch - $capture}]
                set worst_pair "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
    }
    puts $out ""
    puts $out [format "worst adverse skew at crossing registers %.1f ps over %d endpoints (%s)" $worst_skew $count $worst_pair]

    # Macro read time: clock pin to read data on the worst read path, with sign-off's derate.
    set_timing_derate -clock -early 0.95 -cell_delay
    set_timing_derate -clock -late 1.05 -cell_delay
    set_timing_derate -clock -early 0.95 -net_delay
    set_timing_derate -clock -late 1.05 -net_delay
    set path [lindex [find_timing_paths -from $macros -path_delay max -scenes $scene] 0]
    set start [get_property $path startpoint]
    set macro_clock [get_pins [get_full_name [get_cells -of_objects $start]]/clk]
    set read_time [expr {[get_property [lindex [get_property $path points] 0] arrival] - [lindex [late_arrival $macro_clock] 1]}]
    puts $out [format "macro read time %.1f ps at %s (estimate: the macro has a typical view only)" $read_time [get_full_name $start]]
}

close $out
puts [exec cat $out_file]
