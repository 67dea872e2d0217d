# Crosstalk estimate of a routed stage

source flow/backend.tcl

set stage $::env(XTALK_STAGE)
read_db $flow_dir/$stage/$design.odb
set ::clock_tree_built 1
read_constraints

# Time with the coupling of neighbouring wires, and nothing else of the aim
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_slack "$stage with coupling"
foreach corner {slow fast} {
  foreach side {max min} {
    puts "== $corner [expr {$side eq "max" ? "setup" : "hold"}] ends below zero"
    report_checks -path_delay $side -scene $corner -group_path_count 5 -format end -slack_max 0
  }
}
report_checks -path_delay max -scene slow -fields {capacitance slew} -digits 1
