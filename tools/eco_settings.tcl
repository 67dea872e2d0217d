# ECO repair settings

# The routing stage's repair for an ECO, whose changed ends miss by a few
# picoseconds each. Repair every end within reach, not only the worst. The
# kept cells and nets are dont_touch around it. More rounds, rounds for any
# gain, or a setup margin of 5 ps each left the ECO 11 to 13 ps short.
proc repair_eco_wires {platform} {
  set_opt_config -close_reachable 1
  repair_routed_timing -hold_margin 6 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_signoff_aim -off
}
