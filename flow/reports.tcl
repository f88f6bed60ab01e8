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

# Cells by unit, from the instance names' first level. Synthesis names the top level's own
# cells (mostly inverters at unit borders) _N_, and the flow's buffers have other names. The
# spare cells (spare_*) are counted apart from the logic.
proc report_unit_cells {file} {
    set counts {}
    set total 0
    set spares 0
    set spare_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        if {[string match spare_* $name]} {
            incr spares
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
            continue
        }
        if {[string first . $name] > 0} {
            set unit [lindex [split $name .] 0]
        } elseif {[regexp {^_\d+_$} $name]} {
            set unit "(top level)"
        } else {
            set unit "(added by flow)"
        }
        dict incr counts $unit
        incr total
    }
    set out [open $file w]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts $out [format "%-18s %8d" $unit $count]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $out [format "%-18s %8d" logic $total]
    puts $out [format "%-18s %8d  %.1f um2" spare $spares [expr {$spare_area / $dbu / $dbu}]]
    puts $out [format "%-18s %8d" total [expr {$total + $spares}]]
    close $out
    puts [exec cat $file]
}
