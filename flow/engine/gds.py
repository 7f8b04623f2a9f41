#!/usr/bin/env python3
# Engine GDS

import argparse
import os
import re
import sys

import klayout.db as db

FILL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def def_vias(path):
    names = set()
    point = re.compile(r"\)\s+([A-Za-z_][\w.]*)")
    routing = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                routing = True
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                routing = False
            elif routing:
                names.update(name for name in point.findall(line) if name not in ("RECT", "MASK", "NEW"))
    return names


def write_technology(template, path, lefs, def_folder):
    with open(template) as source:
        text = source.read()

    # Point the LEF list at the platform, counted from the DEF's folder
    relative = [os.path.relpath(os.path.realpath(lef), os.path.realpath(def_folder)) for lef in lefs]
    text, count = re.subn(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in relative), text)
    if count != 1:
        sys.exit(f"gds: expected one LEF list in {template}, found {count}")

    # Read only the listed LEFs
    # KLayout otherwise reads every LEF in the DEF's folder, where the
    # engine's own abstract lies.
    text, count = re.subn(r"<read-lef-with-def>true</read-lef-with-def>", "<read-lef-with-def>false</read-lef-with-def>", text)
    if count != 1:
        sys.exit(f"gds: no LEF reading option in {template}")

    # Map DEF fill to the kit's fill datatype
    # The platform's map has no .FILL entries, so fill shapes would land on
    # layers of their own.
    fills = "".join(f"'{layer}.FILL : {number}/28';" for layer, number in FILL_LAYERS.items())
    text, count = re.subn(r"(<lefdef>\s*<read-all-layers>true</read-all-layers>\s*<layer-map>layer_map\()", r"\g<1>" + fills, text)
    if count != 1:
        sys.exit(f"gds: no LEF/DEF layer map in {template}")

    declaration, rest = text.split("\n", 1)
    with open(path + ".part", "w") as out:
        out.write(f"{declaration}\n<!-- Run-time copy of {template}, written by flow/engine/gds.py -->\n{rest}")
    os.replace(path + ".part", path)
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    write_technology(args.template, args.technology, args.lef, os.path.dirname(args.def_file))
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options

    # Read the routed DEF
    layout = db.Layout()
    print(f"Reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Check that every via of the routing has its geometry
    # A via whose LEF was not found is dropped with a warning only.
    vias = {cell.name[4:] for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    missing = def_vias(args.def_file) - vias
    print(f"Read {layout.cells()} cells, {len(vias)} of them vias")
    if missing:
        sys.exit(f"gds: {len(missing)} vias of the DEF have no geometry, such as {', '.join(sorted(missing)[:5])}")

    # Replace the cells' abstracts with their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"Reading {path}")
        layout.read(path)

    # Keep the top and what it instantiates
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    empty = [cell.name for cell in result.each_cell()
             if cell.name != args.top and cell.is_empty() and cell.child_cells() == 0]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(args.out + ".part", options)
    os.replace(args.out + ".part", args.out)
    print(f"Wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
