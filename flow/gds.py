"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import os
import sys

import klayout.db as db

# routing layers whose pin shapes must also stand as drawn metal
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    # The reader looks for relative LEF paths beside the DEF. Unread, every cell becomes an
    # empty dummy, and a flipped cell then turns about its corner instead of its box.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_via_geometry = True
    layout = db.Layout()
    layout.read(path, options)
    return layout


def macro_names(lefs):
    names = set()
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    names.add(words[1])
    return names


def replace_abstracts(layout, gds_files, macros):
    """Fill each placed LEF macro with its layout from the GDS files; returns those that have none."""
    placed = {cell.name for cell in layout.each_cell()} & macros
    found = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in found:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
    return sorted(placed - found)


def copy_pins(layout):
    """Pin shapes on datatype 16 are copied to 20 in the top cell, where they are missing."""
    top = layout.top_cell()
    copied = 0
    for number in PIN_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        drawn = db.Region(top.shapes(drawn_layer))
        missing = pins - drawn
        if not missing.is_empty():
            top.shapes(drawn_layer).insert(missing)
            copied += missing.count()
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the kit's KLayout layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.top_cell()
    if top is None or top.child_instances() == 0:
        sys.exit(f"gds.py: {args.def_file} gave no placed cells")
    missing = replace_abstracts(layout, args.gds, macro_names(args.lef))
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    copied = copy_pins(layout)

    # leftover cells of the libraries that nothing places
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    options = db.SaveLayoutOptions()
    options.gds2_max_cellname_length = 32000
    layout.write(args.out, options)
    print(f"gds.py: {top.name} with {top.child_instances()} instances, {copied} pin shapes copied to "
          f"datatype {DRAWN_DATATYPE}, written to {args.out}")


if __name__ == "__main__":
    main()
