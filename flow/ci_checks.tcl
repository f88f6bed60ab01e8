source flow/setup.tcl
load_stage placed
file mkdir $build_dir/reports
set faults {}

# CONSTRAINTS
set report $build_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
if {[file size $report] > 0} {
    lappend faults "constraints: check_setup reports gaps, see $report"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.txt} message]} {
        lappend faults "supply $net: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName]: unconnected"
            }
        }
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "CI FAIL: $fault"
    }
    exit 1
}
puts "CI PASS: constraints, macros and supplies"
