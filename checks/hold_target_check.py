#!/usr/bin/env python3
"""Holds each level's hold cells, as its census counts them, to the level's target."""

import argparse
import re
import sys

TOTAL = re.compile(r"^hold cells\s+(\d+)\s+(\d+\.\d+)$")
OTHER = re.compile(r"^cells with hold inside their names, not counted: (.*)$")
VERDICT = re.compile(r"^census: (PASS|FAIL)")


def read(path):
    found = other = verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if TOTAL.match(line):
                found = int(TOTAL.match(line).group(1))
            elif OTHER.match(line):
                other = sum(int(count) for count in re.findall(r"\* (\d+) \(", OTHER.match(line).group(1)))
            elif VERDICT.match(line):
                verdict = VERDICT.match(line).group(1)
    if found is None or verdict is None:
        raise ValueError("no hold cell total or no verdict")
    return found, other or 0, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL=CENSUS=MOST, the census report and the most cells")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<16} {'hold cells':>10} {'others':>7} {'at most':>8}  result")
    for item in args.levels:
        try:
            level, path, most = item.split("=")
            found, other, verdict = read(path)
            most = int(most)
        except (OSError, ValueError) as error:
            print(f"{item:<16} FAIL  could not read ({error})")
            failed = True
            continue
        if verdict != "PASS":
            result = "FAIL  the census itself failed"
        elif found > most:
            result = f"FAIL  {found - most} over"
        else:
            result = "pass"
        failed = failed or result != "pass"
        print(f"{level:<16} {found:>10} {other:>7} {most:>8}  {result}")
    print("result: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
