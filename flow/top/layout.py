import re
from pathlib import Path


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = {}
        self.routed_layers = set()
        self._read(Path(path).read_text())
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")

    def _section(self, text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def _read(self, text):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if units:
            self.units = float(units.group(1))
        if die and units:
            self.die = [int(v) / self.units for v in die.groups()]

        place = re.compile(r"\+\s*(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        for statement in self._section(text, "COMPONENTS").split(";"):
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not head:
                continue
            found = place.search(statement)
            entry = {"master": head.group(2), "status": None}
            if found:
                entry.update(status=found.group(1), x=int(found.group(2)) / self.units,
                             y=int(found.group(3)) / self.units, orientation=found.group(4))
            self.components[head.group(1).replace("\\", "")] = entry

        for statement in self._section(text, "PINS").split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
            found = place.search(statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            entry = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL"}
            if found:
                entry.update(status=found.group(1), x=int(found.group(2)) / self.units,
                             y=int(found.group(3)) / self.units)
            self.pins[head.group(1).replace("\\", "")] = entry

        for statement in self._section(text, "BLOCKAGES").split(";"):
            found = re.search(r"-\s+PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if found:
                partial = re.search(r"\+\s*PARTIAL\s+([\d.]+)", statement)
                self.blockages.append({"box": [int(v) / self.units for v in found.groups()],
                                       "partial": float(partial.group(1)) if partial else None})

        segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s*\+\s*SHAPE\s+\w+\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in self._section(text, "SPECIALNETS").split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            wires = self.special.setdefault(head.group(1), {})
            for layer, width, x1, y1, x2, y2 in segment.findall(statement):
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                wires.setdefault(layer, []).append(
                    (x1 / self.units, y1 / self.units, x2 / self.units, y2 / self.units, int(width) / self.units))

        for statement in self._section(text, "NETS").split(";"):
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    def straps(self, net, layer, vertical):
        return [w for w in self.special.get(net, {}).get(layer, [])
                if (w[0] == w[2]) == vertical and (w[1] != w[3] or w[0] != w[2])]


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        current = None
        for line in Path(lef).read_text().splitlines():
            found = re.match(r"^\s*MACRO\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and current:
                sizes[current] = (float(found.group(1)), float(found.group(2)))
    return sizes
