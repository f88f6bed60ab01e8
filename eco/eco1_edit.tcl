# The netlist edit of ECO 1, shared by the ECO script on the routed 1.0 database and by the
# session that joins the same units into 1.0's synthesized netlist. Both hold 1.0's cells
# under their synthesis names, so one edit serves both. eco1_edit makes every change and
# returns the new cells.

# LOOKUP
# Registers go by the RTL name ahead of the '$' that synthesis appends, without the
# escapes that the database keeps on bus brackets.
proc index_registers {} {
    set ::registers [dict create]
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set cut [string first {$} $name]
        if {$cut > 0} {
            dict set ::registers [string range $name 0 [expr {$cut - 1}]] $inst
        }
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc is_scan_input {iterm} {
    expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"}
}

# The net ahead of any buffers, where a value is first available.
proc before_buffers {net} {
    while {[set iterm [driver $net]] ne "NULL" && [is_buffer [$iterm getInst]]} {
        set net [pin_net [$iterm getInst] A]
    }
    return $net
}

# An input port's net behind its port buffer, where the layout has one.
proc after_port_buffer {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}

# Load pins of a net, and of the buffers it drives, that are not buffer inputs.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [pin_net $inst Y]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Load pins behind buffers and inverters, each with its polarity against the net: 0 where
# it sees the net's value, 1 where it sees the complement.
proc loads_with_polarity {net {polarity 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_with_polarity [pin_net $inst Y] $polarity]
        } elseif {[is_inverter $inst]} {
            lappend loads {*}[loads_with_polarity [pin_net $inst Y] [expr {1 - $polarity}]]
        } else {
            lappend loads [list $iterm $polarity]
        }
    }
    return $loads
}

# Combinational cells that feed a pin, up to registers, macros and ports.
proc fanin_cone {iterm} {
    set cone [dict create]
    set work [list [$iterm getNet]]
    while {[llength $work]} {
        set work [lassign $work net]
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[dict exists $cone [$inst getName]] || [$master isSequential] || [$master isBlock]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend work [$input getNet]
            }
        }
    }
    return $cone
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# EDIT LOG
# Names take the database's escapes on bus brackets.
set edits {}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    lappend ::edits [list net added $name]
    return $net
}

proc new_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "cell $name exists"
    }
    lappend ::edits [list cell added "$name $master_name"]
    return $inst
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    # The port buffers are held in the database, and are freed only for the edit.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        lappend ::edits [list pin moved "[$inst getName]/$pin [[$iterm getNet] getName] -> [$net getName]"]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# UNITS
# Each unit is a small netlist of the ECO's logic, synthesized alone. Its cells are copied
# in under a prefix, and its ports join the nets given for them.
proc insert_unit {file prefix ports} {
    set text [read [set channel [open $file]]]
    close $channel
    set cells {}
    set nets [dict create]
    foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(\s*(\.[^;]*)\);} $text] {
        if {$master in {module input output wire}} {
            continue
        }
        set inst [new_cell $prefix[string trimleft $name \\] $master]
        lappend cells $inst
        foreach {- pin signal} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
            if {[dict exists $ports $signal]} {
                set net [dict get $ports $signal]
            } elseif {[regexp {^_\d+_$} $signal]} {
                if {![dict exists $nets $signal]} {
                    dict set nets $signal [new_net $prefix$signal]
                }
                set net [dict get $nets $signal]
            } else {
                error "$file: $name/$pin joins $signal, which is neither a port nor a wire"
            }
            attach $inst $pin $net
        }
    }
    if {![llength $cells]} {
        error "$file: no cells"
    }
    return $cells
}

# CHANGE 1: SIDEBAND INPUT REGISTER
# Every load of a sideband input that the block reads moves behind a register of its own.
# link_ctrl's decoding then reads the registered word, and so does link_up's next state.
proc eco1_sideband_input {unit_dir} {
    # The registers take the sideband clock one buffer ahead of link_ctrl's leaf. It reaches
    # them before the mean arrival that the port budget is measured from, so a word that
    # changes at the edge meets hold through its port buffer, and the leaf keeps its load.
    set leaf [pin_net [register u_link_ctrl.link_up] CLK]
    set leaf_driver [driver $leaf]
    if {$leaf_driver ne "NULL" && [is_buffer [$leaf_driver getInst]]} {
        set leaf [pin_net [$leaf_driver getInst] A]
    }
    set ports [dict create \
        clk_sb $leaf \
        sb_reset_n [pin_net [register u_clock_reset.sb_reset] QN]]
    set inputs [list sb_rx_valid sb_rx_valid rx_word_valid]
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend inputs "sb_rx_type\[$bit\]" "sb_rx_data\[[expr {28 + $bit}]\]" "rx_word_type\[$bit\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend inputs "sb_rx_argument\[$bit\]" "sb_rx_data\[$bit\]" "rx_word_argument\[$bit\]"
    }
    foreach {unit_input port register_output} $inputs {
        set input_net [after_port_buffer [port_net $port]]
        set loads [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            error "$port has no load"
        }
        set word_net [new_net u_link_ctrl.$register_output]
        foreach iterm $loads {
            attach [$iterm getInst] [[$iterm getMTerm] getName] $word_net
        }
        dict set ports $unit_input $input_net
        dict set ports $register_output $word_net
    }
    return [insert_unit $unit_dir/sideband.v u_link_ctrl. $ports]
}

# CHANGE 2: WINDOW CHECK AHEAD OF THE SEQUENCE CHECKS
# The sequence checks read seq_valid (input_flit[320]) apart from the CRC, which reads every
# flit bit. Its loads outside the CRC's cone, behind any buffers, take the gated value.
proc eco1_window_check {unit_dir} {
    set seq_register [register {u_rx_unpacker.input_flit[320]}]
    set crc_cone [fanin_cone [[register u_rx_unpacker.ev_crc_error] findITerm D]]
    set sequence_loads {}
    foreach iterm [loads_through_buffers [pin_net $seq_register QN]] {
        if {[is_scan_input $iterm]} {
            continue
        }
        if {![dict exists $crc_cone [[$iterm getInst] getName]]} {
            lappend sequence_loads $iterm
        }
    }
    puts "Sequence loads of seq_valid: [lmap iterm $sequence_loads {pin_name $iterm}]"
    if {![llength $sequence_loads]} {
        error "no load of seq_valid outside the CRC"
    }

    set ports [dict create seq_valid_n [[lindex $sequence_loads 0] getNet]]
    for {set bit 0} {$bit < 28} {incr bit} {
        dict set ports "flit_ack_n\[$bit\]" [pin_net [register "u_rx_unpacker.input_flit\[[expr {331 + $bit}]\]"] QN]
        dict set ports "flit_credit_n\[$bit\]" [pin_net [register "u_rx_unpacker.input_flit\[[expr {363 + $bit}]\]"] QN]
        dict set ports "write_sequence_n\[$bit\]" [pin_net [register "u_replay_buffer.write_sequence\[$bit\]"] QN]
        dict set ports "ack_count_next\[$bit\]" [before_buffers [pin_net [register "u_replay_buffer.ack_count\[$bit\]"] D]]
        dict set ports "credit_count_next\[$bit\]" [before_buffers [pin_net [register "u_replay_buffer.credit_count\[$bit\]"] D]]
    }
    set gated [new_net u_rx_unpacker.eco1_seq_valid_gated_n]
    dict set ports seq_valid_gated_n $gated
    set cells [insert_unit $unit_dir/window.v u_rx_unpacker.eco1_window. $ports]
    foreach iterm $sequence_loads {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
    return $cells
}

# CHANGE 3: RECEIVE CHECK ON THE NEXT LINK STATE
# rx_unpacker reads link_up only where it decides whether a flit is used. Those loads take
# link_up's next state instead, in the polarity in which they see link_up. A buffer or
# inverter that feeds rx_unpacker alone is moved whole at its input, so that none is left
# without a load.
proc is_receive_load {iterm} {
    expr {![is_scan_input $iterm] && [string match u_rx_unpacker.* [[$iterm getInst] getName]]}
}

proc receive_moves {net polarity} {
    set moves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set out [pin_net $inst Y]
            set ends [lmap load [loads_with_polarity $out] {lindex $load 0}]
            set outside [lmap end $ends {expr {[is_receive_load $end] ? [continue] : $end}}]
            if {[llength $ends] && ![llength $outside]} {
                lappend moves [list $iterm $polarity]
            } else {
                lappend moves {*}[receive_moves $out [expr {[is_inverter $inst] ? 1 - $polarity : $polarity}]]
            }
        } elseif {[is_receive_load $iterm]} {
            lappend moves [list $iterm $polarity]
        }
    }
    return $moves
}

proc eco1_receive_link_state {unit_dir} {
    set link_up [register u_link_ctrl.link_up]
    set next_state [before_buffers [pin_net $link_up D]]
    set moves [receive_moves [pin_net $link_up QN] 1]
    puts "Receive loads of link_up: [lmap move $moves {string cat [pin_name [lindex $move 0]] " polarity " [lindex $move 1]}]"
    if {![llength $moves]} {
        error "no load of link_up in rx_unpacker"
    }

    set cells {}
    if {[lsearch -index 1 $moves 1] >= 0} {
        set down_next [new_net u_rx_unpacker.eco1_link_down_next]
        set cells [insert_unit $unit_dir/receive.v u_rx_unpacker.eco1_receive. [dict create \
            link_up_next $next_state \
            link_down_next $down_next]]
    }
    foreach move $moves {
        lassign $move iterm polarity
        attach [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity ? $down_next : $next_state}]
    }
    return $cells
}

# CHANGE 4: PORT VALID FROM ONE FLIT REGISTER
# The register takes the next states of out_valid and link_up, and drives the port from Q,
# so the port sees the register through buffers only. It shares the clock of out_valid.
proc eco1_port_valid {unit_dir} {
    set out_valid [register u_flit_packer.out_valid]
    set link_up [register u_link_ctrl.link_up]
    set sb_enable [register u_clock_reset.sb_enable]
    set scan_mode_net [after_port_buffer [port_net scan_mode]]

    set valid_next [new_net u_flit_packer.eco1_tx_valid_next]
    set cells [insert_unit $unit_dir/valid.v u_flit_packer.eco1_valid. [dict create \
        out_valid_next [before_buffers [pin_net $out_valid D]] \
        link_up_next [before_buffers [pin_net $link_up D]] \
        link_up_n [pin_net $link_up QN] \
        sb_enable_n [pin_net $sb_enable QN] \
        scan_mode $scan_mode_net \
        tx_valid_next $valid_next]]

    set tx_valid [new_cell {u_flit_packer.tx_valid$_DFF_P_} DFFHQx4_ASAP7_75t_R]
    lappend cells $tx_valid
    attach $tx_valid CLK [pin_net $out_valid CLK]
    attach $tx_valid D $valid_next

    # The layout's port buffer takes the register in place of the old AND. In the
    # synthesized netlist the AND drives the port net itself, and keeps its other loads on a
    # net of its own.
    set port [port_net flit_tx_valid]
    set source [[driver $port] getInst]
    if {[is_buffer $source]} {
        set register_net [new_net u_flit_packer.tx_valid]
        attach $tx_valid Q $register_net
        attach $source A $register_net
    } else {
        set and_net [new_net u_flit_packer.eco1_valid_and]
        set loads [lmap iterm [$port getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        attach $source [[[driver $port] getMTerm] getName] $and_net
        foreach iterm $loads {
            attach [$iterm getInst] [[$iterm getMTerm] getName] $and_net
        }
        attach $tx_valid Q $port
    }
    return $cells
}

proc eco1_edit {unit_dir} {
    set ::block [ord::get_db_block]
    set ::db [ord::get_db]
    index_registers
    set cells {}
    lappend cells {*}[eco1_sideband_input $unit_dir]
    lappend cells {*}[eco1_window_check $unit_dir]
    lappend cells {*}[eco1_receive_link_state $unit_dir]
    lappend cells {*}[eco1_port_valid $unit_dir]
    return $cells
}
