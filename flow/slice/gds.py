#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell layouts merged in, by KLayout."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def read_def(def_path, lefs, technology):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    # absolute LEF paths: the technology file's own are relative and would silently drop the vias
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout, tech.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts of the kit")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, dbu = read_def(args.def_path, args.lef, args.technology)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: no cell {args.top} in {args.def_path}", file=sys.stderr)
        return 1
    vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA") and not cell.is_empty()]
    if not vias:
        print("gds: the DEF's vias have no shapes, so the LEF files were not read", file=sys.stderr)
        return 1

    # the LEF views of the cells give way to the kit's layouts
    placed = {instance.cell.name for instance in top.each_inst()} - set(vias)
    for cell in layout.each_cell():
        if cell.name in placed:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in placed
                     if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if missing:
        print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    empty = sorted(name for name in placed if layout.cell(name).is_empty())

    # the port shapes are drawn on the pin datatype only, so the deck, which reads the drawn
    # datatype, would not see the metal between a port's wire and the slice edge.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == args.pin_datatype:
            drawn = layout.layer(info.layer, args.drawn_datatype)
            for shape in top.shapes(index).each():
                top.shapes(drawn).insert(shape)
                copied += 1

    # cells that no instance uses any more are the LEF's leftovers
    layout.cleanup()
    layout.dbu = dbu
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"gds: {args.out}, {len(placed)} cells from {len(args.gds)} files, {copied} pin shapes "
          f"copied to datatype {args.drawn_datatype}, left empty: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
