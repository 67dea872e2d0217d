# Worst setup slack of each correction stage

source flow/setup.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def

# Time a stage after the clock tree with its tree, and a routed one with
# extracted wires
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage in {cts route final}} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Stages by the registers that end their paths; the first pattern that fits wins
set stages {
  P    {u_sample_input.*}
  A1   {u_regressor.*u_filter.* u_regressor.middle_* u_regressor.a1_*}
  A2   {u_regressor.*}
  B    {u_weighted_sum.*b_*}
  C    {u_weighted_sum.*}
  bank {u_coef_bank.*}
}

set worst {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach {label patterns} $stages {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    set slack [get_property [get_pins $name/D] slack_max]
    if {$slack ne "" && $slack ne "INF" && (![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0])} {
      dict set worst $label [list $slack $name]
    }
    dict incr counts $label
    break
  }
}

puts "stage  registers  worst setup slack (ps)  endpoint"
foreach {label patterns} $stages {
  if {![dict exists $worst $label]} {
    puts [format "%-6s %9s  %s" $label - "no timed register"]
    continue
  }
  lassign [dict get $worst $label] slack name
  puts [format "%-6s %9d  %22.1f  %s" $label [dict get $counts $label] $slack $name]
}

# Spread of the register-to-register stages, A1 to C
set slacks [lmap label {A1 A2 B C} {lindex [dict get $worst $label] 0}]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts [format "spread of A1..C: %.1f ps (limit 120)" $spread]
puts "design: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
exit [expr {$spread > 120}]
