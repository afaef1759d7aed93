#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

UTILISATION_TARGET = 0.52
# timing repair in placement adds a few points of cell area to the floorplan's target
UTILISATION_TOLERANCE = 0.03
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.05
MIN_STRIP = 10.0
TOP_LAYER = 6
NORTH = ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "in_valid", "in_data", "drain_req"]
SOUTH = ["drain_valid", "drain_last", "drain_data", "drain_credit", "free_valid", "free_slot"]
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--legal", action="store_true", help="cells are legalised, so each is held to the keep-outs")
    return parser.parse_args()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(SLICE_\w+)\s*:?=\s*(.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    macro = words[1] if words[0] == "MACRO" else None
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = []
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if place is None:
            raise ValueError(f"component {words[1]} is not placed")
        components.append({
            "name": words[1], "master": words[2], "status": place.group(1),
            "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
            "orient": place.group(4),
        })
    pins = {}
    for entry in section(text, "PINS"):
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if layer is None or place is None:
            raise ValueError(f"pin {name} has no layer or place")
        pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text.split("SPECIALNETS", 1)[-1]))
    return die, rows, components, pins, special_layers


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if match is None:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def main():
    args = parse_args()
    failures = []
    settings = read_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    die, rows, components, pins, special_layers = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)

    # utilisation: cells, taps and macros over the core
    if any(abs(a - b) > 1e-3 for a, b in zip(die, plan["die"])):
        failures.append(f"die {die} is not the floorplan's {plan['die']}")
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    for component in components:
        width, height = sizes[component["master"]]
        if not component["master"].startswith(("FILLER", "DECAP")):
            used += width * height
    utilisation = used / core
    print(f"utilisation {utilisation:.3f} (target {UTILISATION_TARGET:.2f} +/- {UTILISATION_TOLERANCE:.2f})")
    if float(settings["SLICE_UTILISATION"]) != UTILISATION_TARGET:
        failures.append(f"the floorplan is sized for {settings['SLICE_UTILISATION']}")
    if abs(utilisation - UTILISATION_TARGET) > UTILISATION_TOLERANCE:
        failures.append(f"utilisation {utilisation:.3f} is off the target")

    # macro grid: one column per node slot, then the tails, one row per lane
    by_name = {c["name"]: c for c in components}
    macros = {}
    for entry in plan["macros"]:
        placed = by_name.get(entry["name"])
        if placed is None:
            failures.append(f"macro {entry['name']} is missing")
            continue
        if placed["status"] != "FIXED":
            failures.append(f"macro {entry['name']} is not fixed")
        macros[(entry["lane"], str(entry["column"]))] = placed
    lanes = sorted({lane for lane, _ in macros})
    slots = sorted({int(c) for _, c in macros if c != "tail"})
    order = [str(s) for s in slots] + ["tail"]
    column_x = []
    for column in order:
        xs = {macros[(lane, column)]["x"] for lane in lanes}
        if len(xs) != 1:
            failures.append(f"column {column} is not aligned")
        column_x.append(min(xs))
        ys = [macros[(lane, column)]["y"] for lane in lanes]
        if ys != sorted(ys):
            failures.append(f"column {column} does not hold lanes in order from the south")
    if column_x != sorted(column_x):
        failures.append("columns are not in slot order from the west")
    macro_width, macro_height = sizes[macros[(lanes[0], order[0])]["master"]]

    # pins face a strip: slot pairs face each other, the tails face their own strip
    expected = {"tail": "west"}
    for index, slot in enumerate(slots):
        first_of_pair = index % 2 == 0 and index + 1 < len(slots)
        expected[str(slot)] = "east" if first_of_pair else "west"
    for (lane, column), placed in macros.items():
        side = PIN_SIDE.get(placed["orient"])
        if side != expected[column]:
            failures.append(f"macro of lane {lane} column {column} has its pins {side}, not {expected[column]}")

    # channels: each pin edge faces a strip of logic at least MIN_STRIP wide
    edges = [core_x0] + [x for x in column_x for x in (x, x + macro_width)] + [core_x1]
    strips = []
    for index, column in enumerate(order):
        left = column_x[index]
        if expected[column] == "east":
            gap = edges[2 * index + 3] - (left + macro_width)
        else:
            gap = left - edges[2 * index]
        strips.append(gap)
        if gap < MIN_STRIP:
            failures.append(f"column {column} faces a strip of {gap:.2f} um")

    print("strips " + " ".join(f"{gap:.2f}" for gap in strips) + " um")

    # keep-outs: no row, and once legalised no cell, within the halo of a macro
    halo = float(settings["SLICE_MACRO_HALO"])
    boxes = [(m["x"] - halo, m["y"] - halo, m["x"] + macro_width + halo, m["y"] + macro_height + halo)
             for m in macros.values()]

    def in_keepout(x0, y0, x1, y1):
        return any(x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6
                   for bx0, by0, bx1, by1 in boxes)

    row_height = min(h for w, h in sizes.values() if h > 0)
    rows_inside = sum(1 for x, y, length in rows if in_keepout(x, y, x + length, y + row_height))
    if rows_inside:
        failures.append(f"{rows_inside} rows inside the macro keep-outs")
    if args.legal:
        intruders = 0
        for component in components:
            width, height = sizes[component["master"]]
            if component["status"] == "FIXED":
                continue
            if in_keepout(component["x"], component["y"], component["x"] + width, component["y"] + height):
                intruders += 1
        if intruders:
            failures.append(f"{intruders} cells inside the macro keep-outs")

    # room for hold buffers: cell density in the band beside each column's pins
    band = float(settings["SLICE_HOLD_BAND"])
    limit = float(settings["SLICE_HOLD_BAND_DENSITY"])
    bottom = min(m["y"] for m in macros.values())
    top = max(m["y"] for m in macros.values()) + macro_height
    for index, column in enumerate(order):
        if expected[column] == "east":
            x0 = column_x[index] + macro_width + halo
        else:
            x0 = column_x[index] - halo - band
        filled = 0.0
        for component in components:
            width, height = sizes[component["master"]]
            if component["status"] == "FIXED":
                continue
            dx = min(component["x"] + width, x0 + band) - max(component["x"], x0)
            dy = min(component["y"] + height, top) - max(component["y"], bottom)
            if dx > 0 and dy > 0:
                filled += dx * dy
        density = filled / (band * (top - bottom))
        print(f"band beside column {column}: density {density:.2f}")
        if density > limit + 0.05:
            failures.append(f"band beside column {column} is {density:.2f} full")

    # pin sides and layers
    for name, (layer, x, y) in pins.items():
        base = name.split("[")[0]
        side = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else "other"
        want = "north" if base in NORTH else "south" if base in SOUTH else None
        if want is None:
            failures.append(f"port {name} is not in the pin plan")
        elif side != want:
            failures.append(f"port {name} is on the {side} edge, not {want}")
        if layer_number(layer) > TOP_LAYER:
            failures.append(f"port {name} is on {layer}")

    # routing layers
    for key in ("SLICE_SIGNAL_LAYERS", "SLICE_CLOCK_LAYERS"):
        low, high = (layer_number(v) for v in settings[key].split("-"))
        if low < 1 or high > TOP_LAYER:
            failures.append(f"{key} {settings[key]} leaves M1 to M{TOP_LAYER}")
    for layer in special_layers:
        if layer_number(layer) > TOP_LAYER:
            failures.append(f"supply wires on {layer}")

    # scan chains: count, balance and every scan register in one chain
    lengths = []
    members = set()
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                lengths.append(int(line.split()[5]))
            elif line.strip():
                members.add(line.strip())
    if int(settings["SLICE_SCAN_CHAINS"]) != SCAN_CHAINS or len(lengths) != SCAN_CHAINS:
        failures.append(f"{len(lengths)} scan chains, not {SCAN_CHAINS}")
    elif (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
        failures.append(f"scan chains of {min(lengths)} to {max(lengths)} registers")
    scan_registers = {c["name"] for c in components if fnmatch.fnmatchcase(c["master"], "SDF*")}
    if scan_registers != members:
        failures.append(f"{len(scan_registers ^ members)} scan registers outside the chains or unknown")
    print(f"scan chains {len(lengths)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


sys.exit(main())
