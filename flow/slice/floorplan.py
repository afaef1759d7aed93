import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import add_common_arguments, load
from design import fail as stop


def parse_args():
    parser = argparse.ArgumentParser()
    add_common_arguments(parser)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--utilisation", type=float, required=True)
    parser.add_argument("--strip-weights", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--hold-band", type=float, required=True)
    parser.add_argument("--hold-band-density", type=float, required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--scan-from", required=True)
    parser.add_argument("--scan-to", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    return parser.parse_args()


def fail(message):
    stop("floorplan", message)


def role(name):
    # lane and node slot come from the wrapper hierarchy, e.g. g_lane[2].u_lane.g_slot[1].u_list.u_macro
    plain = name.replace("\\", "")
    lane = re.search(r"lane\D{0,3}(\d+)", plain)
    if lane is None:
        return None
    if re.search(r"tail", plain):
        return int(lane.group(1)), "tail"
    slot = re.search(r"(?:slot|list|node)\D{0,3}(\d+)", plain)
    if slot is None:
        return None
    return int(lane.group(1)), int(slot.group(1))


def columns_from(macros):
    lanes = sorted({lane for lane, _ in macros})
    slots = sorted({column for _, column in macros if column != "tail"})
    if lanes != list(range(len(lanes))):
        fail(f"lanes are not numbered from 0: {lanes}")
    for lane in lanes:
        for column in slots + ["tail"]:
            if (lane, column) not in macros:
                fail(f"no macro for lane {lane} column {column}")
    return lanes, slots


def main():
    args = parse_args()
    tech, block = load(args)
    dbu = block.getDbUnitsPerMicron()
    site = None
    for lib in tech.getDB().getLibs():
        for candidate in lib.getSites():
            if candidate.getClass() == "CORE":
                site = candidate
    if site is None:
        fail("no core site in the LEFs")
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    masters = {}
    for lib in tech.getDB().getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    scan_from = re.compile(args.scan_from)

    macros = {}
    unknown = []
    cell_area = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if master.getName() != args.macro:
                fail(f"{inst.getName()} is a {master.getName()}, not a {args.macro}")
            found = role(inst.getName())
            if found is None or found in macros:
                unknown.append(inst.getName())
                continue
            macros[found] = inst
            continue
        name = master.getName()
        if scan_from.match(name):
            twin = scan_from.sub(args.scan_to, name)
            if twin not in masters:
                fail(f"no scan twin {twin} for {name}")
            master = masters[twin]
            flops += 1
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    if unknown:
        fail("macros without a lane and column in their name: " + ", ".join(unknown))
    lanes, slots = columns_from(macros)

    macro_master = masters[args.macro]
    macro_width = macro_master.getWidth() / dbu
    macro_height = macro_master.getHeight() / dbu
    height = args.rows * row_height
    stack = len(lanes) * macro_height
    if stack > height:
        fail(f"{len(lanes)} macros ({stack:.2f} um) do not fit {args.rows} rows")

    # slot columns pair up pins facing; an odd slot column and the tails get a strip of their own
    groups = [slots[i:i + 2] for i in range(0, len(slots), 2)] + [["tail"]]
    weights = [float(w) for w in args.strip_weights.split()]
    if len(weights) != len(groups):
        fail(f"{len(groups)} strips but {len(weights)} strip weights")

    tap = masters[args.tap_cell]
    tap_area = tap.getWidth() * tap.getHeight() / dbu / dbu
    macro_area = len(macros) * macro_width * macro_height

    # width from area: taps depend on width, so iterate; tap cells alternate between rows
    width = 100.0
    for _ in range(3):
        taps_per_row = math.ceil(width / args.tap_distance) / 2 + 2 * (len(groups) + 2)
        tap_total = args.rows * taps_per_row * tap_area
        width = (cell_area + macro_area + tap_total) / args.utilisation / height
    sites = math.ceil(width / site_width)
    width = sites * site_width

    macro_columns = len(slots) + 1
    free = width - macro_columns * macro_width
    if free < 3 * len(groups):
        fail(f"width {width:.2f} um leaves {free:.2f} um for strips")

    def snap(value):
        return round(value / site_width) * site_width

    placements = []
    strips = []
    x = 0.0
    for index, group in enumerate(groups):
        strip = free * weights[index] / sum(weights)
        if len(group) == 2:
            placements.append((group[0], x, "MY"))
            x += macro_width
            left = x
            x = snap(x + strip)
            strips.append({"columns": group, "x": [left, x]})
            placements.append((group[1], x, "R0"))
            x += macro_width
        else:
            left = x
            x = snap(x + strip)
            strips.append({"columns": group, "x": [left, x]})
            placements.append((group[0], x, "R0"))
            x += macro_width
    last = placements[-1]
    placements[-1] = (last[0], width - macro_width, last[2])
    strips[-1]["x"][1] = width - macro_width

    # core coordinates from here on; the margin keeps the edge rails inside the die
    margin = args.core_margin
    placements = [(column, x + margin, orientation) for column, x, orientation in placements]
    for strip in strips:
        strip["x"] = [round(x + margin, 3) for x in strip["x"]]

    # the spare height is shared out as channels between the lanes and bands at the edges, so that
    # every lane row has channels of all layers next to it for the wires that cross the columns
    gap_rows = int((height - stack) / row_height) // (len(lanes) + 1)
    gap = gap_rows * row_height
    pitch = macro_height + gap
    bottom = (height - stack - (len(lanes) - 1) * gap) / 2
    bottom = round(bottom / row_height) * row_height + margin

    plan = {
        "design": args.top,
        "netlist": args.netlist,
        "die": [0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3)],
        "core": [margin, margin, round(width + margin, 3), round(height + margin, 3)],
        "rows": args.rows,
        "sites": sites,
        "utilisation_target": args.utilisation,
        "cell_area_scan": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "tap_area_estimate": round(tap_total, 1),
        "flops": flops,
        "halo": args.halo,
        "hold_band": args.hold_band,
        "hold_band_density": args.hold_band_density,
        "strips": strips,
        "macros": [],
    }
    lines = [
        f"initialize_floorplan -die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}}"
        f" -core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}}"
        f" -site {site.getName()}",
    ]
    for column, column_x, orientation in placements:
        pin_side = "east" if orientation == "MY" else "west"
        for lane in lanes:
            inst = macros[(lane, column)]
            y = bottom + lane * pitch
            name = inst.getName()
            lines.append(
                f"place_macro -macro_name {{{name}}} -location {{{column_x:.3f} {y:.3f}}}"
                f" -orientation {orientation} -exact"
            )
            plan["macros"].append({
                "name": name, "lane": lane, "column": column,
                "x": round(column_x, 3), "y": round(y, 3),
                "orientation": orientation, "pin_side": pin_side,
            })
        # partial blockage beside the pins keeps room for the hold buffers of the macro inputs
        top = bottom + (len(lanes) - 1) * pitch + macro_height
        if pin_side == "east":
            x0 = column_x + macro_width + args.halo
            x1 = x0 + args.hold_band
        else:
            x1 = column_x - args.halo
            x0 = x1 - args.hold_band
        density = round(args.hold_band_density * 100)
        lines.append(
            f"create_blockage -region {{{x0:.3f} {bottom:.3f} {x1:.3f} {top:.3f}}} -max_density {density}"
        )
    with open(args.out_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out_json, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan: {width:.3f} x {height:.3f} um, {len(macros)} macros, {flops} flops,"
          f" cell area with scan {cell_area:.1f} um2")


main()
