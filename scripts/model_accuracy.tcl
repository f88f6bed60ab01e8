source flow/config.tcl
source flow/corners.tcl

# CORNER
set corner [string tolower $::env(CLOCK_CORNER)]
set corner_sets {ss slow ff fast}
if {![dict exists $corner_sets $corner]} {
    error "CLOCK_CORNER is $corner, not ss or ff"
}
set part $::env(MODEL_PART)
set out_file $::env(CLOCK_OUT)
set build_dir [file dirname [file dirname $::env(CLOCK_DEF)]]
set views_dir $build_dir/views

# INTERFACES
# Clocks, port groups and budgets as in the constraints, at the speed grade that config.tcl
# reads.
set interfaces [dict create \
    ring [dict create clock core_clk period $core_period uncertainty $core_setup_uncertainty \
        input $ring_budget output $ring_budget inputs ring_* outputs ring_*] \
    flit [dict create clock flit_clk period [expr {2 * $core_period}] uncertainty $flit_setup_uncertainty \
        input $flit_input_budget output $flit_output_budget inputs flit_* outputs flit_*] \
    sideband [dict create clock sb_clk period [expr {4 * $core_period}] uncertainty $sb_setup_uncertainty \
        input $sb_budget output $sb_budget inputs sb_* outputs sb_*] \
    apb [dict create clock apb_clk period 10000 uncertainty 300 input 5000 output 5000 \
        inputs {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]} \
        outputs {apb_prdata* apb_pready apb_pslverr scan_out[7]}]]
set hold_uncertainty 10
set output_load 10

proc interface_ports {interface direction} {
    global interfaces
    set ports [get_ports -filter "direction == $direction" [dict get $interfaces $interface ${direction}s]]
    lsort [lmap port $ports {get_full_name $port}]
}

# Worst setup and hold slack of the paths from an input or to an output, or - where none is timed.
proc port_slacks {port} {
    lmap property {slack_max slack_min} {
        set slack [get_property [get_ports $port] $property]
        expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "-"}
    }
}

proc check_files {files} {
    foreach file $files {
        if {![file isfile $file]} {
            error "no file $file"
        }
    }
}

if {$part eq "flat"} {
    set libs [dict get $corner_libs [dict get $corner_sets $corner]]
    set def_file $::env(CLOCK_DEF)
    set spef_file $views_dir/${design}_$corner.spef
    set model_sdc [expr {[info exists ::env(MODEL_SDC)] ? $::env(MODEL_SDC) : "$build_dir/timing_model/func.sdc"}]
    check_files [concat $tech_lef $cell_lefs $macro_lef $libs $def_file $spef_file $model_sdc]

    # DESIGN
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $def_file
    if {![design_is_routed]} {
        error "$def_file is not routed"
    }
    read_spef $spef_file

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # REFERENCE REGISTERS
    # The register that each clock's port budgets count from, with its early and late arrival.
    source /opt/signoff/sdc.tcl
    set out [open $out_file.new w]
    foreach clock [lsort -unique [lmap {interface figures} $interfaces {dict get $figures clock}]] {
        set reference [at_mean_arrival $clock]
        if {[lindex $reference 2] ne "-reference_pin"} {
            error "$clock has no reference register: $reference"
        }
        set pin [lindex $reference 3]
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin] in: $text"
        }
        puts $out [list reference $clock [get_full_name $pin] $early $late]
    }

    # PORT SLACKS
    # Once as the timer gives them, and once without the credit for the clock path that the
    # launching register shares with the reference register, which a model can't carry.
    set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
    foreach port $ports {
        set credited($port) [port_slacks $port]
    }
    set sta_crpr_enabled 0
    foreach port $ports {
        set bare($port) [port_slacks $port]
    }

    # MACRO ARCS
    set grouped {}
    dict for {interface figures} $interfaces {
        foreach direction {input output} {
            foreach port [interface_ports $interface $direction] {
                dict set grouped $port $interface
            }
        }
    }
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        set macro 0
        if {[dict exists $grouped $port]} {
            if {$direction eq "input"} {
                set cells [get_fanout -from [get_ports $port] -endpoints_only -only_cells]
            } else {
                set cells [get_fanin -to [get_ports $port] -startpoints_only -only_cells]
            }
            foreach cell $cells {
                if {[get_full_name $cell] ne "" && [get_property $cell ref_name] eq $macro_name} {
                    set macro 1
                }
            }
        }
        puts $out [list port $port $direction {*}$credited($port) {*}$bare($port) $macro]
    }

    # Far end of the worst path of each interface, direction and check, without the credit.
    dict for {interface figures} $interfaces {
        foreach direction {input output} {
            foreach check {setup hold} delay {max min} index {0 1} {
                set worst ""
                foreach port [interface_ports $interface $direction] {
                    set slack [lindex $bare($port) $index]
                    if {$slack ne "-" && ($worst eq "" || $slack < [lindex $bare($worst) $index])} {
                        set worst $port
                    }
                }
                if {$worst eq ""} {
                    continue
                }
                set side [expr {$direction eq "input" ? "-from" : "-to"}]
                set path [lindex [find_timing_paths $side [get_ports $worst] -path_delay $delay -group_path_count 1] 0]
                set end [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
                set master [get_property [get_cells -of_objects $end] ref_name]
                puts $out [list worst $interface $direction $check $worst [get_full_name $end] \
                    [expr {$master eq $macro_name}]]
            }
        }
    }
    close $out
    file rename -force $out_file.new $out_file
    exit 0
}

if {$part ne "model"} {
    error "MODEL_PART is $part, not flat or model"
}
set model_lib $::env(MODEL_LIB)
set flat_file $::env(MODEL_FLAT)
set lef_file $views_dir/$design.lef
set latency_file $views_dir/${design}_latency_$corner.sdc
check_files [list $tech_lef $model_lib $flat_file $lef_file $latency_file]

# FLAT FIGURES
set reference {}
set flat {}
set worst_paths {}
set in [open $flat_file]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        reference {
            lassign $line - clock pin early late
            dict set reference $clock [dict create pin $pin early $early late $late]
        }
        port {
            lassign $line - port direction setup hold bare_setup bare_hold macro
            dict set flat $port [dict create direction $direction setup $setup hold $hold \
                bare_setup $bare_setup bare_hold $bare_hold macro $macro]
        }
        worst {
            lassign $line - interface direction check port end macro
            dict set worst_paths $interface,$direction,$check $macro
        }
        default {
            error "$flat_file: line not understood: $line"
        }
    }
}
close $in
if {![dict size $flat]} {
    error "$flat_file holds no ports"
}

# LATENCY FILE
# Insertion of each clock from the block's pin, early and late, as the top reads it.
set in [open $latency_file]
set text [read $in]
close $in
set insertion {}
dict for {clock figures} $reference {
    set times {}
    foreach side {early late} network {min max} {
        set time 0.0
        foreach pattern [list "-source -$side" "-(?:$side|$network)"] {
            if {![regexp [format {\nset_clock_latency %s ([-0-9.]+) \[get_clocks %s\]} $pattern $clock] $text -> value]} {
                error "$latency_file: no $pattern latency of $clock"
            }
            set time [expr {$time + $value}]
        }
        lappend times $time
    }
    dict set insertion $clock $times
}

# WRAPPER
# One instance of the model, each pin on a port of the same name.
set directions {}
set bits {}
dict for {port figures} $flat {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> name bit]} {
        dict lappend bits $name $bit
    } else {
        set name $port
    }
    dict set directions $name [dict get $figures direction]
}
set wrapper_file [file rootname $out_file]_wrapper.v
set out [open $wrapper_file w]
puts $out "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $out "  $direction $range$name;"
}
puts $out "  $design u_block ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
puts $out "endmodule"
close $out

read_lef $tech_lef
read_lef $lef_file
read_liberty $model_lib
read_verilog $wrapper_file
link_design ${design}_wrapper

# CLOCKS
# The model gives the arcs of the divided clocks from the block's clock pin, so they run on the
# core_clk port beside core_clk. A virtual clock stands for the registers outside each
# interface, at the arrival of the block's reference register for that clock.
set core_pulse [expr {$core_period / 2}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name flit_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_pulse] -add [get_ports core_clk]
create_clock -name sb_clk -period [expr {4 * $core_period}] -waveform [list 0 $core_pulse] -add [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [get_clocks {core_clk flit_clk sb_clk apb_clk}]

set groups {}
dict for {interface figures} $interfaces {
    dict with figures {
        set outside ${interface}_outside
        create_clock -name $outside -period $period -waveform [list 0 [expr {$period / 2}]]
        set_clock_latency -source -early [dict get $reference $clock early] [get_clocks $outside]
        set_clock_latency -source -late [dict get $reference $clock late] [get_clocks $outside]
        set_clock_uncertainty -setup $uncertainty [get_clocks [list $clock $outside]]
        set_clock_uncertainty -hold $hold_uncertainty [get_clocks [list $clock $outside]]
        lappend groups -group [list $clock $outside]
    }
}
# Each interface is timed on its own clock alone: since every arc of the model starts at the
# one clock pin, a ring port would otherwise be timed against flit_clk and sb_clk too.
set_clock_groups -asynchronous {*}$groups

# PORT BUDGETS
dict for {interface figures} $interfaces {
    set outside [get_clocks ${interface}_outside]
    set inputs [get_ports [interface_ports $interface input]]
    set outputs [get_ports [interface_ports $interface output]]
    set_input_delay -clock $outside -max [dict get $figures input] $inputs
    set_input_delay -clock $outside -min 0 $inputs
    set_output_delay -clock $outside -max [dict get $figures output] $outputs
    set_output_delay -clock $outside -min 0 $outputs
}
set_load $output_load [all_outputs]

# DERATES
# The model's delay arcs are written without the block's derates and take the top's, while
# its setup and hold checks already hold them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# COMPARISON
# The model may be at most 1 ps better than flat timing and 5 ps worse, on every port.
set better_limit 1.0
set worse_limit 5.0

# Ports allowed a larger gap, as port and gap in ps pairs, given by the caller with the
# reason for each.
set allowed_gaps [expr {[info exists ::env(MODEL_ALLOW)] ? $::env(MODEL_ALLOW) : ""}]
if {[llength $allowed_gaps] % 2} {
    error "MODEL_ALLOW is '$allowed_gaps', not port and gap pairs"
}

proc worst {values} {
    set values [lsearch -all -inline -not -exact $values -]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}

proc gap_text {value} {
    format %+.1f [expr {round($value * 10) / 10.0}]
}

proc within {gap} {
    global better_limit worse_limit
    expr {$gap <= $better_limit && $gap >= -$worse_limit}
}

set rows {}
set notes {}
set failed 0
dict for {interface figures} $interfaces {
    foreach direction {input output} {
        set ports [interface_ports $interface $direction]
        set model {}
        foreach port $ports {
            if {![dict exists $flat $port]} {
                error "$port is not among the flat ports"
            }
            dict set model $port [port_slacks $port]
        }
        foreach check {setup hold} index {0 1} {
            set row_notes {}
            set timed 0
            set gaps {}
            set judged {}
            foreach port $ports {
                set flat_slack [dict get $flat $port bare_$check]
                set model_slack [lindex [dict get $model $port] $index]
                if {$flat_slack eq "-" && $model_slack eq "-"} {
                    continue
                }
                if {$flat_slack eq "-" || $model_slack eq "-"} {
                    lappend row_notes "$port is timed [expr {$flat_slack eq "-" ? "in the model only" : "flat only"}]"
                    continue
                }
                incr timed
                set gap [expr {$model_slack - $flat_slack}]
                lappend gaps $gap
                if {[within $gap]} {
                    lappend judged $port
                } elseif {[dict exists $allowed_gaps $port] && $gap <= [dict get $allowed_gaps $port] && $gap >= -$worse_limit} {
                    lappend notes [format "%s %s %s: allowed, %s model %.1f flat %.1f gap %+.1f" $interface $direction \
                        $check $port $model_slack $flat_slack $gap]
                } else {
                    lappend judged $port
                    lappend row_notes [format "%s model %.1f flat %.1f gap %+.1f" $port $model_slack $flat_slack $gap]
                }
            }
            set credited [worst [lmap port $judged {dict get $flat $port $check}]]
            set bare [worst [lmap port $judged {dict get $flat $port bare_$check}]]
            set modelled [worst [lmap port $judged {lindex [dict get $model $port] $index}]]
            if {!$timed || $credited eq "-" || $bare eq "-" || $modelled eq "-"} {
                lappend row_notes "no port is timed both flat and in the model"
                set cells [list - - - - - -]
            } else {
                set difference [expr {$modelled - $bare}]
                if {![within $difference]} {
                    lappend row_notes [format "worst model %.1f against flat %.1f" $modelled $bare]
                }
                set cells [list [format %.1f $credited] [format %.1f [expr {$credited - $bare}]] [format %.1f $modelled] \
                    [gap_text $difference] [gap_text [tcl::mathfunc::min {*}$gaps]] [gap_text [tcl::mathfunc::max {*}$gaps]]]
            }
            set key $interface,$direction,$check
            set macro [expr {[dict exists $worst_paths $key] && [dict get $worst_paths $key] ? "yes" : "no"}]
            set verdict [expr {[llength $row_notes] ? "FAIL" : "PASS"}]
            if {$verdict eq "FAIL"} {
                incr failed
                foreach note [lrange $row_notes 0 9] {
                    lappend notes "$interface $direction $check: $note"
                }
            }
            lappend rows [list $verdict $interface $direction $check $timed {*}$cells $macro]
        }
    }
}

# REPORT
set out [open $out_file.new w]
puts $out "# [file tail $model_lib] against the flat layout at [string toupper $corner], mode func, slack in ps."
puts $out "# flat: worst slack of the routed block under the constraints that the model was written from."
puts $out "# credit: the part of it that the launching register's clock path shares with the reference register."
puts $out "# model: worst slack of the model in a one-instance wrapper under the top's clocks, budgets and derates."
puts $out "# difference: model - (flat - credit), positive where the model is better. gap low, high: the same on each port."
puts $out "# Tolerance: the model at most [format %g $better_limit] ps better and [format %g $worse_limit] ps worse than flat, on every port."
puts $out "# macro: the worst flat path ends or starts at a pin of $macro_name, whose view is typical only."
puts $out ""
set format "%-7s %-9s %-9s %-5s %5s %8s %7s %8s %10s %8s %8s  %s"
puts $out [format $format verdict interface direction check ports flat credit model difference "gap low" "gap high" macro]
foreach row $rows {
    puts $out [format $format {*}$row]
}
puts $out ""
puts $out "# The wrapper's outside registers at the reference register's arrival, beside the latency file's insertion."
set format "%-9s %-50s %7s %7s %11s %10s"
puts $out [format $format clock "reference register" early late "file early" "file late"]
dict for {clock figures} $reference {
    puts $out [format $format $clock [dict get $figures pin] \
        {*}[lmap time [list [dict get $figures early] [dict get $figures late] {*}[dict get $insertion $clock]] {format %.1f $time}]]
}
set macro_ports [lsort [dict keys [dict filter $flat script {port figures} {dict get $figures macro}]]]
puts $out ""
puts $out "# Ports with arcs to or from $macro_name: [expr {[llength $macro_ports] ? [join $macro_ports {, }] : "none"}]"
if {[llength $notes]} {
    puts $out ""
    foreach note $notes {
        puts $out "# $note"
    }
}
close $out
file rename -force $out_file.new $out_file
puts [exec cat $out_file]

if {$failed} {
    puts "$failed of [llength $rows] comparisons beyond tolerance"
    exit 2
}
