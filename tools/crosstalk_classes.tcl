# Crosstalk classes of a final stage

source flow/backend.tcl

set work $::env(XTALK_CLASSES_WORK)
set python $::env(XTALK_CLASSES_PYTHON)
set sides {setup slow max hold fast min}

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
read_constraints

# Time with coupling
time_with_coupling
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_slack "final with coupling"
progress "timed $flow_dir/final/$design.odb with coupling"

# List the ends that miss on each side
set end_lines {}
set side_lines {}
foreach {side corner delay} $sides {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
  set limit 1000000
  set found [find_timing_paths -path_delay $delay -scene $corner -slack_max 0 \
    -group_path_count $limit -endpoint_path_count 1]
  if {[llength $found] >= $limit} {
    error "$side: $limit or more ends, the list may be cut short"
  }
  set count 0
  foreach path_end $found {
    set slack [get_property $path_end slack]
    if {$slack >= 0} {
      continue
    }
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    lappend end_lines [join [list $side $corner [get_full_name $end] [pin_master $end] \
      [get_full_name $start] [pin_master $start] [format %.3f $slack]] \t]
    incr count
  }
  lappend side_lines [join [list $side $corner $count [format %.3f $worst] [format %.3f $total]] \t]
  progress "$side $corner: $count ends miss with coupling"
}
write_lines $work/ends.tsv "side\tcorner\tend\tend_master\tstart\tstart_master\tslack_ps" $end_lines
write_lines $work/sides.tsv "side\tcorner\tends\tworst_ps\ttotal_ps" $side_lines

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

# Time again without coupling
time_without_coupling
set plain_lines {}
foreach line $end_lines {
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
progress "timed [llength $plain_lines] ends and [dict size $path_points] paths without coupling"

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
