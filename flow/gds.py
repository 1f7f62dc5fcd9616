#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the routing layers, drawing and pin datatypes
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
DRAWING = 0
PIN = 2
LABEL = 25


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro GDS files")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def load_cells(paths):
    """Read every cell GDS into one layout; a cell that is already there is kept."""
    cells = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        print(f"gds: reading cells from {path}")
        cells.read(path, options)
    return cells


def read_def(def_file, lefs, map_file, cells):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layouts = [cells]
    # Take every macro from its GDS and never from LEF geometry, because LEF
    # views of the cells give false opens in LVS.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)
    return layout


def check(layout, top, ports):
    """Return a list of faults in the merged layout."""
    faults = []

    # Every placed cell has a layout
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.bbox().empty() and not cell.name.startswith("VIA")):
            faults.append(f"cell {cell.name} has no layout")

    # Signal wires come with their vias
    via_count = 0
    for number in VIAS.values():
        index = layout.find_layer(number, DRAWING)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            via_count += 1
    if via_count == 0:
        faults.append("no via in the layout, so the vias of the routes were lost")

    # Each pin shape lies on drawn metal, and each port has a label
    pins = 0
    labels = set()
    for name, number in METALS.items():
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            labels.update(shape.text_string for shape in top.shapes(label_layer).each() if shape.is_text())
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawn_layer = layout.find_layer(number, DRAWING)
        pin_region = db.Region(top.shapes(pin_layer))
        pins += pin_region.count()
        drawn = db.Region(top.begin_shapes_rec(drawn_layer)) if drawn_layer is not None else db.Region()
        bare = pin_region - drawn
        if not bare.is_empty():
            faults.append(f"{bare.count()} pin shapes on {name} have no drawn metal under them")
    if pins == 0:
        faults.append("the top cell has no pins")
    missing = sorted(set(ports) - labels)
    if missing:
        faults.append(f"{len(missing)} ports have no label, first {missing[0]}")
    print(f"gds: {pins} pin shapes, vias on {via_count} layers")
    return faults


def def_ports(def_file):
    """Names of the ports in the PINS section of a DEF."""
    text = open(def_file).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    return re.findall(r"^\s*- (\S+)", section.group(1), re.M) if section else []


def main():
    args = parse_args()
    cells = load_cells(args.gds)
    layout = read_def(args.def_file, args.lef, args.map, cells)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    faults = check(layout, top, def_ports(args.def_file))
    for fault in faults:
        print(f"gds: FAIL {fault}")
    if faults:
        sys.exit(1)

    layout.write(args.out)
    print(f"gds: wrote {args.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
