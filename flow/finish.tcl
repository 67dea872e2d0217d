# Finishing stage

source flow/backend.tcl

read_db $flow_dir/route/$design.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set ::clock_tree_built 1
read_constraints
set folder $flow_dir/final
file mkdir $folder

# Fill every gap in the rows, so that each n-well runs on to a tap. Each
# threshold voltage needs fillers of its own implant.
set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Check the routes against the rules once more, fillers included
set markers [count_rule_violations $folder/drc.rpt]
puts "finish: $markers rule violations"
if {$markers > 0} {
  error "finish: the routed layout breaks $markers rules, see $folder/drc.rpt"
}

# Write the layout, and the netlist without the fillers
write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog -remove_cells $fillers $folder/$design.v
write_sdc $folder/$design.sdc
puts "saved final in $folder"

# Time the extracted layout
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_clock_arrivals
report_clock_skew
report_slack "final"
report_design_area
