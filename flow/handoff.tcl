# Hand-off views of one corner, or the constraints of one mode

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set folder $flow_dir/handoff
set inputs $folder/inputs
file mkdir $folder

# Read the corner's libraries alone, because a view written with several
# corners loaded takes the slow corner's delays
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $nldm/$ram.lib
}
read_db $flow_dir/final/$design.odb

# Load the parasitics before the constraints are read, because
# at_mean_arrival measures the clock tree when the SDC is read and needs the
# routed wires by then. Given a sign-off run's parasitics of this layout, the
# views are timed with them, because the router's own extraction moves some
# clock-to-output arcs beyond the hand-off comparison's tolerance.
if {[info exists ::env(VIEW_PARASITICS)]} {
  set parasitics $::env(VIEW_PARASITICS)/$corner.spef
  read_spef $parasitics
  puts "handoff: timed with $parasitics"
} else {
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics ""
}
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # Write the mode's constraints as the timer resolved them, with the port
  # budgets as numbers on a reference register, so that they read without
  # the sign-off helpers
  set mode $::env(VIEW_MODE)
  read_sdc $inputs/$mode.sdc
  write_sdc $folder/${design}_$mode.sdc
  puts "handoff: wrote the $mode constraints"
} else {
  # Time the routed block with its tree, from constraints without the port
  # drivers, which would otherwise be counted into every arc of the view
  read_sdc $inputs/view.sdc
  set_propagated_clock [all_clocks]

  # Lift the case analysis on scan_en. The functional constraints hold it at
  # 0, so the view would give the pin no arcs and the integrator could not
  # time it.
  unset_case_analysis [get_ports scan_en]

  # Write the corner's timing view and the parasitics it was timed with
  write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
  if {$parasitics eq ""} {
    write_spef $folder/${design}_$corner.spef
  } else {
    file copy -force $parasitics $folder/${design}_$corner.spef
  }
  puts "handoff: wrote the $corner timing view and parasitics"

  # Write the abstract and the netlist once, the netlist without the cells
  # that have no timing view
  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    set physical {}
    foreach vt {L SL R} {
      foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5 TAPCELL} {
        lappend physical ${cell}_ASAP7_75t_$vt
      }
    }
    write_verilog -remove_cells $physical $folder/$design.v
    puts "handoff: wrote the abstract and the netlist"
  }
}
