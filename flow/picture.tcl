source $::env(FLOW_DIR)/settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(LAYOUT_BUILD)
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $build/$stage.def

# Power straps hide the cells at this scale, so they are left out of the picture.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
