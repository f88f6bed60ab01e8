source flow/config.tcl
source flow/corners.tcl
set build_dir $::env(FLOW_BUILD)

# CORNER
# A view is written with exactly one corner loaded. With both, the fast view would take the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_sets {ss slow ff fast}
if {![dict exists $corner_sets $corner]} {
    error "VIEW_CORNER is $corner, not ss or ff"
}
set libs [dict get $corner_libs [dict get $corner_sets $corner]]
set def_file $build_dir/final/$design.def
set model_sdc $::env(VIEW_SDC)
foreach file [concat $tech_lef $cell_lefs $macro_lef $libs $def_file $model_sdc $platform_dir/rcx_patterns.rules] {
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
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
if {![design_is_routed]} {
    error "$def_file is not routed"
}

# PARASITICS
# The timer reads the written file back, so that the model rests on exactly the SPEF view.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/views/${design}_$corner.spef
file mkdir [file dirname $spef_file]
write_spef $spef_file
read_spef $spef_file

# CONSTRAINTS
# The functional mode, from a copy without the port drivers, so that no arc holds the driver
# of an input or of a clock port.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set lib_file $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
foreach file [list $spef_file $lib_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is empty"
    }
}
report_checks -path_delay max -format end
report_checks -path_delay min -format end
