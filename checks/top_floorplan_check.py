#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "top"))
from layout import Layout, macro_sizes

# targets of the specification's floorplan
CHANNEL_MAX = 12.0
SLICE_COUNT = 4
SLICE_ORIENTATION = "N"
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [("north", r"^frag\d+_"), ("south", r"^l2_\d+_"), ("west", r"^(clk|l2_clk|rst_n|l2_rst_n|scan_)")]
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
EDGE_TOLERANCE = 1.0
STRAP_CLEARANCE = 0.04
STRAP_REACH = 2.0

failures = []
passes = []


def check(condition, message):
    (passes if condition else failures).append(message)


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    if not found:
        raise ValueError(f"unknown layer {name}")
    return int(found.group(1))


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(settings):
    plan = settings["floorplan"]
    routing = settings["routing"]
    check(plan["channel"] <= CHANNEL_MAX and plan["channel_max"] <= CHANNEL_MAX,
          f"settings: channel {plan['channel']} um, limit {plan['channel_max']} um, at most {CHANNEL_MAX} um")
    check(plan["slice_count"] == SLICE_COUNT and ORIENTATIONS.get(plan["slice_orientation"]) == SLICE_ORIENTATION,
          f"settings: {plan['slice_count']} slices in {plan['slice_orientation']}")
    check(layer_index(routing["signal_layers"][-1]) <= layer_index(SIGNAL_TOP),
          f"settings: signal layers {'-'.join(routing['signal_layers'])}, top at most {SIGNAL_TOP}")
    check(layer_index(routing["pin_layer_max"]) <= layer_index(SIGNAL_TOP),
          f"settings: pins up to {routing['pin_layer_max']}")
    check(routing["supply_layers"] == SUPPLY_LAYERS, f"settings: supply mesh on {' '.join(routing['supply_layers'])}")
    for side, rule in settings["pins"].items():
        check(all(layer_index(layer) <= layer_index(SIGNAL_TOP) for layer in rule["layers"]),
              f"settings: {side} pins on {' '.join(rule['layers'])}")


def check_slices(layout, sizes):
    slices = {name: c for name, c in layout.components.items() if c["master"] == "oitc_slice"}
    check(len(slices) == SLICE_COUNT, f"slices: {len(slices)} instances of oitc_slice, {SLICE_COUNT} expected")
    ordered = sorted(slices.items(), key=lambda item: int(re.search(r"(\d+)$", item[0]).group(1)))
    for name, component in ordered:
        check(component["status"] in ("FIXED", "FIRM"), f"slices: {name} fixed ({component['status']})")
        check(component.get("orientation") == SLICE_ORIENTATION,
              f"slices: {name} in {component.get('orientation')}, {SLICE_ORIENTATION} expected")
    if len(ordered) != SLICE_COUNT or any(c["status"] is None for _, c in ordered):
        return []
    boxes = [box_of(c, sizes) for _, c in ordered]
    check(len({round(b[1], 3) for b in boxes}) == 1, "slices: one row (equal y)")
    check(all(boxes[k][2] <= boxes[k + 1][0] for k in range(len(boxes) - 1)),
          f"slices: {', '.join(n for n, _ in ordered)} from west to east without overlap")
    for first, second in ((0, 1), (2, 3)):
        gap = boxes[second][0] - boxes[first][2]
        check(0 < gap <= CHANNEL_MAX,
              f"channels: {ordered[first][0]} to {ordered[second][0]} {gap:.3f} um, at most {CHANNEL_MAX} um")
    check(boxes[2][0] > boxes[1][2], f"centre column: {boxes[2][0] - boxes[1][2]:.3f} um")
    return boxes


def check_macros(layout, sizes, settings, column):
    macros = {name: c for name, c in layout.components.items() if c["master"] in sizes}
    boxes = {}
    for name, component in macros.items():
        if component["status"] is None:
            check(False, f"macros: {name} not placed")
            continue
        boxes[name] = box_of(component, sizes)
        die = layout.die
        box = boxes[name]
        check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
              f"macros: {name} inside the die")
    names = sorted(boxes)
    clean = all(not overlaps(boxes[a], boxes[b]) for i, a in enumerate(names) for b in names[i + 1:])
    check(clean, f"macros: {len(names)} macros without overlap")

    for role in ("header", "fifo0", "fifo1"):
        place = settings["floorplan"][role]
        found = [n for n, c in macros.items() if c["master"] == place["master"] and re.search(place["hierarchy"], n)]
        check(len(found) == 1, f"srams: one {place['master']} matches {place['hierarchy']} ({len(found)})")
        if len(found) != 1 or found[0] not in boxes:
            continue
        component = macros[found[0]]
        box = boxes[found[0]]
        middle = (box[0] + box[2]) / 2
        centre = (column[0] + column[1]) / 2
        # fakeram pins lie on the west edge in R0, so R0 faces west from the column's east half
        facing = "west" if component["orientation"] in ("N", "FS") else "east"
        side = "east" if middle > centre else "west"
        check(component["orientation"] == ORIENTATIONS[place["orientation"]] and facing != side,
              f"srams: {found[0]} in {component['orientation']} on the column's {side} side, pins face {facing}")
        check(box[0] >= column[0] and box[2] <= column[1], f"srams: {found[0]} in the centre column")


def check_keepouts(layout, slice_boxes, halo):
    for index, box in enumerate(slice_boxes):
        covered = any(b["partial"] is None and b["box"][0] <= box[0] and b["box"][1] <= box[1]
                      and b["box"][2] >= box[2] and b["box"][3] >= box[3] for b in layout.blockages)
        check(covered, f"keep-outs: placement blockage over slice {index}")
    intruders = 0
    for name, component in layout.components.items():
        if component["master"] == "oitc_slice" or component["status"] not in ("PLACED", "FIXED", "FIRM"):
            continue
        for box in slice_boxes:
            if box[0] - halo < component["x"] < box[2] + halo - 1e-3 and box[1] - halo < component["y"] < box[3] + halo - 1e-3:
                intruders += 1
                break
    check(intruders == 0, f"keep-outs: {intruders} instances inside a slice's halo of {halo} um")


def check_pins(layout, column):
    die = layout.die
    edges = {"north": lambda p: abs(p["y"] - die[3]) <= EDGE_TOLERANCE,
             "south": lambda p: abs(p["y"] - die[1]) <= EDGE_TOLERANCE,
             "west": lambda p: abs(p["x"] - die[0]) <= EDGE_TOLERANCE}
    signal = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if "x" not in p]
    check(not unplaced, f"pins: {len(unplaced)} unplaced")
    sided = set()
    for side, pattern in PIN_SIDES:
        members = {n: p for n, p in signal.items() if re.search(pattern, n) and "x" in p}
        sided.update(members)
        wrong = [n for n, p in members.items() if not edges[side](p)]
        check(members and not wrong, f"pins: {len(members)} on the {side} edge, {len(wrong)} elsewhere")
        if side in ("north", "south"):
            outside = [n for n, p in members.items() if not column[0] <= p["x"] <= column[1]]
            check(not outside, f"pins: {side} pins over the centre column, {len(outside)} outside")
            groups = {}
            for name, pin in members.items():
                groups.setdefault(int(re.search(r"(\d+)_", name).group(1)), []).append(pin["x"])
            order = [groups[k] for k in sorted(groups)]
            check(all(max(order[k]) < min(order[k + 1]) for k in range(len(order) - 1)),
                  f"pins: {side} groups apart, group 0 westmost")
    # a pin on the track of a strap that runs out to its edge has no way into the core on its own layer
    blocked = []
    for name, pin in signal.items():
        if "x" not in pin:
            continue
        vertical = not edges["west"](pin)
        for net in ("VDD", "VSS"):
            for strap in layout.straps(net, pin["layer"], vertical=vertical):
                if vertical:
                    distance = abs(strap[0] - pin["x"])
                    reach = min(abs(strap[1] - pin["y"]), abs(strap[3] - pin["y"]))
                else:
                    distance = abs(strap[1] - pin["y"])
                    reach = min(abs(strap[0] - pin["x"]), abs(strap[2] - pin["x"]))
                if distance < strap[4] / 2 + STRAP_CLEARANCE and reach < STRAP_REACH:
                    blocked.append(name)
    check(not blocked, f"pins: {len(blocked)} on a strap's track {blocked[:3]}")
    stray = sorted(set(signal) - sided)
    check(not stray, f"pins: {len(stray)} without a side {stray[:3]}")
    high = [n for n, p in signal.items() if layer_index(p["layer"]) > layer_index(SIGNAL_TOP)]
    check(not high, f"pins: {len(high)} signal pins above {SIGNAL_TOP}")


def check_layers(layout):
    high = sorted(layer for layer in layout.routed_layers if layer_index(layer) > layer_index(SIGNAL_TOP))
    check(not high, f"routing: signal wires up to {SIGNAL_TOP} ({' '.join(high) or 'none above'})")
    for net in ("VDD", "VSS"):
        layers = layout.special.get(net, {})
        missing = [layer for layer in SUPPLY_LAYERS if not layers.get(layer)]
        check(not missing, f"supply: {net} straps on {' '.join(SUPPLY_LAYERS)}, missing {' '.join(missing) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = tomllib.loads(Path(args.settings).read_text())
        layout = Layout(args.def_file)
        sizes = macro_sizes(args.lef)
        check_settings(settings)
        slice_boxes = check_slices(layout, sizes)
        if len(slice_boxes) != SLICE_COUNT:
            raise ValueError("no slice row to measure the centre column from")
        column = [slice_boxes[1][2], slice_boxes[2][0]]
        check_macros(layout, sizes, settings, column)
        check_keepouts(layout, slice_boxes, settings["floorplan"]["slice_halo"])
        check_pins(layout, column)
        check_layers(layout)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        failures.append(f"check could not run: {error!r}")

    for message in passes:
        print(f"pass  {message}")
    for message in failures:
        print(f"FAIL  {message}")
    print(f"top floorplan: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures or not passes else 0)


if __name__ == "__main__":
    main()
