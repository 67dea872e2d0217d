# Area, utilization and threshold report of a layout stage

source flow/setup.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set macros 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set share [expr {100.0 * $slvt / $cells}]

puts "stage        $stage"
puts [format "die          %.2f x %.2f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$die dx] / double([$die dy])}]]
puts [format "core         %.2f x %.2f um, aspect %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {[$core dx] / double([$core dy])}]]
puts [format "cells        %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2)" $cells $cell_area $taps $tap_area $macros $macro_area]
if {$fill} {
  puts [format "fill         %d cells (%.1f um2), left out of the figures below" $fill $fill_area]
}
puts [format "utilization  %.1f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "slvt         %d cells, %.1f%% of cells (limit 28%%)" $slvt $share]
exit [expr {$share > 28.0}]
