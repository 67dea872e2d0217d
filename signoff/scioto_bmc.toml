include = "signoff/scioto_bmc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/scioto_bmc.v"
def = "build/flow/final/scioto_bmc.def"
gds = "build/flow/final/scioto_bmc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Scan ports in functional mode, idle while scan_en is low
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan shift, 40% of the 10 ns period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ddc_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clocks, resets and scan enable
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
