#!/usr/bin/env python3
import argparse
import json
import re
import sys
from bisect import bisect_left, bisect_right
from collections import Counter
from pathlib import Path

# ASAP7 routing directions, held against the wires of every DEF read
DIRECTIONS = {"M2": "horizontal", "M3": "vertical", "M4": "horizontal",
              "M5": "vertical", "M6": "horizontal", "M7": "vertical"}
REGULAR = ("SIGNAL", "CLOCK")
LEFT_OUT = ("POWER", "GROUND")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "PATTERN", "ESTCAP",
                  "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "XTALK", "SHIELDNET"}
SPECIAL_ATTRIBUTES = {"USE", "VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SECTION = re.compile(r"(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|PINPROPERTIES|BLOCKAGES|SLOTS|FILLS|SPECIALNETS|NETS"
                     r"|SCANCHAINS|GROUPS|REGIONS|STYLES|COMPONENTMASKSHIFT|PROPERTYDEFINITIONS)\b")
READERS = {"VIAS": "_via", "SPECIALNETS": "_special", "NETS": "_net"}


class LayoutError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        self.exit(1, f"congestion: {message}\n")


def metal(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


class RoutedLayout:
    def __init__(self, path):
        self.design = None
        self.units = None
        self.die = None
        self.tracks = {}
        self.via_layers = {}
        self.horizontal = {}
        self.vertical = {}
        self.vias = []
        self.supply = {}
        self.uses = Counter()
        self.declared = None
        try:
            with open(path) as stream:
                self._read(stream)
        except OSError as error:
            raise LayoutError(f"could not read ({error.strerror})")
        if self.units is None or self.die is None:
            raise LayoutError("no UNITS or DIEAREA")
        if not self.tracks:
            raise LayoutError("no TRACKS statement")
        self.tracks = {key: sorted(coordinates) for key, coordinates in self.tracks.items()}
        if self.declared is None:
            raise LayoutError("no NETS section")
        read = sum(self.uses.values())
        if read != self.declared:
            raise LayoutError(f"{read} nets read of the {self.declared} declared")

    def _read(self, stream):
        section = None
        statement = []
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                self._header(text, number)
                found = SECTION.match(text)
                if found:
                    section = found.group(1)
                    if section == "NETS":
                        self.declared = int(text.split()[1])
                continue
            if text == f"END {section}":
                if statement:
                    raise LayoutError(f"line {number}: statement not closed before END {section}")
                section = None
                continue
            if section not in READERS:
                continue
            statement.append(text)
            if text.endswith(";"):
                tokens = " ".join(statement).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                statement = []
                try:
                    getattr(self, READERS[section])(tokens)
                except (IndexError, TypeError, ValueError) as error:
                    raise LayoutError(f"line {number}: unparsed statement ({error})")

    def _header(self, text, number):
        if text.startswith("DESIGN "):
            self.design = text.split()[1]
        elif text.startswith("UNITS DISTANCE MICRONS"):
            self.units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            found = re.fullmatch(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
            if not found:
                raise LayoutError(f"line {number}: DIEAREA is not a rectangle")
            self.die = [int(value) for value in found.groups()]
        elif text.startswith("TRACKS"):
            found = re.fullmatch(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                                 r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([\w\s]+?)\s*;", text)
            if not found:
                raise LayoutError(f"line {number}: unparsed TRACKS statement")
            axis, start, count, step, layers = found.groups()
            coordinates = range(int(start), int(start) + int(count) * int(step), int(step))
            for layer in layers.split():
                self.tracks.setdefault((layer, axis), set()).update(coordinates)

    def _via(self, tokens):
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token == "RECT" or token == "POLYGON":
                layers.add(tokens[index + 1])
        numbers = sorted(n for n in map(metal, layers) if n is not None)
        if len(numbers) != 2:
            raise ValueError(f"via {tokens[1]} joins {len(numbers)} metal layers")
        self.via_layers[tokens[1]] = tuple(numbers)

    def _through(self, name, layer):
        if name in self.via_layers:
            lower, upper = self.via_layers[name]
        else:
            found = re.fullmatch(r"VIA(\d)(\d)", name)
            if not found:
                raise ValueError(f"via {name} is not in the VIAS section")
            lower, upper = int(found.group(1)), int(found.group(2))
        here = metal(layer)
        if here not in (lower, upper):
            raise ValueError(f"via {name} on {layer}")
        return f"M{upper if here == lower else lower}", lower

    def _net(self, tokens):
        if tokens[0] != "-":
            raise ValueError(f"net statement begins with {tokens[0]}")
        use = "SIGNAL"
        horizontal = []
        vertical = []
        vias = []
        index = 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            index += 1
        while index < len(tokens) and tokens[index] != ";":
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword in ROUTE_STARTS:
                index = self._route(tokens, index, horizontal, vertical, vias)
                continue
            elif keyword not in NET_ATTRIBUTES:
                raise ValueError(f"net attribute {keyword}")
            while tokens[index] not in ("+", ";"):
                index += 1
        self.uses[use] += 1
        if use in LEFT_OUT:
            return
        if use not in REGULAR:
            raise ValueError(f"net {tokens[1]} of use {use}")
        for layer, segment in horizontal:
            self.horizontal.setdefault(layer, []).append(segment)
        for layer, segment in vertical:
            self.vertical.setdefault(layer, []).append(segment)
        self.vias.extend(vias)

    def _special(self, tokens):
        index = 2
        while tokens[index] not in ("+", ";"):
            index += 1
        while tokens[index] != ";":
            keyword = tokens[index + 1]
            index += 2
            if keyword in ROUTE_STARTS:
                index = self._special_route(tokens, index)
                continue
            if keyword == "RECT":
                layer = tokens[index]
                (x1, y1), index = self._point(tokens, index + 1, None)
                (x2, y2), index = self._point(tokens, index, None)
                self._supply(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                continue
            if keyword not in SPECIAL_ATTRIBUTES:
                raise ValueError(f"special net attribute {keyword}")
            while tokens[index] not in ("+", ";"):
                index += 1

    def _special_route(self, tokens, index):
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        previous = None
        while tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                    break
                index += 3
            elif token == "NEW":
                layer, width = tokens[index + 1], int(tokens[index + 2])
                previous = None
                index += 3
            elif token == "(":
                point, index = self._point(tokens, index, previous)
                if previous is not None:
                    half = width // 2
                    (x1, y1), (x2, y2) = previous, point
                    if x1 != x2 and y1 != y2:
                        raise ValueError(f"diagonal supply wire on {layer}")
                    if y1 == y2:
                        self._supply(layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        self._supply(layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                previous = point
            elif token == "DO":
                index += 7
            else:
                layer, _ = self._through(token, layer)
                index += 1
        return index

    def _supply(self, layer, x1, y1, x2, y2):
        if layer in DIRECTIONS:
            self.supply.setdefault(layer, []).append((x1, y1, x2, y2))

    def _point(self, tokens, index, previous):
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise ValueError(f"point ( {' '.join(values)} )")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return (x, y), close + 1

    def _route(self, tokens, index, horizontal, vertical, vias):
        layer = tokens[index]
        index += 1
        previous = None
        while tokens[index] not in ("+", ";"):
            token = tokens[index]
            if token == "NEW":
                layer = tokens[index + 1]
                previous = None
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                point, index = self._point(tokens, index, previous)
                if previous is not None:
                    self._segment(layer, previous, point, horizontal, vertical)
                previous = point
            elif token == "VIRTUAL":
                previous, index = self._point(tokens, index + 1, previous)
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError("RECT patch")
                index += 7
            elif token in ORIENTATIONS:
                index += 1
            else:
                if previous is None:
                    raise ValueError(f"via {token} without a point")
                layer, lower = self._through(token, layer)
                vias.append((previous[0], previous[1], lower))
                index += 1
        return index

    def _segment(self, layer, start, end, horizontal, vertical):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2 and x1 != x2:
            horizontal.append((layer, (y1, min(x1, x2), max(x1, x2))))
        elif x1 == x2 and y1 != y2:
            vertical.append((layer, (x1, min(y1, y2), max(y1, y2))))
        elif x1 != x2:
            raise ValueError(f"diagonal wire on {layer}")

    def microns(self, value):
        return value / self.units

    def check_directions(self):
        lines = []
        for layer, direction in DIRECTIONS.items():
            along_x = sum(b - a for _, a, b in self.horizontal.get(layer, []))
            along_y = sum(b - a for _, a, b in self.vertical.get(layer, []))
            total = along_x + along_y
            if total == 0:
                lines.append(f"{layer} {direction}, no wire")
                continue
            preferred = along_x if direction == "horizontal" else along_y
            if preferred * 2 <= total:
                raise LayoutError(f"{layer} is taken as {direction}, but only "
                                  f"{100.0 * preferred / total:.1f}% of its wire runs that way")
            lines.append(f"{layer} {direction}, {100.0 * preferred / total:.1f}% of "
                         f"{self.microns(total):.1f} um that way")

        lengths = []
        for layer in sorted((set(self.horizontal) | set(self.vertical)) - set(DIRECTIONS)):
            total = sum(b - a for _, a, b in self.horizontal.get(layer, []) + self.vertical.get(layer, []))
            lengths.append(f"{layer} {self.microns(total):.1f} um")
        lines.append("signal wire on other layers: " + (", ".join(lengths) if lengths else "none"))
        return lines


def clipped(segments, position_low, position_high, span_low, span_high):
    total = 0
    for position, low, high in segments:
        if position_low <= position < position_high:
            overlap = min(high, span_high) - max(low, span_low)
            if overlap > 0:
                total += overlap
    return total


def covered(rectangles, tracks, horizontal, box):
    x0, y0, x1, y1 = box
    total = 0
    for left, bottom, right, top in rectangles:
        if horizontal:
            low, high = max(bottom, y0), min(top, y1 - 1)
            overlap = min(right, x1) - max(left, x0)
        else:
            low, high = max(left, x0), min(right, x1 - 1)
            overlap = min(top, y1) - max(bottom, y0)
        if overlap > 0 and low <= high:
            total += overlap * (bisect_right(tracks, high) - bisect_left(tracks, low))
    return total


def usage(layout, name, box):
    x0, y0, x1, y1 = (round(value * layout.units) for value in box)
    die = layout.die
    if not (x0 < x1 and y0 < y1):
        raise LayoutError(f"region {name} is empty")
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        raise LayoutError(f"region {name} ({', '.join(f'{v:g}' for v in box)} um) is not inside the die")

    rows = []
    for layer, direction in DIRECTIONS.items():
        horizontal = direction == "horizontal"
        if horizontal:
            axis, across, extent = "Y", (y0, y1), x1 - x0
            along = clipped(layout.horizontal.get(layer, []), y0, y1, x0, x1)
            wrong_way = clipped(layout.vertical.get(layer, []), x0, x1, y0, y1)
        else:
            axis, across, extent = "X", (x0, x1), y1 - y0
            along = clipped(layout.vertical.get(layer, []), x0, x1, y0, y1)
            wrong_way = clipped(layout.horizontal.get(layer, []), y0, y1, x0, x1)
        if (layer, axis) not in layout.tracks:
            raise LayoutError(f"no TRACKS {axis} for {layer}")
        tracks = layout.tracks[(layer, axis)]
        count = bisect_left(tracks, across[1]) - bisect_left(tracks, across[0])
        if count == 0:
            raise LayoutError(f"region {name} holds no {layer} track")
        offered = count * extent
        supply = covered(layout.supply.get(layer, []), tracks, horizontal, (x0, y0, x1, y1))
        if supply >= offered:
            raise LayoutError(f"region {name}: supply wiring covers every {layer} track")
        wire = along + wrong_way
        rows.append((layer, direction, count, layout.microns(offered), layout.microns(supply),
                     layout.microns(wire), layout.microns(wrong_way),
                     100.0 * wire / offered, 100.0 * wire / (offered - supply)))

    vias = Counter(lower for x, y, lower in layout.vias if x0 <= x < x1 and y0 <= y < y1)
    return rows, vias


def format_region(layout, name, box, note):
    rows, vias = usage(layout, name, box)
    lines = [f"{name}{note}: x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um",
             f"{'layer':<6} {'direction':<11} {'tracks':>7} {'track um':>10} {'supply um':>10} {'wire um':>9} "
             f"{'wrong-way um':>13} {'usage':>7} {'of free':>8}"]
    for layer, direction, count, offered, supply, wire, wrong_way, percent, free in rows:
        lines.append(f"{layer:<6} {direction:<11} {count:>7} {offered:>10.1f} {supply:>10.1f} {wire:>9.1f} "
                     f"{wrong_way:>13.1f} {percent:>6.1f}% {free:>7.1f}%")
    busiest = max(rows, key=lambda row: row[8])
    lines.append(f"busiest layer {busiest[0]}, {busiest[7]:.1f}% of its tracks, "
                 f"{busiest[8]:.1f}% of those free of supply")
    levels = ", ".join(f"M{level}-M{level + 1} {vias[level]}" for level in sorted(vias))
    lines.append(f"signal vias {sum(vias.values())}" + (f" ({levels})" if levels else ""))
    return lines


def slice_regions(plan, units):
    regions = []
    die = plan["die"]
    core = plan["core"]
    strips = sorted(plan["strips"], key=lambda strip: strip["x"][0])
    for index, strip in enumerate(strips):
        columns = [str(column) for column in strip["columns"]]
        note = f" (columns {' and '.join(columns)})" if len(columns) > 1 else f" (column {columns[0]})"
        regions.append((f"strip {index}", [strip["x"][0], die[1], strip["x"][1], die[3]], note))

    edges = [core[0]] + [edge for strip in strips for edge in strip["x"]] + [core[2]]
    for low, high in zip(edges[0::2], edges[1::2]):
        inside = {macro["column"] for macro in plan["macros"] if low - 1.0 / units <= macro["x"] < high}
        if not inside:
            raise LayoutError(f"the gap from x {low} to {high} um holds no register-file column")
        names = sorted(map(str, inside))
        label = f"column {names[0]}" if len(names) == 1 else f"columns {' and '.join(names)}"
        regions.append((label, [low, die[1], high, die[3]], ""))
    return regions


def top_regions(geometry):
    die = geometry["die"]
    north = geometry["north_band"]
    south = geometry["south_band"]
    column = geometry["column"]
    width = geometry["slice_size"][0]
    regions = [("north band", [die[0], north[0], die[2], north[1]], ""),
               ("centre column", [column[0], south[1], column[1], north[0]], ""),
               ("south band", [die[0], south[0], die[2], south[1]], "")]

    # the band in pieces, to show how the beat buses thin out away from the column
    pieces = [(f"north band over u_slice{entry['index']}", entry["x"], entry["x"] + width)
              for entry in geometry["slices"]]
    pieces.append(("north band over the column", column[0], column[1]))
    for name, low, high in sorted(pieces, key=lambda piece: piece[1]):
        regions.append((name, [low, north[0], high, north[1]], ""))
    return regions


def extra_region(text):
    found = re.fullmatch(r"([^=]+)=([^,]+),([^,]+),([^,]+),([^,]+)", text)
    if not found:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=X0,Y0,X1,Y1")
    try:
        return found.group(1), [float(value) for value in found.groups()[1:]], ""
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} holds a value that is not a number")


def main():
    parser = Parser(description="Routed signal wire against the tracks of given regions, M2 to M7.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    floorplan = parser.add_mutually_exclusive_group(required=True)
    floorplan.add_argument("--plan", help="slice plan.json: strips and register-file columns")
    floorplan.add_argument("--geometry", help="top geometry.json: bands and centre column")
    parser.add_argument("--region", action="append", type=extra_region, default=[],
                        help="further region NAME=X0,Y0,X1,Y1 in um")
    parser.add_argument("--out", help="report file, written only when every figure was computed")
    args = parser.parse_args()

    if args.out:
        Path(args.out).unlink(missing_ok=True)
    source = args.plan or args.geometry
    try:
        floorplan_data = json.loads(Path(source).read_text())
    except (OSError, ValueError) as error:
        print(f"congestion: {source}: could not read ({error})", file=sys.stderr)
        return 1

    try:
        layout = RoutedLayout(args.def_file)
        directions = layout.check_directions()
        die = [layout.microns(value) for value in layout.die]
        if any(abs(a - b) > 1e-3 for a, b in zip(die, floorplan_data["die"])):
            raise LayoutError(f"die {die} is not the floorplan's {floorplan_data['die']}")
        if args.plan:
            if layout.design != floorplan_data["design"]:
                raise LayoutError(f"design {layout.design} is not the plan's {floorplan_data['design']}")
            regions = slice_regions(floorplan_data, layout.units)
        else:
            regions = top_regions(floorplan_data)
        regions += args.region

        left_out = sum(layout.uses[use] for use in LEFT_OUT)
        lines = [f"layout {args.def_file} ({layout.design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um)",
                 f"nets read {layout.declared}: {layout.uses['SIGNAL']} signal, {layout.uses['CLOCK']} clock, "
                 f"{left_out} power or ground left out",
                 "wire is the routed centre line, supply is the track length under the supply nets' own wiring, "
                 "and macro obstructions are not taken off",
                 *directions]
        for name, box, note in regions:
            lines.append("")
            lines.extend(format_region(layout, name, box, note))
    except LayoutError as error:
        print(f"congestion: {args.def_file}: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, ValueError) as error:
        print(f"congestion: {source}: unreadable floorplan entry ({error!r})", file=sys.stderr)
        return 1

    report = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(report)
    else:
        sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
