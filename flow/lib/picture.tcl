# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(PICTURE_MACROS) {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef build/$macro/$macro.lef
  }
}
read_def $::env(PICTURE_DEF)

# Show cells and macros under the straps, without rails or signal wires
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT)"
