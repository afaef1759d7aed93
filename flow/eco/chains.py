#!/usr/bin/env python3
"""Stitching report of the ECO slice: the base's report with the new register behind its neighbour."""

import argparse
import re
import sys


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="stitching report of the base")
    parser.add_argument("--chain", type=int, help="chain of the neighbour; by default the one that holds it")
    parser.add_argument("--neighbour", required=True, help="register that the new one follows")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    if args.chain is None:
        holders = []
        current = None
        for line in lines:
            head = re.match(r"chain (\d+) ", line)
            if head:
                current = int(head.group(1))
            elif line.strip().replace("\\", "") == args.neighbour:
                holders.append(current)
        if len(holders) != 1:
            print(f"eco chains: {args.neighbour} found in chains {holders}, expected in one", file=sys.stderr)
            sys.exit(1)
        args.chain = holders[0]
    result = []
    current = None
    header = None
    found = 0
    for line in lines:
        head = re.match(r"chain (\d+) ", line)
        if head:
            current = int(head.group(1))
            if current == args.chain:
                header = len(result)
            result.append(line)
            continue
        result.append(line)
        if current == args.chain and line.strip().replace("\\", "") == args.neighbour:
            result.append("  " + escaped(args.register))
            found += 1

    if header is None or found != 1:
        print(f"eco chains: {args.neighbour} found {found} times in chain {args.chain}, expected once",
              file=sys.stderr)
        sys.exit(1)
    length = re.search(r"\blength (\d+)\b", result[header])
    if not length:
        print(f"eco chains: chain {args.chain} has no length", file=sys.stderr)
        sys.exit(1)
    result[header] = re.sub(r"\blength \d+\b", f"length {int(length.group(1)) + 1}", result[header])

    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")


if __name__ == "__main__":
    main()
