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
# Every path from sb_clk through the next state of link_up into the port register must be
# caught at the second flit edge, 5.0 ns after its launch, and meet setup there.
set through [get_pins u_flit_packer.eco1_link_up_buffer/Y]
set register_input [get_pins {u_flit_packer.tx_valid$_DFF_P_/D}]
set paths [find_timing_paths -from [get_clocks sb_clk] -through $through -to $register_input \
    -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
if {![llength $paths]} {
    puts "FAIL no path from sb_clk through the next state of link_up reaches the port register"
    exit 2
}
set failed 0
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    with_output_to_variable text {report_checks -from [get_property $path startpoint] -through $through \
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
puts "[llength $paths] paths checked, $failed failed"
if {$failed} {
    exit 2
}
