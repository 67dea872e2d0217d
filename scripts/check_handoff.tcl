# Hand-off view readback

set part $::env(HANDOFF_PART)
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set clocks {clk_core clk_reg}
set resets {rst_core_n rst_reg_n}
set label $part
set failures 0
file mkdir $work

proc note {text} {
  puts "$::label: $text"
}

proc mismatch {text} {
  incr ::failures
  puts "$::label: FAIL $text"
}

# Capture what a script prints
proc capture {script {show 1}} {
  if {$show && [info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} result]
    set text [utl::teeStringEnd]
  } elseif {[info commands utl::redirectStringBegin] ne ""} {
    utl::redirectStringBegin
    set code [catch {uplevel 1 $script} result]
    set text [utl::redirectStringEnd]
  } else {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$show} {
      puts -nonewline $text
    }
  }
  if {$code} {
    error $result
  }
  return $text
}

# Fail on each warning or error in a tool's output
proc no_warnings {text what} {
  foreach line [split $text \n] {
    if {[regexp {^(\[(WARNING|ERROR|CRITICAL)|Warning|Error)} $line]} {
      mismatch "$what printed: $line"
    }
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the netlist's ports, connected nets and instances
proc read_netlist {path} {
  global design
  set text [read_text $path]
  set modules [regexp -all -inline -line {^\s*module\s+(\S+)} $text]
  if {[llength $modules] != 2 || [lindex $modules 1] ne $design} {
    error "$path holds modules [join [lmap {line name} $modules {set name}] {, }], not $design alone"
  }
  set ports {}
  foreach line [regexp -all -inline -line {^\s*(?:input|output|inout)\M.*$} $text] {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction msb lsb name]} {
      error "unparsed port declaration in $path: [string trim $line]"
    }
    if {$msb eq ""} {
      lappend ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports "$name\[$bit\]" $direction
    }
  }
  set body [string range $text [string first ");" $text] end]
  set used {}
  foreach {whole net} [regexp -all -inline {[({,]\s*([A-Za-z_]\w*(?:\[\d+\])?)\s*(?=[)},])} $body] {
    dict set used $net 1
  }
  set instances {}
  foreach {whole master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master ne "module"} {
      dict set instances [string trimleft $name \\] $master
    }
  }
  return [dict create ports $ports used $used instances $instances]
}

# Print bus bits as ranges
proc grouped {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set words {}
  dict for {base bits} $buses {
    if {![llength $bits]} {
      lappend words $base
    } else {
      set bits [lsort -integer $bits]
      if {[llength $bits] == [lindex $bits end] - [lindex $bits 0] + 1} {
        lappend words "$base\[[lindex $bits 0]:[lindex $bits end]\]"
      } else {
        lappend words "$base\[[join $bits ,]\]"
      }
    }
  }
  return [join $words {, }]
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Abstract against the netlist and the final DEF

proc check_lef {} {
  global handoff platform design
  if {[info commands ord::get_db] eq ""} {
    error "the abstract is read by openroad, not by this tool"
  }
  set netlist [read_netlist $handoff/$design.v]
  set ports [dict get $netlist ports]
  note "read $handoff/$design.v: [expr {[llength $ports] / 2}] ports, [dict size [dict get $netlist instances]] instances"

  # Read the technology and the abstract alone
  set text [capture {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $handoff/$design.lef
  }]
  no_warnings $text "reading the abstract"
  set db [ord::get_db]
  set masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      lappend masters $master
    }
  }
  if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $design} {
    mismatch "the abstract holds [llength $masters] macros ([join [lmap master $masters {$master getName}] {, }]), not $design alone"
    if {![llength $masters]} {
      return
    }
  }
  set master [lindex $masters 0]
  set width [$master getWidth]
  set height [$master getHeight]
  note "read $handoff/$design.lef: macro [$master getName], class [$master getType], SIZE [microns $width] BY [microns $height] um, [llength [$master getMTerms]] pins"

  # Collect pins by edge and layer
  set pins {}
  set sides {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins $name [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 == 0} {
        set side west
      } elseif {$x1 == $width} {
        set side east
      } elseif {$y0 == 0} {
        set side south
      } elseif {$y1 == $height} {
        set side north
      } else {
        mismatch "pin $name has a shape on $layer at ([microns $x0], [microns $y0]) off the outline"
        continue
      }
      dict incr sides "$side $layer"
    }
  }
  note "signal pins by edge and layer: [join [lmap {key count} [lsort -stride 2 $sides] {set key "$key $count"}] {, }]"

  # Compare names and directions with the netlist's ports
  set checked 0
  foreach {name direction} $ports {
    if {![dict exists $pins $name]} {
      mismatch "port $name of the netlist has no pin in the abstract"
      continue
    }
    lassign [dict get $pins $name] io use
    if {$io ne [string toupper $direction]} {
      mismatch "pin $name is $io in the abstract, $direction in the netlist"
    }
    if {$use ne "SIGNAL" && $use ne "CLOCK"} {
      mismatch "pin $name is $use in the abstract"
    }
    incr checked
  }
  dict for {name info} $pins {
    if {[lindex $info 1] ni {POWER GROUND} && ![dict exists [dict create {*}$ports] $name]} {
      mismatch "pin $name of the abstract is no port of the netlist"
    }
  }
  note "compared $checked netlist ports with the abstract's pins by name and direction"

  # Check the supply pins
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
      mismatch "the abstract has no supply pin $name"
      continue
    }
    lassign [dict get $pins $name] io kind shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$kind ne $use || $layers ne "M9"} {
      mismatch "supply pin $name is $kind on [join $layers {, }], expected $use on M9"
    }
    note "supply pin $name: $kind, [llength $shapes] stripes on [join $layers {, }]"
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  note "obstructions on [join $obstructions { }]"

  # Compare the final DEF's pins
  set def $::env(HANDOFF_DEF)
  set text [capture {
    foreach vt {L SL R} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach ram {fakeram_256x128 fakeram_256x64} {
      read_lef $platform/lef/$ram.lef
    }
    read_def $def
  }]
  no_warnings $text "reading the final DEF"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  note "read $def: [llength [$block getInsts]] components, [llength [$block getBTerms]] pins, die [microns [$die dx]] x [microns [$die dy]] um"
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != $width || [$die dy] != $height} {
    mismatch "the DEF's die ([microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]) is not the abstract's SIZE"
  }
  set compared 0
  set seen {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set seen $name 1
    if {![dict exists $pins $name]} {
      mismatch "pin $name of the DEF is not in the abstract"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lassign [dict get $pins $name] io use abstract
    if {[lsort $shapes] ne $abstract} {
      mismatch "pin $name differs: DEF [lsort $shapes], abstract $abstract"
    }
    if {[$bterm getIoType] ne $io} {
      mismatch "pin $name is [$bterm getIoType] in the DEF, $io in the abstract"
    }
    incr compared
  }
  dict for {name info} $pins {
    if {![dict exists $seen $name]} {
      mismatch "pin $name of the abstract is not in the DEF"
    }
  }
  note "compared $compared DEF pins with the abstract by name, direction, layer and rectangle"

  # Compare instances with the DEF, fillers and taps aside
  set instances [dict get $netlist instances]
  set physical 0
  set missing {}
  set resized {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
      incr physical
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instances $name]} {
      lappend missing $name
    } elseif {[dict get $instances $name] ne $master} {
      lappend resized "$name ([dict get $instances $name] in the netlist, $master in the DEF)"
    }
    dict unset instances $name
  }
  if {[llength $missing]} {
    mismatch "[llength $missing] components of the DEF are not in the netlist, first [lindex $missing 0]"
  }
  if {[dict size $instances]} {
    mismatch "[dict size $instances] instances of the netlist are not in the DEF, first [lindex [dict keys $instances] 0]"
  }
  if {[llength $resized]} {
    mismatch "[llength $resized] instances have another cell in the DEF, first [lindex $resized 0]"
  }
  note "compared the netlist's instances with the DEF's components less $physical fillers, decaps and taps"
}

# ---------------------------------------------------------------------------
# Timing view of one corner against the netlist

proc check_liberty {} {
  global handoff design clocks resets work nldm
  set corner $::env(HANDOFF_CORNER)
  set netlist [read_netlist $handoff/$design.v]
  set ports [dict get $netlist ports]
  set used [dict get $netlist used]

  # Read the view alone
  set path $handoff/${design}_$corner.lib
  set text [capture {
    read_liberty $path
  }]
  no_warnings $text "reading the view"
  set cells [get_lib_cells -quiet */*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
    mismatch "the view holds cells [join [lmap cell $cells {get_name $cell}] {, }], not $design alone"
    return
  }
  set cell [lindex $cells 0]
  set library [get_name [$cell liberty_library]]
  set pins {}
  foreach pin [get_lib_pins -quiet */$design/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  note "read $path: library $library, cell $design, [dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets"

  # Compare pins with the netlist's ports
  foreach {name direction} $ports {
    if {![dict exists $pins $name]} {
      mismatch "port $name of the netlist has no pin in the view"
    } elseif {[dict get $pins $name] ne $direction} {
      mismatch "pin $name is [dict get $pins $name] in the view, $direction in the netlist"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists [dict create {*}$ports] $name]} {
      mismatch "pin $name of the view is no port of the netlist"
    }
    set clock [get_property [lindex [get_lib_pins */$design/$name] 0] is_clock]
    if {$clock && $name ni $clocks} {
      mismatch "pin $name is a clock pin in the view"
    }
  }
  foreach name $clocks {
    if {![dict exists $pins $name] || ![get_property [lindex [get_lib_pins */$design/$name] 0] is_clock]} {
      mismatch "$name is not a clock pin in the view"
    }
  }
  note "compared [expr {[llength $ports] / 2}] netlist ports with the view's pins by name and direction, clock pins [join $clocks { }]"

  # Collect arcs from the clocks
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} {
      continue
    }
    set from [get_name $from]
    if {$from in $clocks} {
      dict lappend arcs [get_name [$arc_set to]] "[$arc_set role] $from"
    }
  }

  # Classify the ports by their arcs
  set kinds {}
  foreach {name direction} $ports {
    set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
    set has_setup [llength [lsearch -all $found {setup *}]]
    set has_hold [llength [lsearch -all $found {hold *}]]
    set has_output [llength [lsearch -all $found {Reg Clk to Q *}]]
    if {$name in $clocks} {
      set kind "clock"
    } elseif {$name in $resets} {
      set kind "asynchronous reset, [expr {[llength $found] ? [join $found {, }] : {no arcs}}]"
    } elseif {$direction eq "input" && ![dict exists $used $name]} {
      if {[llength $found]} {
        mismatch "input $name drives nothing in the netlist but has arcs: [join $found {, }]"
      }
      set kind "unconnected in the netlist, no arcs"
    } elseif {$direction eq "input"} {
      set lacking [concat [expr {$has_setup ? {} : {setup}}] [expr {$has_hold ? {} : {hold}}]]
      if {[llength $lacking]} {
        mismatch "input $name has no [join $lacking { or }] arc to a clock, has [expr {[llength $found] ? [join $found {, }] : {none}}]"
      }
      set kind [expr {[llength $found] ? [join $found {, }] : {no arcs}}]
    } else {
      if {!$has_output} {
        mismatch "output $name has no clock-to-output arc, has [expr {[llength $found] ? [join $found {, }] : {none}}]"
      }
      set kind [expr {[llength $found] ? [join $found {, }] : {no arcs}}]
    }
    dict lappend kinds $kind $name
  }
  dict for {kind names} $kinds {
    note "[grouped $names]: $kind"
  }

  # Instantiate the view and time its ports
  set wrapper $work/${design}_$corner.v
  set channel [open $wrapper w]
  set declared {}
  foreach {name direction} $ports {
    set base [regsub {\[\d+\]$} $name {}]
    dict lappend declared $base [list $name $direction]
  }
  set lines {}
  set connections {}
  dict for {base bits} $declared {
    set direction [lindex $bits 0 1]
    if {[llength $bits] == 1 && [lindex $bits 0 0] eq $base} {
      lappend lines "  $direction $base;"
    } else {
      set indices [lmap bit $bits {regsub {^.*\[(\d+)\]$} [lindex $bit 0] {\1}}]
      lappend lines "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    lappend connections ".$base\($base\)"
  }
  puts $channel "module handoff_top ([join [dict keys $declared] {, }]);"
  puts $channel [join $lines \n]
  puts $channel "  $design u_macro ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  set text [capture {
    read_verilog $wrapper
    link_design handoff_top
  }]
  no_warnings $text "linking the view"
  create_clock -name clk_core -period 888.8 [get_ports clk_core]
  create_clock -name clk_reg -period 5000 [get_ports clk_reg]

  # Propagate the clocks, because with ideal ones the timer takes the view's
  # clock tree delay off every arc, as if the tree had no delay
  set_propagated_clock [all_clocks]
  set_input_transition 20 [all_inputs]
  set_load 4 [all_outputs]
  set_input_delay 0 -clock clk_core [get_ports {adc_*}]
  set_output_delay 0 -clock clk_core [get_ports {ddc_*}]
  set_input_delay 0 -clock clk_reg [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set_output_delay 0 -clock clk_reg [get_ports {reg_ack reg_rdata[*]}]

  # Take the figures from the slacks
  set figures {}
  set setup [tcl::mathfunc::max {*}[lmap pin [get_pins u_macro/adc_*] {
    expr {888.8 - [get_property $pin slack_max]}
  }]]
  set hold [tcl::mathfunc::max {*}[lmap pin [get_pins u_macro/adc_*] {
    expr {-[get_property $pin slack_min]}
  }]]
  set late [tcl::mathfunc::max {*}[lmap port [get_ports ddc_*] {
    expr {888.8 - [get_property $port slack_max]}
  }]]
  set early [tcl::mathfunc::min {*}[lmap port [get_ports ddc_*] {
    get_property $port slack_min
  }]]
  set register [tcl::mathfunc::max {*}[lmap port [get_ports {reg_ack reg_rdata[*]}] {
    expr {5000 - [get_property $port slack_max]}
  }]]
  dict set figures adc_setup $setup
  dict set figures adc_hold $hold
  dict set figures ddc_output_late $late
  dict set figures ddc_output_early $early
  dict set figures reg_output_late $register
  foreach value [dict values $figures] {
    if {![string is double -strict $value] || abs($value) > 1e5} {
      mismatch "a figure could not be timed: $figures"
      break
    }
  }
  note [format "worst adc_* setup %.1f ps, hold %.1f ps; ddc_* clock to output %.1f ps late, %.1f ps early; reg_* clock to output %.1f ps (20 ps input slew, 4 fF load)" \
    $setup $hold $late $early $register]
  set channel [open $work/figures_$corner.txt w]
  puts $channel $figures
  close $channel
}

# ---------------------------------------------------------------------------
# Order of the corners

proc check_corners {} {
  global work
  set all {}
  foreach corner {SS TT FF} {
    set path $work/figures_$corner.txt
    if {![file exists $path]} {
      mismatch "no figures of $corner in $work, the corner's check did not finish"
      return
    }
    dict set all $corner [read_text $path]
    note "read $path"
  }
  foreach figure {ddc_output_late ddc_output_early reg_output_late} {
    set values [lmap corner {SS TT FF} {dict get $all $corner $figure}]
    lassign $values slow typical fast
    set line [format "%s: SS %.1f, TT %.1f, FF %.1f ps" $figure $slow $typical $fast]
    if {$slow > $typical && $typical > $fast} {
      note $line
    } else {
      mismatch "$line, not slowest at SS and fastest at FF"
    }
  }

  # Leave the input checks unordered. The clock tree inside the view slows
  # more than the short input paths, so setup shrinks and hold grows at SS.
  foreach figure {adc_setup adc_hold} {
    set values [lmap corner {SS TT FF} {dict get $all $corner $figure}]
    note [format "%s: SS %.1f, TT %.1f, FF %.1f ps, no order required" $figure {*}$values]
  }
}

# ---------------------------------------------------------------------------
# Constraints of one mode against the netlist

proc check_sdc {} {
  global handoff design nldm
  set mode $::env(HANDOFF_MODE)
  set path $handoff/${design}_$mode.sdc

  # Refuse what needs the sign-off helpers
  set counts {}
  set references {}
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*source\M|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
      mismatch "line $number needs more than the SDC itself: [string range [string trim $line] 0 80]"
    }
    if {[regexp {^\s*([a-z_]+)} $line -> command]} {
      dict incr counts $command
    }
    foreach {whole pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line] {
      dict set references $pin 1
    }
  }
  note "read $path: [join [lmap {command count} $counts {list $command $count}] {, }]"

  # Read the netlist and the constraints quietly
  set text [capture {
    if {[info commands suppress_msg] ne ""} {
      suppress_msg 1212
    } else {
      suppress_message STA 1212
    }
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
      }
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
    foreach ram {fakeram_256x128 fakeram_256x64} {
      read_liberty $nldm/$ram.lib
    }
    read_verilog $handoff/$design.v
    link_design $design
    read_sdc $path
    check_setup -verbose
  } 0]
  note "read $handoff/$design.v with the kit's SS libraries: [llength [get_cells *]] instances"

  # Sort the messages, failing on any that is not understood
  set unmatched 0
  set endpoints {}
  set other 0
  set section ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(?:Warning|\[WARNING STA-)\s*\d*\]?:?.* not found\.?$} $line]} {
      mismatch "name matches nothing: $line"
      incr unmatched
      set section ""
    } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
      set section endpoints
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      lappend endpoints $endpoint
    } else {
      mismatch "unparsed message: $line"
      incr other
      set section ""
    }
  }

  # List every unconstrained endpoint in a file and the first few here
  if {[llength $endpoints]} {
    set listing $::work/unconstrained_$mode.txt
    set channel [open $listing w]
    puts $channel [join $endpoints \n]
    close $channel
    set kinds {}
    foreach endpoint $endpoints {
      dict incr kinds [expr {[string first / $endpoint] < 0 ? "port" : [regsub {\[\d+\]$} [lindex [split $endpoint /] end] {}]}]
    }
    mismatch "check_setup: [llength $endpoints] unconstrained endpoints ([join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {set kind "$count $kind"}] {, }]), first [join [lrange $endpoints 0 4] {, }]; all in $listing"
  }
  note "messages: $unmatched names matching nothing, [llength $endpoints] unconstrained endpoints, $other others"

  foreach clock [all_clocks] {
    note [format "clock %s: period %.1f ps%s" [get_name $clock] [get_property $clock period] \
      [expr {[get_property $clock is_propagated] ? ", propagated" : ""}]]
  }
  foreach pin [dict keys $references] {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      mismatch "reference pin $pin is not in the netlist"
      continue
    }
    set cell [get_property [get_cells -of_objects $found] ref_name]
    if {[string match fakeram* $cell]} {
      mismatch "reference pin $pin is an SRAM's"
    }
    note "port budgets refer to $pin ($cell)"
  }
}

# ---------------------------------------------------------------------------

set code [catch {
  switch $part {
    lef {check_lef}
    liberty {
      set label "liberty $::env(HANDOFF_CORNER)"
      check_liberty
    }
    corners {check_corners}
    sdc {
      set label "sdc $::env(HANDOFF_MODE)"
      check_sdc
    }
    default {error "no part $part"}
  }
} result]
if {$code} {
  mismatch "the check stopped: $result"
}
if {$failures} {
  puts "$label: FAIL, $failures mismatches"
  exit 1
}
puts "$label: PASS"
exit 0
