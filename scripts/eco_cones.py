#!/usr/bin/env python3
"""ECO cones from two synthesized netlists"""

import argparse
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    print(f"eco_cones: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eco_cones: {message}", flush=True)


def read_lef_pins(paths):
    pins = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins, blocks


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def bare(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """Register name without the mapping suffix (e.g. $_DFFE_PP_)"""
    return name.split("$", 1)[0]


def pin_direction(directions, pin):
    return directions.get(pin, directions.get(pin.split("[", 1)[0]))


class Netlist:
    def __init__(self, path, lef_pins, blocks):
        self.path = path
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.read(path)

    def read(self, path):
        cell = None
        header = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.strip()
            if text.startswith("module"):
                header = True
            if header:
                header = not text.endswith(";")
                continue
            if not text or text.startswith(("/*", "//")) or text == "endmodule":
                continue
            match = DECLARATION.match(line)
            if match and cell is None:
                kind, high, low, name = match.groups()
                if kind != "wire":
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    for bit in bits:
                        self.ports[bit] = kind
                continue
            match = INSTANCE.match(line)
            if match and cell is None:
                master, name = match.group(1), bare(match.group(2))
                if master not in self.lef_pins:
                    fail(f"{path}:{number}: no LEF view of {master}")
                cell = {"master": master, "pins": {}}
                self.cells[name] = cell
                continue
            match = CONNECTION.match(line)
            if match and cell is not None:
                pin, value = match.group(1), match.group(2).strip()
                if value.startswith("{"):
                    bits = [bare(item.strip()) for item in value.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        cell["pins"][f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    cell["pins"][pin] = bare(value)
                continue
            if text == ");" and cell is not None:
                cell = None
                continue
            fail(f"{path}:{number}: cannot read '{text}'")

        # Index the drivers
        for name, kind in self.ports.items():
            if kind == "input":
                self.drivers[name] = ("port", name, None)
        for name, cell in self.cells.items():
            directions = self.lef_pins[cell["master"]]
            for pin, net in cell["pins"].items():
                direction = pin_direction(directions, pin)
                if direction is None:
                    fail(f"{path}: {cell['master']} has no pin {pin}")
                if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                    fail(f"{path}: constant {net} on {name}/{pin}, where a tie cell is expected")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = ("cell", name, pin)

    def kind(self, name):
        master = self.cells[name]["master"]
        if master in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "clock_gate" if master.startswith("ICG") else "register"
        return "logic"

    def owner(self, name):
        return register_name(name) if self.kind(name) == "register" else name

    def inputs(self, name):
        cell = self.cells[name]
        directions = self.lef_pins[cell["master"]]
        return sorted((pin, net) for pin, net in cell["pins"].items() if pin_direction(directions, pin) != "OUTPUT")

    def leaf(self, net):
        """Name of a cone leaf, or None where the net comes from logic"""
        driver = self.drivers.get(net)
        if driver is None:
            return ("open", net, "")
        source, name, pin = driver
        if source == "port":
            return ("port", name, "")
        kind = self.kind(name)
        return None if kind == "logic" else (kind, self.owner(name), pin)

    def endpoints(self):
        """Every input pin of registers, clock gates and macros, and every
        output port: {(owner, pin): (kind, net)}"""
        found = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind != "logic":
                for pin, net in self.inputs(name):
                    found[(self.owner(name), pin)] = (kind, net)
        for name, kind in self.ports.items():
            if kind == "output":
                found[(name, "")] = ("output", name)
        return found

    def cone(self, nets):
        """Logic cells in the fan-in of nets, back to leaves, in an order
        where every driver comes before its loads"""
        order = []
        done = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if self.leaf(net) is not None:
                    continue
                name = self.drivers[net][1]
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((net, True))
                for _, source in self.inputs(name):
                    if self.leaf(source) is None and self.drivers[source][1] not in done:
                        stack.append((source, False))
        return order


class Signatures:
    """Structural signatures of nets: the masters and pins of every cell back
    to the leaves"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                self.memo[current] = digest(leaf)
                stack.pop()
                continue
            name, pin = netlist.drivers[current][1:]
            inputs = netlist.inputs(name)
            missing = [source for _, source in inputs if source not in self.memo]
            if missing:
                if len(stack) > 500000:
                    fail(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            self.memo[current] = digest((netlist.cells[name]["master"], pin,
                                         tuple((p, self.memo[s]) for p, s in inputs)))
            stack.pop()
        return self.memo[net]


def digest(item):
    return hashlib.sha1(repr(item).encode()).hexdigest()


class Functions:
    """Truth tables and bitwise forms of the cells' Liberty functions"""

    def __init__(self, liberty):
        self.liberty = liberty
        self.tables = {}
        self.compiled = {}

    def function(self, master, pin):
        text = self.liberty.get(master, {}).get(pin)
        if text is None:
            fail(f"no Liberty function for {master}/{pin}")
        return text

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            text = self.function(master, pin)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = compile(text.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip(), text, "eval")
            rows = []
            for values in itertools.product((0, 1), repeat=len(names)):
                if eval(expression, {}, dict(zip(names, values))):
                    rows.append("".join(map(str, values)))
            self.tables[key] = (names, rows)
        return self.tables[key]

    def bitwise(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.function(master, pin)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = re.sub(r"!\s*", "~", text).replace("*", "&").replace("+", "|")
            body = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", body)
            body = re.sub(r"^\s*1\s*$", "-1", body)
            self.compiled[key] = (names, eval(f"lambda v: ({body})"))
        return self.compiled[key]


def simulate(netlist, functions, nets, leaf_values, width):
    """Values of nets for random leaf values, bit-parallel over width patterns"""
    mask = (1 << width) - 1
    values = {}
    for name in netlist.cone(nets):
        cell = netlist.cells[name]
        inputs = dict(netlist.inputs(name))
        directions = netlist.lef_pins[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin_direction(directions, pin) != "OUTPUT":
                continue
            names, evaluate = functions.bitwise(cell["master"], pin)
            arguments = {}
            for input_pin in names:
                source = inputs[input_pin]
                leaf = netlist.leaf(source)
                arguments[input_pin] = leaf_values(leaf) if leaf else values[source]
            values[net] = evaluate(arguments) & mask
    return {net: (values[net] if netlist.leaf(net) is None else leaf_values(netlist.leaf(net))) for net in nets}


def write_blif(netlist, functions, outputs, inputs, path):
    """Combinational model of the cones of outputs {name: net}, with inputs
    {leaf: name} as its primary inputs"""
    names = {}

    def name_of(net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            return inputs[leaf]
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    ordered = sorted(inputs.values(), key=lambda name: int(name[1:]))
    lines = [".model cones", ".inputs " + " ".join(ordered), ".outputs " + " ".join(outputs)]
    for cell_name in netlist.cone(list(outputs.values())):
        cell = netlist.cells[cell_name]
        pins = dict(netlist.inputs(cell_name))
        directions = netlist.lef_pins[cell["master"]]
        for pin, net in sorted(cell["pins"].items()):
            if pin_direction(directions, pin) != "OUTPUT":
                continue
            variables, rows = functions.table(cell["master"], pin)
            lines.append(".names " + " ".join([name_of(pins[v]) for v in variables] + [name_of(net)]))
            lines.extend(f"{row} 1".strip() for row in rows)
    for output, net in outputs.items():
        lines.append(f".names {name_of(net)} {output}")
        lines.append("1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def prove_equal(old, new, functions, keys, old_ends, new_ends, folder, abc, limit):
    """Prove the old and new cones of keys equal, with registers, ports and
    macros cut into inputs. Returns the verdict, a failing key and the leaf
    values that show it."""
    leaves = set()
    for netlist, ends in ((old, old_ends), (new, new_ends)):
        for key in keys:
            net = ends[key][1]
            leaf = netlist.leaf(net)
            if leaf:
                leaves.add(leaf)
            for name in netlist.cone([net]):
                for _, source in netlist.inputs(name):
                    leaf = netlist.leaf(source)
                    if leaf:
                        leaves.add(leaf)
    inputs = {leaf: f"i{index}" for index, leaf in enumerate(sorted(leaves))}
    outputs = {key: f"o{index}" for index, key in enumerate(keys)}
    folder.mkdir(parents=True, exist_ok=True)
    write_blif(old, functions, {outputs[k]: old_ends[k][1] for k in keys}, inputs, folder / "release.blif")
    write_blif(new, functions, {outputs[k]: new_ends[k][1] for k in keys}, inputs, folder / "patched.blif")

    # Both models list the same inputs and outputs in the same order, which
    # is how the AIG checker pairs them
    script = (f"read {folder / 'release.blif'}; strash; write_aiger {folder / 'release.aig'}; "
              f"read {folder / 'patched.blif'}; strash; write_aiger {folder / 'patched.aig'}; "
              f"&r {folder / 'release.aig'}; &cec -T {limit} {folder / 'patched.aig'}")
    try:
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=limit + 60)
    except subprocess.TimeoutExpired:
        return "undecided", None, {}
    (folder / "cec.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and re.search(r"^Networks are equivalent", result.stdout, re.M):
        return "equal", None, {}
    failing = re.search(r"Disproved at least one output of the miter \(zero-based number (\d+)\)", result.stdout)
    if "NOT EQUIVALENT" in result.stdout and failing:
        key = keys[int(failing.group(1))]
        pattern = re.search(r"INPUT: a = (\d+)'h([0-9A-Fa-f]+)", result.stdout)
        values = {}
        if pattern and int(pattern.group(1)) == len(inputs):
            number = int(pattern.group(2), 16)
            values = {leaf: (number >> index) & 1 for index, leaf in enumerate(sorted(leaves))}
        return "different", key, values
    return "undecided", None, {}


def read_patterns(path):
    patterns = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            fail(f"{path}:{number}: one pattern a line, not '{text}'")
        patterns.append(text)
    if not patterns:
        fail(f"{path} lists no register")
    return patterns


def matches(pattern, name):
    """Glob with * and ? only, so that bus brackets match as written"""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def tcl_word(text):
    if re.search(r"[\s{}\\\"]", text):
        fail(f"name '{text}' cannot be written as a Tcl word")
    return "{" + text + "}" if text == "" or re.search(r"[\[\]$;]", text) else text


def module_of(owner):
    return owner.split(".", 1)[0] if "." in owner else "the ports"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", help="register patterns, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the lists and the proof")
    parser.add_argument("--out", help="Tcl file of the cones to copy")
    parser.add_argument("--find", action="store_true", help="list the registers whose function changes, and stop")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()
    if not args.find and not (args.registers and args.out):
        fail("--registers and --out are needed unless --find is given")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    lef_pins, blocks = read_lef_pins(args.lef)
    functions = Functions(read_liberty_functions(args.liberty))
    say(f"reading {args.old} and {args.new}")
    old = Netlist(args.old, lef_pins, blocks)
    new = Netlist(args.new, lef_pins, blocks)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    say(f"{len(old.cells)} and {len(new.cells)} cells, {len(old_ends)} and {len(new_ends)} endpoint pins")

    # Compare the cones of every endpoint. Registers that the patch removes
    # must be listed as such, with a leading minus sign.
    old_owners = {owner for owner, _ in old_ends}
    new_owners = {owner for owner, _ in new_ends}
    removed = sorted(old_owners - new_owners)
    removal_patterns = [pattern[1:] for pattern in read_patterns(args.registers) if pattern.startswith("-")] \
        if args.registers else []
    unlisted_removals = [owner for owner in removed if not any(matches(p, owner) for p in removal_patterns)]
    if unlisted_removals:
        fail(f"{len(unlisted_removals)} registers, macros or ports are gone from the new netlist, such as "
             f"{unlisted_removals[0]}, and are not listed for removal")
    for pattern in removal_patterns:
        if not any(matches(pattern, owner) for owner in removed):
            fail(f"pattern -{pattern} in {args.registers} matches no register that the new netlist drops")
    for owner in removed:
        if old_ends[next(key for key in old_ends if key[0] == owner)][0] != "register":
            fail(f"{owner} is gone from the new netlist and is no register; the ECO removes registers only")
    if removed:
        say(f"{len(removed)} registers are removed: {', '.join(removed)}")
    added = sorted(new_owners - old_owners)
    kinds = {owner: kind for (owner, _), (kind, _) in new_ends.items()}
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    differing = {}
    for key, (kind, net) in new_ends.items():
        owner, pin = key
        if owner in added or key not in old_ends or old_signatures.of(old_ends[key][1]) != new_signatures.of(net):
            differing.setdefault(owner, set()).add(pin)
    for owner, pins in differing.items():
        if pins & CLOCK_PINS and owner not in added:
            fail(f"the clock of {owner} changes, and the ECO copies data cones only")
    say(f"{len(differing)} registers, macros and ports have a cone that differs in structure, {len(added)} of them new")

    if args.find:
        find_changed(old, new, functions, differing, added, old_ends, new_ends, work, args)
        return

    # Hold the list to the comparison
    patterns = [pattern for pattern in read_patterns(args.registers) if not pattern.startswith("-")]
    listed = set()
    errors = []
    for pattern in patterns:
        hits = {owner for owner in new_owners if matches(pattern, owner)}
        if not hits:
            errors.append(f"pattern {pattern} in {args.registers} matches no register")
        listed |= hits
    say(f"{len(listed)} registers listed by {args.registers}:")
    for owner in sorted(listed):
        state = "new" if owner in added else "cone differs" if owner in differing else "cone unchanged"
        print(f"  listed     {kinds[owner]:10s} {owner}  ({state})")
    unlisted = sorted(set(differing) - listed)
    new_unlisted = [owner for owner in unlisted if owner in added]
    if new_unlisted:
        errors.append(f"{len(new_unlisted)} new registers are not listed, such as {new_unlisted[0]}")

    # Prove the unlisted cones that synthesis rebuilt equal to the release's
    keys = sorted(key for key in new_ends if key[0] in unlisted and key[0] not in added
                  and key[1] in differing[key[0]])
    if keys and not errors:
        say(f"proving {len(keys)} pins of {len(unlisted)} unlisted registers equal to the release, "
            f"whose cones synthesis rebuilt")
        verdict, failing, _ = prove_equal(old, new, functions, keys, old_ends, new_ends, work / "proof", args.abc,
                                          args.time_limit)
        if verdict == "different":
            errors.append(f"{failing[0]} is not listed, and its cone changes function at pin {failing[1]}")
        elif verdict != "equal":
            errors.append(f"the proof of the unlisted cones ended undecided, see {work / 'proof' / 'cec.log'}")
        else:
            say(f"proved equal in {time.time() - started:.0f} s, see {work / 'proof' / 'cec.log'}")
    rebuilt = work / "rebuilt_by_synthesis.txt"
    with rebuilt.open("w") as listing:
        listing.write(f"# Generated by scripts/eco_cones.py: unlisted cones that synthesis rebuilt, "
                      f"proved equal to the release\n")
        for owner in unlisted:
            listing.write(f"{owner} {','.join(sorted(differing[owner]))}\n")
    counts = {}
    for owner in unlisted:
        counts[module_of(owner)] = counts.get(module_of(owner), 0) + 1
    say(f"{len(differing)} registers, macros and ports whose cones differ in structure:")
    for owner in sorted(set(differing) & listed):
        print(f"  differs    {kinds[owner]:10s} {owner}  (listed)")
    for module, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  differs    {count:5d} unlisted in {module}")
    say(f"the unlisted ones are in {rebuilt}")
    if errors:
        for error in errors:
            print(f"eco_cones: FAIL, {error}")
        sys.exit(1)

    write_cones(old, new, listed, added, new_ends, removed, args)
    say(f"done in {time.time() - started:.0f} s")


def find_changed(old, new, functions, differing, added, old_ends, new_ends, work, args):
    """Split the differing cones into changed and rebuilt ones: by random
    patterns, then by proof, with patterns near each counterexample"""
    keys = sorted(key for key in new_ends if key[0] in differing and key[0] not in added
                  and key[1] in differing[key[0]] and key[1] not in CLOCK_PINS)
    changed = set(added)
    width = 2048
    generator = random.Random(1)

    def sweep(near):
        values = {}

        def leaf_values(leaf):
            if leaf not in values:
                word = generator.getrandbits(width)
                if leaf in near:
                    # Keep the counterexample's value in about 15 of 16 patterns
                    keep = generator.getrandbits(width) | generator.getrandbits(width) | \
                        generator.getrandbits(width) | generator.getrandbits(width)
                    fixed = (1 << width) - 1 if near[leaf] else 0
                    word = (fixed & keep) | (word & ~keep)
                values[leaf] = word & ((1 << width) - 1)
            return values[leaf]

        remaining = [key for key in keys if key[0] not in changed]
        old_values = simulate(old, functions, [old_ends[k][1] for k in remaining], leaf_values, width)
        new_values = simulate(new, functions, [new_ends[k][1] for k in remaining], leaf_values, width)
        for key in remaining:
            if old_values[old_ends[key][1]] != new_values[new_ends[key][1]]:
                changed.add(key[0])

    sweep({})
    say(f"{len(changed)} differ on {width} random patterns")
    rounds = 0
    while True:
        remaining = [key for key in keys if key[0] not in changed]
        verdict, failing, counterexample = prove_equal(old, new, functions, remaining, old_ends, new_ends,
                                                       work / "find", args.abc, args.time_limit)
        rounds += 1
        if verdict == "equal":
            break
        if verdict != "different":
            fail(f"the proof ended undecided, see {work / 'find' / 'cec.log'}")
        changed.add(failing[0])
        sweep(counterexample)
        say(f"proof {rounds}: {failing[0]} differs, {len(changed)} in all")
    say(f"{len(changed)} registers, macros and ports change function ({rounds} proofs):")
    for owner in sorted(changed):
        print(f"  changes    {new_kind(new_ends, owner):10s} {owner}")


def new_kind(ends, owner):
    return next(kind for (o, _), (kind, _) in ends.items() if o == owner)


def write_cones(old, new, listed, added, new_ends, removed, args):
    """Write the cells and nets of the listed registers' data cones"""
    endpoints = []
    for (owner, pin), (kind, net) in sorted(new_ends.items()):
        if owner in listed and pin not in CLOCK_PINS:
            endpoints.append((kind, owner, pin, net))
    cells = new.cone([net for *_, net in endpoints])
    leaves = {}
    for name in cells:
        for _, source in new.inputs(name):
            leaf = new.leaf(source)
            if leaf:
                leaves[source] = leaf
    for *_, net in endpoints:
        leaf = new.leaf(net)
        if leaf:
            leaves[net] = leaf
    for net, leaf in leaves.items():
        if leaf[0] in ("open", "clock_gate"):
            fail(f"a data cone reads {leaf[0]} net {net}")

    used = set()

    def fresh(name):
        base = args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        candidate, index = base, 1
        while candidate in used:
            candidate, index = f"{base}_{index}", index + 1
        used.add(candidate)
        return candidate

    cell_names = {name: fresh(name) for name in sorted(cells)}
    net_names = {}
    for name in sorted(cells):
        for net in new.cells[name]["pins"].values():
            if net not in leaves and net not in net_names:
                net_names[net] = fresh(net)

    def target(net):
        return tcl_word(f"leaf:{net}" if net in leaves else net_names[net])

    # New registers with their clock source, and registers of the release on
    # the same source in order of their likeness of name
    sources = {}
    for name, cell in old.cells.items():
        if old.kind(name) == "register":
            clock = old.drivers.get(cell["pins"].get("CLK", ""))
            if clock:
                sources.setdefault(clock[1], []).append(name)
    added_registers = []
    for owner in added:
        if new_kind(new_ends, owner) != "register":
            fail(f"{owner} is new and is no register, and the ECO adds registers only")
        name = next(n for n in new.cells if new.kind(n) == "register" and register_name(n) == owner)
        clock = new.drivers.get(new.cells[name]["pins"].get("CLK", ""))
        if clock is None:
            fail(f"new register {owner} has no clock")
        neighbours = sorted(sources.get(clock[1], []), key=lambda other: (-len(shared_prefix(other, name)), other))
        added_registers.append((owner, name, new.cells[name]["master"], clock[1], neighbours[:20]))

    out = Path(args.out)
    with out.open("w") as tcl:
        tcl.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.old}\n\n")
        tcl.write("set eco_cells {\n")
        for name in cells:
            cell = new.cells[name]
            pins = " ".join(f"{pin} {target(net)}" for pin, net in sorted(cell["pins"].items()))
            tcl.write(f"  {{{cell_names[name]} {cell['master']} {{{pins}}}}}\n")
        tcl.write("}\n\nset eco_leaves {\n")
        for net, (kind, owner, pin) in sorted(leaves.items()):
            tcl.write(f"  {{{tcl_word('leaf:' + net)} {kind} {tcl_word(owner)} {tcl_word(pin)}}}\n")
        tcl.write("}\n\nset eco_endpoints {\n")
        for kind, owner, pin, net in endpoints:
            tcl.write(f"  {{{kind} {tcl_word(owner)} {tcl_word(pin)} {target(net)}}}\n")
        tcl.write("}\n\nset eco_new_registers {\n")
        for owner, name, master, clock, neighbours in added_registers:
            tcl.write(f"  {{{tcl_word(owner)} {tcl_word(name)} {master} {tcl_word(clock)} "
                      f"{{{' '.join(tcl_word(n) for n in neighbours)}}}}}\n")
        tcl.write("}\n\nset eco_removed_registers {\n")
        for owner in removed:
            tcl.write(f"  {tcl_word(owner)}\n")
        tcl.write("}\n")

    kinds = {}
    for kind, *_ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    say(f"{len(cells)} cells and {len(net_names)} nets to copy for {len(endpoints)} pins of {len(listed)} "
        f"registers, from {len(leaves)} leaves ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})")
    say(f"{len(added_registers)} registers are new")
    say(f"wrote {out}")


def shared_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return first[:size]


if __name__ == "__main__":
    main()
