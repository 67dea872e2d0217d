include = "signoff/scioto_bmc.limits.toml"
design = "designs/scioto_bmc_release14.json"

# Release 1.4, the register-reset repair, as an ECO on release 1.3's routed
# layout. The patched RTL and testbench are built by make
# eco-release14-sources, the layout by make eco-release14.
[vars]
flow = "build/flow_release14"
release = "build/flow_timing13"

[files]
synth = "$flow/synth/scioto_bmc.v"
def = "$flow/final/scioto_bmc.def"
gds = "$flow/final/scioto_bmc.gds"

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

# The SRAMs' Liberty views charge 2.69 pJ a clock cycle and 129 uW of
# leakage, which is 3.2 mW each at 1.125 GHz, so nothing is added to them.
[power]
workload = "test=workload"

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

# The scan enable in shift, which opens the clock gates, timed like scan_in
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_request", "u_reg_handshake.core_ack"]
gated_by = ["u_reg_reset_sync.reset", "u_handshake_reset_sync.reset"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer cleared by its domain's reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage_1"]
reason = "asynchronous core reset pin, synchronized into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage_1", "u_handshake_reset_sync.stage_1"]
reason = "asynchronous register reset pin, synchronized into clk_reg for the port side and into clk_core for the core side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_address", "u_reg_port.port_wdata"]
reason = "command held in clk_reg port registers while the request is up, copied into clk_core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_handshake.core_rdata"]
reason = "read data loaded in clk_core only in the cycle in which the acknowledge rises and held until the next command is served, which needs the request to fall and rise again; reg_rdata takes it when the synchronized acknowledge rises, and the register reset does not clear it, so an acknowledge already in the port's synchronizer carries it"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis; functional mode holds scan_en low"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map stores write data bits 31 and 30; the interface specifies that unlisted bits are ignored"

# Outline, fixed at RTL freeze
[[goal]]
figure = "core_width_um"
min = 203.40
max = 203.44

[[goal]]
figure = "core_height_um"
min = 127.15
max = 127.19

# The ECO keeps release 1.3's ports, pin shapes and order, outline and clock
# trees. Only the handshake's read data registers take new cones.
[frozen]
start = "$release/final/scioto_bmc.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.4 changes only the next state of the register handshake's read data, which the register reset no longer clears, and adds hold buffers on the scan enable's tree, as an ECO on release 1.3's routed layout; no register, clock-tree cell or pin is added, moved or removed"

# Bounds of the ECO plan. The copied cones of the 32 read data registers
# hold 218 cells, and repair under the coupling model adds up to two thirds
# more, with a few hold buffers on the scan enable's tree. Release cells may
# be resized or moved only on paths through the change (95 in the plan's
# trial). The incremental routes reach the changed nets and their
# neighbours.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 150

[[goal]]
figure = "cells_moved"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 3000
