# Picture of the metal revision's patch: the west column of the top, with the patch's new nets and the spare cells
# that it takes highlighted over the cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef build/tcc_slice/tcc_slice.lef
read_def $::env(PICTURE_DEF)

set taken {}
set file [open $::env(PICTURE_TABLE)]
gets $file
while {[gets $file line] >= 0} {
  lappend taken [lindex [split $line "\t"] 1]
}
close $file
select -type Net -name "metal_*" -highlight 0
foreach name $taken {
  select -type Inst -name $name -highlight 1
}
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT), [llength $taken] spare cells"
