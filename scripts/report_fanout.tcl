# Largest register fanout in the sample and regressor paths

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl
source flow/clone.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def

# Count the functional sinks, through buffers and inverters, and the pins on
# the output net itself, scan input included
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match u_sample_input.* $name] && ![string match u_regressor.* $name]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set passed {}
  set sinks [llength [register_sinks $net 0 passed]]
  set direct [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  lappend rows [list $sinks $direct $name]
}

puts "registers in the sample and regressor paths: [llength $rows]"
puts "sinks  pins  register"
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 9] {
  puts [format "%5d %5d  %s" {*}$row]
}
set most_sinks [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
set most_pins [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $fanout_limit || [lindex $row 1] > $fanout_limit} {
    incr over
  }
}
puts "largest: $most_sinks functional sinks, $most_pins pins on one output net; $over registers over $fanout_limit"
exit [expr {$over > 0}]
