#!/usr/bin/env python3
"""Copies a netlist with one register taken out and its value held constant."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("register", help="register name of the RTL, such as mode[1]")
    parser.add_argument("value", choices=("0", "1"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # the instance keeps the register's name, with the cell kind that synthesis appends after a $
    name = re.escape("\\" + args.register)
    instance = re.compile(r"^\s*(\w+)\s+" + name + r"(\$\S*)?\s+\((.*?)\);\n", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        print(f"tie_register: {len(found)} instances of {args.register} in {args.netlist}, expected 1", file=sys.stderr)
        return 1
    match = found[0]
    cell = match.group(1)
    if not re.match(r"S?DF", cell):
        print(f"tie_register: {args.register} is a {cell}, not a flip-flop", file=sys.stderr)
        return 1

    # an inverted output carries the complement of the register
    pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", match.group(3), re.S))
    outputs = [pin for pin in ("Q", "QN") if pin in pins]
    if len(outputs) != 1:
        print(f"tie_register: {args.register} ({cell}) has outputs {outputs}, expected one of Q and QN", file=sys.stderr)
        return 1
    pin = outputs[0]
    value = int(args.value) ^ (pin == "QN")
    net = pins[pin]

    end = text.find("endmodule", match.end())
    if end < 0:
        print(f"tie_register: no endmodule after {args.register}", file=sys.stderr)
        return 1
    tied = text[:match.start()] + text[match.end():end] + f"  assign {net} = 1'b{value};\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(tied)
    print(f"tie_register: {args.register} ({cell} {pin} on {net}) removed, held at {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
