#!/usr/bin/env python3
# Hand-off timing views against sign-off timing

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

DESIGN = "scioto_bmc"
TOP = "scioto_top"
PORT_GROUPS = {"adc_*": "clk_core", "ddc_*": "clk_core", "reg_*": "clk_reg",
               "scan_in*": "clk_core", "scan_out*": "clk_core"}
NOT_COMPARED = {
    "clk_core": "clock pin, whose latency from the clock source through the top's driver is inside every "
                "compared clk_core arc",
    "clk_reg": "clock pin, whose latency from the clock source through the top's driver is inside every "
               "compared clk_reg arc",
    "rst_core_n": "asynchronous reset, bounded only inside the block by set_max_delay -ignore_clock_latency "
                  "to the first synchronizer stage and without hold. The view states that bound as a setup "
                  "arc against the clock pin, which holds the block's clock latency, so no sign-off path "
                  "matches it",
    "rst_reg_n": "asynchronous reset, bounded only inside the block by set_max_delay -ignore_clock_latency "
                 "to the first synchronizer stages and without hold. The view states that bound as setup "
                 "arcs against the clock pins, which hold the block's clock latency, so no sign-off path "
                 "matches them",
    "scan_en": "held at 0 by case analysis in the functional mode, so sign-off times no functional path from it. "
               "The view is written with the case lifted and times it into every scan enable and clock gate, "
               "which sign-off times only in the shift mode, against its own budget",
}

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="layout folder, e.g. build/flow_timing13")
parser.add_argument("--signoff", required=True, help="--out folder of a sign-off run with its slack checks")
parser.add_argument("--out", required=True, help="folder for this comparison's logs")
parser.add_argument("--handoff", help="folder of the views (default FLOW/handoff)")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
parser.add_argument("--no-path", nargs="*", default=[], metavar="PORT",
                    help="ports that no path reaches, which must then have no arc in the view either")
parser.add_argument("--parasitics", choices=["signoff", "view"], default="signoff",
                    help="time the block with the sign-off's SPEF (the comparison) or the view's own (a diagnosis)")
parser.add_argument("--any-parasitics", action="store_true",
                    help="accept views timed with other parasitics than the sign-off's (a diagnosis)")
parser.add_argument("--timing-from", help="earlier --out folder whose block timing of the same inputs is read again")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=2400, help="seconds for each timing run")
arguments = parser.parse_args()

flow = Path(arguments.flow)
signoff = Path(arguments.signoff)
out = Path(arguments.out)
handoff = Path(arguments.handoff) if arguments.handoff else flow / "handoff"
tolerance = arguments.tolerance
netlist = flow / "final" / f"{DESIGN}.v"
sdc = Path(arguments.sdc)


class Unreadable(Exception):
    pass


def say(text):
    print(f"compare_handoff_timing: {text}", flush=True)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def group_of(name):
    for pattern, clock in PORT_GROUPS.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
            return clock
    return None


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    words = list(tokens(path.read_text()))
    stack = [Group("file", [])]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            if len(stack) < 2:
                raise Unreadable(f"{path}: unbalanced braces near word {at}")
            stack.pop()
            at += 1
            continue
        if at + 1 >= len(words):
            raise Unreadable(f"{path}: file ends inside a statement")
        if words[at + 1] == ":":
            end = words.index(";", at)
            stack[-1].simple[word] = " ".join(words[at + 2:end]).strip('"')
            at = end + 1
        elif words[at + 1] == "(":
            close = words.index(")", at)
            values = [value.strip('"') for value in words[at + 2:close] if value != ","]
            following = words[close + 1] if close + 1 < len(words) else ""
            if following == "{":
                group = Group(word, values)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].complex[word] = values
                at = close + 2 if following == ";" else close + 1
        else:
            raise Unreadable(f"{path}: unparsed statement at '{' '.join(words[at:at + 4])}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def view_pins(path):
    library = read_liberty(path)
    if library.simple.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library.simple.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit", ["", ""])[:2] != ["1", "fF"]:
        raise Unreadable(f"{path}: load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    cells = [cell for cell in library.children("cell") if cell.names == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {DESIGN}")
    pins = {}
    members = [(pin, None) for pin in cells[0].children("pin")]
    members += [(pin, bus) for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin, bus in members:
        arcs = set()
        for timing in pin.children("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            # The writer puts a clocked output's early times in the group
            # with an sdf_cond and its late times in the one without
            if kind == "rising_edge":
                kind = "rising_edge early" if "sdf_cond" in timing.simple else "rising_edge late"
            arcs.add((timing.simple.get("related_pin"), kind))
        direction = pin.simple.get("direction") or (bus.simple.get("direction") if bus else None)
        pins[pin.names[0]] = {"direction": direction, "arcs": arcs}
    return pins


# Netlist ports, for the inventory and the top-level wrapper

def netlist_ports():
    with open(netlist) as source:
        head = source.read(200000)
    body = head.split(";", 1)[1] if ";" in head else ""
    declared = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M)
    if not declared:
        raise Unreadable(f"{netlist}: no port declarations")
    ports = {}
    buses = []
    for direction, high, low, name in declared:
        buses.append((direction, high, low, name))
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, buses


def write_wrapper(buses, pins, path):
    # Leave a port open where the view lacks its pin, so that the comparison
    # can name the pin rather than fail on the link
    names = [name for _, _, _, name in buses]
    present = [name for direction, high, low, name in buses
               if all(bit in pins for bit in ([f"{name}[{n}]" for n in range(min(int(high), int(low)),
                                                                               max(int(high), int(low)) + 1)]
                                              if high else [name]))]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for direction, high, low, name in buses:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in present)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# The integrator's constraints, taken from the block's own

def integration_constraints():
    text = sdc.read_text()
    figures = re.findall(r"^set \w+ [\d.]+$", text, re.M)
    clocks = re.findall(r"^create_clock .*$", text, re.M)
    uncertainty = re.findall(r"^set_clock_uncertainty .* \[all_clocks\]$", text, re.M)
    derates = re.findall(r"^set_timing_derate -(?:early|late) [\d.]+ -(?:cell|net)_delay$", text, re.M)
    driver = re.findall(r"^(?:set_driving_cell .*|set_input_transition [\d.]+) \[all_inputs\]$", text, re.M)
    load = re.findall(r"^set_load [\d.]+ \[all_outputs\]$", text, re.M)
    if len(clocks) != 2 or len(uncertainty) != 2 or len(derates) != 4 or len(driver) != 1 or len(load) != 1:
        raise Unreadable(f"{sdc}: expected two clocks, two uncertainties, four block-wide derates, one driver "
                         f"on all inputs and one load; found {len(clocks)}, {len(uncertainty)}, {len(derates)}, "
                         f"{len(driver)} and {len(load)}")
    return figures + clocks + uncertainty + ["set_propagated_clock [all_clocks]"] + derates + driver + load


# Static timing, of the block and of a top level that instantiates its view

REPORT_SCRIPT = r"""
foreach clock [all_clocks] {
  puts "@clock [get_name $clock] [join [lmap pin [get_property $clock sources] {get_full_name $pin}]]"
}
set ports [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
puts "@ports [llength $ports]"

# Report the worst path of each port, edge and side
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  puts "@port $name $direction"
  foreach edge {rise fall} {
    foreach side {max min} {
      puts "@report $name $edge $side"
      if {$direction eq "input"} {
        report_checks -${edge}_from $port -path_delay $side -format full_clock_expanded -fields {slew} -digits 4
      } else {
        report_checks -${edge}_to $port -path_delay $side -format full_clock_expanded -fields {slew} -digits 4
      }
    }
  }
}
puts "@end"
"""

BLOCK_SCRIPT = r"""
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design scioto_bmc
read_spef $spef
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again, because the port budgets' arrival lookup has
# fixed each net's reduced model before set_load was applied
read_spef $spef

# List the drivers without parasitics that drive a load. A driver of an
# unconnected output has no SPEF net and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins 0
  set connected [[sta::get_port_pin_error pin $name] connected_pin_iterator]
  while {[$connected has_next]} { $connected next; incr pins }
  $connected finish
  puts "@unannotated $name $pins"
}
""" + REPORT_SCRIPT

TOP_SCRIPT = r"""
foreach library $libraries { read_liberty $library }
read_verilog $wrapper
link_design scioto_top
set_operating_conditions -analysis_type on_chip_variation
source $constraints
""" + REPORT_SCRIPT


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def signoff_inputs(corner):
    script = signoff / "timing" / "func" / corner / "sta.tcl"
    if not script.is_file():
        raise Unreadable(f"{script} is missing: run the sign-off's slack checks with --out {signoff}")
    text = script.read_text()
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    if not libraries or not spef:
        raise Unreadable(f"{script}: no Liberty list or SPEF path in it")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    spef = Path(spef.group(1))
    if arguments.parasitics == "view":
        spef = handoff / f"{DESIGN}_{corner}.spef"
    for path in [*map(Path, libraries), spef, netlist, sdc]:
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
    return libraries, spef


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_sta(script, log, corner, what):
    started = time.time()
    try:
        with open(log, "w") as sink:
            result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                     "-exit", str(script)], stdout=sink, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{corner}: the {what} timing run took over {arguments.timeout} s")
    except OSError as error:
        raise Unreadable(f"{corner}: cannot run {arguments.sta}: {error}")
    text = log.read_text()
    if result.returncode != 0 or "@end" not in text:
        raise Unreadable(f"{corner}: the {what} timing run ended with code {result.returncode} before its last "
                         f"report; see {log}")
    say(f"{corner}: {what} timed in {time.time() - started:.0f} s")
    return text


def block_timing(corner, folder):
    libraries, spef = signoff_inputs(corner)
    stamp = "".join(f"{digest(path)}  {path}\n" for path in [netlist, spef, sdc, *map(Path, libraries)])
    stamp += f"{hashlib.sha256((BLOCK_SCRIPT + repr(PORT_GROUPS)).encode()).hexdigest()}  timing script\n"
    if arguments.timing_from:
        earlier = Path(arguments.timing_from) / corner
        if not (earlier / "inputs.sha256").is_file() or (earlier / "inputs.sha256").read_text() != stamp:
            raise Unreadable(f"{earlier} was timed from other inputs, or not at all")
        say(f"{corner}: reading the block timing of {earlier}")
        return (earlier / "sta.log").read_text(), libraries
    (folder / "inputs.sha256").write_text(stamp)
    script = folder / "sta.tcl"
    settings = [f"set libraries {tcl_list(libraries)}", f"set netlist {{{netlist}}}", f"set spef {{{spef}}}",
                f"set sdc {{{sdc}}}", f"set patterns {tcl_list(PORT_GROUPS)}"]
    script.write_text("\n".join(settings) + "\n" + BLOCK_SCRIPT)
    say(f"{corner}: timing the block {netlist} with {spef} and {sdc}, log {folder / 'sta.log'}")
    return run_sta(script, folder / "sta.log", corner, "block"), libraries


def top_timing(corner, folder, view, libraries, buses, pins):
    wrapper = folder / "top.v"
    write_wrapper(buses, pins, wrapper)

    # Give each compared port a zero budget against its clock, since every
    # arc is measured from the external delay
    delays = []
    for direction, high, _, name in buses:
        clock = group_of(name)
        if clock and direction in ("input", "output"):
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            delays.append(f"{command} 0 -clock {clock} [get_ports {{{name}{'[*]' if high else ''}}}]")
    constraints = folder / "top.sdc"
    constraints.write_text("\n".join(integration_constraints() + delays) + "\n")

    # Read the view with the corner's cell libraries, which hold the drivers
    cells = [library for library in libraries if "fakeram" not in Path(library).name]
    script = folder / "top.tcl"
    settings = [f"set libraries {tcl_list([*cells, view])}", f"set wrapper {{{wrapper}}}",
                f"set constraints {{{constraints}}}", f"set patterns {tcl_list(PORT_GROUPS)}"]
    script.write_text("\n".join(settings) + "\n" + TOP_SCRIPT)
    say(f"{corner}: timing {view} as a cell of a top level, constraints {constraints}, log {folder / 'top.log'}")
    return run_sta(script, folder / "top.log", corner, "top-level")


ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")


def rows(lines):
    found = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        values = [float(value) for value in match.group(1).split()]
        found.append({"delay": values[-2] if len(values) > 1 else None, "time": values[-1],
                      "edge": match.group(2), "text": match.group(3)})
    return found


def find(section, text, where):
    matches = [row for row in section if row["text"] == text]
    if not matches:
        raise Unreadable(f"{where}: no line '{text}' in the path")
    return matches[-1]


# Measure every arc from the ideal clock edge and from the external delay,
# so that the drivers of the clock and data pins are inside it. The block
# timing books the wire behind a driven pin into the driver's delay, and the
# view counts it inside its own arcs, so only their sums can agree.
def parse_path(text, port, direction, side, sources, where):
    path_type = re.search(r"^Path Type: (\w+)", text, re.M)
    group = re.search(r"^Path Group: (\S+)", text, re.M)
    if not path_type or path_type.group(1) != side or not group:
        raise Unreadable(f"{where}: unparsed path header")
    clock = group.group(1)
    if clock not in sources:
        raise Unreadable(f"{where}: path group {clock} is not a clock, so the path has an exception")
    lines = text.splitlines()
    arrival_at = [n for n, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    required_at = [n for n, line in enumerate(lines) if line.strip().endswith("data required time")]
    if not arrival_at or not required_at:
        raise Unreadable(f"{where}: no arrival or required time")
    launch = rows(lines[:arrival_at[0] + 1])
    capture = rows(lines[arrival_at[0] + 1:required_at[0]])
    clock_port = f"{sources[clock]} (in)"
    if direction == "input":
        edge_line = capture[0]["text"] if capture else ""
        if edge_line != f"clock {clock} (rise edge)":
            raise Unreadable(f"{where}: captured by '{edge_line}', not a rising edge of {clock}")
        find(launch, f"{port} (in)", where)
        external = find(launch, "input external delay", where)
        clock_pin = find(capture, clock_port, where)
        check = "setup" if side == "max" else "hold"
        library = find(capture, f"library {check} time", where)
        register = [row for row in capture if row["edge"]][-1]
        data = launch[-1]["time"] - external["time"]
        latency = register["time"] - capture[0]["time"]
        value = data - library["delay"] - latency if check == "setup" else latency + library["delay"] - data
        kind = check
    else:
        edge_line = launch[0]["text"] if launch else ""
        if edge_line != f"clock {clock} (rise edge)":
            raise Unreadable(f"{where}: launched by '{edge_line}', not a rising edge of {clock}")
        clock_pin = find(launch, clock_port, where)
        pin = find(launch, f"{port} (out)", where)
        value = pin["time"] - launch[0]["time"]
        kind = "rising_edge"
    if clock_pin["edge"] != "^":
        raise Unreadable(f"{where}: the clock pin switches '{clock_pin['edge']}', not rising")
    return {"clock": clock, "kind": kind, "value": value}


def read_timing(text, corner, what):
    sources = {}
    for clock, *ports in (line.split()[1:] for line in text.splitlines() if line.startswith("@clock ")):
        if len(ports) != 1:
            raise Unreadable(f"{corner} {what}: clock {clock} has sources {ports}, not one port")
        sources[clock] = ports[0]
    if what == "block":
        annotation = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
        if len(annotation) != 2:
            raise Unreadable(f"{corner}: no parasitic annotation report in the block timing log")
        listed = re.findall(r"^@unannotated (\S+) (\d+)$", text, re.M)
        if len(listed) != sum(int(count) for count, _ in annotation):
            raise Unreadable(f"{corner}: {len(listed)} drivers without parasitics listed, "
                             f"{'+'.join(count for count, _ in annotation)} counted")
        loaded = [name for name, pins in listed if int(pins) > 1]
        if loaded:
            raise Unreadable(f"{corner}: {len(loaded)} drivers with loads have no parasitics, the first {loaded[0]}")
    ports = {}
    for block in re.split(r"^@", text, flags=re.M):
        head, _, body = block.partition("\n")
        words = head.split()
        if words[:1] == ["port"]:
            ports[words[1]] = {"direction": words[2], "paths": {}}
        elif words[:1] == ["report"]:
            name, edge, side = words[1:4]
            port = ports[name]
            for path in re.split(r"^(?=Startpoint: )", body, flags=re.M)[1:]:
                where = f"{corner} {what} {name} {edge} {side}"
                found = parse_path(path, name, port["direction"], side, sources, where)
                key = (found["clock"], found["kind"], edge, side)
                if key in port["paths"]:
                    raise Unreadable(f"{where}: two paths of group {found['clock']}")
                port["paths"][key] = found["value"]
    counted = re.search(r"^@ports (\d+)", text, re.M)
    if not counted or not ports:
        raise Unreadable(f"{corner}: no ports in the {what} timing log")
    if int(counted.group(1)) != len(ports):
        raise Unreadable(f"{corner}: {len(ports)} of {counted.group(1)} ports reported in the {what} timing")
    return ports


# Comparison

LABELS = {"setup": "setup", "hold": "hold", "rising_edge": "clock-to-output"}
VIEW_ARCS = {"setup": "setup_rising", "hold": "hold_rising"}


def compare(corner, inventory, block, top, pins):
    results = []
    problems = []
    for name in sorted(inventory, key=natural):
        if name in NOT_COMPARED:
            results.append((name, None, None, None, None, None, f"NOT COMPARED, {NOT_COMPARED[name]}"))
            continue
        clock = group_of(name)
        if clock is None:
            problems.append(f"{corner} {name}: neither compared nor explained")
            continue
        port = block.get(name)
        pin = pins.get(name)
        if port is None:
            problems.append(f"{corner} {name}: not reported by the block timing")
            continue
        if pin is None:
            problems.append(f"{corner} {name}: no pin in the view")
            continue
        if pin["direction"] != port["direction"]:
            problems.append(f"{corner} {name}: {pin['direction']} in the view, {port['direction']} in the netlist")
            continue
        integrated = top.get(name, {"paths": {}})["paths"]
        if not port["paths"]:
            if name not in arguments.no_path:
                problems.append(f"{corner} {name}: no path reaches the port in the sign-off timing")
            elif pin["arcs"] or integrated:
                problems.append(f"{corner} {name}: listed as reached by no path, but the view has arcs")
            else:
                results.append((name, None, None, None, None, None, "SKIP, no path and no arc (listed)"))
            continue
        if name in arguments.no_path:
            problems.append(f"{corner} {name}: listed as reached by no path, but the timing has paths")
        for key, signed in sorted(port["paths"].items()):
            path_clock, kind, edge, side = key
            if path_clock != clock:
                problems.append(f"{corner} {name}: a path against {path_clock}, not {clock}")
            if kind == "rising_edge":
                needed = (path_clock, f"rising_edge {'late' if side == 'max' else 'early'}")
                label = f"clock-to-output {side}"
            else:
                needed = (path_clock, VIEW_ARCS[kind])
                label = kind
            if needed not in pin["arcs"]:
                problems.append(f"{corner} {name}: no {needed[1]} arc against {path_clock} in the view")
                continue
            view = integrated.get(key)
            if view is None:
                problems.append(f"{corner} {name}: the top level has no {label} {edge} path against {path_clock}")
                continue
            difference = view - signed
            verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
            results.append((name, label, edge, view, signed, difference, verdict))
        for key in set(integrated) - set(port["paths"]):
            problems.append(f"{corner} {name}: the top level has a {LABELS[key[1]]} {key[3]} {key[2]} path "
                            f"against {key[0]}, which the sign-off timing does not")
        late = {result[2]: result[3] for result in results if result[0] == name and result[1] == "clock-to-output max"}
        for result in results:
            if result[0] == name and result[1] == "clock-to-output min" and result[3] > late.get(result[2], 1e9) + 1e-6:
                problems.append(f"{corner} {name}: the early {result[2]} clock-to-output {result[3]:.2f} exceeds "
                                f"the late one")
    return results, problems


def main():
    out.mkdir(parents=True, exist_ok=True)
    say(f"views {handoff}, layout {flow}, sign-off run {signoff}, block parasitics from the "
        f"{'sign-off' if arguments.parasitics == 'signoff' else 'view'}")
    say("the block is timed as sign-off times it, and the view as a cell of a top level under the block's "
        "clocks, uncertainties, derates, drivers and loads; each arc runs from the ideal clock edge and the "
        "external delay, through the drivers, to the check or the port")
    say(f"tolerance {tolerance:g} ps on every arc. It is under half of the 8 ps hold and an eighth of the 25 ps "
        "setup uncertainty that the constraints reserve, so a view within it keeps most of that margin for the "
        "chip")
    failed = 0
    unreadable = []
    compared = 0
    for corner in arguments.corners:
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)
        try:
            view = handoff / f"{DESIGN}_{corner}.lib"
            if not view.is_file():
                raise Unreadable(f"{view} is missing")
            database = flow / "final" / f"{DESIGN}.odb"
            if database.is_file() and view.stat().st_mtime < database.stat().st_mtime:
                raise Unreadable(f"{view} is older than {database}: write the views again")
            if arguments.parasitics == "signoff" and not arguments.any_parasitics:
                _, spef = signoff_inputs(corner)
                copied = handoff / f"{DESIGN}_{corner}.spef"
                if not copied.is_file() or digest(copied) != digest(spef):
                    raise Unreadable(f"{corner}: {copied} is not the sign-off's {spef}, so the view was not timed "
                                     "with the sign-off's parasitics")
            say(f"{corner}: reading {view}")
            pins = view_pins(view)
            inventory, buses = netlist_ports()
            text, libraries = block_timing(corner, folder)
            block = read_timing(text, corner, "block")
            top = read_timing(top_timing(corner, folder, view, libraries, buses, pins), corner, "top-level")
            results, problems = compare(corner, inventory, block, top, pins)
        except Unreadable as error:
            unreadable.append(str(error))
            say(f"FAIL {error}")
            continue
        print(f"{'corner':6} {'port':15} {'arc':22} {'edge':4} {'view':>9} {'sign-off':>9} {'diff':>7}  result")
        for name, label, edge, view_value, signed, difference, verdict in results:
            if view_value is None:
                print(f"{corner:6} {name:15} {verdict}")
                continue
            print(f"{corner:6} {name:15} {label:22} {edge:4} {view_value:9.2f} {signed:9.2f} "
                  f"{difference:+7.2f}  {verdict}")
        for problem in problems:
            say(f"FAIL {problem}")
        beyond = [result for result in results if result[6] == "FAIL"]
        compared += sum(1 for result in results if result[3] is not None)
        failed += len(beyond) + len(problems)
        skipped = sorted({result[0] for result in results if result[3] is None and result[0] in NOT_COMPARED},
                         key=natural)
        say(f"{corner}: not compared, with the reason above: {', '.join(skipped)}")
        if beyond:
            worst = max(beyond, key=lambda result: abs(result[5]))
            say(f"{corner}: {len(beyond)} arcs beyond {tolerance:g} ps, the worst {worst[0]} {worst[1]} {worst[2]} "
                f"{worst[5]:+.2f} ps")
        else:
            spread = [result[5] for result in results if result[5] is not None]
            say(f"{corner}: every compared arc within {tolerance:g} ps, view minus sign-off {min(spread):+.2f} to "
                f"{max(spread):+.2f} ps" if spread else f"{corner}: no arc compared")
            if not spread:
                failed += 1
    failed += len(unreadable)
    corners = " and ".join(arguments.corners)
    if failed:
        say(f"FAIL, {failed} failures at {corners} ({len(unreadable)} unreadable), {compared} arcs compared")
        return 1
    say(f"PASS, {compared} arcs at {corners} within {tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
