# Register fanout of the correction path

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl
source flow/clone.tcl
set stage $::env(STAGE)
read_def $flow_dir/$stage/$design.def

# Count the functional sinks, through buffers and inverters, and the pins on
# the output net itself, scan input included
set limited {}
set coefficient {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_coef_bank.* $name]} {
    set group coefficient
  } elseif {[string match u_sample_input.* $name] || [string match u_regressor.* $name]} {
    set group limited
  } else {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set passed {}
  set sinks [llength [register_sinks $net 0 passed]]
  set direct [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  lappend $group [list $sinks $direct $name]
}

proc largest {title rows} {
  puts "$title: [llength $rows] registers"
  puts "sinks  pins  register"
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 9] {
    puts [format "%5d %5d  %s" {*}$row]
  }
}

# Sample and regressor paths, held to the limit
if {![llength $limited] || ![llength $coefficient]} {
  puts "report_fanout: no registers found in one of the paths"
  exit 1
}
largest "sample and regressor paths (P, A1, A2)" $limited
set most_sinks [tcl::mathfunc::max {*}[lmap row $limited {lindex $row 0}]]
set most_pins [tcl::mathfunc::max {*}[lmap row $limited {lindex $row 1}]]
set over 0
foreach row $limited {
  if {[lindex $row 0] > $fanout_limit || [lindex $row 1] > $fanout_limit} {
    incr over
  }
}
puts "largest: $most_sinks functional sinks, $most_pins pins on one output net; $over registers over $fanout_limit"

# The coefficient bank's Booth digit registers feed the partial products of
# stage B and are outside the limit, so they are listed but not judged.
puts ""
largest "coefficient path (coefficient bank, Booth digits)" $coefficient
set bank_most [tcl::mathfunc::max {*}[lmap row $coefficient {lindex $row 0}]]
set bank_over 0
foreach row $coefficient {
  if {[lindex $row 0] > $fanout_limit} {
    incr bank_over
  }
}
puts "largest: $bank_most functional sinks; $bank_over registers over $fanout_limit, outside the limit"

exit [expr {$over > 0}]
