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
