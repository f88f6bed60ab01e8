source flow/config.tcl
read_db $::env(CHECK_DB)

# Items whose failure is accepted for now, such as the chains before scan is inserted.
set allowed [expr {[info exists ::env(CHECK_ALLOW)] ? $::env(CHECK_ALLOW) : {}}]

# A bad input of tests/cases edits the settings or the database once both are loaded.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# TARGETS
# From the specification's floorplan: starting utilization with macros, aspect ratio, the
# transmit pair's strip, both channels, the highest signal layer, and the top's share of M7.
set target_utilization 0.52
set target_aspect 1.5
set target_strip 20.0
set target_channel 40.0
set target_top_signal_layer M7
set target_top_supply_layer M9
set target_m7_group 3
set target_m7_own 2
# Placed utilization may sit a little under the target where macros set the outline, and
# may grow by the repair buffers, but leaves room for the tree and hold repair.
set least_placed_utilization 0.47
set most_placed_utilization 0.60

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc verdict {item faults detail} {
    global allowed failed
    if {![llength $faults]} {
        puts "PASS $item: $detail"
        return
    }
    set word [expr {$item in $allowed ? "ALLOWED" : "FAIL"}]
    if {$word eq "FAIL"} {
        set failed 1
    }
    foreach fault [lrange $faults 0 9] {
        puts "$word $item: $fault"
    }
    if {[llength $faults] > 10} {
        puts "$word $item: and [expr {[llength $faults] - 10}] more"
    }
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# SETTINGS
set faults {}
if {abs($utilization - $target_utilization) > 1e-6} {
    lappend faults "utilization set to $utilization, not $target_utilization"
}
if {abs($aspect_ratio - $target_aspect) > 1e-6} {
    lappend faults "aspect ratio set to $aspect_ratio, not $target_aspect"
}
if {abs($west_strip - $target_strip) > 1e-6 || abs($channel_width - $target_channel) > 1e-6} {
    lappend faults "strip $west_strip and channel $channel_width um, not $target_strip and $target_channel"
}
verdict settings $faults "utilization, aspect ratio, strip and channel as specified"

# OUTLINE
# Die and core stand where they were fixed at RTL freeze, and the core keeps its aspect.
set faults {}
foreach {name box expected} [list die $die $die_area core $core $core_area] {
    set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach value $actual fixed $expected {
        if {abs($value - $fixed) > 0.0005} {
            lappend faults "$name {$actual}, not the fixed {$expected}"
            break
        }
    }
}
set core_aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($core_aspect - $target_aspect) > 0.001} {
    lappend faults [format "core aspect %.4f, not %.1f" $core_aspect $target_aspect]
}
verdict outline $faults [format "die %s x %s um (%.1f um2), core aspect %.4f" [um [$die dx]] [um [$die dy]] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}] $core_aspect]

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}
set placed_utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set faults {}
if {$placed_utilization < $least_placed_utilization || $placed_utilization > $most_placed_utilization} {
    lappend faults [format "%.1f%% lies outside %.0f to %.0f%%" [expr {100 * $placed_utilization}] \
        [expr {100 * $least_placed_utilization}] [expr {100 * $most_placed_utilization}]]
}
if {abs($aspect - $target_aspect) > 0.02} {
    lappend faults [format "core aspect %.3f, not %.2f" $aspect $target_aspect]
}
verdict utilization $faults [format "%.1f%% of a %s x %s um core, aspect %.3f" \
    [expr {100 * $placed_utilization}] [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
# Each buffer is a column pair: low half west and mirrored, high half east and upright, so
# that both columns' pins (on the macro's west edge) face the channel between them.
set faults {}
set orientation_faults {}
set columns {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(\w+)\.g_channel\\?\[(\d+)\\?\]\.u_(low|high)\.u_macro$} $name -> unit channel half]} {
        lappend faults "$name is no buffer half"
        continue
    }
    set box [$inst getBBox]
    dict lappend columns $unit,$half [list $channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set faces [expr {$pin_x > $centre ? "east" : "west"}]
    set wanted [expr {$half eq "low" ? "east" : "west"}]
    if {$faces ne $wanted} {
        lappend orientation_faults "$name ([$inst getOrient]) has its pins on the $faces edge, away from the channel"
    }
}
verdict macro_orientation $orientation_faults "every macro's pins face its pair's channel"

set core_x0 [$core xMin]
set core_x1 [$core xMax]
set halo_faults {}
foreach unit [list $transmit_buffer $receive_buffer] {
    if {![dict exists $columns $unit,low] || ![dict exists $columns $unit,high]} {
        lappend faults "$unit has no column pair"
        continue
    }
    foreach half {low high} {
        set column [lsort -integer -index 2 [dict get $columns $unit,$half]]
        if {[llength $column] != 4} {
            lappend faults "$unit $half column holds [llength $column] macros, not 4"
        }
        if {[lsort -integer [lmap row $column {lindex $row 0}]] ne {0 1 2 3}} {
            lappend faults "$unit $half column does not hold one macro of each channel"
        }
        if {[llength [lsort -unique [lmap row $column {lindex $row 1}]]] != 1} {
            lappend faults "$unit $half column is not aligned"
        }
        dict set column_west $unit $half [lindex $column 0 1]
        dict set column_east $unit $half [lindex $column 0 3]
    }
    set channel [expr {[dict get $column_west $unit high] - [dict get $column_east $unit low]}]
    if {abs($channel - $target_channel * $dbu) > 0.1 * $dbu} {
        lappend faults "$unit channel is [um $channel] um, not $target_channel"
    }
}
if {[dict exists $column_west $transmit_buffer low]} {
    set strip [expr {[dict get $column_west $transmit_buffer low] - $core_x0}]
    if {abs($strip - $target_strip * $dbu) > 0.1 * $dbu} {
        lappend faults "transmit pair stands [um $strip] um off the west edge, not $target_strip"
    }
}
if {[dict exists $column_east $receive_buffer high] && [dict get $column_east $receive_buffer high] != $core_x1} {
    lappend faults "receive pair is not flush with the east edge"
}
verdict macro_columns $faults "two column pairs of four, strip and channels as specified"

# KEEP-OUTS
# No cell but taps may stand within the halo of a macro.
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults "[$inst getName] lies within the halo of $name"
        }
    }
}
if {$macro_halo <= 0} {
    lappend faults "the macro halo is $macro_halo um"
}
verdict keepouts $faults "no cell within $macro_halo um of a macro"

# PINS
# Ring ports on the north edge, ingress west of egress, each group in port order from bit 0;
# flit ports on the south edge within their buffer's pair; sideband near the centre of the
# south edge; all else on the west edge, with the core clock at its middle.
proc port_bits {names} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {![regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
            set base $port
            set index 0
        }
        dict lappend ports $base [list $index $bterm]
    }
    set bits {}
    foreach name $names {
        if {[dict exists $ports $name]} {
            foreach bit [lsort -integer -index 0 [dict get $ports $name]] {
                lappend bits [lindex $bit 1]
            }
        }
    }
    return $bits
}

proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]
}

proc pin_edge {x y} {
    global die
    set near [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    lindex [lsort -integer -stride 2 -index 0 $near] 1
}

set faults {}
set layer_faults {}
set sides [dict create north [concat $ring_in_ports $ring_out_ports] \
    south [concat $flit_tx_ports $flit_rx_ports $sideband_ports]]
set placed_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend faults "$name is not placed"
        continue
    }
    lassign $place x y layer
    dict set placed_ports $name $place
    regexp {^(\w+?)(\[\d+\])?$} $name -> base
    set wanted west
    if {[string match ring_* $base]} {
        set wanted north
    } elseif {[string match flit_* $base] || [string match sb_* $base]} {
        set wanted south
    }
    set edge [pin_edge $x $y]
    if {$edge ne $wanted} {
        lappend faults "$name is on the $edge edge, not the $wanted"
    }
    if {[layer_number $layer] > [layer_number $target_top_signal_layer]} {
        lappend layer_faults "port $name is on $layer"
    }
}

proc check_order {bterms label} {
    upvar faults faults
    set last ""
    foreach bterm $bterms {
        set x [lindex [pin_place $bterm] 0]
        if {$last ne "" && $x <= $last} {
            lappend faults "$label: [$bterm getName] is not east of the port before it"
            return
        }
        set last $x
    }
}
set ring_in [port_bits $ring_in_ports]
set ring_out [port_bits $ring_out_ports]
check_order [concat $ring_in $ring_out] "ring ports"

proc span {bterms} {
    set xs [lsort -integer [lmap bterm $bterms {lindex [pin_place $bterm] 0}]]
    list [lindex $xs 0] [lindex $xs end]
}
foreach {ports unit} [list $flit_tx_ports $transmit_buffer $flit_rx_ports $receive_buffer] {
    set bits [port_bits $ports]
    check_order $bits "$unit flit ports"
    if {[dict exists $column_west $unit low]} {
        lassign [span $bits] west east
        if {$west < [dict get $column_west $unit low] || $east > [dict get $column_east $unit high]} {
            lappend faults "[lindex $ports 0] and the rest run beyond the $unit pair"
        }
        set middle [expr {($west + $east) / 2}]
        if {$middle < [dict get $column_east $unit low] || $middle > [dict get $column_west $unit high]} {
            lappend faults "[lindex $ports 0] and the rest are not centred under the $unit channel"
        }
    }
}
lassign [span [port_bits $sideband_ports]] west east
if {abs(($west + $east) / 2 - ([$die xMin] + [$die xMax]) / 2) > 0.1 * [$die dx]} {
    lappend faults "the sideband ports are not near the centre of the south edge"
}
set clock_y [lindex [dict get $placed_ports $clock_port] 1]
if {abs($clock_y - ([$die yMin] + [$die yMax]) / 2) > 0.05 * [$die dy]} {
    lappend faults "$clock_port is not at the middle of the west edge"
}
verdict pin_sides $faults "[dict size $placed_ports] ports on their edges and in order"

# ROUTING LAYERS
# Signals and the clock stay on M7 and below, the supply on M9 and below.
lassign [split $signal_layers -] low high
if {[layer_number $high] > [layer_number $target_top_signal_layer]} {
    lappend layer_faults "signal layers set to $signal_layers"
}
lassign [split $clock_layers -] low high
if {[layer_number $high] > [layer_number $target_top_signal_layer]} {
    lappend layer_faults "clock layers set to $clock_layers"
}
set top_signal [layer_number $target_top_signal_layer]
set top_supply [layer_number $target_top_supply_layer]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getMaxLayer] ne "NULL" && [[$wire getMaxLayer] getRoutingLevel] > $top_signal} {
        lappend layer_faults "net [$net getName] is routed on [[$wire getMaxLayer] getName]"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply} {
                lappend layer_faults "net [$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers $layer_faults "signals and ports on $target_top_signal_layer and below"

# M7 TRACKS
# The block has only its own two tracks of each group of three, over the whole die, and no
# shape on M7 comes nearer to one of the top's tracks than a track of its own would.
set faults {}
if {$m7_group != $target_m7_group || [llength $m7_own] != $target_m7_own} {
    lappend faults "settings keep [llength $m7_own] of every $m7_group M7 tracks"
}
set m7 [$tech findLayer M7]
set pitch [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu)}]
set group_pitch [expr {$m7_group * $pitch}]
set grid [$block findTrackGrid $m7]
set own_count 0
if {$grid eq "NULL"} {
    lappend faults "no M7 tracks"
} else {
    foreach x [$grid getGridX] {
        set index [expr {($x - $offset) / $pitch}]
        if {($x - $offset) % $pitch != 0 || ($index % $m7_group) ni $m7_own} {
            lappend faults "an M7 track stands at [um $x] um, off the block's own tracks"
        } else {
            incr own_count
        }
    }
    set expected 0
    for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
        if {((($x - $offset) / $pitch) % $m7_group) in $m7_own} {
            incr expected
        }
    }
    if {$own_count != $expected} {
        lappend faults "$own_count own M7 tracks of $expected across the die"
    }
}
set keep [expr {$pitch - [$m7 getWidth] / 2}]
set reserved {}
for {set track 0} {$track < $m7_group} {incr track} {
    if {$track ni $m7_own} {
        lappend reserved [expr {$offset + $track * $pitch}]
    }
}
proc reserved_fault {x0 x1 what} {
    upvar reserved reserved group_pitch group_pitch keep keep faults faults
    foreach first $reserved {
        set k [expr {int(floor(double($x0 - $keep - $first) / $group_pitch))}]
        for {} {$first + $k * $group_pitch < $x1 + $keep} {incr k} {
            set track [expr {$first + $k * $group_pitch}]
            if {$x0 < $track + $keep && $x1 > $track - $keep} {
                lappend faults "$what reaches the top's M7 track at [um $track] um"
                return
            }
        }
    }
}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $boxes {
                if {[$shape getTechLayer] eq $m7} {
                    incr shapes
                    reserved_fault [$shape xMin] [$shape xMax] "[$net getName] at [um [$shape yMin]] um"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                incr shapes
                reserved_fault [$box xMin] [$box xMax] "port [$bterm getName]"
            }
        }
    }
}
verdict m7_tracks $faults "$own_count own M7 tracks, $shapes M7 shapes clear of the top's tracks"

# CHAINS
# Every register is a scan flop on one of the eight chains, but the spare flops that the
# chain report lists off the chains. Each chain is traced back from scan_out to scan_in,
# through buffers, inverters and lockup latches, and must match its line in the chain report
# beside the database. No synchronizer's first stage may feed a lockup or a scan output,
# where it would drive more than its second stage. A spare flop has D, SI and SE tied.
set faults {}
set plain 0
set scan 0
set latches {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master]} {
        incr plain
    } elseif {[string match DHL* $master] || [string match DLL* $master]} {
        lappend latches [$inst getName]
    }
}
set chain_report [file join [file dirname $::env(CHECK_DB)] reports scan_chains.txt]
if {$plain} {
    lappend faults "not stitched yet: $plain registers are not scan flops ($scan are)"
} elseif {![file exists $chain_report]} {
    lappend faults "no chain report $chain_report"
} else {
    set reported {}
    set off_chain {}
    set in [open $chain_report]
    gets $in
    while {[gets $in line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "off"} {
            lappend off_chain [lindex $fields 5]
        } else {
            dict set reported [lindex $fields 0] $fields
        }
    }
    close $in
    set lengths {}
    set lockups {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set inversions 0
        set chain_lockups 0
        set flops {}
        set segment_end 1
        while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
            if {[string match SDF* $master]} {
                incr length
                incr inversions
                lappend flops [string map {\\ {}} [$driver getName]]
                if {$segment_end && [string match *.first_stage* [$driver getName]]} {
                    lappend faults "chain $chain: synchronizer first stage [$driver getName] ends a run of its branch"
                }
                set segment_end 0
                set pin SI
            } elseif {[string match DLL* $master] || [string match DHL* $master]} {
                incr chain_lockups
                lappend lockups [$driver getName]
                set segment_end 1
                set pin D
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set pin A
            } elseif {[string match INV* $master]} {
                incr inversions
                set pin A
            } else {
                lappend faults "chain $chain stops at net [$net getName] after $length flops, short of scan_in\[$chain\]"
                break
            }
            set net [[$driver findITerm $pin] getNet]
            if {$net eq "NULL" || $length > $scan} {
                lappend faults "chain $chain is open at [$driver getName]/$pin after $length flops"
                break
            }
        }
        if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
            lappend faults "chain $chain starts at [[lindex [$net getBTerms] 0] getName], not scan_in\[$chain\]"
        }
        lappend lengths $length
        if {![dict exists $reported $chain]} {
            lappend faults "chain $chain is not in the chain report"
            continue
        }
        lassign [dict get $reported $chain] - - - report_length polarity first last report_lockups
        set traced [list $length [expr {$inversions % 2 ? "inverted" : "true"}] [lindex $flops end] [lindex $flops 0] \
            $chain_lockups]
        set expected [list $report_length $polarity $first $last \
            [expr {$report_lockups eq "-" ? 0 : [llength [split $report_lockups ,]]}]]
        if {$traced ne $expected} {
            lappend faults "chain $chain traces as {$traced}, reported as {$expected} (length, polarity, first, last, lockups)"
        }
    }
    foreach name $off_chain {
        set inst [$block findInst $name]
        if {![string match spare_* $name] || $inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
            lappend faults "$name is listed off the chains but is no spare flop"
            continue
        }
        foreach pin {D SI SE} {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend faults "spare flop $name: $pin is not tied"
            }
        }
    }
    foreach inst $cells {
        if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] &&
                [$inst getName] ni $off_chain} {
            lappend faults "spare flop [$inst getName] is not in the chain report"
        }
    }
    if {![llength $faults] && [tcl::mathop::+ {*}$lengths] + [llength $off_chain] != $scan} {
        lappend faults "the chains hold [tcl::mathop::+ {*}$lengths] of $scan scan flops, with [llength $off_chain] spare flops off them"
    }
    foreach latch $latches {
        if {$latch ni $lockups} {
            lappend faults "latch $latch is on no chain"
        }
    }
}
verdict chains $faults "eight chains from scan_in to scan_out, as the chain report gives them, [expr {[info exists off_chain] ? [llength $off_chain] : 0}] spare flops off them"

if {$failed} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
