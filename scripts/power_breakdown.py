#!/usr/bin/env python3
"""Power breakdown of a sign-off run by kind of cell."""

import argparse
import csv
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a whole sign-off run, e.g. build/signoff-full")
arguments = parser.parse_args()
run = Path(arguments.run)
table = run / "power" / "instances.tsv"
report = run / "report.json"
for path in (table, report):
    if not path.is_file():
        sys.exit(f"power_breakdown: FAIL, {path} is missing")


def kind(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "fill and taps"
    if cell.startswith("ICG") or name.startswith(("clkbuf_", "stage_skew_buffer")):
        return "clock trees and gates"
    if cell.startswith(("SDFH", "DFF", "DLL")):
        return "registers and latches"
    return "logic and buffers"


# Sum each kind's internal, switching and leakage power
kinds = ["SRAMs", "clock trees and gates", "registers and latches", "logic and buffers", "fill and taps"]
sums = {name: [0, 0.0, 0.0, 0.0] for name in kinds}
with open(table) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
        except (KeyError, TypeError, ValueError):
            sys.exit(f"power_breakdown: FAIL, unreadable row {row}")
        entry = sums[kind(row["instance"], row["cell"])]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value * 1e3

figures = json.load(open(report)).get("figures", {})
total = sum(sum(entry[1:]) for entry in sums.values())
if "power_mw" not in figures or total <= 0:
    sys.exit("power_breakdown: FAIL, the run has no power figure")

print(f"power_breakdown: {table}")
print(f"{'kind':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
for name in kinds:
    count, internal, switching, leakage = sums[name]
    subtotal = internal + switching + leakage
    print(f"{name:<24} {count:>7} {internal:>9.2f} {switching:>9.2f} {leakage:>8.3f} {subtotal:>9.2f} {100 * subtotal / total:>5.1f}%")
print(f"{'sum of instances':<24} {sum(entry[0] for entry in sums.values()):>7} {'':>9} {'':>9} {'':>8} {total:>9.2f}")
print(f"whole run: power_mw {figures['power_mw']:.2f}, macro_power_mw {figures.get('macro_power_mw', 0):.2f}, "
      f"ir_drop_pct {figures.get('ir_drop_pct', float('nan')):.2f}")

