#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# The slice's drop from its pins and the top grid's drop at the slices add, so the sum of the two
# sign-off figures is held to the specification's limit for each rail.
DROP_MAX_PERCENT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = (("slice", "oitc_slice"), ("top", "oitc_top"))


def read_drops(path, design):
    report = json.loads(Path(path).read_text())
    if report.get("top") != design:
        raise ValueError(f"report of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("no ir check in the report (not run)")
    texts = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        text = texts.get(f"drop/{rail}")
        if text is None:
            raise ValueError(f"no drop/{rail} item")
        found = re.match(r"\s*(\d+(?:\.\d+)?) %", text)
        if found is None:
            raise ValueError(f"drop/{rail} reads {text!r}")
        drops[rail] = float(found.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    drops = {}
    for level, design in LEVELS:
        path = getattr(args, level)
        try:
            drops[level] = read_drops(path, design)
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL  {level}: could not read {path} ({error})")
    if len(drops) != len(LEVELS):
        return 1

    failures = 0
    for rail in RAILS:
        total = sum(drops[level][rail] for level, _ in LEVELS)
        verdict = "pass" if total <= DROP_MAX_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {rail}: {total:.3f}% (slice {drops['slice'][rail]:.3f}% and top {drops['top'][rail]:.3f}%)"
              f", at most {DROP_MAX_PERCENT}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
