source flow/config.tcl
set synth_in $::env(ECO_NETLIST_IN)
set synth_out $::env(ECO_NETLIST_OUT)
set unit_dir $::env(ECO_UNITS)

# DESIGN
# 1.0's synthesized netlist, as the flow's floorplan reads it.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $synth_in
link_design $design

# EDIT
# The start nets whose pins the edit changes are counted for the ECO's bounds.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
    }
    return $pins
}

source eco/eco1_edit.tcl
set pins_before [net_pins]
set new_cells [eco1_edit $unit_dir]
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
        incr changed
    }
}
puts "Netlist edit: [dict size [net_pins]] nets, [expr {[dict size [net_pins]] - [dict size $pins_before]}] added, $changed start nets with changed pins"
puts "Netlist edit: [llength $new_cells] cells added, [llength [lmap edit $edits {expr {[lrange $edit 0 1] eq {pin moved} ? 1 : [continue]}}]] pins moved"
foreach edit $edits {
    puts [format "edit %-6s %-7s %s" {*}$edit]
}

write_verilog $synth_out
