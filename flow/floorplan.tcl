# Floorplan stage

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl

load_stage synth
read_constraints

source $floorplan_script
source flow/$design/pdn.tcl

# Record the outline for the floorplan check
file mkdir $flow_dir/floorplan
set record [open $flow_dir/floorplan/outline.txt w]
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "core_width $core_width"
puts $record "core_height $core_height"
puts $record "utilization $utilization"
close $record

# Swap in the scan flops once the outline is fixed
swap_scan_flops

check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
save_stage floorplan
