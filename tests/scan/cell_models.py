#!/usr/bin/env python3
# Cell models for a netlist

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", re.M)
MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION_PATTERN = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_ports(cell_dir):
    """Map each kit module to its ordered ports and their directions."""
    modules = {}
    for name in KIT_FILES + ["empty.v"]:
        path = Path(cell_dir) / name
        if not path.is_file():
            sys.exit(f"cell_models: FAIL, kit model {path} is missing")
        text = path.read_text()
        for match in MODULE_PATTERN.finditer(text):
            module, port_list, body = match.groups()
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION_PATTERN.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[module] = [(port, directions.get(port)) for port in ports]
    return modules


def main():
    parser = argparse.ArgumentParser(description="Write models of the LVT and SLVT cells that a netlist uses.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--list", help="file list to write: kit models, then the new file")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"cell_models: FAIL, no netlist at {netlist}")
    used = sorted(set(CELL_PATTERN.findall(netlist.read_text())))
    modules = kit_ports(args.cells)

    # Map each LVT or SLVT cell to its RVT twin, since the kit models RVT only
    lines = ["// Models of the LVT and SLVT cells, each mapped to its RVT twin", "", "`timescale 1ns/1ps", ""]
    missing = []
    mapped = 0
    for cell in used:
        if cell.endswith("_R"):
            if cell not in modules:
                missing.append(cell)
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in modules:
            missing.append(cell)
            continue
        ports = modules[twin]
        if not ports:
            lines += [f"module {cell};", "endmodule", ""]
            mapped += 1
            continue
        if any(direction is None for _, direction in ports):
            missing.append(cell)
            continue
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {twin} u_cell ({connections});", "endmodule", ""]
        mapped += 1

    if missing:
        sys.exit("cell_models: FAIL, no kit model for " + " ".join(missing))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    if args.list:
        files = [str(Path(args.cells) / name) for name in KIT_FILES] + [str(Path(args.out).resolve())]
        Path(args.list).write_text("\n".join(files) + "\n")
    print(f"cell_models: {len(used)} cell types in {netlist}, {mapped} mapped to RVT models")


if __name__ == "__main__":
    main()
