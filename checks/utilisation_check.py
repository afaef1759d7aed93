#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "top"))
from layout import Layout, macro_sizes

# The floorplan is sized for 52% at placement, so the bar is held on the placed slice, before the
# clock tree. The tree, hold buffers and repair fill the same core later, and the final figure is
# printed beside it without a bar.
PLACED_RANGE = (50.0, 54.0)
# cells, taps and macros count; fillers and decaps fill what is left
UNCOUNTED = ("FILLER", "DECAP")


def utilisation(path, sizes, core, die):
    layout = Layout(path)
    if any(abs(a - b) > 1e-3 for a, b in zip(layout.die, die)):
        raise ValueError(f"die {layout.die} is not the floorplan's {die}")
    if not layout.components:
        raise ValueError("no components")
    used = 0.0
    for name, component in layout.components.items():
        if component["status"] is None:
            raise ValueError(f"{name} is not placed")
        if component["master"] not in sizes:
            raise ValueError(f"{component['master']} has no size in the LEFs")
        if not component["master"].startswith(UNCOUNTED):
            width, height = sizes[component["master"]]
            used += width * height
    return used, 100.0 * used / core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", required=True, help="DEF held to the bar")
    parser.add_argument("--final", help="DEF whose figure is printed alongside")
    args = parser.parse_args()

    failures = 0
    try:
        plan = json.loads(Path(args.plan).read_text())
        x0, y0, x1, y1 = plan["core"]
        core = (x1 - x0) * (y1 - y0)
        sizes = macro_sizes(args.lef)
        print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.1f} um2")
        print("utilisation: standard cells, tap cells and register files over the core, fillers and decaps left out")
        used, percent = utilisation(args.placed, sizes, core, plan["die"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL  placed: could not read ({error})")
        return 1
    low, high = PLACED_RANGE
    verdict = "pass" if low <= percent <= high else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  placed: utilisation {percent:.1f}% ({used:.2f} um2), within {low}% and {high}%")

    if args.final:
        try:
            used, percent = utilisation(args.final, sizes, core, plan["die"])
            print(f"final: utilisation {percent:.1f}% ({used:.2f} um2), no bar")
        except (OSError, ValueError) as error:
            print(f"FAIL  final: could not read ({error})")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
