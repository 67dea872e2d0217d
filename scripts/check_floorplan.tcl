# Floorplan and scan check of a layout stage

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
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
verdict utilization [expr {$core_utilization == 0.52 && [near $start 0.52 0.005]}] \
  [format "start %.3f of the core (setting %.2f)" $start $core_utilization]
verdict outline [expr {[near $core_width [dict get $outline core_width] 0.01] && [near $core_height [dict get $outline core_height] 0.01]}] \
  [format "core %.2f x %.2f um as planned" $core_width $core_height]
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

# Keep-outs: no row within the halo of a macro, a soft blockage at each channel mouth
set halo [expr {round($macro_halo * $dbu) - 1}]
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [concat $histories [list $profile]] {
    set keep [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr crossing
    }
  }
}
verdict halo [expr {$crossing == 0}] "$crossing rows within $macro_halo um of an SRAM"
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

# Supplies up to M9, with their pins on M9, and signals within M2..M7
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
# Read the routed layers from the DEF's NETS section, which holds no supply wire
set signal_layers {}
set def_file [open $flow_dir/$stage/$design.def]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} [string range $def_text $nets_start $nets_end]] {
    dict set signal_layers $layer 1
  }
}
unset def_text
set setup_text [read [open flow/setup.tcl]]
verdict layers [expr {[regexp {set_routing_layers -signal M2-M7} $setup_text] &&
  [llength [lmap layer [dict keys $signal_layers] {expr {$layer in {M2 M3 M4 M5 M6 M7} ? [continue] : $layer}}]] == 0}] \
  "flow routes signals on M2-M7; signal wires found on [lsort [dict keys $signal_layers]]"

# Scan chains: follow each from scan_in through flops, lockup latches and buffers
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      set ports [lsearch -all -inline -glob [lmap bterm [$out getBTerms] {$bterm getName}] scan_out*]
      if {[llength $ports]} {
        lappend found "port [lindex $ports 0]"
      } else {
        lappend found {*}[next_links $out]
      }
    }
  }
  return $found
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set changes 0
  set end ""
  set previous_root ""
  set previous_latch 0
  set last ""
  set broken ""
  while {$end eq ""} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set broken "[llength $links] links after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    set link [lindex $links 0]
    if {[lindex $link 0] eq "port"} {
      set end [lindex $link 1]
      break
    }
    set inst [$link getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set previous_latch 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$previous_root ne "" && $root ne $previous_root} {
      incr changes
      if {!$previous_latch} {
        set broken "clock changes without a lockup latch at [$inst getName]"
        break
      }
    }
    set previous_root $root
    set previous_latch 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set tail_ok 1
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      set tail_ok 0
    }
  }
  lappend lengths $length
  incr chained $length
  verdict chain [expr {$broken eq "" && $end eq "scan_out\[$chain\]" && $tail_ok}] \
    "scan_in\[$chain\] to $end: $length flops, $changes clock changes, $latches lockup latches $broken"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict balance [expr {$longest - $shortest <= 1 && $chained == $flop_total}] \
  "chains of $shortest to $longest flops, $chained of $flop_total flops chained"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
