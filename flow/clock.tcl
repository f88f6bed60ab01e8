source flow/setup.tcl
source flow/reports.tcl
source flow/corners.tcl
load_corner_stage placed 0
file mkdir $build_dir/reports
set block [ord::get_db_block]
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

# MACRO CLOCKS
# The tree builder would put the memories on a branch of their own, clocked well ahead of
# the registers that they talk to. Their clock pins are taken off for the register trees.
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set macro_gates [$inst getName] [[[[$pin getNet] getFirstOutput] getInst] getName]
        $pin disconnect
    }
}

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

# MACRO TREES
# Each gate's memories get a tree of their own from a tap beside the gate, padded below
# like the branches, so that they are clocked with the registers of their branch.
set taps {}
foreach gate [lsort -unique [dict values $macro_gates]] {
    set group {}
    dict for {macro macro_gate} $macro_gates {
        if {$macro_gate eq $gate} {
            [[$block findInst $macro] findITerm clk] connect [[[$block findInst $gate] findITerm GCLK] getNet]
            lappend group [get_pins $macro/clk]
        }
    }
    lassign [[$block findInst $gate] getLocation] x y
    dict set taps $gate [get_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $group \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2 * $row_height}]] \
        -buffer_name clock_macro_tap -net_name clock_macro_tap]]
}
set tap_nets [lmap tap [dict values $taps] {[[[$block findInst $tap] findITerm Y] getNet] getName}]
clock_tree_synthesis -clk_nets $tap_nets -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# With the shared net held, the builder balances each branch on its own. The shorter
# branches and the memory trees get buffers behind their head until their mean arrival at
# SS is within half a buffer (14 ps) of the core branch's. The heads are dont_touch, so
# each buffer goes in ahead of the head's loads.
set branches [dict create flit [register_clock_pins flit_clk] sb [register_clock_pins sb_clk] ungated $ungated]
set core_pins {}
foreach pin [register_clock_pins core_clk] {
    if {$pin ni [concat {*}[dict values $branches]]} {
        lappend core_pins $pin
    }
}
dict set branches core $core_pins
set core_mean [mean_arrival $core_pins slow]
set heads [dict create flit u_clock_reset.u_flit_gate.u_icg sb u_clock_reset.u_sb_gate.u_icg ungated $ungated_buffer]
dict for {gate tap} $taps {
    set branch [string map {u_clock_reset.u_ "" _gate.u_icg ""}  $gate]_macros
    dict set heads $branch $tap
    dict set branches $branch [lmap {macro macro_gate} $macro_gates {expr {$macro_gate eq $gate ? [get_pins $macro/clk] : [continue]}}]
}
dict for {branch head} $heads {
    set pins [dict get $branches $branch]
    lassign [[$block findInst $head] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2 * $row_height}]]
    set count 0
    while {[set gap [expr {$core_mean - [mean_arrival $pins slow]}]] > 14.0 && $count < 16} {
        set head_net [get_nets -of_objects [get_pins -of_objects [get_cells $head] -filter "direction == output"]]
        set loads [get_pins -of_objects $head_net -filter "direction == input"]
        set head [get_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location \
            -buffer_name clock_pad -net_name clock_pad]]
        set_dont_touch $head
        incr count
        estimate_parasitics -placement
    }
    puts [format "Branch balance: %s gets %d buffers and ends %.1f ps from the core branch" $branch $count $gap]
}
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
repair_timing -setup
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
