source flow/config.tcl
set build_dir $::env(FLOW_BUILD)
set def_file $build_dir/final/$design.def
set lef_file $build_dir/views/$design.lef
foreach file [concat $tech_lef $cell_lefs $macro_lef $def_file] {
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
read_def $def_file
if {![design_is_routed]} {
    error "$def_file is not routed"
}

# TOP'S M7 CHANNELS
# A channel runs over the whole die on each of the top's M7 tracks. It is as wide as the
# block's own tracks leave it, so that a blockage edge stands exactly as far from the top's
# wire as a wire of the block would.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr {round($m7_pitch * $dbu)}]
set group_pitch [expr {$m7_group * $pitch}]
set keep [expr {$pitch - [$m7 getWidth] / 2}]
set channels {}
for {set x [expr {round($m7_offset * $dbu)}]} {$x - $keep < [$die xMax]} {incr x $pitch} {
    if {(($x - round($m7_offset * $dbu)) / $pitch) % $m7_group ni $m7_own} {
        lappend channels [list [expr {max([$die xMin], $x - $keep)}] [expr {min([$die xMax], $x + $keep)}]]
    }
}
if {![llength $channels]} {
    error "no M7 channel for the top over the die"
}

# Every M7 shape of the layout must stay out of the channels.
proc channel_fault {x0 x1} {
    global channels
    foreach channel $channels {
        lassign $channel low high
        if {$x0 < $high && $x1 > $low} {
            return 1
        }
    }
    return 0
}

set faults 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            set boxes {}
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $m7} {
                    lappend boxes [list [$shape xMin] [$shape xMax]]
                }
            } elseif {[$shape getTechVia] ne "NULL"} {
                set via_x [lindex [$shape getViaXY] 0]
                foreach box [[$shape getTechVia] getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
                    }
                }
            } else {
                error "[$net getName] has a generated via, which this check does not read"
            }
            foreach box $boxes {
                incr shapes
                if {[channel_fault {*}$box] && [incr faults] <= 10} {
                    puts "[$net getName]: M7 from [expr {[lindex $box 0] / double($dbu)}] um reaches a channel"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach part $parts {
                if {[$part getTechLayer] eq $m7} {
                    incr shapes
                    if {[channel_fault [$part xMin] [$part xMax]] && [incr faults] <= 10} {
                        puts "[$net getName]: M7 strap from [expr {[$part xMin] / double($dbu)}] um reaches a channel"
                    }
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
                if {[channel_fault [$box xMin] [$box xMax]] && [incr faults] <= 10} {
                    puts "port [$bterm getName] reaches an M7 channel"
                }
            }
        }
    }
}
if {$faults} {
    error "$faults of $shapes M7 shapes reach the top's tracks"
}

# ABSTRACT
# The writer either grows shapes until neighbours merge, which closes the top's tracks
# between the block's M7 wires, or blocks each layer in use over the whole die. The second
# is written, and its M7 blockage is then cut into strips over the block's own tracks.
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file.whole

proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

set strips {}
set x [$die xMin]
foreach channel $channels {
    lassign $channel low high
    if {$low > $x} {
        lappend strips "     RECT  [microns $x] [microns [$die yMin]] [microns $low] [microns [$die yMax]] ;"
    }
    set x $high
}
if {$x < [$die xMax]} {
    lappend strips "     RECT  [microns $x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
}

set whole [open $lef_file.whole]
set lines [split [read $whole] \n]
close $whole
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set section ""
set layer ""
set replaced 0
set kept {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        OBS {
            set section OBS
        }
        END {
            set section ""
        }
        LAYER {
            set layer [lindex $words 1]
        }
    }
    if {$section eq "OBS" && $layer eq "M7" && [lindex $words 0] eq "RECT"} {
        if {[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] ne $die_box} {
            error "M7 blockage in $lef_file.whole is not the whole die: $line"
        }
        lappend kept {*}$strips
        incr replaced
        continue
    }
    lappend kept $line
}
if {$replaced != 1} {
    error "$lef_file.whole has $replaced M7 blockages, not one"
}
set out [open $lef_file.new w]
puts -nonewline $out [join $kept \n]
close $out
file delete $lef_file.whole
file rename -force $lef_file.new $lef_file
puts "Abstract: [llength $channels] M7 channels open for the top, [llength $strips] M7 strips, $shapes M7 shapes of the layout clear of the channels"
