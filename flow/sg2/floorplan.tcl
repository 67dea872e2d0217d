# Scioto-BMC speed grade 2 floorplan

source flow/$design/floorplan.tcl

# Keep the register of every ADC data pin in the west strip beside the pins
set adc_registers {}
foreach inst [$block getInsts] {
  if {[string match u_sample_input.held* [$inst getName]]} {
    lappend adc_registers $inst
  }
}
if {[llength $adc_registers] != 96} {
  error "floorplan: [llength $adc_registers] ADC data registers found, not 96"
}
set region [odb::dbRegion_create $block adc_registers]
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round(($left + $adc_strip) * $dbu)}] [expr {round($row_bottom * $dbu)}]
set group [odb::dbGroup_create $region adc_registers]
foreach inst $adc_registers {
  $group addInst $inst
}
puts "floorplan: [llength $adc_registers] ADC data registers in a $adc_strip um strip on the west edge"
