#!/usr/bin/env python3
import argparse
import re
import sys

# every chain within this share of the shortest one
BALANCE_PERCENT = 5.0
HEADER = re.compile(r"chain (\d+) (\S+) (\S+) length (\d+)((?: \w+ \S+)*)$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            header = HEADER.match(line.rstrip("\n"))
            if header:
                fields = dict(zip(words[6::2], words[7::2]))
                chains.append({"index": int(header.group(1)), "scan_out": header.group(3),
                               "length": int(header.group(4)), "fields": fields,
                               "early": 0, "late": 0, "blocks": [], "lockup": False})
            elif not words:
                continue
            elif not chains or not line[0].isspace() or len(words) > 2:
                raise ValueError(f"line {number} is not understood: {line.strip()!r}")
            elif len(words) == 1:
                chains[-1]["late" if chains[-1]["lockup"] else "early"] += 1
            elif words[1] == "lockup" and not chains[-1]["lockup"]:
                chains[-1]["lockup"] = True
            elif words[1].isdigit():
                chains[-1]["blocks"].append((words[0], int(words[1])))
            else:
                raise ValueError(f"line {number} is not understood: {line.strip()!r}")
    if not chains:
        raise ValueError("no chains")
    return chains


def count_mismatch(chain):
    through = sum(length for _, length in chain["blocks"])
    listed = {"length": chain["early"] + through + chain["late"]}
    if chain["blocks"] or "blocks" in chain["fields"]:
        listed.update(early=chain["early"], blocks=through, late=chain["late"])
    stated = {"length": chain["length"]}
    for key in listed.keys() - {"length"}:
        if not chain["fields"].get(key, "").isdigit():
            return f"no {key} count in the header"
        stated[key] = int(chain["fields"][key])
    return None if stated == listed else f"the header states {stated}, the lines list {listed}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="stitching report of the level")
    parser.add_argument("--count", type=int, required=True, help="scan outputs of the level")
    parser.add_argument("--block-chains", help="stitching report of the block whose chains the level passes through")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        block_chains = read_chains(args.block_chains) if args.block_chains else []
    except (OSError, ValueError) as error:
        print(f"FAIL  could not read the chains ({error})")
        return 1

    failures = 0
    block = {}
    for chain in block_chains:
        mismatch = count_mismatch(chain)
        if mismatch:
            print(f"FAIL  block chain {chain['index']}: {mismatch}")
            failures += 1
        block[chain["index"]] = chain["length"]
    for chain in chains:
        problems = []
        mismatch = count_mismatch(chain)
        if mismatch:
            problems.append(mismatch)
        if args.block_chains:
            wrong = [name for name, length in chain["blocks"] if block.get(chain["index"]) != length]
            if wrong or not chain["blocks"]:
                problems.append(f"block chains {' '.join(wrong) or 'missing'} differ from the block's chain "
                                f"{chain['index']} ({block.get(chain['index'])})")
        parts = f"early {chain['early']}, blocks {len(chain['blocks'])}, late {chain['late']}"
        print(f"{'FAIL' if problems else 'pass'}  chain {chain['index']} to {chain['scan_out']}: "
              f"{chain['length']} registers ({parts}){': ' + '; '.join(problems) if problems else ''}")
        failures += bool(problems)

    outputs = sorted(chain["scan_out"] for chain in chains)
    wanted = sorted(f"scan_out[{k}]" for k in range(args.count))
    if outputs != wanted:
        print(f"FAIL  outputs: {len(outputs)} chains end at {' '.join(outputs)}, {args.count} scan outputs expected")
        failures += 1

    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    verdict = "pass" if spread <= BALANCE_PERCENT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  balance: {min(lengths)} to {max(lengths)} registers in {len(lengths)} chains "
          f"({spread:.2f}% of the shortest), at most {BALANCE_PERCENT}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
