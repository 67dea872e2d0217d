# Abstract of a layout's final database

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
read_db $::env(ABSTRACT_DB)

# Write it as the hand-off views do
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "write_abstract: wrote $::env(ABSTRACT_LEF)"
