#!/usr/bin/env python3
"""Crosstalk classes of a final stage"""

import argparse
import csv
import math
import re
import sys
import traceback
from pathlib import Path

SIDES = ("setup", "hold")
SRAM_PREFIX = "fakeram"

# Cause rule of an end, applied to its worst path: the loads that make a net
# wide, the cells after it that make a read, the length of a long net, and the
# aggressors' share, delay ratio and least cost of a net that its neighbours slow
WIDE_LEAVES = 32
READ_CELLS = 2
LONG_NET_UM = 15.0
NEIGHBOUR_SHARE = 0.4
NEIGHBOUR_RATIO = 0.5
NEIGHBOUR_MIN_PS = 5.0
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CAUSES = {
    "select": "select or decode in the same stage as the wide read",
    "neighbours": "the wire's neighbours",
    "placement": "placement of the cone",
    "levels": "too many levels for the stage",
}


class Failure(Exception):
    pass


def progress(message):
    print(f"crosstalk-classes: {message}", flush=True)


def strip_bits(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def group_of(pin, master):
    if master == "port":
        return strip_bits(pin)
    if "/" not in pin:
        raise Failure(f"pin {pin} has no instance")
    instance, port = pin.rsplit("/", 1)
    if master.startswith(SRAM_PREFIX):
        return f"{instance}/{strip_bits(port)}"
    return strip_bits(re.sub(r"\$.*$", "", instance))


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def read_table(path, columns):
    """Read a tab-separated file whose header must hold the given columns"""
    if not path.is_file():
        raise Failure(f"missing {path}")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} is empty")
    header = rows[0]
    missing = [column for column in columns if column not in header]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)}")
    table = []
    for line_number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise Failure(f"{path}:{line_number}: unparsed line, {len(row)} fields for {len(header)}")
        table.append((line_number, dict(zip(header, row))))
    return table


# ---------------------------------------------------------------------------
# Ends and classes

def read_ends(path, margins=None):
    """Ends that miss, or with margins by side, ends that meet within them"""
    ends = []
    for line_number, row in read_table(path, ("side", "corner", "end", "end_master",
                                              "start", "start_master", "slack_ps")):
        where = f"{path}:{line_number}"
        if row["side"] not in SIDES:
            raise Failure(f"{where}: unparsed line, side '{row['side']}'")
        if not all(row[key] for key in ("corner", "end", "end_master", "start", "start_master")):
            raise Failure(f"{where}: unparsed line, an empty field")
        slack = number(row["slack_ps"], where)
        if margins is None and slack >= 0:
            raise Failure(f"{where}: slack {slack} ps is no miss")
        if margins is not None and not 0 <= slack < margins[row["side"]]:
            raise Failure(f"{where}: slack {slack} ps is not within the {row['side']} margin")
        ends.append({
            "side": row["side"],
            "corner": row["corner"],
            "end": row["end"],
            "start": row["start"],
            "slack": slack,
            "end_group": group_of(row["end"], row["end_master"]),
            "start_group": group_of(row["start"], row["start_master"]),
        })
    keys = [(end["side"], end["end"]) for end in ends]
    if len(set(keys)) != len(keys):
        raise Failure(f"{path}: an end is listed twice")
    return ends


def classes_of(ends):
    classes = {}
    for end in ends:
        key = (end["side"], end["end_group"], end["start_group"])
        classes.setdefault(key, []).append(end)
    for members in classes.values():
        members.sort(key=lambda end: (end["slack"], end["end"]))
    return sorted(classes.items(),
                  key=lambda item: (SIDES.index(item[0][0]), item[1][0]["slack"], item[0]))


def pick(arguments):
    ends = read_ends(Path(arguments.ends))
    for (side, _, _), members in classes_of(ends):
        worst = members[0]
        print(f"{side}\t{worst['corner']}\t{worst['end']}")


# ---------------------------------------------------------------------------
# Path reports of the timer

DESCRIPTION = re.compile(r"^(?:([\^v]) (\S+) \(([^()]*)\)|(\S+) \(net\)|clock \S+ \((?:rise|fall) edge\)"
                         r"|clock network delay \((?:propagated|ideal)\)|(?:[\^v] )?input external delay)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$")
NUMBER = re.compile(r"-?\d+\.\d+")


def parse_path(path):
    """Points of the data path of a full report with cap, slew and nets"""
    if not path.is_file():
        raise Failure(f"missing {path}")
    lines = path.read_text().splitlines()
    header_index = next((index for index, line in enumerate(lines)
                         if line.split() == ["Cap", "Slew", "Delay", "Time", "Description"]), None)
    if header_index is None:
        raise Failure(f"{path}: no column header")
    header = lines[header_index]
    column_ends = {header.index(name) + len(name): name.lower()
                   for name in ("Cap", "Slew", "Delay", "Time")}
    description_start = header.index("Description")

    points = []
    slack = None
    in_data = True
    for line_number, line in enumerate(lines[header_index + 2:], start=header_index + 3):
        where = f"{path}:{line_number}"
        if not in_data:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
            continue
        if not line.strip():
            continue
        if line.strip().endswith("data arrival time"):
            in_data = False
            continue
        values = {}
        position = 0
        for match in NUMBER.finditer(line[:description_start]):
            column = column_ends.get(match.end())
            if column is None:
                raise Failure(f"{where}: unparsed line, a number outside the columns")
            values[column] = float(match.group())
            position = match.end()
        description = line[position:].strip()
        found = DESCRIPTION.match(description)
        if not found:
            raise Failure(f"{where}: unparsed line '{line.strip()}'")
        edge, pin, master, net = found.groups()
        if net:
            if not points or "cap" not in points[-1]:
                raise Failure(f"{where}: a net line follows no driver")
            points[-1]["net"] = net
        elif pin:
            if "slew" not in values or "delay" not in values or "time" not in values:
                raise Failure(f"{where}: unparsed line, missing values")
            points.append({"edge": edge, "pin": pin, "master": master, **values})
    if in_data:
        raise Failure(f"{path}: no data arrival time")
    if slack is None:
        raise Failure(f"{path}: no slack line")
    if len(points) < 2:
        raise Failure(f"{path}: fewer than two points")
    return points, slack


def stages_of(coupled, plain, where):
    """Pair the points of a path timed with and without coupling, one row per driver and the end"""
    if [(point["edge"], point["pin"]) for point in coupled] != \
       [(point["edge"], point["pin"]) for point in plain]:
        raise Failure(f"{where}: the path without coupling runs through other pins")
    stages = []
    wire = None
    last = len(coupled) - 1
    for index, (coupled_point, plain_point) in enumerate(zip(coupled, plain)):
        delays = (plain_point["delay"], coupled_point["delay"])
        if "cap" not in coupled_point and index < last:
            wire = delays if index > 0 else None
            continue
        instance, _, pin = coupled_point["pin"].rpartition("/")
        is_driver = "cap" in coupled_point
        stages.append({
            "instance": instance or pin,
            "master": coupled_point["master"] if instance else f"port ({coupled_point['master']})",
            "pin": pin if instance else "",
            "edge": coupled_point["edge"],
            "load": coupled_point.get("cap"),
            "slew": (plain_point["slew"], coupled_point["slew"]),
            "wire": wire if is_driver else delays,
            "cell": delays if is_driver else None,
            "net": coupled_point.get("net"),
        })
        wire = None
    return stages


# ---------------------------------------------------------------------------
# Wires and couplings

def read_wire_lengths(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    lengths = {}
    layers = None
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        where = f"{path}:{line_number}"
        if fields[0] == "tool":
            layers = [(index, field[:-3]) for index, field in enumerate(fields)
                      if field.endswith("_wl") and field != "total_wl"]
            total_index = fields.index("total_wl")
            width = len(fields)
            continue
        if layers is None:
            raise Failure(f"{where}: unparsed line before the header")
        if fields[0] != "drt:" or len(fields) != width:
            raise Failure(f"{where}: unparsed line '{line.strip()}'")
        net = unescape(fields[1])
        if net in lengths:
            raise Failure(f"{where}: net {net} listed twice")
        by_layer = {layer: number(fields[index], where) for index, layer in layers}
        lengths[net] = (number(fields[total_index], where),
                        {layer: value for layer, value in by_layer.items() if value > 0})
    if layers is None:
        raise Failure(f"{path}: no header")
    return lengths


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_couplings(path):
    """Total capacitance and coupling capacitance by neighbour of each net in a SPEF"""
    if not path.is_file():
        raise Failure(f"missing {path}")
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    connected = set()
    with path.open() as handle:
        for line_number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            where = f"{path}:{line_number}"
            keyword = fields[0]
            if keyword == "*C_UNIT":
                units = {"PF": 1e3, "FF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Failure(f"{where}: unparsed capacitance unit")
                scale = number(fields[1], where) * units[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if scale is None:
                    raise Failure(f"{where}: no capacitance unit before the first net")
                net = unescape(names.get(fields[1], fields[1]))
                nets[net] = {"total": number(fields[2], where) * scale, "couplings": {}}
                connected = set()
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                section = None
                net = None
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "conn" and keyword in ("*I", "*P"):
                connected.add(fields[1])
            elif section == "cap" and len(fields) not in (3, 4):
                raise Failure(f"{where}: unparsed capacitance line '{line.strip()}'")
            elif section == "cap" and len(fields) == 4:
                first, second = fields[1], fields[2]
                if owner(first, names) == net or first in connected:
                    other = second
                elif owner(second, names) == net or second in connected:
                    other = first
                else:
                    raise Failure(f"{where}: a coupling of {net} touches neither node of it")
                neighbour = owner(other, names)
                if neighbour == net:
                    continue
                couplings = nets[net]["couplings"]
                couplings[neighbour] = couplings.get(neighbour, 0.0) + number(fields[3], where) * scale
            elif section in ("ports", "cap", "res", "induc", "conn") or keyword.startswith("*"):
                continue
            else:
                raise Failure(f"{where}: unparsed line '{line.strip()}'")
    if scale is None:
        raise Failure(f"{path}: no capacitance unit")
    return nets


def owner(node, names):
    """Net of an inner node, or instance/pin of a pin node"""
    base, _, suffix = node.partition(":")
    name = unescape(names.get(base, base))
    if suffix and not suffix.isdigit():
        return f"{name}/{suffix}"
    return name


def aggressors_of(extracted, pin_nets, where):
    """Coupling by neighbouring net, with pin nodes taken to their nets"""
    by_net = {}
    for neighbour, value in extracted["couplings"].items():
        if "/" in neighbour:
            if neighbour not in pin_nets:
                raise Failure(f"{where}: no net of pin {neighbour}")
            neighbour = pin_nets[neighbour]
        by_net[neighbour] = by_net.get(neighbour, 0.0) + value
    return sorted(by_net.items(), key=lambda item: (-item[1], item[0]))


def pins(arguments):
    nets = read_couplings(Path(arguments.spef))
    for name in sorted({neighbour for net in nets.values() for neighbour in net["couplings"]
                        if "/" in neighbour}):
        print(name)


# ---------------------------------------------------------------------------
# Causes of the ends that miss or are within the margin

def read_margins(work):
    margins, counts = {}, {}
    path = work / "margins.tsv"
    for line_number, row in read_table(path, ("side", "corner", "margin_ps", "ends")):
        where = f"{path}:{line_number}"
        if row["side"] not in SIDES or not row["ends"].isdigit():
            raise Failure(f"{where}: unparsed line")
        margins[row["side"]] = number(row["margin_ps"], where)
        counts[row["side"]] = int(row["ends"])
    for side in SIDES:
        if side not in margins:
            raise Failure(f"no margin of side {side}")
    return margins, counts


def read_nets(path):
    nets = {}
    for line_number, row in read_table(path, ("net", "loads", "leaves", "leaf_masters")):
        where = f"{path}:{line_number}"
        if not row["net"] or not row["loads"].isdigit() or not row["leaves"].isdigit():
            raise Failure(f"{where}: unparsed line")
        if row["net"] in nets:
            raise Failure(f"{where}: net {row['net']} listed twice")
        nets[row["net"]] = {"loads": int(row["loads"]), "leaves": int(row["leaves"])}
    return nets


def drivers_of(stages, side):
    """Each driver with its own delay on the path and what coupling costs it, and the cost at the end pin"""
    sign = 1 if side == "setup" else -1
    last = len(stages) - 1
    drivers = []
    for index, stage in enumerate(stages[:-1]):
        following = stages[index + 1]
        wire = following["wire"] if following["wire"] is not None and index + 1 < last else (0.0, 0.0)
        cell = stage["cell"] or (0.0, 0.0)
        own = cell[0] + wire[0]
        drivers.append({**stage, "own": own, "cost": sign * (cell[1] + wire[1] - own)})
    end_wire = stages[-1]["wire"] or (0.0, 0.0)
    return drivers, sign * (end_wire[1] - end_wire[0])


def cause_of(drivers, nets, lengths, couplings, pin_nets, where):
    """Share the coupling cost of a path out among the causes, and take the largest"""
    for driver in drivers:
        net = driver["net"]
        if net is None:
            raise Failure(f"{where}: driver {driver['instance']} has no net")
        if net not in nets:
            raise Failure(f"{where}: no load count of net {net}")
        if net not in lengths:
            raise Failure(f"{where}: no routed length of net {net}")
        if net not in couplings:
            raise Failure(f"{where}: net {net} is not in the extraction")
        aggressors = aggressors_of(couplings[net], pin_nets, f"{where} net {net}")
        coupling = sum(value for _, value in aggressors)
        largest = sum(value for _, value in aggressors[:3])
        driver["aggressors"] = aggressors[:3]
        driver["share"] = largest / coupling if coupling > 0 else 0.0
        driver["leaves"] = nets[net]["leaves"]
        driver["length"], driver["layers"] = lengths[net]
        driver["cap"] = couplings[net]["total"]

    # Find the first wide net that a read follows, and where the path leaves its tree
    select_end = 0
    for index, driver in enumerate(drivers):
        if driver["leaves"] < WIDE_LEAVES:
            continue
        after = index + 1
        while after < len(drivers) and REPEATER.match(drivers[after]["master"]):
            after += 1
        read = {later["instance"] for later in drivers[after:] if not REPEATER.match(later["master"])}
        if len(read) >= READ_CELLS:
            select_end = after
            break

    parts = dict.fromkeys(CAUSES, 0.0)
    for index, driver in enumerate(drivers):
        if index < select_end:
            part = "select"
        elif driver["cost"] >= max(NEIGHBOUR_MIN_PS, NEIGHBOUR_RATIO * driver["own"]) \
                and driver["share"] >= NEIGHBOUR_SHARE:
            part = "neighbours"
        elif driver["length"] >= LONG_NET_UM and driver["leaves"] < WIDE_LEAVES:
            part = "placement"
        else:
            part = "levels"
        driver["part"] = part
        parts[part] += driver["cost"]

    # Ties go to the cause listed first
    cause = max(CAUSES, key=lambda key: parts[key])
    return cause, parts


def end_rows(work, ends, near, plain, numbers, nets, lengths, couplings, pin_nets):
    listed = ends + near
    expected = [(str(index), end["side"], end["end"]) for index, end in enumerate(listed, start=1)]
    reported = [(row["row"], row["side"], row["end"])
                for _, row in read_table(work / "rows.tsv", ("row", "side", "corner", "end"))]
    if reported != expected:
        raise Failure("the reported rows are not the ends that miss and those within the margin")

    rows = []
    for (index, side, _), end in zip(expected, listed):
        where = f"row {index}"
        key = (side, end["end"])
        if key not in plain:
            raise Failure(f"{side} {end['end']}: no slack without coupling")
        coupled, coupled_slack = parse_path(work / "rows" / f"{index}.coupled.rpt")
        without, plain_slack = parse_path(work / "rows" / f"{index}.plain.rpt")
        if abs(coupled_slack - end["slack"]) > 0.05:
            raise Failure(f"{where}: slack {coupled_slack} ps in the report, {end['slack']} ps listed")
        if plain_slack < plain[key] - 0.05:
            raise Failure(f"{where}: {plain_slack} ps without coupling is below the end's {plain[key]} ps")
        drivers, end_pin = drivers_of(stages_of(coupled, without, where), side)
        cause, parts = cause_of(drivers, nets, lengths, couplings, pin_nets, where)
        cells = {driver["instance"] for driver in drivers[1:]}
        buffers = {driver["instance"] for driver in drivers[1:] if REPEATER.match(driver["master"])}
        shown = sorted(drivers, key=lambda driver: (-driver["length"], driver["net"]))[:3]
        shown += [driver for driver in drivers if driver["part"] == "neighbours" and driver not in shown]
        rows.append({
            **end, "row": index, "plain": plain[key], "path_plain": plain_slack,
            "costs": plain_slack - coupled_slack, "end_pin": end_pin, "cells": len(cells),
            "buffers": len(buffers), "class": numbers[(side, end["end_group"], end["start_group"])],
            "cause": cause, "parts": parts, "nets": shown,
        })
    return rows


def cause_lines(rows, margins, near_classes, first_class):
    lines = ["", "Ends by cause", ""]
    lines += [
        f"Every end that misses, and every end that meets by less than the margin (setup {margins['setup']:g} ps,",
        f"hold {margins['hold']:g} ps, with coupling), is given with the cause of its worst path with coupling.",
        "What coupling costs an end is the slack of its path without coupling less that with it: the",
        "delay that coupling adds to a setup path, or takes from a hold path. It costs a driver the",
        "delay of its cell and of its net's wire on the path with coupling less that without it (the",
        "reverse for hold). Each driver's cost goes to one part:",
        "  select      every driver from the start until the path leaves the buffers and inverters behind",
        f"              the first net that reaches {WIDE_LEAVES} or more loads through buffers and inverters,",
        f"              where the path then passes {READ_CELLS} or more cells other than buffers and inverters",
        f"  neighbours  a cost of at least {NEIGHBOUR_MIN_PS:g} ps and {NEIGHBOUR_RATIO:.0%} of the driver's own delay,",
        f"              on a net whose three largest aggressors hold {NEIGHBOUR_SHARE:.0%} or more of its coupling",
        f"  placement   a net of {LONG_NET_UM:g} um or more that reaches fewer than {WIDE_LEAVES} loads",
        "  levels      any other driver",
        "The cause is the part with the largest cost, ties going to the one listed first:",
    ]
    lines += [f"  {key:<10}  {text}" for key, text in CAUSES.items()]
    lines += [
        "The wire into the end pin is left out of the parts, because the model adds delay there on",
        "every end whatever its net, and is given on its own. Without coupling is the end's own worst",
        "slack without coupling. Cells are those between the start and the end, buffers and inverters",
        "among them. Nets are the three longest on the path and any that counts to the neighbours.",
        "",
    ]
    summary = []
    for key, text in CAUSES.items():
        members = [row for row in rows if row["cause"] == key]
        if members:
            summary.append((text, sum(row["slack"] < 0 for row in members), sum(row["slack"] >= 0 for row in members),
                            f"{min(row['slack'] for row in members):.1f}"))
    lines += table(summary, ("cause", "ends that miss", "within the margin", "worst slack ps"))
    if not summary:
        lines.append("(no end misses or is within the margin)")

    if near_classes:
        lines += ["", "Classes within the margin", ""]
        rows_of_classes = []
        for number, ((side, end_group, start_group), members) in enumerate(near_classes, start=first_class):
            rows_of_classes.append((number, side, len(members), f"{members[0]['slack']:.1f}", end_group, start_group))
        lines += table(rows_of_classes, ("class", "side", "ends", "worst slack ps", "end group", "start group"))

    for key, text in CAUSES.items():
        members = sorted((row for row in rows if row["cause"] == key),
                         key=lambda row: (SIDES.index(row["side"]), row["slack"], row["end"]))
        if not members:
            continue
        lines += ["", f"Cause: {text}", ""]
        lines += table([(
            row["row"], row["side"], f"{row['slack']:.1f}", f"{row['plain']:.1f}", f"{row['costs']:.1f}",
            f"{row['end_pin']:.1f}", f"{row['cells']} ({row['buffers']})", row["class"],
            " / ".join(f"{row['parts'][part]:.1f}" for part in CAUSES), row["end"], row["start"],
        ) for row in members], (
            "row", "side", "slack ps", "without coupling ps", "coupling costs ps", "end pin ps", "cells (buffers)",
            "class", "select / neighbours / placement / levels ps", "end", "start",
        ))
        lines.append("")
        lines += table([(
            row["row"], driver["net"], f"{driver['length']:.2f}",
            " ".join(f"{layer} {value:.2f}" for layer, value in driver["layers"].items()) or "none",
            f"{driver['cap']:.2f}", f"{driver['cost']:.1f}", driver["part"],
            ", ".join(f"{name} {value:.3f}" for name, value in driver["aggressors"]) or "none",
        ) for row in members for driver in row["nets"]], (
            "row", "net", "length um", "by layer um", "cap fF", "coupling ps", "part", "aggressors fF",
        ))
    return lines


def write_end_rows(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(("row", "side", "corner", "slack_ps", "plain_slack_ps", "path_plain_slack_ps",
                         "coupling_cost_ps", "end_pin_ps", "cells", "buffers", "class", "end_group", "start_group",
                         "end", "start", "cause", *(f"{part}_ps" for part in CAUSES), "nets"))
        for row in rows:
            nets = "; ".join(
                f"{driver['net']} {driver['length']:.2f} um ("
                + " ".join(f"{layer} {value:.2f}" for layer, value in driver["layers"].items())
                + f"), {driver['cost']:.1f} ps {driver['part']}, aggressors "
                + (", ".join(f"{name} {value:.3f} fF" for name, value in driver["aggressors"]) or "none")
                for driver in row["nets"])
            writer.writerow((row["row"], row["side"], row["corner"], f"{row['slack']:.1f}", f"{row['plain']:.1f}",
                             f"{row['path_plain']:.1f}", f"{row['costs']:.1f}", f"{row['end_pin']:.1f}",
                             row["cells"], row["buffers"], row["class"], row["end_group"], row["start_group"],
                             row["end"], row["start"], CAUSES[row["cause"]],
                             *(f"{row['parts'][part]:.1f}" for part in CAUSES), nets))


# ---------------------------------------------------------------------------
# Report

def check_sides(ends, sides, failing, plain):
    by_side = {side: [end for end in ends if end["side"] == side] for side in SIDES}
    for side in SIDES:
        if side not in sides:
            raise Failure(f"no summary of side {side}")
        summary = sides[side]
        members = by_side[side]
        if summary["ends"] != len(members):
            raise Failure(f"{side}: {summary['ends']} ends counted, {len(members)} listed")
        if members:
            worst = min(end["slack"] for end in members)
            total = sum(end["slack"] for end in members)
            if abs(worst - summary["worst"]) > 0.05:
                raise Failure(f"{side}: worst listed {worst:.1f} ps, timer {summary['worst']:.1f} ps")
            if abs(total - summary["total"]) > 0.01 * len(members) + 0.1:
                raise Failure(f"{side}: total listed {total:.1f} ps, timer {summary['total']:.1f} ps")
        elif summary["worst"] < 0:
            raise Failure(f"{side}: the timer has worst slack {summary['worst']:.1f} ps, but no end is listed")

    setup = {end["end"]: end["slack"] for end in by_side["setup"]}
    if set(failing) != set(setup):
        raise Failure(f"setup: the failing-path list has {len(failing)} ends, the end list {len(setup)}")
    for end, slack in failing.items():
        if abs(slack - setup[end]) > 0.1:
            raise Failure(f"setup {end}: {slack:.1f} ps in the failing-path list, {setup[end]:.1f} ps listed")

    for end in ends:
        key = (end["side"], end["end"])
        if key not in plain:
            raise Failure(f"{end['side']} {end['end']}: no slack without coupling")
        end["plain"] = plain[key]


def read_inputs(work):
    ends = read_ends(work / "ends.tsv")

    sides = {}
    for line_number, row in read_table(work / "sides.tsv", ("side", "corner", "ends", "worst_ps", "total_ps")):
        where = f"{work / 'sides.tsv'}:{line_number}"
        if row["side"] not in SIDES or not row["ends"].isdigit():
            raise Failure(f"{where}: unparsed line")
        sides[row["side"]] = {"corner": row["corner"], "ends": int(row["ends"]),
                              "worst": number(row["worst_ps"], where),
                              "total": number(row["total_ps"], where)}

    failing = {}
    for line_number, row in read_table(work / "failing_setup.tsv", ("end", "check", "slack")):
        where = f"{work / 'failing_setup.tsv'}:{line_number}"
        if row["check"] != "setup":
            raise Failure(f"{where}: unparsed line, check '{row['check']}'")
        failing[row["end"]] = number(row["slack"], where)

    plain = {}
    for line_number, row in read_table(work / "plain.tsv", ("side", "corner", "end", "slack_ps")):
        where = f"{work / 'plain.tsv'}:{line_number}"
        if row["side"] not in SIDES:
            raise Failure(f"{where}: unparsed line, side '{row['side']}'")
        plain[(row["side"], row["end"])] = number(row["slack_ps"], where)

    picks = []
    for line_number, row in read_table(work / "picks.tsv", ("path", "side", "corner", "end")):
        picks.append((row["path"], row["side"], row["end"]))

    margins, counts = read_margins(work)
    near = read_ends(work / "near.tsv", margins)
    for side in SIDES:
        listed = sum(end["side"] == side for end in near)
        if listed != counts[side]:
            raise Failure(f"{side}: {counts[side]} ends counted within the margin, {listed} listed")
    if {(end["side"], end["end"]) for end in near} & {(end["side"], end["end"]) for end in ends}:
        raise Failure("an end is listed both as a miss and within the margin")
    return ends, sides, failing, plain, picks, near, margins


def format_pair(pair, digits=1):
    return f"{pair[0]:.{digits}f} / {pair[1]:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def report(arguments):
    work = Path(arguments.work)
    ends, sides, failing, plain, picks, near, margins = read_inputs(work)
    check_sides(ends, sides, failing, plain)
    classes = classes_of(ends)
    progress(f"read {len(ends)} ends in {len(classes)} classes")

    expected = [(str(index), key[0], members[0]["end"])
                for index, (key, members) in enumerate(classes, start=1)]
    if picks != expected:
        raise Failure("the reported worst paths are not those of the classes")

    lengths, couplings, pin_nets, nets = {}, {}, {}, {}
    if classes or near:
        lengths = read_wire_lengths(work / "wire_length.txt")
        couplings = read_couplings(work / "path_nets.spef")
        for line_number, row in read_table(work / "pin_nets.tsv", ("pin", "net")):
            if not row["pin"] or not row["net"]:
                raise Failure(f"{work / 'pin_nets.tsv'}:{line_number}: unparsed line, an empty field")
            pin_nets[row["pin"]] = row["net"]
        nets = read_nets(work / "nets.tsv")

    paths = []
    for (index, side, end), (key, members) in zip(picks, classes):
        coupled, coupled_slack = parse_path(work / "paths" / f"{index}.coupled.rpt")
        without, plain_slack = parse_path(work / "paths" / f"{index}.plain.rpt")
        worst = members[0]
        if abs(coupled_slack - worst["slack"]) > 0.05:
            raise Failure(f"path {index}: slack {coupled_slack} ps in the report, {worst['slack']} ps listed")
        if plain_slack < worst["plain"] - 0.05:
            raise Failure(f"path {index}: {plain_slack} ps without coupling is below the end's {worst['plain']} ps")
        stages = stages_of(coupled, without, f"path {index}")
        for stage in stages:
            net = stage["net"]
            if net is None:
                continue
            if net not in lengths:
                raise Failure(f"path {index}: no routed length of net {net}")
            if net not in couplings:
                raise Failure(f"path {index}: net {net} is not in the extraction")
            stage["aggressors"] = aggressors_of(couplings[net], pin_nets, f"path {index} net {net}")[:3]
        paths.append((key, members, stages, plain_slack))
    progress(f"read {len(paths)} worst paths, {len(lengths)} nets")

    numbers = {key: number for number, (key, _) in enumerate(classes, start=1)}
    near_classes = [(key, members) for key, members in classes_of(near) if key not in numbers]
    numbers.update({key: number for number, (key, _) in enumerate(near_classes, start=len(classes) + 1)})
    end_list = end_rows(work, ends, near, plain, numbers, nets, lengths, couplings, pin_nets)
    progress(f"read {len(end_list)} paths of ends that miss or are within the margin")

    lines = [f"Crosstalk classes of {arguments.flow}/final", ""]
    lines += [
        "Slack with coupling is timed with the router's coupling model of neighbouring wires,",
        "slack without it by the same timing with that model off. Setup is timed at the slow",
        "corner and hold at the fast corner. A class is the pair of end and start register groups.",
        "The class table gives each end's own worst slack without coupling, which may be on",
        "another path than the worst one with coupling. Routed lengths are of the drawn wires.",
        "Aggressors are the three nets with the largest coupling capacitance to the net, summed",
        "over its segments, in a SPEF of the path nets from an extraction that keeps every coupling.",
        "",
        "Classes",
        "",
    ]
    rows = []
    for (side, end_group, start_group), members in classes:
        worst = members[0]
        rows.append((side, len(members), f"{worst['slack']:.1f}", f"{worst['plain']:.1f}",
                     end_group, start_group))
    lines += table(rows, ("side", "ends", "worst slack ps", "same end without coupling ps",
                          "end group", "start group"))
    if not rows:
        lines.append("(no end misses)")

    for index, ((side, end_group, start_group), members, stages, plain_slack) in enumerate(paths, start=1):
        worst = members[0]
        lines += ["", f"Path {index}: {side}, {end_group} from {start_group}", ""]
        lines.append(f"End {worst['end']}, start {worst['start']}")
        lines.append(f"Slack {worst['slack']:.1f} ps with coupling, {plain_slack:.1f} ps without it on this path")
        lines.append("Pairs are without / with coupling, in ps.")
        lines.append("")
        rows = []
        for stage in stages:
            rows.append((
                stage["instance"], stage["master"], f"{stage['pin']} {stage['edge']}".strip(),
                "" if stage["load"] is None else f"{stage['load']:.2f}",
                format_pair(stage["slew"]), "" if stage["wire"] is None else format_pair(stage["wire"]),
                "" if stage["cell"] is None else format_pair(stage["cell"]),
            ))
        lines += table(rows, ("instance", "master", "pin", "load fF", "slew", "wire in", "cell"))
        lines.append("")
        rows = []
        for stage in stages:
            net = stage["net"]
            if net is None:
                continue
            length, by_layer = lengths[net]
            rows.append((
                net, f"{length:.2f}",
                " ".join(f"{layer} {value:.2f}" for layer, value in by_layer.items()) or "none",
                f"{couplings[net]['total']:.2f}",
                ", ".join(f"{name} {value:.3f}" for name, value in stage["aggressors"]) or "none",
            ))
        lines += table(rows, ("net", "length um", "by layer um", "cap fF", "aggressors fF"))

    lines += cause_lines(end_list, margins, near_classes, len(classes) + 1)

    lines += ["", "Summary", ""]
    missing = 0
    for side in SIDES:
        summary = sides[side]
        missing += summary["ends"]
        lines.append(f"{side} {summary['corner']}: {summary['ends']} ends miss, worst {summary['worst']:.1f} ps, "
                     f"total {summary['total']:.1f} ps")
    verdict = "crosstalk-classes: PASS" if missing == 0 else f"crosstalk-classes: FAIL, {missing} ends miss"
    lines.append(verdict)

    Path(arguments.rpt).write_text("\n".join(lines) + "\n")
    with open(arguments.tsv, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(("side", "corner", "end_group", "start_group", "ends", "worst_slack_ps",
                         "plain_slack_ps", "worst_end", "worst_start"))
        for (side, end_group, start_group), members in classes:
            worst = members[0]
            writer.writerow((side, worst["corner"], end_group, start_group, len(members),
                             f"{worst['slack']:.1f}", f"{worst['plain']:.1f}", worst["end"], worst["start"]))
    write_end_rows(arguments.ends_tsv, end_list)
    progress(f"wrote {arguments.rpt} and {arguments.tsv}")
    progress(f"wrote {arguments.ends_tsv}")
    for key, text in CAUSES.items():
        members = [row for row in end_list if row["cause"] == key]
        progress(f"{text}: {sum(row['slack'] < 0 for row in members)} ends miss, "
                 f"{sum(row['slack'] >= 0 for row in members)} within the margin")
    for line in lines[-3:]:
        print(line)
    return 0 if missing == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    picker = commands.add_parser("pick", help="print the worst end of each class")
    picker.add_argument("ends")
    lister = commands.add_parser("pins", help="print the pins that couple to the nets of a SPEF")
    lister.add_argument("spef")
    reporter = commands.add_parser("report", help="write the class report and table")
    reporter.add_argument("--work", required=True)
    reporter.add_argument("--flow", required=True)
    reporter.add_argument("--rpt", required=True)
    reporter.add_argument("--tsv", required=True)
    reporter.add_argument("--ends-tsv", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "pick":
            pick(arguments)
            return 0
        if arguments.command == "pins":
            pins(arguments)
            return 0
        return report(arguments)
    except Failure as failure:
        print(f"crosstalk-classes: FAIL, {failure}", file=sys.stdout if arguments.command == "report" else sys.stderr)
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"crosstalk-classes: FAIL, the script stopped on {type(error).__name__}: {error}",
              file=sys.stdout if arguments.command == "report" else sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
