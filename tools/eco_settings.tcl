# ECO repair settings

# Hold repair of an ECO round on extracted wires, with the coupling of
# neighbouring wires as the routing stage times it, and without it again
# after, so that setup repair and the final report time as the sign-off
# command does
proc repair_eco_hold {} {
  time_with_coupling
  # ECO_HOLD_MARGIN: the hold slack that the repair aims at, 6 ps unless
  # given; the coupling already counts what switching neighbours take
  set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]
  repair_timing -hold -hold_margin $margin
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
  # ECO_AREA_PER_PERIOD: percent of area that 1 % of period is worth, 20
  # unless given
  set price [expr {[info exists ::env(ECO_AREA_PER_PERIOD)] ? $::env(ECO_AREA_PER_PERIOD) : 20}]
  set_opt_config -area_per_period $price -close_reachable 1
  # ECO_WIDE_LATE_NETS: setup repair on global routes gives long late nets a
  # rule that keeps the next tracks free, so that they have fewer neighbours
  if {[info exists ::env(ECO_WIDE_LATE_NETS)]} {
    set_opt_config -wide_late_nets $::env(ECO_WIDE_LATE_NETS)
  }
  # ECO_EFFORT: normal or high; high runs more rounds of optimization
  if {[info exists ::env(ECO_EFFORT)]} {
    set_opt_config -effort $::env(ECO_EFFORT)
  }
}

# A repair round as a trial that the ECO keeps or takes back, with its wires
proc begin_eco_round {} {
  begin_trial
}
proc keep_eco_round {} {
  end_trial -keep
}
proc take_eco_round_back {} {
  end_trial -undo
}
