# Router settings of speed grade 2

# Cure every net that its neighbours throw
set_signoff_parts -noise_cures 1

# Time and repair the routing with the coupling of neighbouring wires, and
# with none of the sign-off aim's other factors, which the sign-off command's
# timing does not have
proc time_with_coupling {} {
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
}

# Aim the repair on extracted wires at 10 ps of setup under the coupling,
# which the grade's coupling estimate is held to, and route a round for any
# gain. End the coupling after it, so that later stages and the hand-off
# views time as the sign-off command does.
proc repair_routed_wires {platform} {
  # Read the constraints again on freshly extracted wires, so that the port
  # budgets take the reference register that sign-off takes
  extract_parasitics -for_timing
  read_constraints
  time_with_coupling
  repair_routed_timing -setup_margin 10 -hold_margin 6 -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_signoff_aim -off
}
