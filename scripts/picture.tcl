source flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The straps and the mesh on M5, M6, M8 and M9 would cover the cells, so they are left out of the picture.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE_FILE)
