# Scioto-BMC synthesis of speed grade 2
#
# Run as: gatesyn tools/synth_sg2.tcl TERMS OUT_DIR, with a copy of the RTL in OUT_DIR/rtl

lassign $argv terms out
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 8

# Libraries, LVT first for the units, SRAMs last
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# The clock gate wrapper instantiates the RVT gate, so its library is read too
# and every other RVT cell is barred below.
lappend libs $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach ram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  lappend libs $nldm/$ram.lib
}
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach ram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}

# Barred cells
# DFFHQx4 has no scan twin. Scan flops and clock gates come from the flow and
# the RTL, never from mapping. Latches and flops with other clocking or an
# asynchronous reset have no place in this design. The fractional-drive cells
# are barred as in the kit's own flow, because their pins crowd the M1 tracks.
set_dont_use {
  DFFHQx4_ASAP7_75t_* SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  *_ASAP7_75t_R
}

# Register rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top scioto_bmc -parameter TERMS=$terms [lsort [glob $out/rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/sg2/func.sdc

# Aim 50 ps below the period, for the wires and the clock tree's skew that
# the ideal clocks of synthesis leave out
set_clock_uncertainty -setup 75 [get_clocks clk_core]

# Keep the instantiated clock gates
link_design
set_dont_touch [get_cells -hierarchical *u_icg*]

# Build
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/scioto_bmc.v
