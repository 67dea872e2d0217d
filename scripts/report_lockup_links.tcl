# Lockup latch links in scan shift

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(LINK_CORNER)
set def $::env(LINK_DEF)
set spef $::env(LINK_SPEF)
puts "lockup_links: $corner corner, $def, parasitics $spef"

# Read the corner alone, as sign-off does
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $nldm/$ram.lib
}
read_def $def
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# Time each latch's way in from the flop that launches into it, and its way
# out to the flop of the other domain that captures from it
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set failures 0
set links 0
set latches [get_cells scan_lockup_*]
if {[llength $latches] == 0} {
  puts "lockup_links: FAIL, no lockup latch found"
  exit 1
}
foreach latch $latches {
  set name [get_full_name $latch]
  set clock [get_full_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  foreach {way pins} [list in [list -to [get_pins $name/D]] out [list -through [get_pins $name/Q]]] {
    foreach side {max min} {
      set result [worst $side {*}$pins]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$result eq ""} {
        puts [format "%-22s %-3s %-5s FAIL  no timed path" $name $way $check]
        incr failures
        continue
      }
      lassign $result slack from to
      set ok [expr {$slack >= 0}]
      if {!$ok} {
        incr failures
      }
      incr links
      puts [format "%-22s %-3s %-5s %s %9.1f ps  %s -> %s (latch on %s)" $name $way $check \
        [expr {$ok ? "pass" : "FAIL"}] $slack $from $to $clock]
    }
  }
}
puts "lockup_links: $corner, [llength $latches] latches, $links checks, $failures failures"
exit [expr {$failures > 0}]
