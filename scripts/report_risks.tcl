# Known risks on the routed layout

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(RISK_CORNER)
set def $::env(RISK_DEF)
set spef $::env(RISK_SPEF)
set congestion $::env(RISK_CONGESTION)
puts "report_risks: $corner corner, $def, parasitics $spef"

# Read the corner alone, as sign-off does
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $nldm/$ram.lib
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
if {[info exists ::env(FUNC_SDC)]} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/func.sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the routed wire of the nets that a path passes
proc path_wire {path_end} {
  set length 0
  set nets {}
  set start [get_full_name [get_property $path_end startpoint]]
  set counting 0
  foreach pin [lreverse [[$path_end path] pins]] {
    # Leave out the launching clock's tree ahead of the start point, as
    # the pins come from the end point back
    if {!$counting} {
      set counting [expr {[get_full_name $pin] eq $start}]
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    dict set nets [get_full_name $net] 1
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      incr length [wire_length $wire]
    }
  }
  expr {$length / double($::dbu)}
}

# Add up the segments of a routed wire, in database units
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  $decoder -delete
  return $length
}

# Worst paths from and to the sample ports
foreach {label ports direction} {
  "adc inputs" {adc_valid adc_data[*]} -from
  "ddc outputs" {ddc_valid ddc_data[*]} -to
} {
  foreach side {max min} {
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "report_risks: FAIL, no timed path for the $label"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "%-12s %-5s %8.1f ps  %s -> %s, %.1f um of wire" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [path_wire $path]]
  }
}
report_checks -from [get_ports {adc_valid adc_data[*]}] -path_delay max -fields {capacitance slew} -digits 1

# Channels between the SRAM pairs: cell density, the router's congested
# edges and the most used edge of a fresh global route
set srams [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [expr {[[$inst getBBox] xMin] / double($dbu)}]
}]]
set boxes {}
set previous ""
foreach item $srams {
  set inst [lindex $item 0]
  if {$previous ne "" && [$previous getOrient] eq "MY" && [$inst getOrient] eq "R0"} {
    set left [expr {[[$previous getBBox] xMax] / double($dbu)}]
    set right [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set bottom [expr {max([[$previous getBBox] yMin], [[$inst getBBox] yMin]) / double($dbu)}]
    set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
    lappend boxes [list "[$previous getName] | [$inst getName]" $left $bottom $right $top]
  }
  set previous $inst
}
if {[llength $boxes] == 0} {
  puts "report_risks: FAIL, no SRAM channel found"
  exit 1
}
# The router writes no congestion report when its last global route has no
# congested edge, so take that from its log then
set marks {}
set text ""
set log [read [open $::env(RISK_ROUTE_LOG)]]
if {[file readable $congestion]} {
  set text [read [open $congestion]]
} elseif {![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+0 /\s+0 /\s+0} $log]} {
  puts "report_risks: FAIL, no congestion report at $congestion and no clean final congestion in the route log"
  exit 1
}
foreach {match x0 y0 x1 y1} [regexp -all -inline \
  {capacity:\d+ usage:\d+ congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  lappend marks [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {[llength $marks] != [regexp -all {violation type:} $text]} {
  puts "report_risks: FAIL, [regexp -all {violation type:} $text] entries in $congestion but [llength $marks] read"
  exit 1
}
puts "channels: [llength $marks] congested gcell edges in the whole core after global routing"

# Check the routing stage's global-route settings in its log
set lowest M2
set highest M7
if {![regexp {Min routing layer: (\S+)} $log match flow_lowest]
    || ![regexp {Max routing layer: (\S+)} $log match flow_highest]
    || ![regexp {Global adjustment: (\d+)%} $log match flow_adjustment]} {
  puts "report_risks: FAIL, no global-route settings in $::env(RISK_ROUTE_LOG)"
  exit 1
}
if {$flow_lowest ne $lowest || $flow_highest ne $highest || $flow_adjustment != 0} {
  puts "report_risks: FAIL, the routing stage routed $flow_lowest to $flow_highest at $flow_adjustment% adjustment, not $lowest to $highest at 0%"
  exit 1
}

# Keep the flow's gcell grid as the DEF gives it
set flow_grid [$block getGCellGrid]
if {$flow_grid eq "NULL"} {
  puts "report_risks: FAIL, no gcell grid in $def"
  exit 1
}
set flow_pattern [list [$flow_grid getGridX] [$flow_grid getGridY]]

# The DEF keeps no global routes, so the channel edges are measured on a
# fresh global route of the final placement with the routing stage's layers
# and, as there, no capacity adjustment. Congestion is allowed, so that an
# overflowing edge is measured rather than stopping the report.
if {[catch {set_routing_layers -signal $lowest-$highest -clock M4-$highest} message]} {
  puts "report_risks: FAIL, the routing layers cannot be set: $message"
  exit 1
}

# Drop the detailed wires, because the router counts them as obstructions and
# routes no net that has them. The path wire above is already summed.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# List the gcells of each channel by their centers
set grid_x [$flow_grid getGridX]
set grid_y [$flow_grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
    lappend layers $layer
  }
}
set cells {}
foreach box $boxes {
  lassign $box name left bottom right top
  set gcells {}
  for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    set center_x [expr {([lindex $grid_x $x] + [lindex $grid_x $x+1]) / 2.0 / $dbu}]
    if {$center_x < $left || $center_x >= $right} continue
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
      set center_y [expr {([lindex $grid_y $y] + [lindex $grid_y $y+1]) / 2.0 / $dbu}]
      if {$center_y >= $bottom && $center_y < $top} {
        dict set gcells [list $x $y] [list $center_x $center_y]
      }
    }
  }
  if {[dict size $gcells] == 0} {
    puts "report_risks: FAIL, channel $name holds no gcell"
    exit 1
  }
  dict set cells $name $gcells
}

# Read the capacity and usage of every channel edge, from a grid that must be
# the flow's
proc channel_edges {route} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    puts "report_risks: FAIL, no gcell grid after the $route"
    exit 1
  }
  if {[list [$grid getGridX] [$grid getGridY]] ne $::flow_pattern} {
    puts "report_risks: FAIL, the gcell grid of the $route differs from the one in $::def"
    exit 1
  }
  set edges {}
  dict for {name gcells} $::cells {
    foreach layer $::layers {
      foreach cell [dict keys $gcells] {
        lassign $cell x y
        dict set edges [list $name [$layer getName] $x $y] \
          [list [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
      }
    }
  }
  return $edges
}

# Read one layer's capacity or usage at every gcell, column by column
proc grid_values {layer what} {
  set grid [$::block getGCellGrid]
  set columns [llength [lindex $::flow_pattern 0]]
  set rows [llength [lindex $::flow_pattern 1]]
  set values {}
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      lappend values [$grid get$what $layer $x $y]
    }
  }
  return $values
}

# The grid counts the tracks that obstructions and pin access take as usage,
# so an edge under a power strap or along an SRAM reads full with no wire on
# it. Route once with every signal net marked special, which the router
# leaves out, to take that count alone. Wire on the M4 tracks kept for SRAM
# pins stays in that count and is not seen.
puts "channels: global route with no nets, for the obstructions"
set marked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setSpecial
    lappend marked $net
  }
}
if {[catch {global_route -allow_congestion} message]} {
  puts "report_risks: FAIL, the global route with no nets stopped: $message"
  exit 1
}
set obstructed [channel_edges "global route with no nets"]
set blockage {}
foreach layer $layers {
  dict set blockage [$layer getName] [grid_values $layer Usage]
}
foreach net $marked {
  $net clearSpecial
}

puts "channels: global route of the signal nets on $lowest to $highest, over the final placement"
set start [clock seconds]
if {[catch {global_route -allow_congestion -verbose} message]} {
  puts "report_risks: FAIL, the global route stopped: $message"
  exit 1
}
set routed [channel_edges "global route"]
puts [format "channels: global route took %d s on the flow's grid of %d x %d gcells" \
  [expr {[clock seconds] - $start}] [llength [lindex $flow_pattern 0]] [llength [lindex $flow_pattern 1]]]

# Sum the free tracks and the wire on them at each gcell over all layers
set columns [llength [lindex $flow_pattern 0]]
set rows [llength [lindex $flow_pattern 1]]
set free_sum [lrepeat [expr {$columns * $rows}] 0]
set wire_sum $free_sum
foreach layer $layers {
  set index 0
  foreach capacity [grid_values $layer Capacity] usage [grid_values $layer Usage] \
      blocked [dict get $blockage [$layer getName]] {
    if {$capacity > $blocked} {
      lset free_sum $index [expr {[lindex $free_sum $index] + $capacity - $blocked}]
    }
    if {$usage > $blocked} {
      lset wire_sum $index [expr {[lindex $wire_sum $index] + $usage - $blocked}]
    }
    incr index
  }
}

# Find the tightest area of 4 x 4 gcells anywhere on the die, from running
# sums along each column and then across the columns
set span 4
set windows {}
for {set x 0} {$x < $columns} {incr x} {
  set free_run 0
  set wire_run 0
  set column {}
  for {set y 0} {$y < $rows} {incr y} {
    set index [expr {$x * $rows + $y}]
    set free_run [expr {$free_run + [lindex $free_sum $index]}]
    set wire_run [expr {$wire_run + [lindex $wire_sum $index]}]
    if {$y >= $span} {
      set index [expr {$index - $span}]
      set free_run [expr {$free_run - [lindex $free_sum $index]}]
      set wire_run [expr {$wire_run - [lindex $wire_sum $index]}]
    }
    if {$y >= $span - 1} {
      lappend column [list $free_run $wire_run]
    }
  }
  lappend windows $column
}
set tightest {}
set areas 0
set over 0
for {set x 0} {$x <= $columns - $span} {incr x} {
  for {set y 0} {$y <= $rows - $span} {incr y} {
    set free 0
    set wire 0
    for {set step 0} {$step < $span} {incr step} {
      lassign [lindex $windows [expr {$x + $step}] $y] column_free column_wire
      set free [expr {$free + $column_free}]
      set wire [expr {$wire + $column_wire}]
    }
    if {$free == 0 && $wire == 0} {
      continue
    }
    incr areas
    set share [expr {$free > 0 ? double($wire) / $free : Inf}]
    if {$share > 1} {
      incr over
    }
    if {$tightest eq "" || $share > [lindex $tightest 0]
        || ($share == [lindex $tightest 0] && $wire > [lindex $tightest 1])} {
      set tightest [list $share $wire $free $x $y]
    }
  }
}
if {$tightest eq ""} {
  puts "report_risks: FAIL, no area of the die holds a free track or any wire after the global route"
  exit 1
}
lassign $tightest share wire free x y
if {$wire == 0} {
  puts "report_risks: FAIL, the global route put no wire anywhere on the die"
  exit 1
}
puts [format "channels: tightest global-route area (%.1f, %.1f) - (%.1f, %.1f) um, %.0f%% of its free tracks (%.0f of %.0f), %d of %d areas of %d x %d gcells above 100%%" \
  [expr {[lindex $grid_x $x] / double($dbu)}] [expr {[lindex $grid_y $y] / double($dbu)}] \
  [expr {[lindex $grid_x $x+$span] / double($dbu)}] [expr {[lindex $grid_y $y+$span] / double($dbu)}] \
  [expr {100 * $share}] $wire $free $over $areas $span $span]

foreach box $boxes {
  lassign $box name left bottom right top

  # Find the edge with the largest share of its free tracks in wire. The grid
  # keeps each edge under the gcell left of it or below it, and an edge counts
  # when the gcells at both its ends lie in the channel.
  set gcells [dict get $cells $name]
  set best {}
  set measured 0
  set full 0
  foreach layer $layers {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict for {cell center} $gcells {
      lassign $cell x y
      if {$horizontal && ![dict exists $gcells [list [expr {$x + 1}] $y]]
          || !$horizontal && ![dict exists $gcells [list $x [expr {$y + 1}]]]} {
        continue
      }
      set key [list $name [$layer getName] $x $y]
      lassign [dict get $routed $key] capacity usage
      set blocked [lindex [dict get $obstructed $key] 1]
      set free [expr {$capacity - $blocked}]
      set wire [expr {max(0.0, $usage - $blocked)}]
      if {$free <= 0 && $wire == 0} {
        continue
      }
      # Wire on an edge with no free track is overflow beyond any share
      set share [expr {$free > 0 ? $wire / $free : Inf}]
      incr measured
      if {$share >= 1} {
        incr full
      }
      if {$best eq "" || $share > [lindex $best 0]
          || ($share == [lindex $best 0] && $wire > [lindex $best 1])} {
        lassign $center edge_x edge_y
        if {$horizontal} {
          set edge_x [expr {[lindex $grid_x $x+1] / double($dbu)}]
        } else {
          set edge_y [expr {[lindex $grid_y $y+1] / double($dbu)}]
        }
        set best [list $share $wire $free [$layer getName] $edge_x $edge_y]
      }
    }
  }
  if {$best eq ""} {
    puts "report_risks: FAIL, channel $name holds no gcell edge with a free track"
    exit 1
  }
  lassign $best share wire free layer_name edge_x edge_y
  if {$wire == 0} {
    puts "report_risks: FAIL, the global route put no wire in channel $name"
    exit 1
  }

  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr count
    }
  }
  set inside 0
  foreach mark $marks {
    lassign $mark x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr inside
    }
  }
  puts [format "channel %-50s %.1f x %.1f um, %d cells, %.0f%% of its area, %d congested edges, most used edge %.0f%% of capacity (%s, %.0f of %.0f free tracks, x %.1f y %.1f), %d of %d edges full" \
    $name [expr {$right - $left}] [expr {$top - $bottom}] $count \
    [expr {100 * $area / (($right - $left) * ($top - $bottom))}] $inside \
    [expr {100 * $share}] $layer_name $wire $free $edge_x $edge_y $full $measured]
}
puts "report_risks: done"
