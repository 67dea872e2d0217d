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
read_sdc constraints/func.sdc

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

# Channels between the SRAM pairs: cell density and the router's congested edges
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
if {[regexp {Tightest area ([^\n]*)} $log match tightest]} {
  puts "channels: tightest global-route area $tightest"
}
foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline \
  {capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  lappend marks [list $capacity $usage [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
puts "channels: [llength $marks] congested gcell edges in the whole core after global routing"
foreach box $boxes {
  lassign $box name left bottom right top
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
  set worst 0.0
  foreach mark $marks {
    lassign $mark capacity usage x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr inside
      set worst [expr {max($worst, $usage / double(max($capacity, 1)))}]
    }
  }
  puts [format "channel %-50s %.1f x %.1f um, %d cells, %.0f%% of its area, %d congested edges, worst usage %.0f%% of capacity" \
    $name [expr {$right - $left}] [expr {$top - $bottom}] $count \
    [expr {100 * $area / (($right - $left) * ($top - $bottom))}] $inside [expr {100 * $worst}]]
}
puts "report_risks: done"
