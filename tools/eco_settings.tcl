# ECO repair settings

# Hold repair of an ECO round on extracted wires, with the coupling of
# neighbouring wires as the routing stage times it, and without it again
# after, so that setup repair and the final report time as the sign-off
# command does
proc repair_eco_hold {} {
  time_with_coupling
  repair_timing -hold -hold_margin 6
  set_signoff_aim -off
}

# The routing stage's repair for an ECO whose changed ends still miss setup
# after the routed rounds; since the copied cones are placed by timing, it
# has not been needed. Repair every end within reach, not only the worst.
# The kept cells and nets are dont_touch around it. More rounds, rounds for
# any gain, or a setup margin of 5 ps each did worse on the earlier ECO
# placed by wire length alone.
proc repair_eco_wires {platform} {
  set_opt_config -close_reachable 1
  repair_routed_timing -hold_margin 6 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_signoff_aim -off
}

# Time as the sign-off command does, without the coupling of neighbouring
# wires
proc time_plain {} {
  set_signoff_aim -off
}

# A timing ECO has room to spare (59% of the core), so let setup repair buy
# time with area far beyond the default price, and close every end within
# reach where some cannot meet
proc set_timing_eco_prices {} {
  set_opt_config -area_per_period 20 -close_reachable 1
}
