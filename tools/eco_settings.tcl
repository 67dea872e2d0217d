# ECO repair settings

# The same repair for an ECO, whose changed ends miss by a few picoseconds
# each. Repair every end within reach, not only the worst, and route a round
# for any gain. The kept cells and nets are dont_touch around it.
proc repair_eco_wires {platform} {
  set_opt_config -close_reachable 1
  repair_routed_timing -hold_margin 6 -more_rounds -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_signoff_aim -off
}
