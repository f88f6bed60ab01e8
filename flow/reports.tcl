# Worst and total negative slack of each clock, setup and hold, as the timer stands now.
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %10s %12s %10s %12s" clock setup_wns setup_tns hold_wns hold_tns]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set row [list $name]
        foreach delay {max min} {
            set worst ""
            set total 0.0
            foreach path [find_timing_paths -to $clock -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e6] {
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
        puts $out [format "%-10s %10s %12s %10s %12s" {*}$row]
    }
    close $out
    puts [exec cat $file]
}

# Cells by unit, from the instance names' first level; cells added by the flow have none.
proc report_unit_cells {file} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top and flow)"}]
        dict incr counts $unit
        incr total
    }
    set out [open $file w]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts $out [format "%-18s %8d" $unit $count]
    }
    puts $out [format "%-18s %8d" total $total]
    close $out
    puts [exec cat $file]
}
