# Arrival at the clk_reg pin

set corner $::env(PROBE_CORNER)
set design scioto_bmc

# Take the corner's libraries and parasitics from the sign-off's timing script
set source [open $::env(PROBE_SIGNOFF)/timing/func/$corner/sta.tcl]
set text [read $source]
close $source
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] ||
    ![regexp -line {^set ::so::spef "([^"]*)"$} $text -> spef]} {
  puts "probe: FAIL, no Liberty list or SPEF path in the sign-off's timing script"
  exit 1
}

foreach library $libraries { read_liberty $library }
read_verilog $::env(PROBE_FLOW)/final/$design.v
link_design $design
read_spef $spef
set ::clock_tree_built 1
source $::env(PROBE_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again, because the port budgets' arrival lookup has
# fixed each net's reduced model before set_load was applied
read_spef $spef

# Report a clk_reg setup path, whose launch is late and capture early
sta::redirect_string_begin
report_checks -rise_from [get_ports reg_write] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3
set report [sta::redirect_string_end]
puts $report

# Read the pin's arrival and the wire to the root buffer on each side
set found {}
foreach line [split $report \n] {
  if {[regexp {\s(-?[0-9.]+)\s+-?[0-9.]+ \^ clk_reg \(in\)$} $line -> delay]} {
    lappend found pin $delay
  } elseif {[regexp {\s(-?[0-9.]+)\s+-?[0-9.]+ \^ clkbuf_0_clk_reg/A } $line -> delay]} {
    lappend found wire $delay
  }
}
if {[llength $found] != 8} {
  puts "probe: FAIL, found '$found' in the path, not the pin and the wire on both sides"
  exit 1
}
lassign $found - late_pin - late_wire - early_pin - early_wire
puts "probe: $::env(PROBE_CASE) at $corner: clk_reg pin arrival $late_pin ps late, $early_pin ps early;\
  wire to clkbuf_0_clk_reg $late_wire ps late, $early_wire ps early"
