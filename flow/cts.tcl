# Clock tree stage

source flow/backend.tcl

read_db $flow_dir/place/$design.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports that meet logic directly
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in {clk_core clk_reg} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength [lsearch -all -inline -not $masters BUF*]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name input_buffer -net_name input
  } else {
    if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports $name] -location $location \
      -buffer_name output_buffer -net_name output
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers added"
detailed_placement

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Take the SRAM clock pins off clk_core, so that the tree builder does not
# give them a macro tree of their own that arrives far from the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back"

# Put a buffer of its own in front of each clock gate. A net that reaches a
# clock gate counts as a leaf and routes on the signal layers, so without it
# the long net that feeds the gates would run on M2 and M3.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
      -load_pins [list [$inst getName]/CLK] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_gate_buffer -net_name clock_gate_clock
  }
}

# Double spacing for the trunks. The kit's width tables on M4 to M7 have no
# double width, so the rule keeps the default width.
create_ndr -name clock_trunk -width *1 -spacing {M4:M7 *2}

# Build the trees from buffers alone, so that every net of a tree keeps the
# polarity of its root and an SRAM may join any of them. Sign-off holds clock
# pins to 60 ps of slew at the typical corner, and the tree aims at that at
# the slow one.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $tree_buffers \
  -no_inverters \
  -apply_ndr none \
  -max_skew 30 \
  -max_slew 60 \
  -sink_clustering_max_diameter 40
report_cts
set ::clock_tree_built 1

# List the nets of a tree below a net, not through clock gates: {net depth}
proc tree_nets {net depth} {
  set found [list [list $net $depth]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output [expr {$depth + 1}]]
    }
  }
  return $found
}

# Tell whether a net feeds register clock pins
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Find the leaf buffer of the free clk_core tree nearest a pin
proc nearest_leaf {pin free_nets} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach item $free_nets {
    lassign $item net depth
    if {$depth == 0 || ![drives_registers $net]} {
      continue
    }
    set driver [net_driver $net]
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$driver getInst]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the clk_core tree for [[$pin getInst] getName]"
  }
  return $best
}

# Hang an SRAM clock pin on a net through a buffer of its own beside the pin
proc hang_sram {pin feed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  $pin connect $feed
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [list [[$pin getInst] getName]/clk] -location [list $x $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  return [net_driver [$pin getNet]]
}

# Take an SRAM clock pin and its buffer off the tree again
proc unhang_sram {pin} {
  set buffer [[net_driver [$pin getNet]] getInst]
  set net [$pin getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Hang each SRAM from the free clk_core tree so that it leads the registers
# around it by sram_lead ps at the fast corner, where hold binds. The lead
# covers most of the SRAM's 50 ps hold time, and its inputs have hundreds of
# picoseconds of setup slack to give. Start at the net that feeds the nearest
# leaf buffer and climb the tree one level at a time until the lead is met.
set sram_lead 35.0
set free_nets [tree_nets [[$block findBTerm clk_core] getNet] 0]
set climbing {}
foreach pin $sram_clocks {
  set leaf [nearest_leaf $pin $free_nets]
  dict set climbing $pin [list [[$leaf findITerm A] getNet] [$leaf getName] 0]
}
while {[dict size $climbing]} {
  dict for {pin state} $climbing {
    hang_sram $pin [lindex $state 0]
  }
  estimate_parasitics -placement
  set arrivals [dict get [::clock_arrival::sinks clk_core] fast]
  set times {}
  dict for {sink time} $arrivals {
    if {![string match fakeram* [get_property [$sink instance] ref_name]]} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {pin state} $climbing {
    lassign $state feed leaf level
    set name [[$pin getInst] getName]
    set lead [expr {$mean - [dict get $arrivals [get_pins $name/clk]]}]
    set upper [net_driver $feed]
    set can_climb [expr {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]}]
    if {$lead >= $sram_lead || !$can_climb || $level >= 4} {
      puts [format "cts: %s hangs from %s, %d levels above %s, and leads by %.1f ps at the fast corner" \
        $name [$feed getName] [expr {$level + 1}] $leaf $lead]
      dict unset climbing $pin
    } else {
      unhang_sram $pin
      dict set climbing $pin [list [[[$upper getInst] findITerm A] getNet] $leaf [expr {$level + 1}]]
    }
  }
}

# Put the trunks on the wide rule, those behind the clock gates too
set roots [lmap port {clk_core clk_reg} {[$block findBTerm $port] getNet}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set trunks 0
foreach root $roots {
  foreach item [tree_nets $root 0] {
    set net [lindex $item 0]
    if {![drives_registers $net]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "cts: $trunks trunk nets on the wide rule"

# Delay the clock of the stage A2 and coefficient bank registers by one
# buffer. Both launch stage B, whose short paths keep far more slack on
# extracted wires than the long regressor paths into A2, so the buffer's delay
# moves from stage B to stage A2 and keeps the correction stages balanced.
proc skewed_register {name} {
  if {[string match u_coef_bank.* $name]} {
    return 1
  }
  if {![string match u_regressor.* $name]} {
    return 0
  }
  foreach pattern {*u_filter.* u_regressor.middle_* u_regressor.a1_*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
# Give each buffer at most eight clock pins, to keep the sign-off's 60 ps of
# clock slew at the typical corner
set skew_buffer BUFx3_ASAP7_75t_L
set skew_group 8
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set skewed_nets 0
set skewed_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![skewed_register [$inst getName]]} {
      continue
    }
    lappend pins [$inst getName]/CLK
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set count [llength $pins]
  for {set first 0} {$first < $count} {incr first $skew_group} {
    insert_buffer -buffer_cell $skew_buffer \
      -load_pins [lrange $pins $first [expr {$first + $skew_group - 1}]] \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name stage_skew_buffer -net_name stage_skew_clock
    incr skewed_nets
  }
  incr skewed_pins $count
}
puts "cts: $skewed_pins stage A2 and bank clock pins behind $skewed_nets delay buffers"

# Legalize the new buffers
detailed_placement
check_placement

# Read the SDC again now that the tree is built, so that the port budgets
# count from the registers' mean clock arrival.
read_constraints
estimate_parasitics -placement
report_clock_arrivals
report_clock_skew
report_slack "after the tree"

# Repair setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_clock_arrivals
report_clock_skew
report_slack "after repair"
report_design_area
save_stage cts
