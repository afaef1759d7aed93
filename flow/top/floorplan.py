#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import macro_sizes
from pins import read_tracks


def macro_size(sizes, master, lef_files):
    if master not in sizes:
        sys.exit(f"floorplan: no SIZE for {master} in {' '.join(lef_files)}")
    return sizes[master]


def pin_span(lef_files, master):
    low, high = None, None
    for lef in lef_files:
        current = pin = None
        for line in Path(lef).read_text().splitlines():
            found = re.match(r"^\s*MACRO\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"^\s*PIN\s+(\S+)", line)
            if found:
                pin = found.group(1)
            found = re.match(r"^\s*RECT\s+(\S+)\s+\S+\s+(\S+)", line)
            if found and current == master and pin not in (None, "VDD", "VSS"):
                x0, x1 = float(found.group(1)), float(found.group(2))
                low = x0 if low is None else min(low, x0)
                high = x1 if high is None else max(high, x1)
    if low is None:
        sys.exit(f"floorplan: no signal pins for {master} in {' '.join(lef_files)}")
    return low, high


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tracks", help="routing tracks, to keep the SRAM pins clear of the access layers' tracks")
    parser.add_argument("--access-layers", nargs="+", default=["M3", "M5"])
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    plan = settings["floorplan"]
    site = plan["site_width"]
    row = plan["row_height"]
    grid = plan["macro_grid"]
    margin_x, margin_y = plan["core_margin"]

    sizes = macro_sizes(args.lef)
    slice_w, slice_h = macro_size(sizes, "oitc_slice", args.lef)

    # slices in one row, channels and centre column snapped to the macro grid
    slice_y = snap_up(plan["south_band"], row)
    x = [margin_x]
    x.append(snap(x[0] + slice_w + plan["channel"], grid))
    x.append(snap_up(x[1] + slice_w + plan["centre_column"], grid))
    x.append(snap(x[2] + slice_w + plan["channel"], grid))
    core_x1 = snap_up(x[3] + slice_w, site)
    die_w = round(core_x1 + margin_x, 4)
    die_h = round(snap_up(slice_y + slice_h + plan["north_band"], row), 4)
    core = [margin_x, margin_y, core_x1, round(die_h - margin_y, 4)]

    channels = [x[1] - x[0] - slice_w, x[3] - x[2] - slice_w]
    for gap in channels:
        if gap <= 0 or gap > plan["channel_max"]:
            sys.exit(f"floorplan: channel {gap:.3f} um outside 0 to {plan['channel_max']} um")

    column = [x[1] + slice_w, x[2]]
    slices = [{"index": k, "x": round(x[k], 4), "y": round(slice_y, 4), "orientation": plan["slice_orientation"]}
              for k in range(plan["slice_count"])]

    # srams on the column's sides, a slice halo and an sram halo from the slice
    srams = {}
    gap = plan["slice_halo"] + plan["sram_halo"]
    for role in ("header", "fifo0", "fifo1"):
        item = plan[role]
        width, height = macro_size(sizes, item["master"], args.lef)
        if item["side"] == "east":
            sram_x = snap(column[1] - gap - width, site)
        else:
            sram_x = snap_up(column[0] + gap, site)
        # A via on an M3 or M5 track across the M4 pins comes within the spacing of the SRAM's supply
        # rails, which end 24 nm inside the pins, and the router cannot close there: the SRAM moves by
        # sites away from its slice until no such track crosses its pins.
        if args.tracks:
            tracks = read_tracks(args.tracks)
            low, high = pin_span(args.lef, item["master"])
            if item["orientation"] == "MY":
                low, high = width - high, width - low
            step = site if item["side"] == "west" else -site
            for _ in range(9):
                crossed = False
                for layer in args.access_layers:
                    offset, pitch = tracks[layer][:2]
                    first = math.ceil(round((sram_x + low - offset) / pitch, 6))
                    crossed = crossed or offset + first * pitch <= sram_x + high
                if not crossed:
                    break
                sram_x += step
            else:
                sys.exit(f"floorplan: {role}'s pins stay across {' and '.join(args.access_layers)} tracks")
        if item["anchor"] == "top":
            sram_y = snap(slice_y + slice_h - height, row)
        else:
            sram_y = slice_y
        srams[role] = {"master": item["master"], "hierarchy": item["hierarchy"], "x": round(sram_x, 4),
                       "y": round(sram_y, 4), "width": width, "height": height,
                       "orientation": item["orientation"]}

    geometry = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": core,
        "slice_size": [slice_w, slice_h],
        "slices": slices,
        "channels": [round(c, 4) for c in channels],
        "column": [round(c, 4) for c in column],
        "north_band": [round(slice_y + slice_h, 4), die_h],
        "south_band": [0.0, round(slice_y, 4)],
        "srams": srams,
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "geometry.json").write_text(json.dumps(geometry, indent=2) + "\n")

    power = settings["power"]
    routing = settings["routing"]
    lines = [
        "# generated by flow/top/floorplan.py from flow/top/settings.toml and the macro LEFs",
        f"set die_area {{{' '.join(f'{v:g}' for v in geometry['die'])}}}",
        f"set core_area {{{' '.join(f'{v:g}' for v in core)}}}",
        f"set site {plan['site']}",
        "set slice_places {" + " ".join("{%g %g %s}" % (s["x"], s["y"], s["orientation"]) for s in slices) + "}",
        f"set slice_halo {plan['slice_halo']:g}",
        f"set sram_halo {plan['sram_halo']:g}",
        f"set tap_distance {plan['tap_distance']:g}",
        f"set tap_cell {plan['tap_cell']}",
        "set sram_places {}",
    ]
    for role, item in srams.items():
        lines.append(f"dict set sram_places {role} {{master {item['master']} hierarchy {{{item['hierarchy']}}} "
                     f"x {item['x']:g} y {item['y']:g} orientation {item['orientation']}}}")
    north = geometry["north_band"]
    south = geometry["south_band"]
    bands = [[core[0], north[0], column[0], core[3]], [column[1], north[0], core[2], core[3]],
             [core[0], core[1], column[0], south[1]], [column[1], core[1], core[2], south[1]]]
    lines.append("set band_boxes {" + " ".join("{" + " ".join(f"{v:g}" for v in box) + "}" for box in bands) + "}")
    channel_boxes = [[x[0] + slice_w, slice_y, x[1], slice_y + slice_h], [x[2] + slice_w, slice_y, x[3], slice_y + slice_h]]
    lines.append("set channel_boxes {" + " ".join("{" + " ".join(f"{v:g}" for v in box) + "}" for box in channel_boxes) + "}")
    cuts = [(x[0] + slice_w + x[1]) / 2, column[0], column[1], (x[2] + slice_w + x[3]) / 2]
    lines.append("set band_cuts {" + " ".join(f"{v:g}" for v in cuts) + "}")
    lines.append(f"set north_band {{{north[0]:g} {core[3]:g}}}")
    lines.append(f"set south_band {{{core[1]:g} {south[1]:g}}}")
    lines.append(f"set band_density {settings['place']['band_density']:g}")
    lines.append(f"set place_density {settings['place']['density']:g}")
    lines.append("set sram_masters {" + " ".join(sorted({item["master"] for item in srams.values()})) + "}")
    lines.append(f"set estimate_slice_w {power['estimate_slice_w']:g}")
    lines.append(f"set estimate_sram_w {power['estimate_sram_w']:g}")
    lines.append(f"set signal_layers {{{' '.join(routing['signal_layers'])}}}")
    lines.append(f"set supply_layers {{{' '.join(routing['supply_layers'])}}}")
    lines.append(f"set rail_width {power['rail_width']:g}")
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        strap = power[layer]
        lines.append(f"set strap({layer}) {{{strap['width']:g} {strap['spacing']:g} {strap['pitch']:g} "
                     f"{strap['offset']:g} {strap['first']}}}")
    lines.append(f"set fifo_master {power['fifo_master']}")
    for layer in ("M6", "M7"):
        strap = power[f"fifo_{layer}"]
        lines.append(f"set fifo_strap({layer}) {{{strap['width']:g} {strap['spacing']:g} {strap['pitch']:g} "
                     f"{strap['offset']:g}}}")
    for layer, pitch in power["cut_pitch"].items():
        lines.append(f"set cut_pitch({layer}) {pitch:g}")
    (out / "geometry.tcl").write_text("\n".join(lines) + "\n")

    print(f"die {die_w:.3f} x {die_h:.3f} um, channels {channels[0]:.3f} and {channels[1]:.3f} um, "
          f"centre column {column[1] - column[0]:.3f} um")


if __name__ == "__main__":
    main()
