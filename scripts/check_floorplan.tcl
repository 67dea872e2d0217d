# Floorplan and scan check of a layout stage

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl

# Override the flow's eight threads, because the check is pinned to four CPUs
set_thread_count 4

set stage $::env(STAGE)
set started [clock seconds]
puts "check_floorplan: reading $flow_dir/$stage/$design.def"
read_def $flow_dir/$stage/$design.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set skipped 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc not_applicable {name detail} {
  global skipped
  puts [format "%-12s n/a   %s" $name $detail]
  incr skipped
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# Outline
set record [open $flow_dir/floorplan/outline.txt]
set outline [read $record]
close $record
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set start [expr {([dict get $outline cell_area] + [dict get $outline macro_area]) / ($core_width * $core_height)}]
if {[info exists utilization_bar]} {
  # Judge a build in another build's outline by what the stage holds, not by
  # the start that sized that outline
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set now [expr {$used / ([$core dx] * double([$core dy]))}]
  verdict utilization [expr {$now <= $utilization_bar}] \
    [format "%s stage %.3f of the core (bar %.2f), start %.3f in the outline that was frozen at %.2f" \
      $stage $now $utilization_bar $start $core_utilization]
} else {
  verdict utilization [expr {$core_utilization == 0.52 && [near $start 0.52 0.005]}] \
    [format "start %.3f of the core (setting %.2f)" $start $core_utilization]
}

# Hold the core and die to the frozen sites and rows, in database units
set site [[lindex [$block getRows] 0] getSite]
set margin [expr {round($core_margin * $dbu)}]
set frozen_width [expr {$core_sites * [$site getWidth]}]
set frozen_height [expr {$core_rows * [$site getHeight]}]
set frozen_ok [expr {[$core dx] == $frozen_width && [$core dy] == $frozen_height &&
  [$core xMin] == [$die xMin] + $margin && [$core yMin] == [$die yMin] + $margin &&
  [$die dx] == $frozen_width + 2 * $margin && [$die dy] == $frozen_height + 2 * $margin}]
set recorded_ok [expr {[near [dict get $outline core_width] [microns $frozen_width] 0.0005] &&
  [near [dict get $outline core_height] [microns $frozen_height] 0.0005]}]
verdict outline [expr {$frozen_ok && $recorded_ok}] \
  [format "core %.3f x %.3f um at (%.3f, %.3f), die %.3f x %.3f um, frozen at %d sites and %d rows (%.3f x %.3f um), outline.txt core %s x %s um" \
    $core_width $core_height [microns [$core xMin]] [microns [$core yMin]] [microns [$die dx]] [microns [$die dy]] \
    $core_sites $core_rows [microns $frozen_width] [microns $frozen_height] \
    [dict get $outline core_width] [dict get $outline core_height]]

# Check that every row sits on the site grid of the core
set row_heights {}
set off_grid 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_heights [$box yMin] 1
  if {[[$row getSite] getName] ne [$site getName] || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
      ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr off_grid
  }
}
verdict rows [expr {[dict size $row_heights] == $core_rows && $off_grid == 0}] \
  "[llength [$block getRows]] rows of [$site getName] at [dict size $row_heights] heights (frozen $core_rows rows), $off_grid off the core's grid"

set die_aspect [expr {[$die dx] / double([$die dy])}]
set core_aspect_now [expr {[$core dx] / double([$core dy])}]
verdict aspect [expr {[near $core_aspect_now 1.6 0.016] && [near $die_aspect 1.6 0.048]}] \
  [format "core %.3f, die %.3f" $core_aspect_now $die_aspect]

# SRAMs
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set histories {}
foreach term {0 1 2 3} {
  set inst [macro_named "*hist_$term.u_ram"]
  if {$inst ne ""} {
    lappend histories $inst
  }
}
set residual [macro_named "*hist_res.u_ram"]
set profile [macro_named "*u_profile*.u_ram"]
verdict macros [expr {[llength $histories] >= 2 && $residual ne "" && $profile ne ""}] \
  "[llength $histories] regressor histories, residual [expr {$residual ne {}}], profile [expr {$profile ne {}}]"
lappend histories $residual

foreach inst [concat $histories [list $profile]] {
  verdict north [near [[$inst getBBox] yMax] [$core yMax] [expr {0.3 * $dbu}]] \
    "[$inst getName] top at [microns [[$inst getBBox] yMax]] um, core top [microns [$core yMax]] um"
}
set order [lsort -integer -index 1 [lmap inst $histories {list $inst [[$inst getBBox] xMin]}]]
verdict order [expr {[lindex $order end 0] eq $residual}] "residual SRAM is the eastmost history SRAM"
for {set i 0} {$i < [llength $histories]} {incr i 2} {
  set west [lindex $histories $i]
  set east [lindex $histories [expr {$i + 1}]]
  set ok [expr {[$west getOrient] eq "MY"}]
  set detail "[$west getName] [$west getOrient]"
  if {$east ne ""} {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set ok [expr {$ok && [$east getOrient] eq "R0" && [near $gap $channel_width 1.0]}]
    append detail ", [$east getName] [$east getOrient], channel [format %.2f $gap] um"
  }
  verdict pair $ok $detail
}
set last [lindex $histories end]
set room [microns [expr {[$core xMax] - [[$last getBBox] xMax]}]]
verdict residual [expr {[$last getOrient] eq "MY" && $room >= $channel_width}] \
  "[$last getName] [$last getOrient], pins east, [format %.2f $room] um to the core edge for its channel"
set first [lindex $order 0 0]
set gap [microns [expr {[[$first getBBox] xMin] - [[$profile getBBox] xMax]}]]
set strip [microns [expr {[[$profile getBBox] xMin] - [$core xMin]}]]
verdict profile [expr {[$profile getOrient] eq "MY" && [near $strip $register_strip 0.5] && [near $gap $profile_gap 0.5]}] \
  [format "%s %s, %.2f um from the core's west edge (setting %.1f), gap of %.2f um to %s (setting %.1f)" \
    [$profile getName] [$profile getOrient] $strip $register_strip $gap [$first getName] $profile_gap]

# Keep-outs: no row or cell within the halo of a macro, a soft blockage at each channel mouth
set halo [expr {round($macro_halo * $dbu) - 1}]
set sram_boxes [lmap inst [concat $histories [list $profile]] {$inst getBBox}]
proc in_halo {box} {
  global sram_boxes halo
  foreach keep $sram_boxes {
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set crossing 0
foreach row [$block getRows] {
  incr crossing [in_halo [$row getBBox]]
}

# Count cells in a halo, with the finish stage's fillers, taps and decaps apart
set intruders {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![in_halo [$inst getBBox]]} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    incr physical
  } else {
    lappend intruders [$inst getName]
  }
}
verdict halo [expr {$crossing == 0 && [llength $intruders] == 0 && $physical == 0}] \
  [string trim "$crossing rows, [llength $intruders] logic cells and $physical fillers, taps or decaps within $macro_halo um of an SRAM [lrange $intruders 0 4]"]
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
set channels [expr {([llength $histories] + 1) / 2}]
verdict mouths [expr {$mouths == $channels}] "$mouths soft blockages for $channels channels"

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  lindex $boxes 0
}
proc side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set row_bottom [tcl::mathfunc::min {*}[lmap inst $histories {[$inst getBBox] yMin}]]
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    adc_* - clk_core { set want west }
    ddc_* { set want east }
    reg_* - clk_reg - rst_reg_n { set want north }
    default { set want south }
  }
  set box [pin_box $name]
  if {$box eq "" || [side $box] ne $want} {
    lappend wrong $name
    continue
  }
  dict set layers [[$box getTechLayer] getName] 1
  if {$want eq "north" && [$box xMax] > [[$profile getBBox] xMin]} {
    lappend wrong $name
  }
  if {$want eq "west" && [$box yMax] > $row_bottom} {
    lappend wrong $name
  }
}
verdict pins [expr {![llength $wrong]}] "[llength $wrong] pins off their span [lrange $wrong 0 4]"
verdict pin_layers [expr {[llength [lmap layer [dict keys $layers] {expr {$layer in {M2 M3 M4 M5 M6 M7} ? [continue] : $layer}}]] == 0}] \
  "signal pins on [lsort [dict keys $layers]]"
foreach bus {adc_data ddc_data} {
  set previous -1
  set ordered 1
  for {set i 0} {[set box [pin_box "$bus\[$i\]"]] ne ""} {incr i} {
    if {[$box yMin] <= $previous} {
      set ordered 0
    }
    set previous [$box yMin]
  }
  verdict lanes $ordered "$bus in lane order, south to north"
}
set lowest [[pin_box "adc_data\[0\]"] yMin]
set highest [[pin_box "adc_data\[95\]"] yMax]
set pitch [expr {($highest - $lowest) / 97.0}]
set clock [pin_box clk_core]
set middle [expr {([$core yMin] + $row_bottom) / 2.0}]
verdict clock [near [expr {([$clock yMin] + [$clock yMax]) / 2.0}] $middle $pitch] \
  [format "clk_core at %.2f um on the west edge, ADC pins from %.2f to %.2f um, middle %.2f um" \
    [microns [$clock yMin]] [microns $lowest] [microns $highest] [microns $middle]]

# Supplies up to M9, with their pins on M9
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set top_supply [lindex [lsort -dictionary [dict keys $supply_layers]] end]
verdict supply [expr {$top_supply eq "M9" && [dict keys $supply_pins] eq "M9"}] \
  "supply wires on [lsort -dictionary [dict keys $supply_layers]], pins on [dict keys $supply_pins]"

# Signals within the flow's routing layers, read from the routed wires
set setup_file [open flow/setup.tcl]
set setup_text [read $setup_file]
close $setup_file
set allowed {}
if {[regexp {set_routing_layers -signal M([0-9]+)-M([0-9]+)} $setup_text match lowest_level highest_level]} {
  for {set level $lowest_level} {$level <= $highest_level} {incr level} {
    lappend allowed M$level
  }
}

# Walk each signal wire. A layer carries a wire where a path has two points
# on it or a patch, not where a via only lands. The router reaches the cells'
# M1 pins by vias alone, so vias onto M1 are counted apart and do not fail.
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set decoder [odb::dbWireDecoder]
set wire_layers {}
set via_layers {}
set routed 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr open_nets [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
    continue
  }
  incr routed
  $decoder begin $wire
  set layer ""
  set points 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
      set points 0
    } elseif {$op in $point_ops} {
      if {[incr points] >= 2} {
        dict incr wire_layers $layer
      }
    } elseif {$op in $via_ops} {
      dict incr via_layers $layer
      set layer [[$decoder getLayer] getName]
      dict incr via_layers $layer
      set points 1
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      dict incr wire_layers $layer
    }
  }
}
$decoder -delete

set outside [lmap layer [dict keys $wire_layers] {expr {$layer in $allowed ? [continue] : $layer}}]
set stray_vias [lmap layer [dict keys $via_layers] {expr {$layer in $allowed || $layer eq "M1" ? [continue] : $layer}}]
set pin_vias [expr {[dict exists $via_layers M1] ? [dict get $via_layers M1] : 0}]
if {$routed == 0 && $stage ni {route final}} {
  not_applicable layers "not routed, checked on the final stage"
} else {
  set range [expr {[llength $allowed] ? "[lindex $allowed 0]-[lindex $allowed end]" : "no layers (none found in flow/setup.tcl)"}]
  verdict layers [expr {[llength $allowed] && $routed > 0 && $open_nets == 0 && ![llength $outside] && ![llength $stray_vias]}] \
    "flow routes signals on $range, wires of $routed nets on [lsort -dictionary [dict keys $wire_layers]],\
 vias on [lsort -dictionary [dict keys $via_layers]] ($pin_vias onto M1 pins), $open_nets nets of two or more pins unrouted"
}

# Scan chains: follow each from scan_in through flops, lockup latches, buffers and inverters
set cell_kinds {}
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match SDFH* $name]} {
      set kind flop
    } elseif {[string match DLL* $name] || [string match DHL* $name]} {
      set kind latch
    } elseif {$cell ne "" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set kind inverter
    } else {
      set kind other
    }
    dict set cell_kinds $name $kind
  }
  dict get $cell_kinds $name
}

# List the scan inputs and scan_out ports behind a net, each with the inverters passed
proc scan_loads {net inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind [$inst getMaster]]
    if {($kind eq "flop" && $pin eq "SI") || ($kind eq "latch" && $pin eq "D")} {
      lappend found [list $kind $inst $inverters]
    } elseif {$kind in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inverters + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [catch {clock_root $pin} root]} {
    return "no clock"
  }
  return $root
}

proc load_name {load} {
  lassign $load kind object
  expr {$kind eq "port" ? $object : [$object getName]}
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} {
    incr flop_total
  }
}
set lengths {}
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict chain 0 "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set inverters 0
  set end ""
  set last ""
  set launch ""
  set latches {}
  set changes {}
  set problems {}
  while {1} {
    set from [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      lappend problems "cut after $from, no scan input behind it"
      break
    }
    if {[llength $loads] > 1} {
      lappend problems "fork after $from into [join [lmap load $loads {load_name $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object passed
    incr inverters $passed
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend problems "reaches [$object getName] a second time"
      break
    }
    dict set visited [$object getName] $chain
    set root [clock_of $object]
    set output [$object findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]]
    if {$kind eq "latch"} {
      lappend latches [list $object $root]
    } else {
      if {$root eq "no clock"} {
        lappend problems "no clock port behind [$object getName]"
      }

      # Allow exactly one low-transparent latch per clock change, on the clock being left
      set names [lmap latch $latches {[lindex $latch 0] getName}]
      if {$launch ne "" && $root ne $launch} {
        lappend changes "$launch -> $root via [expr {[llength $names] ? [join $names {, }] : {no latch}}]"
        if {[llength $latches] != 1} {
          lappend problems "$launch -> $root at [$object getName] through [llength $latches] lockup latches"
        }
      } elseif {[llength $latches]} {
        lappend problems "lockup latch [join $names {, }] without a clock change before [$object getName]"
      }
      foreach latch $latches {
        lassign $latch latch_inst latch_root
        if {![string match DLL* [[$latch_inst getMaster] getName]]} {
          lappend problems "lockup latch [$latch_inst getName] is [[$latch_inst getMaster] getName], not low-transparent"
        }
        if {$latch_root ne $launch} {
          lappend problems "lockup latch [$latch_inst getName] on $latch_root, launched from [expr {$launch eq {} ? {scan_in} : $launch}]"
        }
      }
      set latches {}
      set launch $root
      set last $object
      incr length
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend problems "cut at the unconnected output of [$object getName]"
      break
    }
    set net [$output getNet]
  }
  if {[llength $latches]} {
    lappend problems "lockup latch [join [lmap latch $latches {[lindex $latch 0] getName}] {, }] after the last flop"
  }

  # Keep synchronizer first stages off the chain end
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "reaches $end, not scan_out\[$chain\]"
  }

  # Every scan flop inverts, because it has only QN
  set polarity [expr {$end eq "" ? "polarity unknown" : ($length + $inverters) % 2 ? "inverting" : "non-inverting"}]
  lappend lengths $length
  verdict chain [expr {![llength $problems] && $end eq "scan_out\[$chain\]"}] \
    [join [list "scan_in\[$chain\] to [expr {$end eq {} ? {nothing} : $end}]: $length flops" "$inverters inverters" \
      $polarity "[llength $changes] clock changes" {*}$problems] {, }]
  foreach change $changes {
    puts [format "%-12s       %s" "" $change]
  }
}
set chained [tcl::mathop::+ {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict balance [expr {$longest - $shortest <= 1 && $chained == $flop_total}] \
  "chains of $shortest to $longest flops, $chained of $flop_total scan flops chained"

puts "check_floorplan: $failures failures, $skipped not applicable, [expr {[clock seconds] - $started}] s on $stage"
exit [expr {$failures > 0}]
