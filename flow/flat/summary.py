#!/usr/bin/env python3
"""Summary of the flat timing sessions, one line per mode and corner."""

import argparse
import pathlib
import re
import sys

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LEVELS = ("top",) + SLICES
NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
PATTERNS = {
    "corner": re.compile(r"corner (ss|ff)$"),
    "mode": re.compile(r"mode (\w+)$"),
    "check": re.compile(r"check (setup|hold)$"),
    "period_scale": re.compile(rf"period_scale {NUMBER}$"),
    "clock": re.compile(rf"clock {NAME} {NUMBER}$"),
    "input": re.compile(rf"input {NAME} {NAME}$"),
    "unannotated": re.compile(r"unannotated (\d+) partial (\d+) loaded (\d+)$"),
    "unconstrained": re.compile(r"unconstrained (\d+)$"),
    "worst": re.compile(rf"worst {NUMBER} {NAME} {NAME}$"),
    "level": re.compile(rf"level {NAME} {NAME} (?:none|{NUMBER} {NAME} {NAME})$"),
    "boundary": re.compile(rf"boundary {NAME} {NUMBER} {NUMBER} {NAME} {NUMBER} {NAME}$"),
    "seconds": re.compile(r"seconds (\d+)$"),
    "complete": re.compile(r"complete$"),
}
REFERENCE = re.compile(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]")


class Unreadable(Exception):
    pass


def level_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in SLICES and "/" in pin else "top"


def read_session(folder):
    path = folder / "timing.txt"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    session = {"clock": {}, "input": {}, "level": {}, "boundary": {}}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unreadable(f"{path} line {number} not understood: {line!r}")
        values = match.groups()
        if key == "clock":
            session["clock"][values[0]] = float(values[1])
        elif key == "input":
            session["input"][values[0]] = values[1]
        elif key == "level":
            start, end, slack, start_pin, end_pin = values
            if start not in LEVELS or end not in LEVELS:
                raise Unreadable(f"{path} line {number} names no level: {line!r}")
            session["level"][start, end] = None if slack is None else (float(slack), start_pin, end_pin)
        elif key == "boundary":
            slice_name, reference, earliest, input_pin, held, output_pin = values
            session["boundary"][slice_name] = (float(reference), float(earliest), input_pin, float(held), output_pin)
        elif key == "worst":
            session["worst"] = (float(values[0]), values[1], values[2])
        elif key == "unannotated":
            session["unannotated"] = tuple(int(value) for value in values)
        elif key in ("unconstrained", "seconds"):
            session[key] = int(values[0])
        elif key == "period_scale":
            session[key] = float(values[0])
        elif key == "complete":
            session[key] = number == len(lines)
        else:
            session[key] = values[0]
    optional = ("complete", "boundary")
    missing = [key for key in PATTERNS if key not in optional and (key not in session or session[key] == {})]
    if session.get("check") == "hold" and sorted(session["boundary"]) != list(SLICES):
        missing.append("the boundary of every slice")
    if not session.get("complete"):
        missing.append("the closing line")
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    pairs = [(start, end) for start in LEVELS for end in LEVELS]
    absent = [f"{start} to {end}" for start, end in pairs if (start, end) not in session["level"]]
    if absent:
        raise Unreadable(f"{path} lacks the levels {', '.join(absent)}")
    if f"{session['mode']}.{session['corner']}" != folder.name:
        raise Unreadable(f"{path} holds {session['mode']} at {session['corner']}, not {folder.name}")
    constraints = folder / "constraints.sdc"
    if not constraints.is_file():
        raise Unreadable(f"missing {constraints}")
    session["references"] = sorted({braced or bare for braced, bare in REFERENCE.findall(constraints.read_text())})
    return session


def judge(session, least_input, least_output):
    """Figures of one session, and the reasons it fails."""
    levels = session["level"]
    inside = {level: levels[level, level][0] for level in LEVELS if levels[level, level]}
    crossing = {pair: value for pair, value in levels.items() if pair[0] != pair[1] and value}
    worse = []
    for (start, end), (slack, _, _) in sorted(crossing.items()):
        own = [inside[level] for level in (start, end) if level in inside]
        if own and slack < min(own):
            worse.append(f"{start}>{end} {slack:.1f}")
    failures = []
    slacks = [session["worst"][0]] + [value[0] for value in levels.values() if value]
    if min(slacks) < 0:
        failures.append(f"negative {session['check']} slack {min(slacks):.1f} ps")
    for slice_name, (_, earliest, input_pin, held, output_pin) in sorted(session["boundary"].items()):
        if earliest < least_input:
            failures.append(f"{input_pin} changes {earliest:.1f} ps after the mean register clock, "
                            f"before the slice's {least_input:.0f} ps")
        if held > -least_output:
            failures.append(f"{output_pin} must hold {held:.1f} ps after the mean register clock, "
                            f"beyond the slice's {-least_output:.0f} ps")
    if session["unannotated"][2] > 0:
        failures.append(f"{session['unannotated'][2]} loaded nets without parasitics")
    return {
        "top": inside.get("top"),
        "slice": min((inside[level] for level in SLICES if level in inside), default=None),
        "crossing": min((value[0] for value in crossing.values()), default=None),
        "worse": worse,
        "failures": failures,
    }


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--least-input", type=float, required=True, help="slice's least input delay, ps")
    parser.add_argument("--least-output", type=float, required=True, help="slice's least output delay, ps")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    columns = "{:<6} {:<6} {:<6} {:>8} {:>8} {:>8} {:>9} {:>13} {:>8}  {}"
    lines = [columns.format("mode", "corner", "check", "worst", "top", "slices", "crossing",
                            "unconstrained", "seconds", "result"),
             columns.format("", "", "", "ps", "ps", "ps", "ps", "endpoints", "", "")]
    notes = []
    failed = False
    for folder in arguments.folders:
        mode, _, corner = folder.name.partition(".")
        try:
            session = read_session(folder)
        except Unreadable as reason:
            failed = True
            lines.append(columns.format(mode, corner, "", "", "", "", "", "", "", f"FAIL {reason}"))
            continue
        result = judge(session, arguments.least_input, arguments.least_output)
        failed = failed or bool(result["failures"])
        lines.append(columns.format(
            mode, corner, session["check"], figure(session["worst"][0]), figure(result["top"]),
            figure(result["slice"]), figure(result["crossing"]), session["unconstrained"],
            session["seconds"], "FAIL " + "; ".join(result["failures"]) if result["failures"] else "pass"))
        slack, start, end = session["worst"]
        crosses = "crosses the hierarchy" if level_of(start) != level_of(end) else "inside one level"
        clocks = ", ".join(f"{name} {period:.1f} ps" for name, period in session["clock"].items())
        notes.append(f"{mode} at {corner}: clocks {clocks}")
        notes.append(f"  worst {slack:.1f} ps from {start} to {end}, {crosses}")
        notes.append("  crossings worse than both levels' own worst: "
                     + (", ".join(result["worse"]) if result["worse"] else "none"))
        notes.append("  port delays refer to " + ", ".join(session["references"]))
        for slice_name, (reference, earliest, input_pin, held, output_pin) in sorted(session["boundary"].items()):
            notes.append(f"  {slice_name}: mean register clock {reference:.1f} ps, earliest input {earliest:+.1f} ps "
                         f"({input_pin}), outputs held to {held:+.1f} ps ({output_pin})")
    lines.append("")
    lines.extend(notes)
    lines.append("")
    lines.append("result: " + ("FAIL" if failed else "pass"))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
