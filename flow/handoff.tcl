# Hand-off views of one corner

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set folder $flow_dir/handoff
file mkdir $folder

# Read the corner's libraries alone, because a view written with several
# corners loaded takes the slow corner's delays
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $nldm/$ram.lib
}
read_db $flow_dir/final/$design.odb

# Time the routed block with its tree, from constraints without the port
# drivers, which would otherwise be counted into every arc of the view
set ::clock_tree_built 1
read_sdc $folder/view.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the corner's timing view and parasitics
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
write_spef $folder/${design}_$corner.spef
puts "handoff: wrote the $corner timing view and parasitics"

# Write the abstract and the netlist once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog $folder/$design.v
  puts "handoff: wrote the abstract and the netlist"
}
