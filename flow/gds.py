#!/usr/bin/env python3
"""GDS merge of a routed level"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_path, tech_path, lefs):
    # Read the DEF with the platform's layer map and every LEF by its full path,
    # since the technology file's own LEF paths count from the DEF's folder
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    # The platform's map has no Pad layer, which carries the top's upper
    # straps, so the reader would drop them; give it the deck's number
    layer_map = db.LayerMap.from_string(options.lefdef_config.layer_map.to_string() + "\nPad : 96/0")
    options.lefdef_config.layer_map = layer_map
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def copy_cell(target, source, name, origin, done):
    """Give the target a cell with the source's content and tree, unless its own has content"""
    if name in done:
        return done[name]
    cell = target.cell(name)
    mine = source.cell(name)
    if cell is not None and not cell.is_empty():
        if mine is not None and not mine.is_empty() and mine.bbox() != cell.bbox():
            sys.exit(f"gds: cell {name} of {origin} differs from the one already merged")
        done[name] = cell
        return cell
    if mine is None:
        done[name] = cell
        return cell
    if cell is None:
        cell = target.create_cell(name)
    done[name] = cell
    for index in source.layer_indexes():
        shapes = mine.shapes(index)
        if not shapes.is_empty():
            cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in mine.each_inst():
        child = copy_cell(target, source, instance.cell.name, origin, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and block streams")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.tech, args.lef)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: {args.def_path} has no cell {args.design}")

    # empty every cell that the LEF drew, keeping the DEF's own vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # fill the cells from the streams, the kit's first and the blocks' after
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a database unit of {source.dbu}, not {layout.dbu}")
        # Each cell is looked at once for each stream, and the layout is
        # updated only at the end, since a block holds some 100,000 instances.
        empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
        done = {}
        filled = 0
        layout.start_changes()
        for name in empty:
            if source.cell(name) is not None:
                copy_cell(layout, source, name, path, done)
                filled += 1
        layout.end_changes()
        print(f"gds: {filled} cells from {path}")

    # stop on a cell that is still empty, unless it may have no layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # write the top cell and its tree alone
    # Time stamps stay zero, so that two merges of one DEF give the same bytes,
    # by which the top's sign-off finds the run of the lane it places.
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out} with {len(top.called_cells())} cells under {args.design}")


if __name__ == "__main__":
    main()
