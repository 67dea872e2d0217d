# Scioto-BMC speed grade 2 sign-off limits, from the specification: the same
# block for a 9.45 GS/s converter, 5% above speed grade 1. Only the core clock
# changes, to 1.18125 GHz. The port delays, register clock, scan shift,
# uncertainties, outline, layers and IR bar are speed grade 1's.

kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.18125 GHz (the sample clock of 9.45 GS/s divided by eight)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8465
uncertainty_ns = [0.008, 0.025]

# register clock, 200 MHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ADC samples, west edge: the converter's launch and wire do not scale
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# corrected output to the downconverter, east edge
[[timing.port]]
name = "ddc_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput, eight samples per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# port-to-port latency, the same as speed grade 1's
[[goal]]
figure = "bench_latency_cycles"
min = 6
max = 6

# one calibration iteration, capture to coefficient write
[[goal]]
figure = "bench_iteration_cycles"
max = 4096

# the same outline as speed grade 1, so that either grade drops into the
# same place: die 205.58 x 129.33 um
[[goal]]
figure = "die_area_um2"
min = 26585.0
max = 26590.0
