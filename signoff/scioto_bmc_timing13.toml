include = "signoff/scioto_bmc.limits.toml"
design = "designs/scioto_bmc_timing13.json"

# Release 1.3, the second timing ECO, on release 1.2's routed layout. The
# patched RTL and release 1.1's testbench are built by make
# eco-timing13-sources, the layout by make eco-timing13.
[vars]
flow = "build/flow_timing13"
release = "build/flow_timing"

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
reason = "read data held in clk_core while the acknowledge is up, loaded into reg_rdata when the synchronized acknowledge rises"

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

# The ECO keeps release 1.2's ports, pin shapes and order, outline and clock
# trees. The new registers are new sinks of their clocks' trees, the put-back's
# three registers are gone, and 22 leaf buffers changed: those of the ten
# leaves that took new registers and were still LVT take their SLVT twins,
# and the leaves over the tree builder's slew aim on their routed wires take
# larger SLVT buffers.
[frozen]
start = "$release/final/scioto_bmc.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_update.accumulator_select*", "u_update.coef_select*", "u_update.apply_select*", "u_update.candidate_held*", "u_update.in_range_held*", "u_update.restore*", "u_update.term_restore*", "u_cal_control.coef_held*", "u_cal_control.coef_pending*",
  "clkbuf_leaf_0__07186_", "clkbuf_leaf_1__07186_", "clkbuf_leaf_2__07186_", "clkbuf_leaf_3__07186_", "clkbuf_leaf_5__07186_", "clkbuf_leaf_6__07186_", "clkbuf_leaf_7__07186_", "clkbuf_leaf_8__07186_", "clkbuf_leaf_10__07186_", "clkbuf_leaf_11__07186_", "clkbuf_leaf_12__07186_", "clkbuf_leaf_13__07186_", "clkbuf_leaf_14__07186_", "clkbuf_leaf_15__07186_", "clkbuf_leaf_16__07186_", "clkbuf_leaf_17__07186_", "clkbuf_leaf_18__07186_", "clkbuf_leaf_19__07186_", "clkbuf_leaf_20__07186_", "clkbuf_leaf_83_clk_core", "stage_skew_buffer5564", "stage_skew_buffer5687"]
reason = "release 1.3 changes only the pipelining of the coefficient update and of the COEF read, adds their 167 registers and removes the put-back's three, and repairs the paths that miss or lie within 10 ps of setup and 5 ps of hold under the coupling of neighbouring wires, as a timing ECO on release 1.2's routed layout; of the leaves that took new registers, the ten still driven by LVT buffers take their SLVT twins, of the same footprint, and those whose routed leaves are over the tree builder's slew aim of 60 ps at SS take the next larger SLVT buffer, up to BUFx16f, and are placed again beside where they stood, to keep the clock slew under its limit"

# Bounds of the ECO plan. The copied cones hold about 4,100 cells and replace
# release 1.2's 5,600, and repair adds up to two fifths more. Only the
# release's cells on paths that miss or lie within the margins may be resized
# or moved (986 of them in the plan's trial). The incremental routes may reach
# neighbours of the changed nets, up to a third of the block's 59,500 nets.
[[goal]]
figure = "cells_added"
max = 6500

[[goal]]
figure = "cells_removed"
max = 6000

[[goal]]
figure = "cells_resized"
max = 1400

[[goal]]
figure = "cells_moved"
max = 1400

[[goal]]
figure = "nets_rerouted"
max = 20000
