source flow/setup.tcl
source flow/reports.tcl
source flow/corners.tcl
load_corner_stage placed 0
file mkdir $build_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROOT
# The three root gates stand side by side at the centre of the logic region, with the
# enable counter that drives them.
set transmit_columns {}
set receive_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        if {[string match $transmit_buffer.* [$inst getName]]} {
            lappend transmit_columns $edges
        } else {
            lappend receive_columns $edges
        }
    }
}
set transmit_columns [lsort -unique -real -index 0 $transmit_columns]
set logic_west [lindex $transmit_columns end 1]
set logic_east [lindex [lsort -real -index 0 $receive_columns] 0 0]
set channel_x [expr {([lindex $transmit_columns 0 1] + [lindex $transmit_columns 1 0]) / 2}]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set root_row [expr {int(($core_y1 - $core_y0) / 2 / $row_height)}]
set root_y [expr {$core_y0 + $root_row * $row_height}]
set root_gates {u_clock_reset.u_core_gate.u_icg u_clock_reset.u_flit_gate.u_icg u_clock_reset.u_sb_gate.u_icg}
set gate_width [expr {double([[[$block findInst [lindex $root_gates 0]] getMaster] getWidth]) / $dbu}]
set root_x [expr {round((($logic_west + $logic_east) / 2 - 1.5 * $gate_width) / $site_width) * $site_width}]
set x $root_x
foreach gate $root_gates {
    place_inst -name $gate -location [list $x $root_y] -orientation [expr {$root_row % 2 ? "MX" : "R0"}] -status FIRM
    set x [expr {$x + $gate_width}]
}
set counter [get_cells -filter "is_sequential" {u_clock_reset.core_enable* u_clock_reset.flit_enable* u_clock_reset.sb_enable*
    u_clock_reset.phase* u_clock_reset.stall_count* u_clock_reset.aligned*}]
foreach cell $counter {
    place_inst -name [get_name $cell] -location [list $root_x [expr {$root_y + 2 * $row_height}]]
}

# The logic that drives the enables follows the gates, through up to three cells, or the
# enable nets run 90 um back to the transmit channel and their slew nears the limit.
foreach gate $root_gates {
    set pin [[$block findInst $gate] findITerm ENA]
    for {set depth 0} {$depth < 3} {incr depth} {
        set source [[$pin getNet] getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        set driver [$source getInst]
        $driver setLocation [expr {round($root_x * $dbu)}] [expr {round(($root_y - 2 * $row_height) * $dbu)}]
        $driver setPlacementStatus PLACED
        set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
        if {[llength $inputs] != 1} {
            break
        }
        set pin [lindex $inputs 0]
    }
}
detailed_placement
puts [format "Root gates at %.3f %.3f um, logic region %.1f to %.1f um" $root_x $root_y $logic_west $logic_east]

# MEMORY GATES
# Each memory pair has a gate of its own. The gate and a tap buffer for the pair's two clock
# pins stand in the channel between the pair, at the height of its clock pins. The tree
# builder would put the gates on a branch of their own, clocked well ahead of the registers,
# so their clock pins are taken off for the register trees and fed after them.
set pair_gates {}
set root_pairs {}
set macro_roots {}
set memory_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        dict lappend pair_gates [$gate getName] $inst
    }
}
dict for {gate_name macros} $pair_gates {
    if {[llength $macros] != 2} {
        error "Clock: gate $gate_name clocks [llength $macros] memories, not a pair"
    }
    set gate [$block findInst $gate_name]
    set clock_pins {}
    set pin_x {}
    set pin_y {}
    foreach macro $macros {
        set pin [$macro findITerm clk]
        set box [$pin getBBox]
        lappend pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        lappend clock_pins [get_pins [$macro getName]/clk]
    }
    set middle_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
    set row [expr {int(round(([lindex $pin_y 0] + [lindex $pin_y 1]) / 2 - $core_y0) / $row_height)}]
    set gate_y [expr {$core_y0 + $row * $row_height}]
    set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
    set gate_x [expr {round(($middle_x - $gate_width - 0.5) / $site_width) * $site_width}]
    place_inst -name $gate_name -location [list $gate_x $gate_y] -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM

    set root_pin [$gate findITerm CLK]
    set root [[[$root_pin getNet] getFirstOutput] getInst]
    foreach macro $macros {
        dict set macro_roots [$macro getName] [$root getName]
    }
    $root_pin disconnect
    set tap [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $clock_pins \
        -location [list [expr {$middle_x + 0.5}] $gate_y] -buffer_name clock_memory_tap -net_name clock_memory_tap]
    lappend memory_taps [get_name $tap]
    dict lappend root_pairs [$root getName] $gate_name
}
set_dont_touch $memory_taps
detailed_placement
puts "Memory gates: [dict size $pair_gates] pairs behind [dict size $root_pairs] root gates"

# TRUNK
# Built by hand, so that the three gates share the trunk's last net. Its two stages stand
# in the west strip and the transmit channel, never over a macro, and the second drives the
# run to the root (a third stage at the root added 15 ps of insertion). The registers
# clocked ahead of the gates get a buffer of their own, so that they can be balanced
# against the gated branches.
set trunk_cell BUFx12_ASAP7_75t_L
set trunk_net core_clk
set trunk {}
foreach stage_x [list [expr {$core_x0 + 1.0}] $channel_x] {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location [list $stage_x $root_y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk [get_name $buffer]
    set trunk_net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set ungated {}
foreach pin [get_pins -of_objects [get_nets $trunk_net]] {
    if {[get_property $pin direction] eq "input" && [get_name [get_cells -of_objects $pin]] ni $root_gates} {
        lappend ungated $pin
    }
}
set ungated_buffer [get_name [insert_buffer -buffer_cell $trunk_cell -load_pins $ungated \
    -location [list [expr {$root_x - 1.0}] [expr {$root_y + $row_height}]] -buffer_name clock_ungated -net_name clock_ungated]]
set_dont_touch [concat $root_gates $trunk $ungated_buffer]
foreach buffer $trunk {
    set_dont_touch [get_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]]
}
set_dont_touch $trunk_net
detailed_placement
puts "Trunk: [join $trunk {, }], [llength $ungated] registers ahead of the gates"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, rather than by the kit's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY TREES
# The memory gates of each root gate get a tree of their own from a tap beside the root
# gate, padded below like the branches, so that each memory is clocked with the registers of
# its branch, gate and tap included.
set taps {}
dict for {root gates} $root_pairs {
    set root_net [[[$block findInst $root] findITerm GCLK] getNet]
    set group {}
    foreach gate $gates {
        [[$block findInst $gate] findITerm CLK] connect $root_net
        lappend group [get_pins $gate/CLK]
    }
    lassign [[$block findInst $root] getLocation] x y
    dict set taps $root [get_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $group \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2 * $row_height}]] \
        -buffer_name clock_macro_tap -net_name clock_macro_tap]]
}
set tap_nets [lmap tap [dict values $taps] {[[[$block findInst $tap] findITerm Y] getNet] getName}]
clock_tree_synthesis -clk_nets $tap_nets -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_dont_touch [dict keys $pair_gates]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# With the shared net held, the builder balances each branch on its own. Each branch gets
# pad buffers behind its head, which is dont_touch, so each pad goes in ahead of the head's
# loads.
set branches [dict create flit [register_clock_pins flit_clk] sb [register_clock_pins sb_clk] ungated $ungated]
set core_pins {}
foreach pin [register_clock_pins core_clk] {
    if {$pin ni [concat {*}[dict values $branches]]} {
        lappend core_pins $pin
    }
}
dict set branches core $core_pins
set core_mean [mean_arrival $core_pins slow]
set core_latest [tcl::mathfunc::max {*}[clock_arrivals $core_pins slow]]
set heads [dict create ungated $ungated_buffer]
dict for {gate tap} $taps {
    set branch [string map {u_clock_reset.u_ "" _gate.u_icg ""}  $gate]_macros
    dict set heads $branch $tap
    dict set branches $branch [lmap {macro root} $macro_roots {expr {$root eq $gate ? [get_pins $macro/clk] : [continue]}}]
}

proc pad_location {head} {
    global dbu row_height
    lassign [[[ord::get_db_block] findInst $head] getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2 * $row_height}]
}

proc insert_pad {head cell} {
    set head_net [get_nets -of_objects [get_pins -of_objects [get_cells $head] -filter "direction == output"]]
    set loads [get_pins -of_objects $head_net -filter "direction == input"]
    get_name [insert_buffer -buffer_cell $cell -load_pins $loads -location [pad_location $head] \
        -buffer_name clock_pad -net_name clock_pad]
}

# The core clock's own parts, the registers ahead of the gates and the memory trees, get
# pads until their mean arrival at SS is within half a buffer (14 ps) of the core branch's,
# or until one more would carry their latest sink past the core branch's.
dict for {branch head} $heads {
    set pins [dict get $branches $branch]
    set count 0
    while {[set gap [expr {$core_mean - [mean_arrival $pins slow]}]] > 14.0 && $count < 16} {
        if {[tcl::mathfunc::max {*}[clock_arrivals $pins slow]] + 30.0 > $core_latest} {
            break
        }
        set head [insert_pad $head BUFx4_ASAP7_75t_L]
        set_dont_touch $head
        incr count
        estimate_parasitics -placement
    }
    puts [format "Branch balance: %s gets %d buffers and ends %.1f ps from the core branch" $branch $count $gap]
}

# The divided branches are balanced as the latency file judges them, by the larger of the
# gaps between their earliest and latest arrival at SS and those of core_clk, memories
# included. The gaps are read on global routes, because the placement estimate put the
# sideband branch, whose long wires the router lays on M6 and M7, 8 to 13 ps later against
# core_clk than the routed layout did. A pad stays only if it narrows the larger gap, and
# each pad is then given the size that narrows it most.
proc divided_gaps {clock pins core_span} {
    lassign [clock_span $clock $pins slow] early late
    list [expr {$early - [lindex $core_span 0]}] [expr {$late - [lindex $core_span 1]}]
}

proc larger_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# Leaves the pad at the size with the narrowest larger gap, if that is narrower than gaps,
# and returns the gaps that it leaves.
proc size_pad {pad clock pins core_span gaps} {
    global pad_cells
    set inst [[ord::get_db_block] findInst $pad]
    set best_cell [[$inst getMaster] getName]
    foreach cell $pad_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -global_routing
        set trial [divided_gaps $clock $pins $core_span]
        if {[larger_gap $trial] < [larger_gap $gaps]} {
            set gaps $trial
            set best_cell $cell
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -global_routing
    return $gaps
}

proc remove_pad {pad} {
    set inst [[ord::get_db_block] findInst $pad]
    set head_net [[$inst findITerm A] getNet]
    set pad_net [[$inst findITerm Y] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $head_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $pad_net
}

set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "direction == input && is_clock"]
global_route
estimate_parasitics -global_routing
set core_span [clock_span core_clk [concat $core_pins $ungated $memory_pins] slow]
foreach branch {flit sb} clock {flit_clk sb_clk} head {u_clock_reset.u_flit_gate.u_icg u_clock_reset.u_sb_gate.u_icg} {
    set pins [dict get $branches $branch]
    set gaps [divided_gaps $clock $pins $core_span]
    set pads {}
    while {[llength $pads] < 4} {
        global_route -start_incremental
        set pad [insert_pad $head [lindex $pad_cells 0]]
        global_route -end_incremental
        set trial [size_pad $pad $clock $pins $core_span $gaps]
        if {$trial eq $gaps} {
            global_route -start_incremental
            remove_pad $pad
            global_route -end_incremental
            estimate_parasitics -global_routing
            break
        }
        lappend pads $pad
        set head $pad
        set gaps $trial
    }
    foreach pad $pads {
        set gaps [size_pad $pad $clock $pins $core_span $gaps]
    }
    if {[llength $pads]} {
        set_dont_touch $pads
    }
    puts [format "Branch balance: %s gets %d buffers (%s) and ends %.1f ps early and %.1f ps late against core_clk on global routes" \
        $branch [llength $pads] [join [lmap pad $pads {get_property [get_cells $pad] ref_name}] {, }] {*}$gaps]
}
estimate_parasitics -placement
detailed_placement
repair_clock_tree -max_skew 40 -no_timing
estimate_parasitics -placement

# CONSTRAINTS
# The port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_branches $build_dir/reports/clock_tree_before_repair.txt $branches
report_corner_slack $build_dir/reports/clock_slack_before_repair.txt

# REPAIR
hold_port_buffers
hold_spare_cells 1
cap_slvt
# Setup repair neither rebuilds logic cones nor removes buffers here: both passes ignore
# the hold on the port buffers, and the slack does not need them.
repair_timing -setup -skip_remap -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
save_stage clock

estimate_parasitics -placement
report_unit_cells $build_dir/reports/clock_cells.txt
report_clock_branches $build_dir/reports/clock_tree.txt $branches
report_corner_slack $build_dir/reports/clock_slack.txt
report_design_area
