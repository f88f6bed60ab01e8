source flow/config.tcl
set build_dir $::env(FLOW_BUILD)
set mode $::env(VIEW_MODE)
set mode_sdcs [list constraints/$mode.sdc]
set def_file $build_dir/final/$design.def
foreach file [concat $tech_lef $cell_lefs $macro_lef $slow_libs $def_file $mode_sdcs $platform_dir/rcx_patterns.rules] {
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
if {![design_is_routed]} {
    error "$def_file is not routed"
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# CONSTRAINTS
# The mode as the flow's view writer writes it.
set ::clock_tree_built 1
foreach sdc $mode_sdcs {
    read_sdc $sdc
}
set sdc_file $build_dir/views/${design}_$mode.sdc
file mkdir [file dirname $sdc_file]
write_sdc $sdc_file
if {![file isfile $sdc_file] || [file size $sdc_file] == 0} {
    error "$sdc_file is empty"
}
