# Routing picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)

# Read the technology, the cells and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
read_def $def

# Draw the signal and clock wires alone, so that their density shows where
# the routing is crowded. The supply mesh and the cells are left out.
file mkdir [file dirname $picture]
set options {}
foreach supply {Power Ground} {
  lappend options -display_option [list "Nets/$supply" false]
}
lappend options -display_option [list "Instances/StdCells/*" false]
lappend options -display_option [list "Instances/Physical/*" false]
save_image {*}$options -resolution 0.1 $picture
puts "picture: $picture"
