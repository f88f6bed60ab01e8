source flow/config.tcl
set build_dir $::env(FLOW_BUILD)
set stage $::env(STAGE)
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture_name $build_dir/$stage
if {[info exists ::env(PICTURE_FILE)]} {
    set picture_name $::env(PICTURE_FILE)
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/$stage.def

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $picture_name.png
if {![info exists ::env(PICTURE_FILE)]} {
    save_image -resolution $resolution -display_option {Nets/Power true} -display_option {Nets/Ground true} \
        ${picture_name}_grid.png
}
