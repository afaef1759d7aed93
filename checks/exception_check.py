#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PATH = re.compile(r"path (\S+) (\S+) (\S+) (\S+) (-?\d+(?:\.\d+)?)$")
ENDS = re.compile(r"ends (\d+) paths (\d+)$")


def read_paths(path):
    paths = {}
    exceptions = []
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = PATH.match(line)
            if match:
                start, start_clock, end, end_clock, slack = match.groups()
                paths[(start, end)] = (start_clock, end_clock, float(slack))
            elif line.startswith("exception "):
                exceptions.append(line[len("exception "):])
            elif line == "complete":
                complete = True
            elif not (line.startswith("sdc ") or ENDS.match(line)):
                raise ValueError(f"{path} line {number} is not understood: {line!r}")
    if not complete:
        raise ValueError(f"{path} is not complete")
    return paths, exceptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--with", dest="kept", required=True, help="paths with the constraints as written")
    parser.add_argument("--without", required=True, help="paths without the set_false_path lines")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kept, exceptions = read_paths(args.kept)
        dropped, _ = read_paths(args.without)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    removed = {key: value for key, value in dropped.items() if key not in kept}
    groups = collections.Counter()
    worst = {}
    hops = []
    for (start, end), (start_clock, end_clock, slack) in sorted(removed.items()):
        pin = end.rsplit("/", 1)[-1]
        group = (start_clock, end_clock, pin)
        groups[group] += 1
        worst[group] = min(slack, worst.get(group, slack))
        if pin == "SI":
            hops.append(f"{start} ({start_clock}) to {end} ({end_clock})")

    lines = [f"mode {args.mode}"]
    lines += [f"exception {text}" for text in exceptions]
    for (start_clock, end_clock, pin), count in sorted(groups.items()):
        lines.append(f"removed {count} hold paths from {start_clock} to {end_clock} pin {pin}, "
                     f"worst {worst[(start_clock, end_clock, pin)]:.1f} ps without the exception")
    lines.append(f"removed {len(removed)} of {len(dropped)} paths, {len(hops)} of them scan hops")

    # In shift every scan hop must stay timed: a hop that fails hold is mended in the chain order or
    # its lockup latch, never by an exception.
    status = 0
    if args.mode == "shift" and hops:
        status = 1
        lines += [f"FAIL scan hop out of timing: {hop}" for hop in hops]
    lines.append("PASS" if status == 0 else "FAIL")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
