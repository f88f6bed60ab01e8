source flow/config.tcl
set def_file $::env(MULTICYCLE_DEF)
set sdc_files $::env(MULTICYCLE_SDC)
foreach file [concat $tech_lef $cell_lefs $macro_lef $slow_libs $def_file $sdc_files] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# MULTICYCLE PATHS OF THE PORT REGISTER
# eco/func.sdc catches every path from the sideband inputs into the port register at the
# second flit edge. That holds because the inputs reach the register only through the next
# state of link_up (the named buffer), which the register takes at sideband edges alone.
set inputs [get_ports {sb_rx_data[*] sb_rx_valid}]
if {[llength $inputs] != 33} {
    error "found [llength $inputs] sideband input bits, not 33"
}
set gate_name u_flit_packer.eco1_link_up_buffer
if {[info exists ::env(MULTICYCLE_GATE)] && $::env(MULTICYCLE_GATE) ne ""} {
    set gate_name $::env(MULTICYCLE_GATE)
}
set gate [get_cells $gate_name]
if {[llength $gate] != 1} {
    error "no cell $gate_name"
}
set through [get_pins $gate_name/Y]
set register_input [get_pins {u_flit_packer.tx_valid$_DFF_P_/D}]
set failed 0

# 1. ONLY PATH
# With the gate's arcs disabled, no sideband input may reach a flit_clk register or an output.
set flit_sinks [concat [all_registers -clock flit_clk -data_pins] [all_outputs]]
set_disable_timing $gate
set reached {}
foreach start [get_fanin -to $flit_sinks -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $start]
    if {[regexp {^sb_rx_(data\[[0-9]+\]|valid)$} $name]} {
        lappend reached $name
    }
}
unset_disable_timing $gate
if {[llength $reached]} {
    incr failed [llength $reached]
    puts "FAIL [llength $reached] sideband inputs reach a flit register or output without passing $gate_name: [lrange [lsort -dictionary $reached] 0 9]"
} else {
    puts "PASS no sideband input reaches a flit register or output without passing $gate_name"
}

# 2. INPUT PATHS
# Every path from the sideband inputs into the port register is caught 5.0 ns after its
# launch and meets setup there.
set paths [find_timing_paths -from $inputs -to $register_input \
    -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
if {![llength $paths]} {
    puts "FAIL no path from the sideband inputs reaches the port register"
    exit 2
}
set input_paths [llength $paths]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    with_output_to_variable text {report_checks -from [get_property $path startpoint] \
        -to $register_input -path_delay max -format full}
    if {![regexp {([0-9.]+)\s+[0-9.]+\s+clock flit_clk \(rise edge\)} $text -> capture]} {
        error "no capture edge in the report of the path from $start"
    }
    set verdict [expr {abs($capture - 5000.0) < 0.5 && $slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s %-28s captured at %7.1f ps, slack %8.1f ps" $verdict $start $capture $slack]
}

# 3. REGISTER PATHS
# Paths from the sideband registers through the same next state keep the single flit
# period, 2.5 ns, and meet setup there.
set paths [find_timing_paths -from [all_registers -clock sb_clk -clock_pins] -through $through \
    -to $register_input -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint]
if {![llength $paths]} {
    puts "FAIL no path from a sideband register passes $gate_name into the port register"
    exit 2
}
set register_paths [llength $paths]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    with_output_to_variable text {report_checks -from [get_property $path startpoint] -through $through \
        -to $register_input -path_delay max -format full}
    if {![regexp {([0-9.]+)\s+[0-9.]+\s+clock flit_clk \(rise edge\)} $text -> capture]} {
        error "no capture edge in the report of the path from $start"
    }
    set verdict [expr {abs($capture - 2500.0) < 0.5 && $slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s %-38s captured at %7.1f ps, slack %8.1f ps" $verdict $start $capture $slack]
}
puts "$input_paths input paths and $register_paths register paths checked, $failed failed"
if {$failed} {
    exit 2
}
