#!/usr/bin/env python3
"""Cuts the long supply straps of a block's LEF pins into pieces, one for each strap of the layer
below that feeds them."""

import argparse
import re
import sys


def pieces(x0, x1, centres):
    inside = [c for c in centres if x0 <= c <= x1]
    if not inside:
        return [(x0, x1)]
    edges = [x0] + [(a + b) / 2 for a, b in zip(inside, inside[1:])] + [x1]
    return list(zip(edges, edges[1:]))


def feed_centres(def_file, layer, nets):
    centres = {net: set() for net in nets}
    units = 1000.0
    net = None
    in_special = False
    for line in open(def_file):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        strap = re.search(r"(?:ROUTED|NEW) " + layer + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if strap and net in centres and strap.group(1) == strap.group(3):
            centres[net].add(int(strap.group(1)) / units)
    for name, found in centres.items():
        if not found:
            sys.exit(f"split: no {layer} strap of {name} in {def_file}")
    return {name: sorted(found) for name, found in centres.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", required=True, help="layer of the supply straps, drawn along x")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, with its supply straps")
    parser.add_argument("--feed-layer", required=True, help="layer of the straps below, drawn along y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    feeds = feed_centres(args.def_file, args.feed_layer, args.nets)
    text = open(args.lef).read().splitlines()
    out = []
    pin = None
    layer = None
    cut = 0
    for line in text:
        found = re.match(r"\s*PIN (\S+)", line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*END " + re.escape(pin or "\0") + r"\s*$", line):
            pin = None
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if pin in args.nets and layer == args.layer and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(rect.group(k)) for k in range(2, 6))
            for a, b in pieces(x0, x1, feeds[pin]):
                out.append(f"{indent}RECT  {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;")
            cut += 1
            continue
        out.append(line)
    if cut == 0:
        sys.exit(f"split: no {args.layer} rectangle of {' '.join(args.nets)} in {args.lef}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"split: {cut} straps of {' '.join(args.nets)} on {args.layer} cut into pieces")


if __name__ == "__main__":
    main()
