# Back-end setup

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set rams {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

# Functional constraints of the build, speed grade 1's unless make names others
if {![info exists ::env(FUNC_SDC)]} {
  set ::env(FUNC_SDC) constraints/func.sdc
}

# Settings of another build, such as a speed grade. shift_hold_margin is
# the hold slack in ps that the scan flops' SE pins must keep in shift; 0
# leaves the shift mode out of the layout sessions.
set sized_scan_flops {}
set shift_hold_margin 0
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

# Slow and fast corners. The SRAMs have a typical view only, which serves
# both, and the SDC derates it.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
  foreach ram $rams {
    read_liberty -corner $corner $nldm/$ram.lib
  }
}

# Read constraints, barred cells and wire values
proc read_constraints {} {
  global platform

  # Hold the SRAM clock pins off their nets while the SDC is read. In the
  # router, at_mean_arrival counts them as registers, which sign-off does not,
  # and may take one as the reference of every port delay.
  set held {}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend held [list $pin [$pin getNet]]
        $pin disconnect
      }
    }
  }
  # Keep the functional constraints in a mode of their own where the shift
  # mode joins them
  if {$::shift_hold_margin > 0} {
    set_mode func
  }
  read_sdc $::env(FUNC_SDC)
  foreach item $held {
    lassign $item pin net
    $pin connect $net
  }

  # Bar cells as in synthesis
  set_dont_use {
    DFFHQx4_ASAP7_75t_* SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    *_ASAP7_75t_R
  }

  # Let repair size the scan flops that a build's settings name
  global sized_scan_flops
  if {[llength $sized_scan_flops]} {
    unset_dont_use $sized_scan_flops
  }

  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, so take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires as M5, where the tree is routed, not at the
  # platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# Libraries of one corner, as read above
proc corner_libraries {suffix} {
  global nldm rams
  set libraries {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
    }
  }
  lappend libraries $nldm/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
  foreach ram $rams {
    lappend libraries $nldm/$ram.lib
  }
  return $libraries
}

# Worst shift hold slack of the SE pins at SS and FF, in ps, and the paths
# under a margin
proc scan_enable_paths {scenes margin} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -scenes $scenes -sort_by_slack -group_path_count 20000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property [lindex [get_property $path points] end] pin]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SE"} {
      lappend paths $path
    }
  }
  return $paths
}
proc shift_hold_slacks {} {
  lmap corner {slow fast} {
    set paths [scan_enable_paths shift_$corner 1e6]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
  }
}

# Repair the scan enable's hold in shift. There scan_en is timed to every SE
# pin against the mean clock arrival, and its tree can reach a flop on a late
# clock leaf before the flop's hold time has passed. Only the nets of the
# scan enable's paths under the margin are opened, so repair can only put
# hold buffers on them, and the functional mode, which holds scan_en at 0,
# does not see the change. Returns the worst slacks before and after.
proc repair_scan_enable_hold {margin} {
  set block [ord::get_db_block]
  if {[sta::find_scene shift_slow] eq "NULL"} {
    read_sdc -mode shift constraints/shift.sdc
    define_scene shift_slow -mode shift -liberty [corner_libraries SS]
    define_scene shift_fast -mode shift -liberty [corner_libraries FF]
  }
  set_mode shift
  set before [shift_hold_slacks]
  puts [format "shift: SE hold worst slack %.1f ps at SS, %.1f ps at FF" {*}$before]

  # Hold every cell and every net but those of the scan enable's paths
  # under the margin
  set free_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      lappend free_nets $net
      $net setDoNotTouch 1
    }
  }
  set free_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      lappend free_cells $inst
      $inst setDoNotTouch 1
    }
  }
  set ends 0
  set opened {}
  foreach path [scan_enable_paths {shift_slow shift_fast} $margin] {
    set points [get_property $path points]
    incr ends
    foreach point $points {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        $net setDoNotTouch 0
        dict set opened [$net getName] 1
      }
    }
  }
  puts "shift: $ends SE pins under $margin ps of hold slack, [dict size $opened] scan enable nets opened"

  repair_timing -hold -hold_margin $margin
  foreach net $free_nets {
    $net setDoNotTouch 0
  }
  foreach inst $free_cells {
    $inst setDoNotTouch 0
  }
  set after [shift_hold_slacks]
  puts [format "shift: SE hold worst slack %.1f ps at SS, %.1f ps at FF after repair" {*}$after]
  set_mode func
  return [list $before $after]
}

# Signals on M2 to M7, clock trunks on M4 to M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Report slack at both corners
proc report_slack {title} {
  puts "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      puts [format "slack %s %s: worst %.1f ps, total %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
}

# Report clock latency, the spread of the registers at the ports, and how
# far the SRAM clocks lead the registers. Sign-off leaves the SRAMs out of the
# mean, so this does too.
proc report_clock_arrivals {} {
  set inputs [all_inputs -no_clocks]
  set at_ports [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_cells {}
  foreach cell $at_ports {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach clock {clk_core clk_reg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times {}
      set srams {}
      dict for {pin time} $pins {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
          lappend srams $time
        } else {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set count 0
      dict for {pin time} $pins {
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
          incr count
          set worst [expr {max($worst, abs($time - $mean))}]
        }
      }
      puts [format "clock %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of it" \
        $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $mean $count $worst]
      if {[llength $srams]} {
        puts [format "clock %s %s: %d SRAMs lead the mean by %.1f to %.1f ps" $clock $corner \
          [llength $srams] [expr {$mean - [tcl::mathfunc::max {*}$srams]}] \
          [expr {$mean - [tcl::mathfunc::min {*}$srams]}]]
      }
    }
  }
}

# Check the routes against the rules and count the markers
proc count_rule_violations {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Save a stage as database, DEF, netlist and constraints
proc save_stage {stage} {
  global design flow_dir
  set folder $flow_dir/$stage
  file mkdir $folder

  global_connect
  write_db $folder/$design.odb
  write_def $folder/$design.def
  write_verilog $folder/$design.v
  write_sdc $folder/$design.sdc
  puts "saved $stage in $folder"
}
