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

# The port buffers are held through every repair, because timing repair otherwise folds
# some of them into the logic they drive and leaves a port on a logic gate. The hold is
# not kept in the database, so each stage that repairs sets it again.
proc hold_port_buffers {} {
    set port_buffers {}
    foreach port [get_ports -filter "direction == input || direction == output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match "BUF*" [get_property $cell ref_name]]} {
                lappend port_buffers $cell
            }
        }
    }
    set_dont_touch $port_buffers
    puts "Port buffers held: [llength $port_buffers]"
}

# The spare cells and their tie nets are held through every repair, by name. The flops join
# them only once the tree is built (flops 1), because the stitch cannot reach the scan input
# of a dont_touch flop and the tree builder cannot take its clock pin.
proc hold_spare_cells {{flops 0}} {
    set cells {}
    foreach cell [get_cells -quiet spare_*] {
        if {$flops || ![get_property $cell is_sequential]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no spare cells to hold"
    }
    set_dont_touch $cells
    set_dont_touch [get_nets spare_*]
    puts "Spare cells held: [llength $cells]"
}
