import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import add_common_arguments, load
from design import fail as stop


def parse_args():
    parser = argparse.ArgumentParser()
    add_common_arguments(parser)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--north", required=True)
    parser.add_argument("--south", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--track", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--corner-keepout", type=float, required=True)
    return parser.parse_args()


def fail(message):
    stop("pins", message)


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def ports_by_pattern(names, patterns):
    chosen = []
    for pattern in patterns:
        group = sorted((n for n in names if fnmatch.fnmatchcase(bit_key(n)[0], pattern)), key=bit_key)
        chosen.extend(n for n in group if n not in chosen)
    return chosen


def north_order(ports):
    # the widest bus is split around the other ports, so clock and control sit at the edge's centre
    buses = {}
    for name in ports:
        buses.setdefault(bit_key(name)[0], []).append(name)
    widest = max(buses, key=lambda bus: len(buses[bus]))
    bits = buses[widest]
    others = [name for name in ports if bit_key(name)[0] != widest]
    half = len(bits) // 2
    return bits[:half] + others + bits[half:]


def free_tracks(width, offset, pitch, straps, core_x, keep):
    strap_offset, strap_width, strap_spacing, strap_pitch = straps
    # the grid's offset is the first strap's centre, counted from the core
    strap_offset += core_x - strap_width / 2
    span = 2 * strap_width + strap_spacing
    tracks = []
    x = offset
    while x < width:
        inside = (x - strap_offset) % strap_pitch
        if not (-keep <= inside <= span + keep or inside >= strap_pitch - keep):
            tracks.append(round(x, 3))
        x += pitch
    return tracks


def spread(ports, tracks, low, high):
    usable = [t for t in tracks if low <= t <= high]
    if len(usable) < len(ports):
        fail(f"{len(ports)} pins but {len(usable)} free tracks")
    step = len(usable) / len(ports)
    return [usable[int(step * (i + 0.5))] for i in range(len(ports))]


def main():
    args = parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)
    _, _, width, height = plan["die"]
    core_x = plan["core"][0]

    _, block = load(args)
    names = [bterm.getName() for bterm in block.getBTerms()]

    north = north_order(ports_by_pattern(names, args.north.split()))
    south = ports_by_pattern(names, args.south.split())
    placed = set(north) | set(south)
    missing = [n for n in names if n not in placed]
    if missing:
        fail("ports on no edge: " + ", ".join(missing))
    if len(placed) != len(north) + len(south):
        fail("a port matches both edges")

    offset, pitch = (float(v) for v in args.track.split())
    straps = [float(v) for v in args.straps.split()]
    tracks = free_tracks(width, offset, pitch, straps, core_x, 0.1)
    low = args.corner_keepout
    high = width - args.corner_keepout

    lines = []
    pins = {}
    for edge, ports, y in (("north", north, height), ("south", south, 0.0)):
        for name, x in zip(ports, spread(ports, tracks, low, high)):
            lines.append(f"place_pin -pin_name {{{name}}} -layer {args.layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
            pins[name] = {"edge": edge, "x": x}
    with open(args.out_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out_json, "w") as handle:
        json.dump({"layer": args.layer, "pins": pins}, handle, indent=1)
    print(f"pins: {len(north)} north, {len(south)} south on {args.layer}")


main()
