source scripts/clock_corner.tcl

set skew_limit 80.0
set insertion_limits {core_clk 350.0 flit_clk 420.0 sb_clk 420.0}
set slvt_limit 25.0
set results {}

proc judge {name value limit unit} {
    global results
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    lappend results [format "%s %s %.1f %s (limit %s)" $verdict $name $value $unit [format %g $limit]]
}

# ARRIVALS
set sinks [clock_sinks]
set arrivals {}
set owner {}
foreach clock [dict keys $sinks] {
    dict set arrivals $clock [clock_pin_arrivals $clock [dict get $sinks $clock]]
    dict for {name times} [dict get $arrivals $clock] {
        dict set owner [file dirname $name] [list $clock [midpoint $times]]
    }
}

# SKEW AND INSERTION
set clock_lines {}
foreach clock {core_clk flit_clk sb_clk apb_clk} {
    set times {}
    set latest ""
    dict for {name arrival} [dict get $arrivals $clock] {
        lappend times [midpoint $arrival]
        if {$latest eq "" || [lindex $times end] > [midpoint [dict get $arrivals $clock $latest]]} {
            set latest $name
        }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend clock_lines [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $times] $low [mean $times] \
        $high [expr {$high - $low}] $latest]
    judge "skew $clock" [expr {$high - $low}] $skew_limit ps
    if {[dict exists $insertion_limits $clock]} {
        judge "insertion $clock" $high [dict get $insertion_limits $clock] ps
    }
}

# CROSSINGS
# Every register pair on a path between core_clk and a divided clock, found by walking back
# from the capturing register's data pins. Scan inputs are left out, since scan_en is 0 in
# this mode and the chains carry no functional path.
set crossings {core_clk>flit_clk flit_clk>core_clk core_clk>sb_clk sb_clk>core_clk}
set pairs {}
foreach capture {flit_clk sb_clk core_clk} {
    foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
        set name [get_full_name $pin]
        if {[file tail $name] in {SI SE}} {
            continue
        }
        set capture_cell [file dirname $name]
        if {![dict exists $owner $capture_cell] || [lindex [dict get $owner $capture_cell] 0] ne $capture} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
            set launch_cell [file dirname [get_full_name $start]]
            if {![dict exists $owner $launch_cell]} {
                continue
            }
            set launch [lindex [dict get $owner $launch_cell] 0]
            if {"$launch>$capture" in $crossings} {
                dict set pairs "$launch>$capture" [list $launch_cell $capture_cell] \
                    [expr {[lindex [dict get $owner $capture_cell] 1] - [lindex [dict get $owner $launch_cell] 1]}]
            }
        }
    }
}

set crossing_lines {}
set crossing_worst 0.0
foreach crossing $crossings {
    if {![dict exists $pairs $crossing]} {
        error "no register pair found on $crossing paths"
    }
    set gaps [dict get $pairs $crossing]
    set worst_pair ""
    set worst 0.0
    dict for {pair gap} $gaps {
        if {$worst_pair eq "" || abs($gap) > $worst} {
            set worst [expr {abs($gap)}]
            set worst_pair $pair
        }
    }
    set values [dict values $gaps]
    lappend crossing_lines [format "%-18s %7d %8.1f %8.1f %8.1f  %s to %s" $crossing [dict size $gaps] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst {*}$worst_pair]
    set crossing_worst [expr {max($crossing_worst, $worst)}]
}
judge "skew core/divided crossings" $crossing_worst $skew_limit ps

# SLVT SHARE
# Fill (spacer and decap cells), taps and macros are no standard cells here, and the spare
# cells are counted apart from the logic.
set cells 0
set slvt_cells 0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {!$cells} {
    error "no standard cells in $def_file"
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
judge "SLVT share" $slvt_share $slvt_limit %

# REPORT
set out [open $::env(CLOCK_OUT).new w]
puts $out "Clock tree of $def_file at $corner, mode func, parasitics $parasitics."
puts $out "Rising clock arrivals at register and macro clock pins, midway between early and late, in ps."
puts $out "The arrival is the insertion delay from the clock's source port (core_clk or apb_clk).\n"
puts $out [format "%-9s %6s %8s %8s %8s %8s  %s" clock sinks min mean max skew "latest sink"]
puts $out [join $clock_lines \n]
puts $out "\nCapture minus launch arrival over the register pairs of each crossing, in ps.\n"
puts $out [format "%-18s %7s %8s %8s %8s  %s" crossing pairs min max worst "worst pair"]
puts $out [join $crossing_lines \n]
puts $out [format "\nSLVT cells: %d of %d logic cells (%.1f%%), %d spare cells apart\n" $slvt_cells $cells $slvt_share $spare_cells]
puts $out [join $results \n]
close $out
file rename -force $::env(CLOCK_OUT).new $::env(CLOCK_OUT)
puts [exec cat $::env(CLOCK_OUT)]

if {[llength [lsearch -all $results FAIL*]]} {
    exit 2
}
