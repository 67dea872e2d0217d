# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)

# Read the technology, the cells and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
read_def $def

# Draw cells, pins and the lower layers, without the supply mesh
file mkdir [file dirname $picture]
set options {}
foreach layer {M6 M7 M8 M9 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach supply {Power Ground} {
  lappend options -display_option [list "Nets/$supply" false]
}
save_image {*}$options -resolution 0.1 $picture
puts "picture: $picture"
