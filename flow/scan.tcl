# SCAN FLOPS
# Every DFFHQN flop becomes the SDFH flop of the same drive and flavour. Both have QN alone,
# so the register keeps its polarity. The scan flop takes the old name, so that registers
# keep their names through layout. SE joins scan_en, and SI stays open until the stitch.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
            error "Scan: [$inst getName] is a $master, which has no scan twin"
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "Scan: $swapped flops swapped for scan flops"
}

# Clock tree branch of a clock net: the clock gate or the port that drives it, through
# any buffers and inverters.
proc clock_branch {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "Scan: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "Scan: clock net [$net getName] is driven by [$driver getName], a $master"
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Flops in a serpentine sweep over horizontal bands, upward or downward, turning at the
# end of each band that holds a flop.
proc serpentine {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$upward ? $y / $band : -($y / $band)}]
        lappend keyed [list $inst $row $x]
    }
    set turn 0
    foreach row [lsort -integer -unique [lmap item $keyed {lindex $item 1}]] {
        dict set turns $row [expr {$turn % 2}]
        incr turn
    }
    set keyed [lmap item $keyed {
        lassign $item inst row x
        list $inst $row [expr {[dict get $turns $row] ? -$x : $x}]
    }]
    lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}
}

# SCAN CHAINS
# Chains 0 to 6 take the registers behind core_clk and chain 7 those on apb_clk. Within a
# group the branches follow each other, largest first, each in its own serpentine sweep, and
# the sequence is cut into chains of equal length. A DLLx1 lockup, clocked by the branch
# that it leaves, stands wherever a chain changes branch. Spare flops (spare_*) keep their
# tied scan inputs and are listed off the chains.
proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(5.4 * $dbu)}]
    set groups {core_clk {0 1 2 3 4 5 6} apb_clk {7}}
    set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

    # BRANCHES
    set branch_flops {}
    set branch_root {}
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
        if {[string match spare_* [$inst getName]]} {
            lappend spares [list [$inst getName] $branch]
            continue
        }
        dict lappend branch_flops $branch $inst
        if {![dict exists $branch_root $branch]} {
            set gate [$block findInst $branch]
            dict set branch_root $branch \
                [expr {$gate eq "NULL" ? $branch : [clock_branch [[$gate findITerm CLK] getNet]]}]
        }
    }
    dict for {branch root} $branch_root {
        if {![dict exists $groups $root]} {
            error "Scan: branch $branch hangs from $root, which has no chains"
        }
    }

    # ORDER
    # Successive branches sweep in turn up and down, so that a chain that changes branch
    # does not cross the block.
    set chains {}
    dict for {root indices} $groups {
        set sizes {}
        foreach branch [dict keys [dict filter $branch_root value $root]] {
            lappend sizes [list $branch [llength [dict get $branch_flops $branch]]]
        }
        set branches [lmap size [lsort -integer -decreasing -index 1 $sizes] {lindex $size 0}]
        set sequence {}
        set upward 1
        foreach branch $branches {
            foreach inst [serpentine [dict get $branch_flops $branch] $band $upward] {
                lappend sequence [list $inst $branch]
            }
            set upward [expr {!$upward}]
        }
        set count [llength $indices]
        set base [expr {[llength $sequence] / $count}]
        set extra [expr {[llength $sequence] % $count}]
        set start 0
        foreach index $indices {
            set length [expr {$base + ($index - [lindex $indices 0] < $extra)}]
            dict set chains $index [lrange $sequence $start [expr {$start + $length - 1}]]
            incr start $length
        }
    }

    # SYNCHRONIZERS
    # A synchronizer's first stage never ends a run of one branch, since it would then feed
    # a lockup or a scan output besides its second stage. The nearest other flop of the run
    # moves to the end instead.
    dict for {index chain} $chains {
        set end [expr {[llength $chain] - 1}]
        for {set position $end} {$position >= 0} {incr position -1} {
            set branch [lindex $chain $position 1]
            if {$position < $end && [lindex $chain [expr {$position + 1}] 1] eq $branch} {
                continue
            }
            set move $position
            while {$move >= 0 && [lindex $chain $move 1] eq $branch &&
                   [string match *.first_stage* [[lindex $chain $move 0] getName]]} {
                incr move -1
            }
            if {$move < 0 || [lindex $chain $move 1] ne $branch} {
                error "Scan: chain $index has only synchronizer first stages before [[lindex $chain $position 0] getName]"
            }
            if {$move != $position} {
                set item [lindex $chain $move]
                set chain [linsert [lreplace $chain $move $move] $position $item]
            }
        }
        dict set chains $index $chain
    }

    # STITCH
    set rows {}
    dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set previous ""
        set lockups {}
        set position 0
        foreach item $chain {
            lassign $item inst branch
            incr position
            if {$previous ne "" && $branch ne [lindex $previous 1]} {
                set source [lindex $previous 0]
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${index}_[llength $lockups]]
                [$lockup findITerm D] connect $net
                [$lockup findITerm CLK] connect [[$source findITerm CLK] getNet]
                set net [odb::dbNet_create $block [$lockup getName]_out]
                [$lockup findITerm Q] connect $net
                $lockup setLocation {*}[$source getLocation]
                $lockup setPlacementStatus PLACED
                $lockup setDoNotTouch 1
                lappend lockups [$lockup getName]
            }
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${index}_$position]
                [$inst findITerm QN] connect $net
            }
            set previous $item
        }

        # The RTL ties the scan output low: the tie's load on the way to the port takes
        # the chain instead, and the tie goes once it drives nothing.
        set load [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$load getNet]
        while {1} {
            set driver ""
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "Scan: scan_out\[$index\] has no driver"
            }
            set master [[$driver getMaster] getName]
            if {[string match TIE* $master]} {
                break
            }
            if {![string match BUF* $master]} {
                error "Scan: scan_out\[$index\] is driven by [$driver getName], a $master, not a tie"
            }
            set load [$driver findITerm A]
            set tie_net [$load getNet]
        }
        $load disconnect
        $load connect $net
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie_net
        }

        set clock [dict get $branch_root [lindex $chain 0 1]]
        set branches {}
        foreach item $chain {
            set label [lindex $item 1]
            regexp {u_(\w+_gate)\.} $label -> label
            if {[lindex $branches end] ne $label} {
                lappend branches $label
            }
        }
        lappend rows [list $index $clock [join $branches >] [llength $chain] \
            [expr {[llength $chain] % 2 ? "inverted" : "true"}] \
            [string map {\\ {}} [[lindex $chain 0 0] getName]] [string map {\\ {}} [[lindex $chain end 0] getName]] \
            [expr {[llength $lockups] ? [join $lockups ,] : "-"}]]
    }

    # REPORT
    # A spare flop's row reads off in the chain column, with the length 0.
    foreach spare [lsort -index 0 $spares] {
        lassign $spare name branch
        set label $branch
        regexp {u_(\w+_gate)\.} $label -> label
        lappend rows [list off [dict get $branch_root $branch] $label 0 - $name $name -]
    }
    set out [open $report w]
    set format "%-5s %-8s %-28s %6s %-8s %-50s %-50s %s"
    puts $out [format $format chain clock branches length polarity first last lockups]
    foreach row $rows {
        puts $out [format $format {*}$row]
    }
    close $out
    puts [exec cat $report]
}
