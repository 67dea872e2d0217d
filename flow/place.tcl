# Detailed placement stage

source flow/setup.tcl
source flow/$design/settings.tcl

load_stage global
read_constraints
set_layers
estimate_parasitics -placement

# Repair slew and load, scan_en included, then legalize
repair_design -case_ports
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
save_stage place
