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
    if {![info exists ::paths_grouped]} {
        group_paths
        set ::paths_grouped 1
    }
    # The constraints are read again once the tree is built, and a second read leaves the
    # model's uncertainty in place, so it is removed then.
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {!$tree_built && ![info exists ::tree_terms_modelled]} {
        model_tree_terms
        set ::tree_terms_modelled 1
    } elseif {$tree_built && [info exists ::tree_terms_modelled]} {
        remove_tree_terms
        unset ::tree_terms_modelled
    }
}

# The crossings among the synchronous clocks and the gated memory enables are reported and
# judged apart from the paths within one clock.
proc memory_gate_pins {pin} {
    get_pins [list u_replay_buffer.g_channel*.u_clock_gate.u_icg/$pin u_rx_buffer.g_channel*.u_clock_gate.u_icg/$pin]
}

set crossing_pairs {core_clk flit_clk flit_clk core_clk core_clk sb_clk sb_clk core_clk flit_clk sb_clk sb_clk flit_clk}

proc group_paths {} {
    global crossing_pairs
    foreach {from to} $crossing_pairs {
        group_path -name ${from}_to_$to -from [get_clocks $from] -to [get_clocks $to]
    }
    group_path -name memory_enables -to [memory_gate_pins ENA]
}

# Before the tree: the gate and tap lead at each memory gate's clock pin, and clock-path OCV
# with adverse skew on every crossing, each on top of the capture clock's own uncertainty.
proc model_tree_terms {} {
    global crossing_pairs setup_uncertainty tree_gate_lead tree_crossing_ocv tree_crossing_skew
    foreach {from to} $crossing_pairs {
        set_clock_uncertainty -setup [expr {[dict get $setup_uncertainty $to] + $tree_crossing_ocv + $tree_crossing_skew}] \
            -from [get_clocks $from] -to [get_clocks $to]
    }
    foreach pin [memory_gate_pins CLK] {
        set clock [expr {[string match u_rx_buffer.* [get_full_name $pin]] ? "core_clk" : "flit_clk"}]
        set_clock_uncertainty -setup [expr {[dict get $setup_uncertainty $clock] + $tree_gate_lead}] $pin
    }
}

proc remove_tree_terms {} {
    global crossing_pairs
    foreach {from to} $crossing_pairs {
        unset_clock_uncertainty -setup -from [get_clocks $from] -to [get_clocks $to]
    }
    unset_clock_uncertainty -setup [memory_gate_pins CLK]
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
    hold_valid_port
}

# flit_tx_valid may pass one inverter, the one after its scan flop's QN (interface note). The
# timing-driven placement after the stitch can put an inverter pair on the register's QN net
# to separate its scan load. The pair is then left to the scan load alone, and the port's
# path takes the QN net again. The nets from the register to the port are held from then on,
# so that no repair puts an inverter on them.
proc hold_valid_port {} {
    set block [ord::get_db_block]
    while 1 {
        set path {}
        set net [$block findNet [get_name [get_nets -of_objects [get_ports flit_tx_valid]]]]
        while 1 {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                error "flit_tx_valid: no driver on [$net getName]"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match INV* $master] && ![string match BUF* $master]} {
                break
            }
            set path [linsert $path 0 $inst]
            set net [[$inst findITerm A] getNet]
        }
        set register $inst
        lassign $path first second third
        if {$third eq "" || ![string match INV* [[$first getMaster] getName]] || ![string match INV* [[$second getMaster] getName]]} {
            break
        }
        set pair "[$first getName] and [$second getName]"
        set register_net [[$first findITerm A] getNet]
        set pair_net [[$second findITerm Y] getNet]
        set input [$third findITerm A]
        $input disconnect
        $input connect $register_net
        if {[llength [$pair_net getITerms]] == 1} {
            odb::dbInst_destroy $second
            odb::dbNet_destroy $pair_net
        }
        puts "flit_tx_valid: inverter pair $pair left to the other loads"
    }
    set nets {}
    set net [get_nets -of_objects [get_ports flit_tx_valid]]
    while 1 {
        lappend nets $net
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match INV* [get_property $cell ref_name]] && ![string match BUF* [get_property $cell ref_name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    set_dont_touch $nets
    puts "flit_tx_valid held: [get_name $cell] ([get_property $cell ref_name]) through [expr {[llength $nets] - 1}] cells"
}

# Once the SLVT share of the logic cells reaches the cap, repair may use no more SLVT cells.
proc cap_slvt {} {
    global slvt_cap
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / max(1, $cells)}]
    puts [format "SLVT share: %d of %d logic cells (%.1f%%), cap %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_cap}]]
    if {$share >= $slvt_cap} {
        set_dont_use [get_lib_cells */*_SL]
        puts "SLVT cells barred from repair"
    }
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
