#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "top"))
from layout import Layout

# target of the specification's physical design
SLVT_MAX_PERCENT = 32.0
# Every kit cell counts but taps, fillers and decaps, which carry no logic. Blocks (register files,
# SRAMs, slices) are listed apart and hold their own count.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_header(path):
    design = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"DESIGN (\S+) ;", line)
            if found:
                design = found.group(1)
            found = re.match(r"COMPONENTS (\d+) ;", line)
            if found and design:
                return design, int(found.group(1))
    raise ValueError("no DESIGN line ahead of the COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        design, declared = read_header(args.def_file)
        layout = Layout(args.def_file)
        if len(layout.components) != declared:
            raise ValueError(f"{len(layout.components)} components read of the {declared} declared")
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.def_file}: could not read ({error})")
        return 1

    flavours = Counter()
    physical = 0
    blocks = Counter()
    unknown = Counter()
    for component in layout.components.values():
        master = component["master"]
        found = FLAVOUR.search(master)
        if found and master.startswith(PHYSICAL):
            physical += 1
        elif found:
            flavours[FLAVOUR_NAMES[found.group(1)]] += 1
        elif "ASAP7" in master:
            unknown[master] += 1
        else:
            blocks[master] += 1

    cells = sum(flavours.values())
    print(f"{design}: {cells} cells counted, {physical} taps, fillers and decaps left out, "
          f"blocks {' '.join(f'{m} {n}' for m, n in sorted(blocks.items())) or 'none'}")
    failures = 0
    if unknown:
        print(f"FAIL  {design}: {sum(unknown.values())} kit cells of no known Vt ({', '.join(sorted(unknown)[:3])})")
        failures += 1
    if cells == 0:
        print(f"FAIL  {design}: no standard cells")
        return 1
    shares = {name: 100.0 * flavours[name] / cells for name in FLAVOUR_NAMES.values()}
    print(f"{design}: " + ", ".join(f"{name} {flavours[name]} ({share:.1f}%)" for name, share in shares.items()))
    over = shares["SLVT"] > SLVT_MAX_PERCENT
    print(f"{'FAIL' if over else 'pass'}  {design}: SLVT {shares['SLVT']:.1f}% of cells "
          f"({flavours['SLVT']} of {cells}), at most {SLVT_MAX_PERCENT}%")
    return 1 if failures or over else 0


if __name__ == "__main__":
    sys.exit(main())
