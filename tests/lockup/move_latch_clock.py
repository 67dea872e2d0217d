#!/usr/bin/env python3
"""Move one clk_reg lockup latch's clock pin onto a clk_core leaf net."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
parts = re.split(r"(\n\s*- )", text[start:end])
nets = parts[0::2]
separators = parts[1::2]

# Find a clk_reg latch and a clk_core leaf that clocks another latch
latch_pin = re.compile(r"\( (scan_lockup_\S+) CLK \)")
reg_latch = core_net = None
for index, net in enumerate(nets):
    name = net.split(None, 1)[0] if net.strip() else ""
    for latch in latch_pin.findall(net):
        if name.endswith("clk_reg") and reg_latch is None:
            reg_latch = (index, name, latch)
        if name.endswith("clk_core") and core_net is None:
            core_net = (index, name)
if reg_latch is None or core_net is None:
    sys.exit("move_latch_clock: no clk_reg latch or clk_core leaf found")

# Rewire the pin, leaving the routed wires as they are
index, old_net, latch = reg_latch
nets[index] = nets[index].replace(f"( {latch} CLK )", "", 1)
new_index, new_net = core_net
head, rest = nets[new_index].split(None, 1)
nets[new_index] = f"{head} ( {latch} CLK ) {rest}"
with open(target, "w") as out:
    body = nets[0] + "".join(separator + net for separator, net in zip(separators, nets[1:]))
    out.write(text[:start] + body + text[end:])
print(f"moved {latch} CLK from {old_net} to {new_net}")
