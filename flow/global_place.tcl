# Global placement stage

source flow/setup.tcl
source flow/$design/settings.tcl
source flow/scan.tcl
source flow/clone.tcl

load_stage floorplan
read_constraints
set_layers

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Keep the netlist from before the copies, which the equivalence check proves
# against the RTL on its own
file mkdir $flow_dir/global
write_verilog $flow_dir/global/before_clone.v

# Copy the registers that read too far, then chain every flop
clone_registers $cloned_registers [expr {$fanout_limit - 1}]
if {[llength [info procs place_register_copies]]} {
  place_register_copies
}
stitch_scan_chains $chain_count $sync_first_stages

# Settle the new cells among the placed ones
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage global

# Route globally to read the congestion; the stage is saved without the routes
global_route -allow_congestion -congestion_report_file $flow_dir/global/congestion.rpt -verbose
