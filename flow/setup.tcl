# Flow setup

set design scioto_bmc
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set rams {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

set_thread_count 8

# Functional constraints of the build, speed grade 1's unless make names others
if {![info exists ::env(FUNC_SDC)]} {
  set ::env(FUNC_SDC) constraints/func.sdc
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

# Slow corner, LVT first
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# Only the instantiated clock gates are RVT.
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach ram $rams {
  read_liberty $nldm/$ram.lib
}

# Load a stage
proc load_stage {stage} {
  global design flow_dir
  if {$stage eq "synth"} {
    read_verilog $flow_dir/synth/$design.v
    link_design $design
  } else {
    read_db $flow_dir/$stage/$design.odb
  }
}

# Read constraints and wire values
proc read_constraints {} {
  global platform
  read_sdc $::env(FUNC_SDC)

  # Bar cells as in synthesis, and keep scan and clock cells to the flow
  set_dont_use {
    DFFHQx4_ASAP7_75t_* SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    *_ASAP7_75t_R
  }

  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance; take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Keep signals to M2..M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Save a stage as database, DEF and netlist
proc save_stage {stage} {
  global design flow_dir
  set folder $flow_dir/$stage
  file mkdir $folder

  # Tie the supply pins of the cells that this stage added
  global_connect
  write_db $folder/$design.odb
  write_def $folder/$design.def
  write_verilog $folder/$design.v
  write_sdc $folder/$design.sdc
  puts "saved $stage in $folder"
}
