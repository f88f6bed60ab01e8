source flow/setup.tcl
source flow/reports.tcl
load_stage scan_chains
file mkdir $build_dir/reports

# PORT BUFFERS
# The port buffers go in after global placement, whose timing-driven passes would fold them
# into the logic or turn them into inverters, and after the scan stitch.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
hold_port_buffers
hold_spare_cells

# MEMORY WRITE DATA
# A macro's write data needs 50 ps of hold, which its pins get from pads that the hold repair
# puts on their nets. Where such a net also feeds logic, as the packer's bits feed the flit
# CRC, those pads would delay that logic too. The macro pins therefore get a buffer of their
# own on every such net, at the middle of their pins, and the pads go in behind it. Tied
# bits need no pad.
set macro_cells [get_cells -filter "ref_name == $macro_name" *]
set data_pins [get_pins -of_objects $macro_cells -filter "direction == input && name =~ wd_in*"]
set isolated 0
foreach net [get_nets -of_objects $data_pins] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set macro_loads [lmap pin $loads {expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_name ? $pin : [continue]}}]
    if {![llength $macro_loads] || [llength $macro_loads] == [llength $loads]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach pin $macro_loads {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set term_name [string range [get_full_name $pin] [expr {[string length $cell_name] + 1}] end]
        set box [[[[ord::get_db_block] findInst $cell_name] findITerm $term_name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $macro_loads] / $dbu}] [expr {$y / [llength $macro_loads] / $dbu}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $macro_loads -location $location \
        -buffer_name memory_data -net_name memory_data
    incr isolated
}
puts "Memory write data: $isolated nets with other loads get a buffer for their macro pins"

# REPAIR
# Setup is repaired here against the tree terms that the constraints model before the tree.
estimate_parasitics -placement
repair_design
cap_slvt
repair_timing -setup -skip_remap -skip_buffer_removal

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
save_stage placed

estimate_parasitics -placement
report_unit_cells $build_dir/reports/placed_cells.txt
report_clock_slack $build_dir/reports/placed_slack.txt
report_checks -path_delay max -group_path_count 5 -format full > $build_dir/reports/placed_paths.txt
report_design_area
