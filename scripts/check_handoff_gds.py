#!/usr/bin/env python3
"""Hand-off GDS readback"""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

failures = 0


def note(text):
    print(f"gds: {text}", flush=True)


def mismatch(text):
    global failures
    failures += 1
    print(f"gds: FAIL {text}", flush=True)


def read_layer_map(path):
    """GDS layer and datatype of each name in the kit's layer map"""
    layers = {}
    for element in ElementTree.parse(path).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", element.text or ""):
            layers[name] = (int(layer), int(datatype))
    if not layers:
        raise ValueError(f"no layer map in {path}")
    return layers


def read_lef(path):
    """Macro name, size and pins of an abstract, refusing anything else in a pin"""
    macro, size, pins = None, None, {}
    pin, layer, in_port = None, None, False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            keyword = words[0]
            if pin is None:
                if keyword == "MACRO":
                    if macro is not None:
                        raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                    macro = words[1]
                elif keyword == "SIZE" and macro is not None:
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": None, "rects": []}
                continue
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin, layer, in_port = None, None, False
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port and layer:
                values = [float(word) for word in words[1:5]]
                pins[pin]["rects"].append((layer, tuple(values)))
            elif keyword not in ("SHAPE",):
                raise ValueError(f"{path}:{number}: unparsed line in pin {pin}: {line.strip()}")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins


def to_units(value, dbu, what):
    units = value / dbu
    if abs(units - round(units)) > 1e-3:
        raise ValueError(f"{what} {value} um is off the GDS grid of {dbu} um")
    return round(units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--final", help="GDS of the final stage, of which the hand-off holds a copy")
    parser.add_argument("--design", default="scioto_bmc")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "KLayout", "asap7.lyt"))
    args = parser.parse_args()
    gds_path = os.path.join(args.handoff, f"{args.design}.gds")
    lef_path = os.path.join(args.handoff, f"{args.design}.lef")

    # Read the layer map, the abstract and the GDS
    layers = read_layer_map(args.lyt)
    note(f"read {args.lyt}: {len(layers)} layers in the map")
    macro, (width, height), pins = read_lef(lef_path)
    note(f"read {lef_path}: macro {macro}, SIZE {width:.3f} BY {height:.3f} um, {len(pins)} pins")
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    names = ", ".join(cell.name for cell in tops)
    if len(tops) != 1 or tops[0].name != macro:
        mismatch(f"top cells are {names}, expected {macro} alone")
        return
    top = tops[0]
    box = top.dbbox()
    note(f"read {gds_path}: top cell {top.name}, {layout.cells()} cells, database unit {dbu} um, "
         f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    # Compare with the final stage's GDS
    if args.final:
        digests = []
        for path in (gds_path, args.final):
            with open(path, "rb") as stream:
                digests.append(hashlib.sha256(stream.read()).hexdigest())
        if digests[0] != digests[1]:
            mismatch(f"{gds_path} is not a copy of {args.final}")
        else:
            note(f"the GDS is a copy of {args.final}, sha256 {digests[0][:12]}")

    # Compare the outline
    outline = db.Box(0, 0, to_units(width, dbu, "width"), to_units(height, dbu, "height"))
    if top.bbox() != outline:
        mismatch(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
                 f"is not the abstract's outline (0, 0) to ({width:.3f}, {height:.3f}) um")
    else:
        note(f"the bounding box is the abstract's outline, {width:.3f} x {height:.3f} um")

    # Collect pin shapes and labels
    shapes, labels = {}, {}
    for name, (layer, datatype) in layers.items():
        match = re.fullmatch(r"(\w+)\.(PIN|LABEL)", name)
        index = layout.find_layer(layer, datatype)
        if not match or index is None:
            continue
        metal, kind = match.groups()
        for shape in top.shapes(index).each():
            if kind == "PIN" and shape.is_box():
                shapes.setdefault((metal, shape.box), []).append(shape.property(1))
            elif kind == "LABEL" and shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))
    used = sorted({metal for metal, _ in shapes})
    note("pin layers in the GDS: " + ", ".join(
        f"{metal}.PIN {'/'.join(map(str, layers[metal + '.PIN']))} and {metal}.LABEL "
        f"{'/'.join(map(str, layers[metal + '.LABEL']))}" for metal in used))

    # Compare each pin's rectangles and label
    problems = []
    matched = set()
    rectangles = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            problems.append(f"pin {name} has no rectangle in the abstract")
            continue
        for metal, rect in pin["rects"]:
            rectangles += 1
            if f"{metal}.PIN" not in layers or f"{metal}.LABEL" not in layers:
                problems.append(f"pin {name}: the layer map has no {metal}.PIN or {metal}.LABEL")
                continue
            key = (metal, db.Box(*(to_units(value, dbu, f"pin {name}") for value in rect)))
            if key not in shapes:
                problems.append(f"pin {name}: no shape on {metal}.PIN at {rect} um")
            elif key in matched:
                problems.append(f"pin {name}: the shape on {metal}.PIN at {rect} um was matched twice")
            else:
                matched.add(key)
                owners = [owner for owner in shapes[key] if owner is not None]
                if owners and owners != [name]:
                    problems.append(f"pin {name}: the shape on {metal}.PIN at {rect} um belongs to {', '.join(owners)}")
        inside = [
            (metal, position) for metal, position in labels.get(name, [])
            if any(metal == rect_metal and db.Box(*(to_units(value, dbu, "label") for value in rect)).contains(position)
                   for rect_metal, rect in pin["rects"])
        ]
        if not inside:
            problems.append(f"pin {name}: no label {name} on a pin layer inside its rectangles")
    for metal, box in sorted(set(shapes) - matched, key=str):
        problems.append(f"shape on {metal}.PIN at {box.to_dtype(dbu)} um is no pin of the abstract")
    for name in sorted(set(labels) - set(pins)):
        problems.append(f"label {name} names no pin of the abstract")
    for problem in problems[:20]:
        mismatch(problem)
    if len(problems) > 20:
        mismatch(f"{len(problems) - 20} more pin problems like these")
    note(f"compared {rectangles} rectangles of {len(pins)} pins with {len(shapes)} pin shapes "
         f"and {sum(len(found) for found in labels.values())} labels")

    # Name the empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        note(f"{len(empty)} cells have no layout in this GDS: {', '.join(empty)}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        mismatch(f"the check stopped: {error}")
    if failures:
        print(f"gds: FAIL, {failures} mismatches", flush=True)
        sys.exit(1)
    print("gds: PASS", flush=True)
