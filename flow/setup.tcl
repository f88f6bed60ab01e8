source flow/config.tcl
set build_dir $::env(FLOW_BUILD)

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# The layout flow leaves the scan enables free, so that shift paths are repaired for hold too.
proc read_constraints {} {
    global sdc_file rc_script dont_use
    set ::flow_scan_free 1
    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use
}

proc set_layers {} {
    global signal_layers clock_layers routing_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
}

proc load_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
