# Worst paths of a placed stage

source flow/setup.tcl
source flow/$design/settings.tcl

set stage $::env(STAGE)
load_stage $stage
read_constraints
set_layers
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
  read_constraints
}
estimate_parasitics -placement

# Report the worst end of each register group, then the worst paths in full
puts "report_paths: $stage stage of $flow_dir, slow corner, wires estimated from the placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
puts "report_paths: done"
