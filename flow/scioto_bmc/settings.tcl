# Scioto-BMC flow settings

# Floorplan. The outline was frozen at RTL freeze and is given here in whole
# sites and rows. It was derived once from the synthesized area at 52%
# utilization and 1.6:1, as the specification's Floorplan section shows:
# 3,767 sites of 0.054 um and 471 rows of 0.27 um make a core of
# 203.418 x 127.17 um, and the margin makes a die of 205.578 x 129.33 um.
# The floorplan reports the utilization that a netlist gives in this core and
# never resizes it.
set core_sites 3767
set core_rows 471
set core_utilization 0.52
set core_aspect 1.6
set core_margin 1.08
set channel_width 17.0
set macro_halo 2.0
set mouth_depth 5.0

# The update, calibration control and register port have about 275 um2 of
# scan flops and, by the design's ratio, 500 um2 of logic beside them. At 55%
# in the 84 um deep strip between the profile SRAM and the first history
# SRAM, that takes 17 um. The register port pins sit on the strip's north edge.
set profile_gap 17.0

# The register port's 80 pins and their port registers take a 16 um strip of
# the north edge west of the profile SRAM.
set register_strip 16.0
set tap_distance 25
set floorplan_script flow/$design/floorplan.tcl

# Scan
set chain_count 8
set sync_first_stages {
  *u_core_reset_sync.stage_1*
  *u_reg_reset_sync.stage_1*
  *u_handshake_reset_sync.stage_1*
  *u_request_sync.stage_1*
  *u_ack_sync.stage_1*
}

# Register cloning, with one load of each limit left for the scan chain
set cloned_registers {u_sample_input.* u_regressor.*}
set fanout_limit 16

# Placement
set place_density 0.65

# Settings of another build, such as a speed grade, over these
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
