# Routing stage

source flow/backend.tcl

read_db $flow_dir/cts/$design.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set ::clock_tree_built 1
read_constraints
time_with_coupling
set_layers
set folder $flow_dir/route
file mkdir $folder

# Route globally, and stop at any overflow
if {[catch {global_route -congestion_report_file $folder/congestion.rpt -verbose} message]} {
  puts "route: global route overflows, see $folder/congestion.rpt"
  error $message
}
estimate_parasitics -global_routing
report_slack "after global route"

# Repair setup on the global routes, then update the routes of what changed.
# Hold waits for the extracted wires, because the global routes price the
# clock trees up to 45 ps slow and would pad some 2,000 paths for nothing.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

estimate_parasitics -global_routing
report_clock_arrivals
report_slack "after repair on global routes"

# Check antennas on the global routes. The kit has no antenna rules and no
# diode, so any violation is left to the detailed router's bridges.
set antenna_nets [check_antennas -report_file $folder/antenna_global.rpt]
puts "route: $antenna_nets antenna violations on global routes"

# Route in detail on M2 to M7
detailed_route \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $folder/route_drc.rpt \
  -verbose 1
set violations [count_rule_violations $folder/drc.rpt]
puts "route: $violations rule violations after detailed routing"

# Repair slew, setup and hold on the extracted wires, and route what
# changed. The functional constraints hold scan_en at 0, which hides the slew
# of its tree from the repair, so the case analysis is lifted for the slew
# repair alone.
# The margins cover what sign-off's extraction reads worse.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_slack "after detailed routing"
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 6
if {$shift_hold_margin > 0} {
  repair_scan_enable_hold $shift_hold_margin
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $folder/route_drc.rpt \
  -verbose 1
set violations [count_rule_violations $folder/drc.rpt]
puts "route: $violations rule violations after the repair"
set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
puts "route: $antenna_nets antenna violations"
if {$antenna_nets > 0} {
  error "route: antenna violations are left after detailed routing"
}

repair_routed_wires $platform
set violations [count_rule_violations $folder/drc.rpt]
puts "route: $violations rule violations after the routed repair"

# Save before the wires are extracted again, which drops the router's patches
save_stage route

# Report the extracted layout
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals
report_clock_skew
report_slack "after the repair on extracted wires"
report_design_area
