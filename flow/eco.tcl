# Functional ECO stage

source flow/backend.tcl
source flow/scan.tcl

set release $::env(ECO_RELEASE)
set label $::env(ECO_LABEL)
set prefix $::env(ECO_PREFIX)
set work $flow_dir/eco
set started [clock seconds]
file mkdir $work $flow_dir/final

read_db $release/final/$design.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
source $::env(ECO_SETTINGS)
set ::clock_tree_built 1

# ECO_SHIFT_HOLD: the hold slack in ps that the scan flops' SE pins must keep
# in shift, 0 (no shift repair) unless given
if {[info exists ::env(ECO_SHIFT_HOLD)]} {
  set shift_hold_margin $::env(ECO_SHIFT_HOLD)
}
read_constraints
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Worst slack of each corner and side: {slow setup X slow hold X ...}
proc worst_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend figures $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $figures
}

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# Note every cell of the release but fill, with its master and place
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
set release_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Count the cells of the release that have moved or changed master
proc release_moves {step} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::release_cells $name] &&
        [dict get $::release_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr count
    }
  }
  puts "eco: $count cells of the release moved or resized after $step"
  return $count
}

# Time the release on its extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_slack $label
set before [worst_slacks]

# Compare the netlists and hold the register list to them. The script fails
# on a pattern that matches nothing and on an unlisted register whose cone
# changes.
set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach ram $rams {
  lappend lefs $platform/lef/$ram.lef
}
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set cones $work/cones.tcl
file delete $cones
puts "eco: comparing the synthesized netlists"
set status [catch {
  exec python3 scripts/eco_cones.py --old $release/synth/$design.v --new $flow_dir/synth/$design.v \
    --registers $::env(ECO_REGISTERS) --lef {*}$lefs --liberty {*}$libraries \
    --prefix $prefix --work $work --out $cones 2>@1
} output]
puts $output
if {$status} {
  error "eco: the netlists and the register list disagree"
}
source $cones

# Index the registers by name without the mapping suffix, and their copies
set registers {}
set copies {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set base [lindex [split $name $] 0]
  if {[regexp {_clone\d+$} $name]} {
    dict lappend copies $base $inst
  } else {
    dict set registers $base $inst
  }
}
puts "eco: [dict size $registers] registers and [dict size $copies] copied ones in the release"

# Take fillers out and start the incremental route before any edit
set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
global_route -start_incremental

# Note the nets whose pins change
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getId] $net
  }
}

# Add the new registers as scan flops beside the release's register that is
# most like them, on its clock and scan enable net
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry owner name master clock neighbours
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master]]
  if {$scan_master eq "NULL"} {
    error "eco: no scan twin of $master for $owner"
  }
  set neighbour ""
  foreach candidate $neighbours {
    set base [lindex [split [string map {\\ {}} $candidate] $] 0]
    if {[dict exists $registers $base]} {
      set neighbour [dict get $registers $base]
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco: no register of the release on clock $clock for $owner"
  }
  # Escape the bus brackets, as the release's names have them
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block "$prefix[regsub -all {[^A-Za-z0-9]+} $owner _]_qn"]
  [$inst findITerm QN] connect $output
  $inst setLocation {*}[$neighbour getLocation]
  dict set registers $owner $inst
  lappend new_registers $inst
  puts "eco: new register $owner ([$scan_master getName]) on the clock of [$neighbour getName]"
}

# List the scan elements that a net feeds, through buffers and inverters:
# scan inputs of flops, lockup latches and scan_out ports
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks out
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

# Trace every chain from its scan_in port: {chain {flops}}
proc trace_chains {} {
  set chains {}
  set count [llength [lsearch -all [lmap bterm [$::block getBTerms] {$bterm getName}] {scan_in*}]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        error "eco: chain $chain branches or ends after [llength $flops] flops ([llength $sinks] scan loads)"
      }
      if {$sinks eq "out"} {
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
    dict set chains $chain $flops
  }
  return $chains
}

# Find the release's net behind each cone leaf
set nets {}
foreach leaf $eco_leaves {
  lassign $leaf key kind owner pin
  switch $kind {
    register {
      if {![dict exists $registers $owner]} {
        error "eco: register $owner is not in the release"
      }
      set inst [dict get $registers $owner]
      if {$pin ne "QN" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco: the cone reads $owner/$pin, and the release has [[$inst getMaster] getName] with QN"
      }
      set iterm [$inst findITerm QN]
    }
    macro {
      set inst [$block findInst $owner]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        error "eco: no pin $owner/$pin in the release"
      }
    }
    port {
      set bterm [$block findBTerm $owner]
      if {$bterm eq "NULL"} {
        error "eco: no port $owner in the release"
      }
      set net [$bterm getNet]
      # Read an input after its port buffer
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set nets $key $net
      continue
    }
    default {
      error "eco: cone leaf $key of kind $kind"
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}open_[llength [dict keys $nets]]"]
    $iterm connect $net
  }
  dict set nets $key $net
}

# Copy the cones
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  foreach {pin target} $pins {
    if {![dict exists $nets $target]} {
      dict set nets $target [odb::dbNet_create $block $target]
    }
    set net [dict get $nets $target]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}
lappend added {*}$new_registers
puts "eco: [llength $added] cells added"

# Connect each listed register, with its copies, to its new cone
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind owner pin target
  set net [dict get $nets $target]
  set iterms {}
  switch $kind {
    register {
      if {![dict exists $registers $owner]} {
        error "eco: register $owner is not in the release"
      }
      lappend iterms [[dict get $registers $owner] findITerm $pin]
      if {[dict exists $copies $owner]} {
        foreach copy [dict get $copies $owner] {
          lappend iterms [$copy findITerm $pin]
        }
      }
    }
    macro - clock_gate {
      set inst [$block findInst $owner]
      lappend iterms [$inst findITerm $pin]
    }
    output {
      set port_net [[$block findBTerm $owner] getNet]
      set driver ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: output $owner has no port buffer"
      }
      lappend iterms [$driver findITerm A]
    }
  }
  foreach iterm $iterms {
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      touch $old
      lappend old_nets $old
    }
    $iterm connect $net
    touch $net
  }
}
puts "eco: [llength $old_nets] register pins moved to their new cones"

# Sweep the cells that drive nothing any more, back through their inputs.
# Registers, macros, clock gates, port buffers, taps and clock-tree cells stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG|DLL|DHL|TAPCELL)} $master]
      || [regexp {^(input|output)_buffer} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || ([$iterm isOutputSignal] && [loads $net] > 0)} {
      return 0
    }
  }
  return 1
}
set removed {}
set gone {}
proc sweep_back {nets} {
  set queue {}
  foreach net $nets {
    lappend queue [list [$net getId] $net]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item id net
    if {[dict exists $::gone $id] || [loads $net] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![sweepable $driver]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend inputs $other
      }
    }
    lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach other $outputs {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        dict unset ::touched [$other getId]
        dict set ::gone [$other getId] 1
        odb::dbNet_destroy $other
      }
    }
    foreach other $inputs {
      touch $other
      lappend queue [list [$other getId] $other]
    }
  }
}
set old_items [lmap net $old_nets {list [$net getId] $net}]
sweep_back $old_nets

# Drop the nets left with no pin
foreach item $old_items {
  lassign $item id net
  if {![dict exists $gone $id] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $id
    dict set gone $id 1
    odb::dbNet_destroy $net
  }
}

# Take a flop off its chain, joining the flop before it to the one after
# it, and remove the buffers that are left driving nothing on the old link
proc take_off_chain {inst} {
  set input [$inst findITerm SI]
  set chain_net [$input getNet]
  set sinks [scan_sinks [[$inst findITerm QN] getNet]]
  if {[llength $sinks] != 1} {
    error "eco: [$inst getName] has [llength $sinks] scan loads"
  }
  set sink [lindex $sinks 0]
  if {$sink eq "out"} {
    error "eco: [$inst getName] ends a chain, and stays on it"
  }
  set old [$sink getNet]
  $inst setDoNotTouch 0
  [[$inst findITerm QN] getNet] setDoNotTouch 0
  [$sink getInst] setDoNotTouch 0
  $old setDoNotTouch 0
  $chain_net setDoNotTouch 0
  $sink disconnect
  $sink connect $chain_net
  [$sink getInst] setDoNotTouch 1
  $input disconnect
  touch $chain_net
  touch $old
  while {[loads $old] == 0} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    $next setDoNotTouch 0
    odb::dbInst_destroy $driver
    dict unset ::touched [$old getId]
    odb::dbNet_destroy $old
    set old $next
  }
}

# Put a flop on a chain just ahead of another
proc put_ahead {inst flop} {
  set input [$flop findITerm SI]
  set net [$input getNet]
  $flop setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  [$inst findITerm SI] connect $net
  $input connect [[$inst findITerm QN] getNet]
  $flop setDoNotTouch 1
  touch $net
  touch [[$inst findITerm QN] getNet]
}


# Take the registers that the patch removes off their chains, once the old
# cones no longer read them, and sweep their own cones
foreach owner $eco_removed_registers {
  if {![dict exists $registers $owner]} {
    error "eco: register $owner is not in the release"
  }
  set inst [dict get $registers $owner]
  if {[dict exists $copies $owner]} {
    error "eco: register $owner to be removed has copies"
  }
  set output [[$inst findITerm QN] getNet]
  set scan_loads [llength [scan_sinks $output]]
  if {[loads $output] != $scan_loads} {
    error "eco: register $owner to be removed still drives [expr {[loads $output] - $scan_loads}] logic loads"
  }
  $inst setDoNotTouch 0
  take_off_chain $inst
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {$net ne $output && [$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SE SI}} {
      lappend inputs $net
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    dict unset touched [$output getId]
    dict set gone [$output getId] 1
    odb::dbNet_destroy $output
  }
  dict unset registers $owner
  sweep_back $inputs
  puts "eco: register $owner removed"
}

set cells_copied [llength $added]
puts "eco: [llength $added] cells copied, [llength $removed] cells swept"
global_connect

# Place each new cell at the centroid of the pins it connects, by repeated
# averaging, since most of them connect only to other new cells
set new_ids {}
foreach inst $added {
  dict set new_ids [$inst getId] 1
}
set net_fixed {}
set net_cells {}
set cell_nets {}
set all_x 0.0
set all_y 0.0
set all_count 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set id [$net getId]
    dict lappend cell_nets [$inst getId] $id
    if {[dict exists $net_cells $id]} {
      dict lappend net_cells $id [$inst getId]
      continue
    }
    dict set net_cells $id [list [$inst getId]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_ids [$other_inst getId]]} {
        continue
      }
      lassign [centre $other_inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    dict set net_fixed $id [list $sum_x $sum_y $count]
    set all_x [expr {$all_x + $sum_x}]
    set all_y [expr {$all_y + $sum_y}]
    incr all_count $count
  }
}
set position {}
foreach inst $added {
  dict set position [$inst getId] [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 40} {incr round} {
  set net_sum {}
  dict for {id cells} $net_cells {
    lassign [dict get $net_fixed $id] sum_x sum_y count
    foreach cell $cells {
      lassign [dict get $position $cell] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set net_sum $id [list $sum_x $sum_y [expr {$count + [llength $cells]}]]
  }
  dict for {cell ids} $cell_nets {
    lassign [dict get $position $cell] x y
    set pull_x 0.0
    set pull_y 0.0
    set weight 0
    foreach id $ids {
      lassign [dict get $net_sum $id] sum_x sum_y count
      if {$count > 1} {
        set pull_x [expr {$pull_x + ($sum_x - $x) / ($count - 1)}]
        set pull_y [expr {$pull_y + ($sum_y - $y) / ($count - 1)}]
        incr weight
      }
    }
    if {$weight} {
      dict set position $cell [list [expr {$pull_x / $weight}] [expr {$pull_y / $weight}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getId]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Keep placement and repair to the new cells and the changed nets. The rest
# of the layout is locked around each repair and legalization, because the
# repair shifts neighbours to make room, and marked dont_touch until the last
# repair.
set changed_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getId]]} {
    dict set changed_nets [$net getId] 1
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_ids [$inst getId]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $added] new cells and [dict size $changed_nets] changed nets"
proc lock_others {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_others {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

# Note the cells that repair adds
proc note_new_cells {} {
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $::new_ids [$inst getId]]} {
      dict set ::new_ids [$inst getId] 1
    }
  }
}

# Spread the new cells from their centroids among the locked ones. Left at
# the centroids, thousands of cells pile up where the old cones stood, and
# the router then finds more nets than tracks there. The spread is timed,
# because the copied cones hold the update's longest paths: placed by wire
# length alone (with -skip_io, which also turns the placer's timing off),
# their worst path ran 290 um between registers 36 um apart and missed
# setup by 10.9 ps. The ports are fixed, so the placer leaves them.
lock_others
global_placement -incremental -timing_driven
release_moves "global placement"

if {[info exists ::env(ECO_CLOCK_LEAVES)] && $::env(ECO_CLOCK_LEAVES)} {
  # Move each new register to the clock leaf of the nearest register of the
  # release behind the same clock gate. Left on the leaf of the register that
  # named it, 101 new registers loaded one leaf, clocked it late and broke hold
  # into them by up to 133 ps.
  proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
        return [expr {$driver eq "" ? "" : [$driver getName]}]
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  set leaf_flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    dict lappend leaf_flops [clock_gate_of $clock] $inst
  }
  # A leaf is near a new register by its nearest register, or with
  # ECO_CLOCK_LEAF_NEAREST=buffer by its buffer; ECO_CLOCK_LEAF_SINKS bounds
  # the registers of a leaf, the release's and the new ones together.
  set leaf_by [expr {[info exists ::env(ECO_CLOCK_LEAF_NEAREST)] ? $::env(ECO_CLOCK_LEAF_NEAREST) : "register"}]
  set leaf_sinks [expr {[info exists ::env(ECO_CLOCK_LEAF_SINKS)] ? $::env(ECO_CLOCK_LEAF_SINKS) : Inf}]
  proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  set leaf_load {}
  set release_sinks {}
  foreach inst $new_registers {
    set gate [clock_gate_of [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach flop [dict get $leaf_flops $gate] {
      set net [[$flop findITerm CLK] getNet]
      if {[dict exists $leaf_load [$net getId]] && [dict get $leaf_load [$net getId]] >= 8} {
        continue
      }
      if {![dict exists $release_sinks [$net getId]]} {
        set count 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal] && ![dict exists $new_ids [[$iterm getInst] getId]]} {
            incr count
          }
        }
        dict set release_sinks [$net getId] $count
      }
      set load [expr {[dict exists $leaf_load [$net getId]] ? [dict get $leaf_load [$net getId]] : 0}]
      if {[dict get $release_sinks [$net getId]] + $load >= $leaf_sinks} {
        continue
      }
      if {$leaf_by eq "buffer"} {
        set flop [leaf_driver $net]
      }
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no clock leaf behind $gate has room for [$inst getName]"
    }
    set clock [$inst findITerm CLK]
    touch [$clock getNet]
    $clock disconnect
    $best setDoNotTouch 0
    $clock connect $best
    touch $best
    dict incr leaf_load [$best getId]
  }
  puts "eco: [llength $new_registers] new registers on [dict size $leaf_load] clock leaves"

  # Drive each leaf that took new registers from the SLVT twin of its buffer,
  # which has the same footprint. With up to 40 registers on an LVT BUFx6f,
  # the sign-off command found 66 ps of clock slew at TT, over its limit of
  # 60 ps, and spreading the new registers over more leaves instead lost
  # 77 ps of setup under the coupling model.
  set clock_swaps {}
  set clock_leaves {}
  dict for {id count} $leaf_load {
    set net [odb::dbNet_getNet $block $id]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      dict set clock_leaves [$driver getName] 1
      set twin [$db findMaster [regsub {_ASAP7_75t_L$} [[$driver getMaster] getName] {_ASAP7_75t_SL}]]
      if {$twin ne "NULL" && $twin ne [$driver getMaster]} {
        $driver setDoNotTouch 0
        $driver swapMaster $twin
        $driver setDoNotTouch 1
        dict set clock_swaps [$driver getName] 1
        puts "eco: clock leaf [$net getName] driven by [$driver getName] as [$twin getName], $count new registers"
      }
    }
  }
}
detailed_placement
unlock_others
check_placement
release_moves "legalization"
puts "eco: new cells placed, [elapsed] s"
write_db $work/placed.odb

# Stitch the new registers: nearby, or on the shortest chains as release 1.1
# was built
set stitch_mode [expr {[info exists ::env(ECO_STITCH)] ? $::env(ECO_STITCH) : "shortest"}]
if {$stitch_mode eq "near"} {
  # Take the listed registers of the release off their chains, so that they
  # go back on beside their logic with the new ones
  set restitch {}
  if {[info exists ::env(ECO_RESTITCH)]} {
    foreach pattern $::env(ECO_RESTITCH) {
      dict for {name inst} $registers {
        if {[string match $pattern $name] && [lsearch -exact $new_registers $inst] < 0} {
          lappend restitch $inst
        }
      }
    }
  }
  foreach inst $restitch {
    take_off_chain $inst
    puts "eco: [$inst getName] taken off its chain"
  }

  # Put each new or listed register on a chain, just ahead of a nearby flop of
  # its clock, so that any lockup latch before that flop serves it too. The
  # closest pairs go first, and no chain grows past an even share of the scan
  # flops. Stitched before placement, a register would be drawn away from its
  # logic towards a chain in another part of the die.
  set chains [trace_chains]
  set stitched [concat $new_registers $restitch]
  set total [expr {[tcl::mathop::+ {*}[lmap {chain flops} $chains {llength $flops}]] + [llength $stitched]}]
  set capacity [expr {($total + [dict size $chains] - 1) / [dict size $chains]}]
  set lengths {}
  set chain_of {}
  dict for {chain flops} $chains {
    dict set lengths $chain [llength $flops]
    foreach flop $flops {
      dict set chain_of [$flop getId] $chain
    }
  }
  set flop_roots {}
  dict for {chain flops} $chains {
    foreach flop $flops {
      dict lappend flop_roots [clock_root [$flop findITerm CLK]] $flop
    }
  }
  set pairs {}
  foreach inst $stitched {
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set near {}
    foreach flop [expr {[dict exists $flop_roots $root] ? [dict get $flop_roots $root] : {}}] {
      lassign [$flop getLocation] flop_x flop_y
      lappend near [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] [$flop getId]]
    }
    if {![llength $near]} {
      error "eco: no chained flop is on $root for [$inst getName]"
    }
    foreach item $near {
      lappend pairs [list {*}$item [$inst getId]]
    }
  }
  set placed_on {}
  foreach pair [lsort -integer -index 0 [lsort -integer -index 2 $pairs]] {
    lassign $pair distance flop_id inst_id
    set chain [dict get $chain_of $flop_id]
    if {[dict exists $placed_on $inst_id] || [dict get $lengths $chain] >= $capacity} {
      continue
    }
    set inst [odb::dbInst_getInst $block $inst_id]
    set flop [odb::dbInst_getInst $block $flop_id]
    put_ahead $inst $flop
    dict set placed_on $inst_id $chain
    dict incr lengths $chain
    dict set chain_of $inst_id $chain
    puts [format "eco: %s on chain %d ahead of %s, %.1f um away" [$inst getName] $chain [$flop getName] \
      [expr {$distance / double($dbu)}]]
  }
  foreach inst $stitched {
    if {![dict exists $placed_on [$inst getId]]} {
      error "eco: no chain has room near [$inst getName]"
    }
  }

  # Even the chains out, within one flop of each other, as the floorplan and
  # scan check requires. The chains far from the change took fewer new
  # registers, so flops move from the longest chain to the shortest where
  # the two pass closest: each time the nearest pair of a flop of the
  # longest chain and a flop of the same clock on the shortest, the first
  # going just ahead of the second. Only a flop with flops of its own clock
  # on both sides moves, so that no lockup latch is passed. Sending the last
  # new registers to the far chains instead gave links of up to 97 um, and
  # least squared lengths over all of them gave a median of 29 um.
  set moved_flops {}
  while {1} {
    set chains [trace_chains]
    set longest ""
    set shortest ""
    dict for {chain flops} $chains {
      if {$longest eq "" || [llength $flops] > [llength [dict get $chains $longest]]} {
        set longest $chain
      }
      if {$shortest eq "" || [llength $flops] < [llength [dict get $chains $shortest]]} {
        set shortest $chain
      }
    }
    set from [dict get $chains $longest]
    set to [dict get $chains $shortest]
    if {[llength $from] - [llength $to] <= 1} {
      break
    }
    set targets {}
    foreach flop $to {
      lassign [$flop getLocation] x y
      dict lappend targets [clock_root [$flop findITerm CLK]] [list $flop $x $y]
    }
    set best ""
    set best_distance Inf
    for {set index 1} {$index < [llength $from] - 1} {incr index} {
      set inst [lindex $from $index]
      set root [clock_root [$inst findITerm CLK]]
      if {![dict exists $targets $root] ||
          [clock_root [[lindex $from [expr {$index - 1}]] findITerm CLK]] ne $root ||
          [clock_root [[lindex $from [expr {$index + 1}]] findITerm CLK]] ne $root} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach target [dict get $targets $root] {
        lassign $target flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $inst $flop]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "eco: no flop of chain $longest can move to chain $shortest"
    }
    lassign $best inst flop
    take_off_chain $inst
    put_ahead $inst $flop
    $inst setDoNotTouch 1
    lappend moved_flops $inst
    puts [format "eco: %s moved from chain %d to chain %d, ahead of %s, %.1f um away" [$inst getName] \
      $longest $shortest [$flop getName] [expr {$best_distance / double($dbu)}]]
  }
  foreach inst $restitch {
    $inst setDoNotTouch 1
  }
  set lengths [lmap {chain flops} $chains {llength $flops}]
  puts "eco: [llength $stitched] registers stitched, [llength $moved_flops] flops moved, chains of [join $lengths {, }] flops"
} else {
  # Put each new register, where it is placed, on a shortest chain, just
  # ahead of the nearest flop of its clock, so that any lockup latch before
  # that flop serves it too. Stitched earlier, the register would be drawn
  # away from its logic towards a chain in another part of the die.
  set chains [trace_chains]
  foreach inst $new_registers {
    set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $chains {llength $flops}]]
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    dict for {chain flops} $chains {
      if {[llength $flops] != $shortest} {
        continue
      }
      foreach flop $flops {
        if {[clock_root [$flop findITerm CLK]] ne $root} {
          continue
        }
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $flop
          set best_chain $chain
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "eco: no chain of $shortest flops has a flop on $root for [$inst getName]"
    }
    set input [$best findITerm SI]
    set net [$input getNet]
    $best setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    [$inst findITerm SI] connect $net
    $input connect [[$inst findITerm QN] getNet]
    $best setDoNotTouch 1
    touch $net
    set flops [dict get $chains $best_chain]
    dict set chains $best_chain [linsert $flops [lsearch -exact $flops $best] $inst]
    puts [format "eco: %s on chain %d ahead of %s, %.1f um away" [$inst getName] $best_chain [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

# Repair on the placement, before any wire of the change is routed. With
# ECO_COUPLED set, every repair times the coupling of neighbouring wires as
# the routing stage does.
set coupled [expr {[info exists ::env(ECO_COUPLED)] && $::env(ECO_COUPLED)}]
proc timing_view {} {
  if {$::coupled} {
    time_with_coupling
  }
}

# With the coupling in view, the cells and nets of the release that lie on
# a path missing setup or hold may be resized, buffered and moved too. Paths
# from input ports stay as the release has them: on global routes the
# coupling puts the sample input's paths from adc_valid 42 ps short of hold,
# which the detailed wires do not confirm, and the hold buffers that repair
# put there took 20 ps of plain setup from paths with none to spare.
set opened {}

# ECO_OPEN_CHANGED opens only the paths that pass through a cell of the
# change, so that a small change leaves the release's other paths as they
# are. Timed with coupling on global routes, release paths far from the
# change look tens of ps short that meet on their detailed wires.
set open_changed [expr {[info exists ::env(ECO_OPEN_CHANGED)] && $::env(ECO_OPEN_CHANGED)}]
proc through_change {points} {
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [dict exists $::new_ids [$inst getId]] && ![dict exists $::opened [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc open_failing_paths {} {
  set count 0
  foreach side {max min} {
    set margin [expr {$side eq "max" ? $::setup_margin : $::hold_open_margin}]
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set points [get_property $path points]
      if {[get_property [get_property [lindex $points 0] pin] is_port] && !$::open_ports} {
        continue
      }
      if {$::open_changed && ![through_change $points]} {
        continue
      }
      foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [dict exists $::new_ids [$inst getId]] || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|DFF|ICG|DLL|DHL|TAPCELL)} $master] || ($::open_registers && [string match SDFH* $master])} {
          $inst setDoNotTouch 0
          dict set ::new_ids [$inst getId] 1
          dict set ::opened [$inst getName] 1
          incr count
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            $net setDoNotTouch 0
          }
        }
      }
    }
  }
  puts "eco: $count cells of the release opened on paths that miss, [dict size $::opened] in all"
}

# Margins under the coupling estimate. ECO_SETUP_MARGIN and
# ECO_HOLD_OPEN_MARGIN (ps, 0 unless given) open the release's paths whose
# slack lies below them, and setup repair aims at the first. ECO_OPEN_PORTS
# opens the paths from input ports too, in the routed rounds only, where the
# wires are extracted: at global routes the coupling estimate of hold put
# buffers on them that the routed wires did not need.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_open_margin [expr {[info exists ::env(ECO_HOLD_OPEN_MARGIN)] ? $::env(ECO_HOLD_OPEN_MARGIN) : 0}]
set open_ports 0

# ECO_OPEN_REGISTERS opens the release's scan flops on those paths as well,
# so that repair may size a register whose own output drives a long wire
set open_registers [expr {[info exists ::env(ECO_OPEN_REGISTERS)] && $::env(ECO_OPEN_REGISTERS)}]
proc repair_setup {} {
  if {$::setup_margin > 0} {
    repair_timing -setup -setup_margin $::setup_margin
  } else {
    repair_timing -setup
  }
}

# List the worst ends of each side
proc report_worst_ends {} {
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 12 -endpoint_path_count 1 -format end -slack_max 0
  }
}
if {$coupled} {
  set_timing_eco_prices
}
timing_view
estimate_parasitics -placement
report_slack "after the edit, placed"
lock_others
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
release_moves "repair"
note_new_cells
detailed_placement
unlock_others
check_placement

# Route the changed nets globally
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair on the placement, on global routes"

# List the pins, masters and places on every net that repair may change
proc net_states {} {
  set states {}
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Repair setup on the global routes, on the paths of the release that miss
# as well when the coupling is in view
global_route -start_incremental
if {$coupled} {
  open_failing_paths
}
lock_others
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_setup
release_moves "repair"
note_new_cells
detailed_placement
unlock_others
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair on global routes"
report_worst_ends

# Route in detail on M2 to M7. Where the change is dense the router can
# stop with violations left, and a second run from its result clears them.
proc route_in_detail {step} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    detailed_route \
      -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::work/route_drc.rpt \
      -verbose 1
    set violations [count_rule_violations $::work/drc.rpt]
    puts "eco: $violations rule violations after detailed routing $step, run $attempt, [elapsed] s"
    if {$violations == 0} {
      break
    }
  }
  release_moves "detailed routing $step"
  return $violations
}

# Route the changed nets in detail
set antenna_nets [check_antennas -report_file $work/antenna_global.rpt]
puts "eco: $antenna_nets antenna violations on global routes"
set rerouted [dict create]
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    dict set rerouted [$net getName] 1
  }
}
set violations [route_in_detail "of the change"]
write_db $work/routed.odb

# Repair slew, setup and hold on the extracted wires, and route what
# changed. A round that leaves setup missed is followed by another, up to
# three (six with the coupling in view), while each gains. Hold is repaired
# with the coupling of neighbouring wires, as the routing stage does:
# without it, the router's coupling estimate found new scan and reset links
# that meet hold by 52 ps on plain wires and miss it by up to 9.8 ps at FF,
# since the early edges of long wires come sooner beside switching
# neighbours.
#
# With the coupling in view each round is a trial, and a round that leaves
# the worst setup slack worse than it found it is taken back, wires and all:
# on release 1.2 a second round lost 6 to 23 ps. Since that takes the
# round's hold repair back too, a round of hold repair alone follows.
set previous -Inf
set open_ports [expr {[info exists ::env(ECO_OPEN_PORTS)] && $::env(ECO_OPEN_PORTS)}]
set rounds [expr {$coupled ? 6 : 3}]
set last [expr {$coupled ? $rounds + 1 : $rounds}]
set trial_open 0
set hold_round 0
for {set round 1} {$round <= $last} {incr round} {
  extract_parasitics -for_timing
  report_slack "after detailed routing, round $round"
  report_worst_ends
  set setup [lindex [worst_slacks] 2]
  if {$trial_open} {
    set trial_open 0
    if {$setup < $previous} {
      take_eco_round_back
      lassign $saved rerouted opened new_ids
      extract_parasitics -for_timing
      puts [format "eco: repair round %d took the worst setup slack from %.1f to %.1f ps and is taken back" \
        [expr {$round - 1}] $previous $setup]
      report_slack "after repair round [expr {$round - 1}] was taken back"
      set hold_round 1
      break
    }
    keep_eco_round
  }
  if {$round > $rounds || ($round > 1 && ($setup >= $setup_margin || $setup <= $previous + 1))} {
    break
  }
  set previous $setup
  if {$coupled} {
    open_failing_paths
    set saved [list $rerouted $opened $new_ids]
    begin_eco_round
    set trial_open 1
  }
  set states [net_states]
  global_route -start_incremental
  lock_others
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_setup
  repair_eco_hold
  timing_view
  release_moves "repair"
  note_new_cells
  detailed_placement
  unlock_others
  check_placement
  set changes 0
  dict for {name pins} [net_states] {
    if {![dict exists $states $name] || [dict get $states $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted $name 1
      incr changes
    }
  }
  puts "eco: repair round $round changed $changes nets"
  global_route -end_incremental
  set violations [route_in_detail "after repair round $round"]
  if {$violations > 0} {
    error "eco: the routed change breaks $violations rules, see $work/drc.rpt"
  }
}
proc hold_repair_round {label moves} {
  global block rerouted work
  open_failing_paths
  set states [net_states]
  global_route -start_incremental
  lock_others
  repair_eco_hold
  timing_view
  release_moves $moves
  note_new_cells
  detailed_placement
  unlock_others
  check_placement
  set changes 0
  dict for {name pins} [net_states] {
    if {![dict exists $states $name] || [dict get $states $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted $name 1
      incr changes
    }
  }
  puts "eco: $label changed $changes nets"
  global_route -end_incremental
  set violations [route_in_detail "after $label"]
  if {$violations > 0} {
    error "eco: the routed change breaks $violations rules, see $work/drc.rpt"
  }
  extract_parasitics -for_timing
  report_slack "after $label"
  report_worst_ends
}
if {$hold_round} {
  hold_repair_round "the round of hold repair" "hold repair"
}

# Close the last setup misses on extracted wires as the routing stage does,
# in rounds that route, extract and undo a round that loses. Only the new
# cells and the changed nets may change, and the rest stays locked. With the
# coupling in view this stage is left out: on release 1.2 its rounds lost 10
# to 80 ps against the last repair round and were undone.
set setup [lindex [worst_slacks] 2]
if {$setup < 0 && !$coupled} {
  set states [net_states]
  lock_others
  timing_view
  repair_eco_wires $platform
  note_new_cells
  unlock_others
  check_placement
  release_moves "routed repair"
  dict for {name pins} [net_states] {
    if {![dict exists $states $name] || [dict get $states $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  set violations [count_rule_violations $work/drc.rpt]
  puts "eco: $violations rule violations after the routed repair"
  if {$violations > 0} {
    error "eco: the routed repair breaks $violations rules, see $work/drc.rpt"
  }
  extract_parasitics -for_timing
  report_slack "after the routed repair"
}

# Size the clock leaves that took new registers for their routed wires,
# whether their buffers were swapped here or already SLVT. On release 1.3,
# leaves swapped by release 1.2 and left untimed reached 70 ps of clock slew
# at TT.
# Where a leaf's worst clock pin slew at SS on the extracted wires is over
# the tree builder's aim (60 ps, its -max_slew), its buffer takes the next
# size of the tree's buffers, or BUFx16f after BUFx12f, as an SLVT cell, and
# is placed and routed
# again with its nets. The placement estimate missed this: on release 1.2 it
# gave leaf 4 62.1 ps at SS and 17 more, where leaf 4's routed wires gave
# 76.4 ps at SS and 60.09 ps at TT, over the sign-off limit of 60 ps.
proc leaf_slew {inst} {
  set worst 0
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
if {[info exists clock_leaves] && [dict size $clock_leaves] > 0} {
  set leaf_aim [expr {[info exists ::env(ECO_CLOCK_LEAF_SLEW)] ? $::env(ECO_CLOCK_LEAF_SLEW) : 60}]
  set leaf_sizes {BUFx6f BUFx8 BUFx12f BUFx16f}
  for {set pass 1} {$pass <= 2} {incr pass} {
    extract_parasitics -for_timing
    set upsize {}
    dict for {name flag} $clock_leaves {
      set inst [$block findInst $name]
      set slew [leaf_slew $inst]
      set size [lindex [split [[$inst getMaster] getName] _] 0]
      set next [lindex $leaf_sizes [expr {[lsearch -exact $leaf_sizes $size] + 1}]]
      puts [format "eco: clock leaf of %s (%s), worst clock pin slew at SS %.1f ps" $name $size $slew]
      if {$slew > $leaf_aim && $next ne ""} {
        lappend upsize $inst [$db findMaster ${next}_ASAP7_75t_SL]
      }
    }
    if {[llength $upsize] == 0} {
      break
    }
    set states [net_states]
    global_route -start_incremental
    foreach {inst master} $upsize {
      puts "eco: clock leaf buffer [$inst getName] takes [$master getName]"
      dict set clock_swaps [$inst getName] 1
      dict set new_ids [$inst getId] 1
      $inst setDoNotTouch 0
      $inst swapMaster $master
      foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
      }
    }
    lock_others
    detailed_placement
    unlock_others
    check_placement
    foreach {inst master} $upsize {
      $inst setDoNotTouch 1
    }
    set changes 0
    dict for {name pins} [net_states] {
      if {![dict exists $states $name] || [dict get $states $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
        incr changes
      }
    }
    puts "eco: clock leaf sizing, pass $pass, changed $changes more nets"
    global_route -end_incremental
    set violations [route_in_detail "after clock leaf sizing, pass $pass"]
    if {$violations > 0} {
      error "eco: the routed change breaks $violations rules, see $work/drc.rpt"
    }
    extract_parasitics -for_timing
    report_slack "after clock leaf sizing, pass $pass"
    report_worst_ends
  }
}

# Repair hold once more where the clock leaf sizing moved the clock arrivals
# and left the coupling estimate of hold below its margin
if {$hold_open_margin > 0} {
  extract_parasitics -for_timing
  time_with_coupling
  set hold [lindex [worst_slacks] 11]
  time_plain
  puts [format "eco: fast hold worst slack with coupling %.1f ps after the clock leaves" $hold]
  if {$hold < $hold_open_margin} {
    time_with_coupling
    hold_repair_round "the last round of hold repair" "the last hold repair"
    time_plain
  }
}

# Repair the scan enable's hold in shift, on the routed change, and route
# what the repair changed. On release 1.3 the tree reached 21 flops on late
# clock leaves before their hold time had passed, at every corner.
set shift_before {}
set shift_after {}
if {$shift_hold_margin > 0} {
  extract_parasitics -for_timing
  set states [net_states]
  global_route -start_incremental
  lock_others
  lassign [repair_scan_enable_hold $shift_hold_margin] shift_before shift_after
  release_moves "the shift hold repair"
  note_new_cells
  detailed_placement
  unlock_others
  check_placement
  set changes 0
  dict for {name pins} [net_states] {
    if {![dict exists $states $name] || [dict get $states $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted $name 1
      incr changes
    }
  }
  puts "eco: the shift hold repair changed $changes nets"
  global_route -end_incremental
  set violations [route_in_detail "after the shift hold repair"]
  if {$violations > 0} {
    error "eco: the routed change breaks $violations rules, see $work/drc.rpt"
  }
  extract_parasitics -for_timing
  set_mode shift
  set shift_after [shift_hold_slacks]
  set_mode func
  puts [format "eco: SE hold worst slack in shift %.1f ps at SS, %.1f ps at FF on the routed repair" {*}$shift_after]
  report_slack "after the shift hold repair"
}

set antenna_nets [check_antennas -report_file $work/antenna.rpt]
puts "eco: $antenna_nets antenna violations"
if {$antenna_nets > 0} {
  error "eco: the routed change has $antenna_nets antenna violations, see $work/antenna.rpt"
}

# Lift dont_touch
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set nets_rerouted [dict size $rerouted]
puts "eco: $nets_rerouted nets routed again, [elapsed] s"

# Fill as the finishing stage does
filler_placement $fillers
global_connect
check_placement
set markers [count_rule_violations $work/drc.rpt]
puts "eco: $markers rule violations after fill"
if {$markers > 0} {
  error "eco: the filled layout breaks $markers rules, see $work/drc.rpt"
}

# Trace the chains once more and record their lengths where the scan checks
# read them, in the global stage's log of a flow build
set chains [trace_chains]
set chained [tcl::mathop::+ {*}[lmap {chain flops} $chains {llength $flops}]]
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$chained != $scan_flops} {
  error "eco: $chained of $scan_flops scan flops are on a chain"
}
file mkdir $flow_dir/global
set record [open $flow_dir/global/global.log w]
puts $record "# Generated by flow/eco.tcl: the scan chains of the ECO's final stage, as the global stage records them"
dict for {chain flops} $chains {
  puts $record "scan: chain $chain has [llength $flops] flops"
  puts "scan: chain $chain has [llength $flops] flops"
}
close $record

# Write the layout with the plain timing aim, which the database keeps
if {$coupled} {
  time_plain
}

# Write the layout, and the netlist without the fillers
set folder $flow_dir/final
write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog -remove_cells $fillers $folder/$design.v
write_sdc $folder/$design.sdc
puts "saved final in $folder"

# Time the extracted layout
extract_parasitics -for_timing
report_clock_arrivals
report_clock_skew
report_slack "after the ECO"
report_design_area
set after [worst_slacks]
if {$coupled} {
  time_with_coupling
  extract_parasitics -for_timing
  report_slack "after the ECO, with coupling"
  set after_coupled [worst_slacks]
  time_plain
}

# Compare the cells with the release's. No cell of the release may have
# moved or changed its master.
set final_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set final_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set added_names {}
set changed_names {}
dict for {name state} $final_cells {
  if {![dict exists $release_cells $name]} {
    lappend added_names $name
  } elseif {[dict get $release_cells $name] ne $state} {
    lappend changed_names $name
  }
}
set removed_names [lmap name [dict keys $release_cells] {
  if {[dict exists $final_cells $name]} continue
  set name
}]
proc by_master {names cells} {
  set counts {}
  foreach name $names {
    dict incr counts [regsub {x[0-9p]+.*$} [lindex [dict get $cells $name] 0] {}]
  }
  join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {list $count $kind}] ", "
}
foreach {file label names cells} [list cells_added.txt added $added_names $final_cells \
    cells_removed.txt removed $removed_names $release_cells] {
  set record [open $work/$file w]
  puts $record "# Generated by flow/eco.tcl: cells $label by the ECO, with their masters"
  foreach name [lsort $names] {
    puts $record "$name [lindex [dict get $cells $name] 0]"
  }
  close $record
  puts "eco: [llength $names] cells $label: [by_master $names $cells]"
}
puts "eco: lists in $work/cells_added.txt and $work/cells_removed.txt"
set outside [lmap name $changed_names {
  if {[dict exists $opened $name] || ([info exists clock_swaps] && [dict exists $clock_swaps $name])} continue
  set name
}]
if {[llength $outside]} {
  error "eco: [llength $outside] cells of the release off the paths that miss moved or changed master, such as [lindex $outside 0]"
}
set record [open $work/cells_changed.txt w]
puts $record "# Generated by flow/eco.tcl: cells of the release on paths that missed, which the ECO moved or resized"
foreach name [lsort $changed_names] {
  puts $record "$name [lindex [dict get $release_cells $name] 0] [lindex [dict get $final_cells $name] 0]"
}
close $record

# Route the final layout globally once more, on the routing stage's layers
# and adjustment, so that the risk report reads the change's own congestion
# figures and not those of the release's routing stage
global_route -congestion_report_file $work/congestion.rpt -verbose

# Summary
set summary [open $work/summary.new w]
puts $summary "# Generated by flow/eco.tcl"
puts $summary "cells added: [llength $added_names] ($cells_copied copied from the cones, the rest by repair)"
puts $summary "cells removed: [llength $removed_names]"
puts $summary "registers added: [llength $new_registers], each on a scan chain"
puts $summary "cells of the release moved or resized: [llength $changed_names]"
puts $summary "nets rerouted: $nets_rerouted"
puts $summary "rule violations: $markers, antenna violations: $antenna_nets"
set missed {}
foreach {corner side value} $after {corner_before side_before value_before} $before {
  puts $summary [format "%s %s worst slack: %.1f ps before, %.1f ps after" $corner $side $value_before $value]
  if {$value < 0} {
    lappend missed [format "%s %s by %.1f ps" $corner $side [expr {-$value}]]
  }
}
puts $summary "timing: [expr {[llength $missed] ? "MISSED, [join $missed {, }]" : "met at both corners"}]"
if {$shift_hold_margin > 0} {
  foreach corner {slow fast} value_before $shift_before value $shift_after {
    puts $summary [format "shift %s SE hold worst slack: %.1f ps before, %.1f ps after" $corner $value_before $value]
  }
}
if {$coupled} {
  foreach {corner side value} $after_coupled {
    puts $summary [format "%s %s worst slack with coupling: %.1f ps" $corner $side $value]
  }
}
puts $summary "run time: [elapsed] s"
close $summary
set record [open $work/summary.new]
puts [read $record]
close $record
file rename -force $work/summary.new $work/summary.txt
