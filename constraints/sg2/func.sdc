# Scioto-BMC speed grade 2 functional mode

source /opt/signoff/sdc.tcl

# Every core-clock figure below follows from this period. The port budgets
# of the converter and the downconverter do not scale with it.
set core_period 846.5

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, as the functional mode requires, so that every flop
# loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# ADC samples
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 580 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_valid adc_data[*]}]

# Downconverter output
set_output_delay {*}$outside -max 400 [get_ports {ddc_valid ddc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ddc_valid ddc_data[*]}]

# Scan ports, idle while scan_en is low, with 40% of the core period each way
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Register port
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# The register handshake crosses between the clocks through two-flop
# synchronizers, and the command and read data it qualifies are held stable
# for at least two cycles of the receiving clock. Bound every crossing to one
# core period so that no qualified bit lags its request, and drop hold, which
# has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. Bound them to one core period and drop hold. The input delays
# only make the pins start points for the bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
