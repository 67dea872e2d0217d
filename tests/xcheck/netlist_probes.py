#!/usr/bin/env python3
# Probes of a netlist's controls

import argparse
import re
import sys
from pathlib import Path

SRAM = re.compile(r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\(", re.M)
CLOCK_GATE = re.compile(r"^\s*ICGx\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.M)
PHASE_FLOP = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+(\\u_cal_control\.phase\[(\d)\]\S*)\s*\(", re.M)


def reference(name, pin):
    """Write a hierarchical reference to a pin, with the space that ends an escaped name."""
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


def label(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="Write the control probes of a netlist for the reset testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"netlist_probes: FAIL, no netlist at {args.netlist}")
    text = Path(args.netlist).read_text()
    srams = SRAM.findall(text)
    gates = CLOCK_GATE.findall(text)
    phase = sorted(PHASE_FLOP.findall(text), key=lambda item: item[1])

    # Refuse a netlist whose controls are not all found
    errors = []
    if len(srams) < 5:
        errors.append(f"{len(srams)} SRAM instances")
    if len(gates) != 4:
        errors.append(f"{len(gates)} clock gates")
    if [bit for _, bit in phase] != ["0", "1", "2"]:
        errors.append(f"phase flops {[bit for _, bit in phase]}")
    if errors:
        sys.exit("netlist_probes: FAIL, expected 5 or 6 SRAMs, 4 clock gates and 3 phase flops, found " + ", ".join(errors))

    lines = ['check_known("ddc_valid", ddc_valid);']
    for _, name in srams:
        for pin in ("ce_in", "we_in", "addr_in"):
            lines.append(f'check_known("{label(name)} {pin}", {reference(name, pin)});')
    for name in gates:
        lines.append(f'check_known("{label(name)} ENA", {reference(name, "ENA")});')
    for name, bit in phase:
        lines.append(f'check_known("u_cal_control.phase[{bit}] QN", {reference(name, "QN")});')
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"netlist_probes: {len(srams)} SRAMs, {len(gates)} clock gates, {len(phase)} phase flops in {args.netlist}")


if __name__ == "__main__":
    main()
