#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
LATCH = re.compile(r"^(DLLx|DHLx)\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+(?:\s*\[[^\]]*\])?)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")


class NetlistError(Exception):
    pass


def net_name(text):
    return re.sub(r"\s+", "", text)


def parse(path):
    """Return instances {name: (cell, {pin: net})}, drivers {net: (name, pin)} and input ports."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    inputs = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                width = re.match(r"input\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if not width:
                    raise NetlistError(f"unparsed declaration: {statement[:80]}")
                high, low, name = width.groups()
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        alias = ASSIGN.match(statement)
        if alias:
            target, source = (net_name(side) for side in alias.groups())
            instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            drivers[target] = (f"assign {target}", "Y")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if body.strip() and not pins:
            raise NetlistError(f"unparsed pins of {name}")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    if modules != 1:
        raise NetlistError(f"expected one module, found {modules}")
    return instances, drivers, inputs


def walk_back(net, instances, drivers, inputs):
    """Follow a scan net back to a scan flop or an input port, through buffers, inverters and latches."""
    inversions = 0
    latches = []
    for _ in range(1000):
        if net in inputs:
            return ("port", net), inversions, latches
        if net not in drivers:
            raise NetlistError(f"scan net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return ("flop", name), inversions, latches
        if cell == "assign" or BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        elif LATCH.match(cell):
            latches.append(name)
            net = pins["D"]
        else:
            raise NetlistError(f"scan net {net} is driven by {cell} {name}")
    raise NetlistError(f"scan net {net} does not end")


def clock_root(net, instances, drivers, inputs):
    """Name the clock port behind a clock net and the clock gate on the way, if any."""
    gate = None
    for _ in range(100):
        if net in inputs:
            return net, gate
        if net not in drivers:
            return "none", gate
        name, _ = drivers[net]
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            gate = name.lstrip("\\")
            net = pins["CLK"]
        elif cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        else:
            return f"{cell} {name}", gate
    return "loop", gate


def trace(instances, drivers, inputs):
    """Return one record per chain, from scan_in to scan_out, and a list of rule violations."""
    errors = []
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        record = {"chain": chain, "flops": [], "inversions": 0, "latches": [], "traced": False}
        chains.append(record)
        try:
            end, inversions, latches = walk_back(f"scan_out[{chain}]", instances, drivers, inputs)
            record["inversions"] += inversions
            record["latches"] += latches
            while end[0] == "flop":
                flop = end[1]
                if flop in on_chain:
                    raise NetlistError(f"flop {flop} is reached twice (chains {on_chain[flop]} and {chain})")
                on_chain[flop] = chain
                record["flops"].append(flop)
                record["inversions"] += 1
                cell, pins = instances[flop]
                if "SI" not in pins:
                    raise NetlistError(f"flop {flop} has no SI connection")
                end, inversions, latches = walk_back(pins["SI"], instances, drivers, inputs)
                record["inversions"] += inversions
                record["latches"] += latches
            if end[1] != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain} starts at port {end[1]}")
            record["flops"].reverse()
            record["traced"] = True
        except NetlistError as error:
            errors.append(f"chain {chain}: {error}")

    # Check the rules of the stitching
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    lengths = [len(record["flops"]) for record in chains if record["traced"]]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    for record in chains:
        record["domains"] = {}
        ports = set()
        for flop in record["flops"]:
            port, gate = clock_root(instances[flop][1].get("CLK", ""), instances, drivers, inputs)
            ports.add(port)
            domain = f"{port} through {gate}" if gate else port
            record["domains"][domain] = record["domains"].get(domain, 0) + 1
        if len(ports) > 1 and not record["latches"]:
            errors.append(f"chain {record['chain']} changes clock domain without a lockup latch")
    return chains, errors, len(scan_flops)


def flow_log_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_header(chains, path):
    lengths = ", ".join(str(len(record["flops"])) for record in chains)
    inverts = ", ".join(str(record["inversions"] % 2) for record in chains)
    Path(path).write_text(
        "// Scan chains as traced\n"
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


def write_report(chains, path, netlist):
    lines = [f"Scan chains of {netlist}", "",
             f"{'chain':>5} {'flops':>6} {'inverts':>7} {'latches':>7}  domains (flops)  first flop / last flop"]
    for record in chains:
        domains = ", ".join(f"{root} {count}" for root, count in sorted(record["domains"].items()))
        first = record["flops"][0] if record["flops"] else "-"
        last = record["flops"][-1] if record["flops"] else "-"
        inverts = "yes" if record["inversions"] % 2 else "no"
        lines.append(f"{record['chain']:>5} {len(record['flops']):>6} {inverts:>7} {len(record['latches']):>7}  {domains}  {first} / {last}")
    lines.append("")
    for record in chains:
        lines.append(f"chain {record['chain']} order:")
        lines += [f"  {position} {flop}" for position, flop in enumerate(record["flops"])]
    Path(path).write_text("\n".join(lines) + "\n")


def break_copy(netlist, chains, mode, out):
    """Write a copy of the netlist with two SI connections of chain 3 swapped, or one cut."""
    flops = chains[3]["flops"]
    if len(flops) < 300:
        sys.exit("scan_chains: FAIL, chain 3 is too short to break")
    text = Path(netlist).read_text()

    def si_span(flop):
        start = text.index(f" {flop} ") if not flop.startswith("\\") else text.index(f"{flop} ")
        match = re.compile(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, start)
        return match.start(1), match.end(1), match.group(1)

    first = si_span(flops[100])
    if mode == "cut":
        text = text[:first[0]] + "1'b0" + text[first[1]:]
        print(f"scan_chains: cut SI of chain 3 flop 100 ({flops[100]}) to 1'b0")
    else:
        second = si_span(flops[300])
        spans = sorted([(first, second[2]), (second, first[2])], key=lambda item: item[0][0], reverse=True)
        for (start, end, _), net in spans:
            text = text[:start] + net + text[end:]
        print(f"scan_chains: swapped SI of chain 3 flops 100 and 300 ({flops[100]}, {flops[300]})")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    print(f"scan_chains: wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths and polarities")
    parser.add_argument("--report", help="chain report to write")
    parser.add_argument("--flow-log", help="stage log whose chain lengths must match the trace")
    parser.add_argument("--reference", help="take the expected chains from this netlist instead")
    parser.add_argument("--break", dest="break_mode", choices=["swap", "cut"], help="write a broken copy and stop")
    parser.add_argument("--break-out", help="where the broken copy goes")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"scan_chains: FAIL, no netlist at {args.netlist}")

    # Trace the netlist under test
    print(f"scan_chains: reading {args.netlist}")
    try:
        parsed = parse(args.netlist)
    except NetlistError as error:
        sys.exit(f"scan_chains: FAIL, {error}")
    chains, errors, total = trace(*parsed)
    print(f"scan_chains: {total} scan flops")
    for record in chains:
        state = "" if record["traced"] else ", not traced to its scan_in"
        print(f"scan_chains: chain {record['chain']} has {len(record['flops'])} flops, "
              f"{len(record['latches'])} lockup latches, {'inverting' if record['inversions'] % 2 else 'non-inverting'}{state}")

    if args.break_mode:
        if errors:
            sys.exit("scan_chains: FAIL, the netlist to break is not clean: " + errors[0])
        break_copy(args.netlist, chains, args.break_mode, args.break_out)
        return

    # Compare with the lengths that the flow printed
    if args.flow_log:
        logged = flow_log_lengths(args.flow_log) if Path(args.flow_log).is_file() else {}
        if len(logged) != CHAIN_COUNT:
            errors.append(f"the flow log {args.flow_log} lists {len(logged)} chains")
        differ = [chain for chain, length in sorted(logged.items())
                  if chain < CHAIN_COUNT and length != len(chains[chain]["flops"])]
        for chain in differ:
            errors.append(f"chain {chain}: the flow log has {logged[chain]} flops, the netlist {len(chains[chain]['flops'])}")
        if len(logged) == CHAIN_COUNT and not differ:
            print(f"scan_chains: chain lengths agree with {args.flow_log}")

    if args.report:
        write_report(chains, args.report, args.netlist)

    # Write the expectation for the testbench
    expected = chains
    if args.reference:
        print(f"scan_chains: expected chains are taken from {args.reference}")
        expected, reference_errors, _ = trace(*parse(args.reference))
        if reference_errors:
            sys.exit("scan_chains: FAIL, the reference netlist is not clean: " + reference_errors[0])
    if args.header and all(record["traced"] for record in expected):
        write_header(expected, args.header)

    for error in errors:
        print(f"scan_chains: ERROR {error}")
    if errors:
        sys.exit(f"scan_chains: FAIL, {len(errors)} errors")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
