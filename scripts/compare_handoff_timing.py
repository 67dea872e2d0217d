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
PORT_GROUPS = {"adc_*": "clk_core", "ddc_*": "clk_core", "reg_*": "clk_reg"}

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="layout folder, e.g. build/flow_timing")
parser.add_argument("--signoff", required=True, help="--out folder of a sign-off run with its slack checks")
parser.add_argument("--out", required=True, help="folder for this comparison's logs")
parser.add_argument("--handoff", help="folder of the views (default FLOW/handoff)")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
parser.add_argument("--no-path", nargs="*", default=[], metavar="PORT",
                    help="ports that no path reaches, which must then have no arc in the view either")
parser.add_argument("--parasitics", choices=["signoff", "view"], default="signoff",
                    help="time with the sign-off's SPEF (the comparison) or the view's own (a diagnosis)")
parser.add_argument("--timing-from", help="earlier --out folder whose timing of the same inputs is read again")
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


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"unparsed numbers in {where}: {text[:60]}")


class Table:
    def __init__(self, group, templates, where):
        name = group.names[0] if group.names else ""
        template = templates.get(name, Group("scalar", []) if name == "scalar" else None)
        if template is None:
            raise Unreadable(f"{where}: no template {group.names}")
        self.variables = [template.simple.get(f"variable_{n}") for n in (1, 2)]
        self.variables = [name for name in self.variables if name]
        self.axes = []
        for n, name in enumerate(self.variables, 1):
            source = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
            if not source:
                raise Unreadable(f"{where}: no index_{n}")
            self.axes.append(numbers(source[0], where))
        rows = [numbers(row, where) for row in group.complex.get("values", [])]
        if not self.axes:
            rows = [value for row in rows for value in row]
            if len(rows) != 1:
                raise Unreadable(f"{where}: {len(rows)} values in a scalar table")
        elif len(self.axes) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != len(self.axes[0]):
                raise Unreadable(f"{where}: {len(rows)} values for {len(self.axes[0])} index points")
        elif len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise Unreadable(f"{where}: values do not fill the {len(self.axes[0])} x {len(self.axes[1])} table")
        else:
            raise Unreadable(f"{where}: table of {len(self.axes)} variables")
        self.rows = rows

    # Interpolate between the two nearest index points, and extrapolate
    # linearly beyond the ends as a timer does
    @staticmethod
    def segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(axis) - 2 and value > axis[low + 1]:
            low += 1
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    def at(self, point):
        try:
            values = [point[name] for name in self.variables]
        except KeyError as missing:
            raise Unreadable(f"table variable {missing} has no value in this comparison")
        if not self.axes:
            return self.rows[0]
        low, high, part = self.segment(self.axes[0], values[0])
        if len(self.axes) == 1:
            return self.rows[low] + part * (self.rows[high] - self.rows[low])
        column_low, column_high, column_part = self.segment(self.axes[1], values[1])

        def across(row):
            return row[column_low] + column_part * (row[column_high] - row[column_low])
        first, second = across(self.rows[low]), across(self.rows[high])
        return first + part * (second - first)


def view_arcs(path):
    library = read_liberty(path)
    if library.simple.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library.simple.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit", ["", ""])[:2] != ["1", "fF"]:
        raise Unreadable(f"{path}: load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.names == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {DESIGN}")
    pins = {}
    members = [(pin, None) for pin in cells[0].children("pin")]
    members += [(pin, bus) for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin, bus in members:
        name = pin.names[0]
        arcs = {}
        for timing in pin.children("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            related = timing.simple.get("related_pin")
            # The writer puts a clocked output's early times in the group
            # with an sdf_cond and its late times in the one without
            if kind == "rising_edge":
                kind = "rising_edge early" if "sdf_cond" in timing.simple else "rising_edge late"
            key = (related, kind)
            if key in arcs:
                raise Unreadable(f"{path}: pin {name} has two {kind} groups against {related}")
            where = f"{path.name} pin {name} {kind}"
            arcs[key] = {table.kind: Table(table, templates, f"{where} {table.kind}") for table in timing.groups}
        direction = pin.simple.get("direction") or (bus.simple.get("direction") if bus else None)
        try:
            capacitance = float(pin.simple["capacitance"])
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: pin {name} has no capacitance")
        pins[name] = {"direction": direction, "capacitance": capacitance, "arcs": arcs}
    return pins


# Static timing of the final netlist

TIMING_SCRIPT = r"""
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

# List the clocks' source ports and the compared ports
foreach clock [all_clocks] {
  puts "@clock [get_name $clock] [join [lmap pin [get_property $clock sources] {get_full_name $pin}]]"
}
set ports [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
puts "@ports [llength $ports]"

# Report the worst path of each port, edge and side
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  puts "@port $name $direction [sta::port_ext_pin_cap $port min] [sta::port_ext_pin_cap $port max]"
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


def run_timing(corner, folder):
    libraries, spef = signoff_inputs(corner)
    stamp = "".join(f"{digest(path)}  {path}\n" for path in [netlist, spef, sdc, *map(Path, libraries)])
    log = folder / "sta.log"
    if arguments.timing_from:
        earlier = Path(arguments.timing_from) / corner
        if not (earlier / "inputs.sha256").is_file() or (earlier / "inputs.sha256").read_text() != stamp:
            raise Unreadable(f"{earlier} was timed from other inputs, or not at all")
        say(f"{corner}: reading the timing of {earlier}")
        return (earlier / "sta.log").read_text()
    (folder / "inputs.sha256").write_text(stamp)
    script = folder / "sta.tcl"
    settings = [f"set libraries {tcl_list(libraries)}", f"set netlist {{{netlist}}}", f"set spef {{{spef}}}",
                f"set sdc {{{sdc}}}", f"set patterns {tcl_list(PORT_GROUPS)}"]
    script.write_text("\n".join(settings) + "\n" + TIMING_SCRIPT)
    say(f"{corner}: timing {netlist} with {spef} and {sdc}, log {log}")
    started = time.time()
    try:
        with open(log, "w") as sink:
            result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                     "-exit", str(script)], stdout=sink, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{corner}: the timing run took over {arguments.timeout} s")
    except OSError as error:
        raise Unreadable(f"{corner}: cannot run {arguments.sta}: {error}")
    text = log.read_text()
    if result.returncode != 0 or "@end" not in text:
        raise Unreadable(f"{corner}: the timing run ended with code {result.returncode} before its last report; see {log}")
    say(f"{corner}: timed in {time.time() - started:.0f} s")
    return text


ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")


def rows(lines):
    found = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        values = [float(value) for value in match.group(1).split()]
        slew = values[0] if len(values) == 3 else None
        found.append({"slew": slew, "delay": values[-2] if len(values) > 1 else None, "time": values[-1],
                      "edge": match.group(2), "text": match.group(3)})
    return found


def find(section, text, where):
    matches = [row for row in section if row["text"] == text]
    if not matches:
        raise Unreadable(f"{where}: no line '{text}' in the path")
    return matches[-1]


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
    result = {"clock": clock}
    if direction == "input":
        edge_line = capture[0]["text"] if capture else ""
        if edge_line != f"clock {clock} (rise edge)":
            raise Unreadable(f"{where}: captured by '{edge_line}', not a rising edge of {clock}")
        pin = find(launch, f"{port} (in)", where)
        clock_pin = find(capture, clock_port, where)
        check = "setup" if side == "max" else "hold"
        library = find(capture, f"library {check} time", where)
        register = [row for row in capture if row["edge"]][-1]
        uncertainty = [row["delay"] for row in capture if row["text"] == "clock uncertainty"]
        data = launch[-1]["time"] - pin["time"]
        latency = register["time"] - clock_pin["time"]
        if check == "setup":
            value = data - library["delay"] - latency
        else:
            value = latency + library["delay"] - data
        result.update(kind=check, value=value, data_slew=pin["slew"], clock_slew=clock_pin["slew"],
                      clock_edge=clock_pin["edge"], uncertainty=uncertainty[0] if uncertainty else 0.0)
    else:
        edge_line = launch[0]["text"] if launch else ""
        if edge_line != f"clock {clock} (rise edge)":
            raise Unreadable(f"{where}: launched by '{edge_line}', not a rising edge of {clock}")
        clock_pin = find(launch, clock_port, where)
        pin = find(launch, f"{port} (out)", where)
        result.update(kind="rising_edge", value=pin["time"] - clock_pin["time"], clock_slew=clock_pin["slew"],
                      clock_edge=clock_pin["edge"])
    if result["clock_slew"] is None or result.get("data_slew", 0.0) is None:
        raise Unreadable(f"{where}: no slew at a port")
    if result["clock_edge"] != "^":
        raise Unreadable(f"{where}: the clock pin switches '{result['clock_edge']}', not rising")
    return result


def read_timing(text, corner):
    sources = {}
    for clock, *ports in (line.split()[1:] for line in text.splitlines() if line.startswith("@clock ")):
        if len(ports) != 1:
            raise Unreadable(f"{corner}: clock {clock} has sources {ports}, not one port")
        sources[clock] = ports[0]
    annotation = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    if len(annotation) != 2:
        raise Unreadable(f"{corner}: no parasitic annotation report in the timing log")
    listed = re.findall(r"^@unannotated (\S+) (\d+)$", text, re.M)
    if len(listed) != sum(int(count) for count, _ in annotation):
        raise Unreadable(f"{corner}: {len(listed)} drivers without parasitics listed, "
                         f"{'+'.join(count for count, _ in annotation)} counted")
    loaded = [name for name, pins in listed if int(pins) > 1]
    if loaded:
        raise Unreadable(f"{corner}: {len(loaded)} drivers with loads have no parasitics, the first {loaded[0]}")
    ports = {}
    blocks = re.split(r"^@", text, flags=re.M)
    for block in blocks:
        head, _, body = block.partition("\n")
        words = head.split()
        if words[:1] == ["port"]:
            name, direction, load_min, load_max = words[1:5]
            ports[name] = {"direction": direction, "load": {"min": float(load_min) * 1e15,
                                                            "max": float(load_max) * 1e15}, "paths": {}}
        elif words[:1] == ["report"]:
            name, edge, side = words[1:4]
            port = ports[name]
            for path in re.split(r"^(?=Startpoint: )", body, flags=re.M)[1:]:
                where = f"{corner} {name} {edge} {side}"
                found = parse_path(path, name, port["direction"], side, sources, where)
                key = (found["clock"], found["kind"], edge, side)
                if key in port["paths"]:
                    raise Unreadable(f"{where}: two paths of group {found['clock']}")
                port["paths"][key] = found
    if "@ports" not in text or not ports:
        raise Unreadable(f"{corner}: no ports in the timing log")
    expected = int(re.search(r"^@ports (\d+)", text, re.M).group(1))
    if expected != len(ports):
        raise Unreadable(f"{corner}: {len(ports)} of {expected} ports reported")
    return ports


# Comparison

LABELS = {"setup": "setup_rising", "hold": "hold_rising"}


def compare(corner, ports, pins):
    results = []
    problems = []
    for name in sorted(ports, key=lambda text: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", text)]):
        port = ports[name]
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{corner} {name}: no pin in the view")
            continue
        if pin["direction"] != port["direction"]:
            problems.append(f"{corner} {name}: {pin['direction']} in the view, {port['direction']} in the netlist")
            continue
        expected_clock = next(clock for pattern, clock in PORT_GROUPS.items()
                              if re.fullmatch(pattern.replace("*", ".*"), name))
        if not port["paths"]:
            if name not in arguments.no_path:
                problems.append(f"{corner} {name}: no path reaches the port in the sign-off timing")
            elif pin["arcs"]:
                problems.append(f"{corner} {name}: listed as reached by no path, but the view has arcs")
            else:
                results.append((name, "-", "-", "-", None, None, None, "SKIP, no path and no arc (listed)"))
            continue
        if name in arguments.no_path:
            problems.append(f"{corner} {name}: listed as reached by no path, but the timing has paths")
        used = set()
        for (clock, kind, edge, side), path in sorted(port["paths"].items()):
            if clock != expected_clock:
                problems.append(f"{corner} {name}: a path against {clock}, not {expected_clock}")
            if kind == "rising_edge":
                # Add the pin's own capacitance to the load, as a timer does
                # with a Liberty output pin. The view's load index starts at
                # that capacitance, which holds the wire inside the block.
                key = (clock, f"rising_edge {'late' if side == 'max' else 'early'}")
                table_kind = f"cell_{edge}"
                point = {"input_net_transition": path["clock_slew"],
                         "total_output_net_capacitance": port["load"][side] + pin["capacitance"]}
                label = f"clock-to-output {side}"
            else:
                key = (clock, LABELS[kind])
                table_kind = f"{edge}_constraint"
                point = {"related_pin_transition": path["clock_slew"], "constrained_pin_transition": path["data_slew"]}
                label = kind
            tables = pin["arcs"].get(key)
            if tables is None or table_kind not in tables:
                problems.append(f"{corner} {name}: no {key[1]} {table_kind} against {clock} in the view")
                continue
            used.add(key)
            view = tables[table_kind].at(point)
            difference = view - path["value"]
            verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
            conditions = ", ".join(f"{value:.2f}" for value in point.values())
            results.append((name, label, edge, conditions, view, path["value"], difference, verdict))
        for key in pin["arcs"]:
            if key not in used and key[1] in ("setup_rising", "hold_rising", "rising_edge late", "rising_edge early"):
                problems.append(f"{corner} {name}: the view has {key[1]} against {key[0]}, which no path matches")
        early = [(result[2], result[4]) for result in results if result[0] == name and result[1].endswith(" min")]
        late = dict((result[2], result[4]) for result in results if result[0] == name and result[1].endswith(" max"))
        for edge, value in early:
            if edge in late and value > late[edge] + 1e-6:
                problems.append(f"{corner} {name}: the view's early {edge} delay {value:.2f} exceeds its late one")
    return results, problems


def main():
    out.mkdir(parents=True, exist_ok=True)
    say(f"views {handoff}, layout {flow}, sign-off run {signoff}, parasitics from the "
        f"{'sign-off' if arguments.parasitics == 'signoff' else 'view'}")
    say(f"tolerance {tolerance:g} ps on every arc. It is under half of the 8 ps hold and an eighth of the 25 ps "
        "setup uncertainty that the constraints reserve, so a view within it keeps most of that margin for the "
        "chip, and it is well above the 0.01 ps rounding of the view's tables")
    failed = 0
    unreadable = []
    compared = 0
    for corner in arguments.corners:
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)
        try:
            view_path = handoff / f"{DESIGN}_{corner}.lib"
            if not view_path.is_file():
                raise Unreadable(f"{view_path} is missing")
            database = flow / "final" / f"{DESIGN}.odb"
            if database.is_file() and view_path.stat().st_mtime < database.stat().st_mtime:
                raise Unreadable(f"{view_path} is older than {database}: write the views again")
            say(f"{corner}: reading {view_path}")
            pins = view_arcs(view_path)
            ports = read_timing(run_timing(corner, folder), corner)
            results, problems = compare(corner, ports, pins)
        except Unreadable as error:
            unreadable.append(str(error))
            say(f"FAIL {error}")
            continue
        print(f"{'corner':6} {'port':15} {'arc':22} {'edge':4} {'slews, load':20} "
              f"{'view':>9} {'sign-off':>9} {'diff':>7}  result")
        for name, label, edge, conditions, view, signed, difference, verdict in results:
            if view is None:
                print(f"{corner:6} {name:15} {verdict}")
                continue
            print(f"{corner:6} {name:15} {label:22} {edge:4} {conditions:20} {view:9.2f} {signed:9.2f} "
                  f"{difference:+7.2f}  {verdict}")
        for problem in problems:
            say(f"FAIL {problem}")
        beyond = [result for result in results if result[7] == "FAIL"]
        compared += sum(1 for result in results if result[4] is not None)
        failed += len(beyond) + len(problems)
        if beyond:
            worst = max(beyond, key=lambda result: abs(result[6]))
            say(f"{corner}: {len(beyond)} arcs beyond {tolerance:g} ps, the worst {worst[0]} {worst[1]} {worst[2]} "
                f"{worst[6]:+.2f} ps")
        else:
            say(f"{corner}: every arc within {tolerance:g} ps")
    failed += len(unreadable)
    corners = " and ".join(arguments.corners)
    if failed:
        say(f"FAIL, {failed} failures at {corners} ({len(unreadable)} unreadable), {compared} arcs compared")
        return 1
    say(f"PASS, {compared} arcs at {corners} within {tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
