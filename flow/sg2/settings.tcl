# Speed grade 2 flow settings, over speed grade 1's

set floorplan_script flow/sg2/floorplan.tcl

# The ADC sample registers drive only their mask gates, so they are never
# copied. The registered valid masks every sample and is copied like the
# regressors' registers, because the mask's loads far exceed the fanout limit.
set cloned_registers {u_sample_input.p_valid* u_regressor.*}

# A strip along the west edge, south of the SRAM row, for the register of
# every ADC data pin
set adc_strip 6.0

# Repair may size the scan flops up. The register outputs that cross the
# block, such as the coefficient bank's into the update, otherwise stay on
# the weakest drive.
set sized_scan_flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# Keep 15 ps of hold slack at the scan flops' SE pins in shift on the
# router's extraction, since sign-off's reads up to 5 ps less there
set shift_hold_margin 15

# The grade fills speed grade 1's outline, so the floorplan check holds each
# placed stage to a routability bar instead of the start that sized it.
# Release 1.3 routed with no overflow at 59% of the core, and the bar leaves
# three points on top of that for the grade's larger drivers.
set utilization_bar 0.62

# Keep the copies of the registered valid in the west strip with the data
# registers, so that the adc_valid pin reaches every copy on a short wire.
# Their own loads lie in stage A1, which has slack to spare.
proc place_register_copies {} {
  set block [ord::get_db_block]
  set group [$block findGroup adc_registers]
  set copies 0
  foreach inst [$block getInsts] {
    if {[string match u_sample_input.p_valid* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr copies
    }
  }
  puts "clone: $copies valid registers kept in the west strip"
}
