# Scioto-BMC scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, so that every flop loads SI and every clock gate is
# open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains, which begin and end on clk_core flops
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ADC samples and downconverter output, as in functional mode
set_input_delay {*}$outside -max 580 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_valid adc_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {ddc_valid ddc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ddc_valid ddc_data[*]}]

# Register port, as in functional mode
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# The two clocks come from separate tester pins. A chain passes from one to
# the other only through a low-transparent lockup latch, which launches on the
# falling edge and so holds its data half a period past the capturing edge.
# Bound the crossings to that half period and drop hold. The functional
# crossings of the register handshake fall under the same bound, and their
# flops load scan data in this mode anyway.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. Bound them to one shift period and drop hold. The input delays
# only make the pins start points for the bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
