# Layout picture of a DEF

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the technology, cells and layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $def_file

# Show cells and macros over the layers, without the power mesh that would hide the placement
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $image_file
