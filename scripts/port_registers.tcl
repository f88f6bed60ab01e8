source flow/config.tcl
set def_file $::env(PORT_DEF)
set cases [expr {[info exists ::env(PORT_CASES)] ? $::env(PORT_CASES) : ""}]
foreach file [concat $tech_lef $cell_lefs $macro_lef $slow_libs $def_file $cases] {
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
read_sdc constraints/func.sdc
set block [ord::get_db_block]

foreach case $cases {
    source $case
}

# OUTPUTS ON DIVIDED CLOCKS
# Each flit and sideband output must come from a register of its own clock, through buffers
# and inverters, or from a tie cell for a reserved bit. flit_tx_valid may pass one inverter
# at most, the one that turns the scan flop's QN around, so a second one fails it.
set groups {flit_* flit_clk sb_* sb_clk}
set failed 0
set checked 0
foreach {pattern clock} $groups {
    foreach port [get_ports -filter "direction == output" $pattern] {
        set port_name [get_name $port]
        set net [[$block findBTerm $port_name] getNet]
        set path {}
        set inverters 0
        while 1 {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                error "$port_name has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                incr inverters
            } elseif {![string match BUF* $master]} {
                break
            }
            lappend path [string range $master 0 2]
            set net [[$inst findITerm A] getNet]
        }
        incr checked
        set name [$inst getName]
        if {[string match TIE* $master]} {
            continue
        }
        set clocks {}
        if {[[$inst getMaster] isSequential]} {
            foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"] {
                lappend clocks {*}[lmap object [get_property $pin clocks] {get_name $object}]
            }
        }
        set through [expr {[llength $path] ? [join $path ,] : "no cell"}]
        if {$clocks ne [list $clock]} {
            puts "FAIL $port_name: $name ($master), then $through, is not a register on $clock alone"
            incr failed
        } elseif {$port_name eq "flit_tx_valid" && $inverters > 1} {
            puts "FAIL $port_name: register $name ($master) on $clock, then $through, has $inverters inverters"
            incr failed
        } elseif {$port_name eq "flit_tx_valid"} {
            puts "PASS $port_name: register $name ($master) on $clock, then $through"
        }
    }
}
if {!$checked} {
    error "no flit or sideband output found"
}
puts "$checked outputs checked, $failed failed"
if {$failed} {
    exit 2
}
