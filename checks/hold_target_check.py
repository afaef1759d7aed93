#!/usr/bin/env python3
"""Holds each level's hold cells, those of every hold step as its census counts them, to the level's target."""

import argparse
import re
import sys

EVERY = re.compile(r"^hold cells of every step\s+(\d+)\s+\d+\.\d+$")
REPAIR = re.compile(r"^  hold\* \(hold repair\)\s+(\d+)\s+\d+\.\d+$")
STEP = re.compile(r"^  (\w+)\* \(([^)]+)\)\s+(\d+)\s+\d+\.\d+$")
VERDICT = re.compile(r"^census: (PASS|FAIL)")


def read(path):
    every = repair = verdict = None
    steps = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if EVERY.match(line):
                every = int(EVERY.match(line).group(1))
            elif REPAIR.match(line):
                repair = int(REPAIR.match(line).group(1))
            elif STEP.match(line):
                steps[STEP.match(line).group(1)] = int(STEP.match(line).group(3))
            elif VERDICT.match(line):
                verdict = VERDICT.match(line).group(1)
    # A census without the count of every step counts hold cells by name alone and is refused.
    if every is None or repair is None or verdict is None:
        raise ValueError("no count of every hold step, no count of hold repair or no verdict")
    if every != repair + sum(steps.values()):
        raise ValueError(f"{every} cells of every step, but repair and the other steps add up to "
                         f"{repair + sum(steps.values())}")
    return every, repair, every - repair, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL=CENSUS=MOST, the census report and the most cells")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<16} {'hold cells':>10} {'repair':>7} {'later':>6} {'at most':>8}  result")
    for item in args.levels:
        try:
            level, path, most = item.split("=")
            every, repair, later, verdict = read(path)
            most = int(most)
        except (OSError, ValueError) as error:
            print(f"{item.split('=')[0]:<16} FAIL  could not read {item} ({error})")
            failed = True
            continue
        if verdict != "PASS":
            result = "FAIL  the census itself failed"
        elif every > most:
            result = f"FAIL  {every - most} over"
        else:
            result = "pass"
        failed = failed or result != "pass"
        print(f"{level:<16} {every:>10} {repair:>7} {later:>6} {most:>8}  {result}")
    print("result: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
