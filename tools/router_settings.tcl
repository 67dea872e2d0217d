# Router settings

# Cure every net that its neighbours throw
set_signoff_parts -noise_cures 1

# Time and repair the routing with the coupling of neighbouring wires, and
# with none of the sign-off aim's other factors, which the sign-off command's
# timing does not have
proc time_with_coupling {} {
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
}

# Repair the last misses on extracted wires in rounds that route, extract
# and undo a round that loses, curing the nets that neighbours throw. End the
# coupling after it, so that later stages and the hand-off views time as the
# sign-off command does.
proc repair_routed_wires {platform} {
  repair_routed_timing -hold_margin 6 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_signoff_aim -off
}
