# Scioto-BMC scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both from the tester at 10 ns with their rising edges together
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Scan chains, which begin and end on clk_core flops, and the scan enable.
# scan_en is timed as an input to the SE pin of every scan flop and the test
# enable of every clock gate, so that its tree is checked against each
# flop's setup and hold. No case analysis holds it, because OpenSTA passes no
# rising edge through a clock gate whose test enable is held at 1.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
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

# Both clocks shift from the same tester timing, so the crossings between
# them are timed as one clock, with setup and hold. A chain passes from one
# domain to the other through a lockup latch on the clock that it leaves,
# which holds the data half a period past the capturing edge.

# Bound the register handshake's command and request crossings into clk_core
# and drop their hold. They end on D pins, which the scan flops ignore while
# scan_en is high, and the clk_core tree's later arrival would otherwise show
# hold misses on paths that carry nothing in this mode. The crossings back
# into clk_reg meet hold unaided and keep it.
set handshake_core_ends [get_pins {u_reg_handshake.command_*/D u_reg_handshake.u_request_sync.stage_1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to $handshake_core_ends
set_false_path -hold -from [get_clocks clk_reg] -to $handshake_core_ends

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. Bound them to one shift period and drop hold. The input delays
# only make the pins start points for the bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
