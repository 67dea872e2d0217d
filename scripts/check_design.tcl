# Design checks of a layout stage

source flow/setup.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def
read_constraints
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-10s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

# Constraints: the log is searched for what check_setup and the reader report
puts "check_setup:"
check_setup -verbose

# Macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}]
  set apart 1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set theirs [$other getBBox]
    if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax] && [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
      set apart 0
    }
  }
  verdict macro [expr {$inside && $on_grid && $placed && $apart}] \
    "[$inst getName] inside $inside, on grid $on_grid, fixed $placed, apart $apart"
}

# Supplies: every supply pin on its net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict supply [expr {$loose == 0}] "$loose supply pins on no net"
# Before legalization the cells are off their rails, so only the grid itself
# is checked there.
set placement_check [expr {$stage eq "place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$placement_check} message]}]
  verdict grid $ok "$net [expr {$ok ? {connected} : $message}]"
}

# Placement, once cells are legalized
if {$stage eq "place"} {
  set ok [expr {![catch {check_placement} message]}]
  verdict placement $ok [expr {$ok ? "legal" : $message}]
}

puts "check_design: $failures failures"
exit [expr {$failures > 0}]
