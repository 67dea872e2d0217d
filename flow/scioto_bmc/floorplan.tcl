# Scioto-BMC floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# The frozen core, and the utilization that this netlist gives in it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.3f x %.2f um (%d sites, %d rows), die %.3f x %.2f um" \
  $core_width $core_height $core_sites $core_rows \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.3f (%.2f when the outline was frozen)" \
  $cell_area $macro_area $utilization $core_utilization]

set left $core_margin
set bottom $core_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
  -core_area [list $left $bottom $right $top]
source $platform/openRoad/make_tracks.tcl
set_layers

# Find the SRAMs
proc macro_by_name {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set histories {}
foreach term {0 1 2 3} {
  set inst [macro_by_name "*hist_$term.u_ram"]
  if {$inst ne ""} {
    lappend histories $inst
  }
}
lappend histories [macro_by_name "*hist_res.u_ram"]
set profile [macro_by_name "*u_profile*.u_ram"]

# Pair the history SRAMs, each pair mirrored about its channel so that both
# pin edges face it. A last SRAM without a partner faces a channel of its own.
set pairs {}
for {set i 0} {$i < [llength $histories]} {incr i 2} {
  lappend pairs [lrange $histories $i [expr {$i + 1}]]
}

# Place the profile SRAM mirrored near the north-west corner, pins east, past a
# strip for the register port, and the pairs east of it beyond the gap for the
# north-west logic, flush with the core top
set profile_width [expr {[[$profile getMaster] getWidth] / double($dbu)}]
set profile_height [expr {[[$profile getMaster] getHeight] / double($dbu)}]
set profile_x [expr {round(($left + $register_strip) / 0.054) * 0.054}]
place_macro -macro_name [$profile getName] \
  -location [list $profile_x [expr {floor(($top - $profile_height) / 0.048) * 0.048}]] \
  -orientation MY

set x [expr {$profile_x + $profile_width + $profile_gap}]
set channels {}
foreach pair $pairs {
  lassign $pair west east
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($top - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $width}]
  lappend channels [list $x [expr {$x + $channel_width}] $y]
  set x [expr {$x + $channel_width}]
  if {$east ne ""} {
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + [[$east getMaster] getWidth] / double($dbu)}]
  }
}
if {$x > $right} {
  error "floorplan: the SRAM row ends at $x um, beyond the core edge at $right um"
}
set row_bottom [tcl::mathfunc::min {*}[lmap inst $histories {expr {[lindex [$inst getLocation] 1] / double($dbu)}}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the placer out of the channel mouths, where every wire into a channel
# passes. The blockages are soft, so repair buffers may still go there.
foreach channel $channels {
  lassign $channel west east macro_y
  set blockage [odb::dbBlockage_create $block \
    [expr {round($west * $dbu)}] [expr {round(($macro_y - $mouth_depth) * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round(($macro_y + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# Cut the rows around the SRAMs and place taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place one pin on an edge at a position along it
proc edge_pin {edge name position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  switch $edge {
    west  { set layer M4; set location [list 0 $position] }
    east  { set layer M4; set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    south { set layer M5; set location [list $position 0] }
    north { set layer M5; set location [list $position [expr {[$die yMax] / double($dbu)}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Spread pins along one edge, in the given order, between two coordinates
proc place_edge_pins {edge names from to} {
  set pitch [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    edge_pin $edge $name $position
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ADC samples west, south of the SRAM row, in lane order with clk_core at the middle
set adc [bus adc_data 96]
place_edge_pins west [concat [lrange $adc 0 47] clk_core adc_valid [lrange $adc 48 end]] $bottom $row_bottom

# Corrected output east in lane order, ddc_valid at the middle
set ddc [bus ddc_data 112]
place_edge_pins east [concat [lrange $ddc 0 55] ddc_valid [lrange $ddc 56 end]] $bottom $top

# Register port north-west, over the strip west of the profile SRAM, with
# clk_reg and its reset at the middle
set register_pins [concat reg_req reg_write [bus reg_addr 10] [bus reg_wdata 32] \
  clk_reg rst_reg_n reg_ack [bus reg_rdata 32]]
place_edge_pins north $register_pins [expr {$left + 1}] [expr {$profile_x - $macro_halo}]

# Scan ports south, each chain's input and output in its own slice
set slice [expr {$core_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  edge_pin south "scan_in\[$chain\]" [expr {$left + ($chain + 0.25) * $slice}]
  edge_pin south "scan_out\[$chain\]" [expr {$left + ($chain + 0.75) * $slice}]
}
set middle [expr {($left + $right) / 2}]
edge_pin south scan_en [expr {$middle - 1}]
edge_pin south rst_core_n [expr {$middle + 1}]
