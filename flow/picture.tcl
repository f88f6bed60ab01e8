source flow/config.tcl
set build_dir $::env(FLOW_BUILD)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/$stage.def

save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $build_dir/$stage.png
save_image -resolution 0.15 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    $build_dir/${stage}_grid.png
