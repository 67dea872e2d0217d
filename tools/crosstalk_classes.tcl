# Crosstalk classes of a final stage

source flow/backend.tcl

set work $::env(XTALK_CLASSES_WORK)
set python $::env(XTALK_CLASSES_PYTHON)
set sides {setup slow max hold fast min}

# Ends below these slacks with coupling are also reported by cause, in ps
set margins {setup 10 hold 5}

proc progress {message} {
  puts "crosstalk-classes: $message"
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} $master]
}

# Count the loads that a net reaches through buffers and inverters, by master
proc tree_leaves {net} {
  global leaves_of
  if {[info exists leaves_of($net)]} {
    return $leaves_of($net)
  }
  set leaves_of($net) {}
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [pin_master $pin]
    if {[is_repeater $master]} {
      set output [get_pins -of_objects [$pin instance] -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        foreach {leaf count} [tree_leaves $next] {
          dict incr leaves $leaf $count
        }
      }
    } else {
      dict incr leaves $master
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    dict incr leaves port
  }
  set leaves_of($net) $leaves
  return $leaves
}

proc write_lines {file header lines} {
  set channel [open $file w]
  puts $channel $header
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Capture a report of the worst path to one end
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -fields {capacitance slew input_pins nets} -digits 3
  return [sta::redirect_string_end]
}

# List the edges and pins of a path report's data path, and its nets
proc path_points {report} {
  set points {}
  set nets {}
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
      lappend nets $net
    } elseif {[regexp {\s([\^v]) (\S+) \(([^()]*)\)$} $line -> edge name master]} {
      lappend points [list $edge $name $master]
    }
  }
  if {[llength $points] < 2} {
    error "no data path in the report:\n$report"
  }
  return [list $points $nets]
}

# Name the same pins and edges again, so that the timer takes this path
proc path_through {points} {
  set args {}
  set last [expr {[llength $points] - 1}]
  set index 0
  foreach point $points {
    lassign $point edge name master
    set direction [dict get {^ rise v fall} $edge]
    set where [expr {$index == 0 ? "from" : ($index == $last ? "to" : "through")}]
    lappend args -${direction}_$where [pin_object $name]
    incr index
  }
  return $args
}

# Keep the other factors of time_with_coupling, so that only the coupling changes
proc time_without_coupling {} {
  set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
}

# Load the final stage
read_db $flow_dir/final/$design.odb
source $::env(ROUTER_SETTINGS)
set ::clock_tree_built 1

# Extract before the constraints are read, because the port budgets take
# their reference register from the clock arrivals at that moment, and
# sign-off chooses it on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints

# Time with coupling
time_with_coupling
extract_parasitics -for_timing
report_slack "final with coupling"
progress "timed $flow_dir/final/$design.odb with coupling"

# List the ends that miss on each side, and those within the margin
set end_lines {}
set near_lines {}
set side_lines {}
set margin_lines {}
foreach {side corner delay} $sides {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
  set margin [dict get $margins $side]
  set limit 1000000
  set found [find_timing_paths -path_delay $delay -scene $corner -slack_max $margin \
    -group_path_count $limit -endpoint_path_count 1]
  if {[llength $found] >= $limit} {
    error "$side: $limit or more ends, the list may be cut short"
  }
  set count 0
  set near 0
  foreach path_end $found {
    set slack [get_property $path_end slack]
    if {$slack >= $margin} {
      continue
    }
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set line [join [list $side $corner [get_full_name $end] [pin_master $end] \
      [get_full_name $start] [pin_master $start] [format %.3f $slack]] \t]
    if {$slack < 0} {
      lappend end_lines $line
      incr count
    } else {
      lappend near_lines $line
      incr near
    }
  }
  lappend side_lines [join [list $side $corner $count [format %.3f $worst] [format %.3f $total]] \t]
  lappend margin_lines [join [list $side $corner $margin $near] \t]
  progress "$side $corner: $count ends miss with coupling"
  progress "$side $corner: $near ends within $margin ps with coupling"
}
write_lines $work/ends.tsv "side\tcorner\tend\tend_master\tstart\tstart_master\tslack_ps" $end_lines
write_lines $work/sides.tsv "side\tcorner\tends\tworst_ps\ttotal_ps" $side_lines
write_lines $work/near.tsv "side\tcorner\tend\tend_master\tstart\tstart_master\tslack_ps" $near_lines
write_lines $work/margins.tsv "side\tcorner\tmargin_ps\tends" $margin_lines

# Keep the router's own list of setup misses for comparison
report_failing_paths -format tsv -bits -scene slow -file $work/failing_setup.tsv

# Take the worst end of each class
set picks [split [string trim [exec $python scripts/crosstalk_classes.py pick $work/ends.tsv]] \n]
progress "[llength $picks] classes"

# Report the worst path of each class with coupling
file mkdir $work/paths
set index 0
set pick_lines {}
set path_nets {}
set path_points {}
foreach pick $picks {
  if {$pick eq ""} {
    continue
  }
  incr index
  lassign [split $pick \t] side corner end
  set delay [dict get {setup max hold min} $side]
  set report [path_report -path_delay $delay -scene $corner -to [pin_object $end]]
  set channel [open $work/paths/$index.coupled.rpt w]
  puts $channel $report
  close $channel
  lassign [path_points $report] points nets
  dict set path_points $index [list $delay $corner $points]
  foreach net $nets {
    dict set path_nets $net 1
  }
  lappend pick_lines [join [list $index $side $corner $end] \t]
}
write_lines $work/picks.tsv "path\tside\tcorner\tend" $pick_lines
progress "reported $index worst paths with coupling"

# Report the worst path to every end that misses or is within the margin
file mkdir $work/rows
set row 0
set row_lines {}
set row_points {}
set row_nets {}
foreach line [concat $end_lines $near_lines] {
  incr row
  lassign [split $line \t] side corner end
  set delay [dict get {setup max hold min} $side]
  set report [path_report -path_delay $delay -scene $corner -to [pin_object $end]]
  set channel [open $work/rows/$row.coupled.rpt w]
  puts $channel $report
  close $channel
  lassign [path_points $report] points nets
  dict set row_points $row [list $delay $corner $points]
  foreach net $nets {
    dict set row_nets $net 1
  }
  lappend row_lines [join [list $row $side $corner $end] \t]
}
write_lines $work/rows.tsv "row\tside\tcorner\tend" $row_lines
progress "reported $row paths of ends that miss or are within the margin"

# Time again without coupling
time_without_coupling
set plain_lines {}
foreach line [concat $end_lines $near_lines] {
  lassign [split $line \t] side corner end
  set delay [dict get {setup max hold min} $side]
  set found [find_timing_paths -path_delay $delay -scene $corner -to [pin_object $end]]
  if {[llength $found] != 1} {
    error "$side $end: [llength $found] paths without coupling"
  }
  lappend plain_lines [join [list $side $corner $end [format %.3f [get_property [lindex $found 0] slack]]] \t]
}
write_lines $work/plain.tsv "side\tcorner\tend\tslack_ps" $plain_lines
dict for {index path} $path_points {
  lassign $path delay corner points
  set report [path_report -path_delay $delay -scene $corner {*}[path_through $points]]
  set channel [open $work/paths/$index.plain.rpt w]
  puts $channel $report
  close $channel
}
dict for {row path} $row_points {
  lassign $path delay corner points
  set report [path_report -path_delay $delay -scene $corner {*}[path_through $points]]
  set channel [open $work/rows/$row.plain.rpt w]
  puts $channel $report
  close $channel
}
progress "timed [llength $plain_lines] ends, [dict size $path_points] paths and [dict size $row_points] rows without coupling"

# Count the loads of the row nets, and what they reach through buffers and inverters
set net_lines {}
foreach net [dict keys $row_nets] {
  set object [get_nets $net]
  set loads [llength [get_pins -quiet -of_objects $object -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $object -filter "direction == output"]]
  set leaves [tree_leaves $object]
  set total 0
  foreach {master count} $leaves {
    incr total $count
  }
  set masters [lsort -stride 2 -index 1 -integer -decreasing $leaves]
  lappend net_lines [join [list $net $loads $total [join $masters " "]] \t]
}
write_lines $work/nets.tsv "net\tloads\tleaves\tleaf_masters" $net_lines
progress "counted the loads of [llength $net_lines] row nets"

set path_nets [dict merge $path_nets $row_nets]
if {[dict size $path_nets] == 0} {
  progress "no worst paths, so no wires to measure"
  exit
}

# Measure the routed wires of the path nets by layer
set nets [dict keys $path_nets]
report_wire_length -net $nets -verbose -detailed_route -file $work/wire_length.txt

# Extract again with every coupling kept, for the aggressors of each net.
# The default threshold grounds couplings under 0.1 fF, which left most
# short nets with no aggressor at all.
extract_parasitics -pairs -coupling_threshold 0
write_spef -nets $nets $work/path_nets.spef

# Name the nets of the pins that couple to them
set pin_lines {}
foreach pin [split [string trim [exec $python scripts/crosstalk_classes.py pins $work/path_nets.spef]] \n] {
  if {$pin ne ""} {
    lappend pin_lines "$pin\t[get_full_name [get_nets -of_objects [get_pins $pin]]]"
  }
}
write_lines $work/pin_nets.tsv "pin\tnet" $pin_lines
progress "wrote wire lengths and coupling capacitance of [llength $nets] nets"
