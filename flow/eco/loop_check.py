#!/usr/bin/env python3
"""Fails unless every lane's insertion loop meets setup at SS and hold at FF on the extracted layout."""

import argparse
import re
import sys

LANE = re.compile(r"^lane (\d+) (setup|hold) (ss|ff) (\d+) ends slack (-?\d+\.\d) ps from (\S+) to (\S+)$")
SHIFT = re.compile(r"^shift hold ff slack (-?\d+\.\d) ps (into|out of) (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks")
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    seen = set()
    failures = []
    with open(args.slacks) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = LANE.match(line)
            shift = SHIFT.match(line)
            if match:
                lane, check, _, _, slack, _, end = match.groups()
                seen.add((int(lane), check))
                if float(slack) < 0:
                    failures.append(f"lane {lane} {check} slack {slack} ps at {end}")
            elif shift:
                seen.add(("shift", shift.group(2)))
                if float(shift.group(1)) < 0:
                    failures.append(f"shift hold slack {shift.group(1)} ps {shift.group(2)} {shift.group(3)}")
            else:
                failures.append(f"line not understood: {line}")
    missing = [(lane, check) for lane in range(args.lanes) for check in ("setup", "hold") if (lane, check) not in seen]
    if missing:
        failures.append(f"no slack for {missing}")
    for failure in failures:
        print(f"loop check: {failure}")
    print(f"loop check: {'failed' if failures else 'met'}, {len(seen)} checks read from {args.slacks}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
