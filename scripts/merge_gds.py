#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="scioto_bmc")
    parser.add_argument("--black-boxes", default=r"fakeram.*")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef = os.path.join(platform, "lef")
    gds = os.path.join(platform, "gds")
    vts = ("L", "SL", "R")

    # Read the DEF with the kit's layer map. The LEF paths are absolute, because
    # KLayout counts relative ones from the DEF's folder and would drop the vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [
        os.path.join(lef, "asap7_tech_1x_201209.lef"),
        *(os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts),
        os.path.join(lef, "fakeram_256x128.lef"),
        os.path.join(lef, "fakeram_256x64.lef"),
    ]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF holds no cell {args.top}")

    # Empty the cells that the LEF abstracts drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Bring in the kit's cell layouts
    for vt in vts:
        path = os.path.join(gds, f"asap7sc7p5t_28_{vt}_220121a.gds")
        print(f"merge: reading {path}")
        layout.read(path)

    # Keep the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check that every cell has a layout, the SRAMs aside, and nothing is left over
    errors = 0
    boxes = re.compile(args.black_boxes)
    for cell in merged.each_cell():
        if cell.is_empty():
            if boxes.fullmatch(cell.name):
                print(f"merge: {cell.name} stays a black box")
            else:
                print(f"merge: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"merge: {errors} errors, no GDS written")

    # Leave the dates out, so that the same DEF gives the same GDS
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
