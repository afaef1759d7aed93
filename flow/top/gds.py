#!/usr/bin/env python3
"""Streams the top's final DEF to GDS with KLayout, taking every cell and block layout from its own GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def load(def_path, lefs, layouts, technology):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    # LEF paths in full: the technology file names its own relative to the DEF, and the DEF's vias
    # would be lost with only a warning
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    # no LEF geometry for any macro: each one is a ghost cell until a layout file fills it
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(Path(layout).resolve()) for layout in layouts]
    layout = db.Layout()
    layout.read(str(def_path), options)
    layout.dbu = tech.dbu
    return layout


def copy_datatype(layout, cell, source, target):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != source:
            continue
        shapes = cell.shapes(layout.layer(info.layer, target))
        for shape in cell.shapes(index).each():
            shapes.insert(shape)
            copied += 1
    return copied


def same_layout(layout, first, second):
    if first.bbox() != second.bbox() or first.child_instances() != second.child_instances():
        return False
    for index in layout.layer_indexes():
        mine = db.Region(first.begin_shapes_rec(index))
        theirs = db.Region(second.begin_shapes_rec(index))
        if not (mine ^ theirs).is_empty():
            return False
    return True


# A block's GDS brings its own copies of the cells and vias, which the reader renames (NAME$1).
# Where a copy is drawn as the original, its instances are moved to the original and the copy goes,
# so that the block holds the kit's cells by their own names.
def merge_renamed(layout):
    merged = 0
    kept = []
    for cell in list(layout.each_cell()):
        found = re.fullmatch(r"(.+)\$\d+", cell.name)
        original = layout.cell(found.group(1)) if found else None
        if original is None:
            continue
        if not same_layout(layout, original, cell):
            kept.append(cell.name)
            continue
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())
        merged += 1
    return merged, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layouts", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-copy", nargs=2, type=int, metavar=("FROM", "TO"),
                        help="datatype of the pin shapes and the drawn datatype")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = load(args.def_path, args.lef, args.layouts, args.technology)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_path} has no cell {args.top}")
    if not any(cell.name.startswith("VIA") and not cell.is_empty() for cell in layout.each_cell()):
        sys.exit("gds: the vias have no shapes, so the LEF files were not read")

    used = {layout.cell(index).name for index in top.called_cells()}
    allowed = re.compile(args.allow_empty)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not allowed.search(name)]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, {' '.join(missing[:8])}")

    merged, kept = merge_renamed(layout)
    print(f"gds: {merged} cells read twice merged into one, {len(kept)} differing kept apart")
    if kept:
        sys.exit(f"gds: cells of one name with different layouts, {' '.join(kept[:8])}")

    # Pins streamed on a datatype of their own are copied to the drawn one, which the deck traces, so
    # that the metal between a wire and a port is seen. A block's GDS has its own copy already.
    if args.pin_copy:
        copied = copy_datatype(layout, top, *args.pin_copy)
        print(f"gds: {args.top}: {copied} pin shapes copied from datatype {args.pin_copy[0]} to {args.pin_copy[1]}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"gds: {len(used)} cells, without layout: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
