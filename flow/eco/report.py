#!/usr/bin/env python3
"""ECO report: the layout against the base, the new register's clock and chain, and the loop's slack."""

import argparse
import collections
import re
import sys

from netlist import Graph, Library, Netlist

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?\s*;?\s*$")


def read_def(path):
    """Components (master, status, x, y, orientation), the die area and the text of the pins section."""
    components = {}
    die = None
    pins = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"component line not understood: {line.strip()}")
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), match.group(4), match.group(5), match.group(6), match.group(7))
            elif section == "pins":
                pins.append(line.strip())
    return components, die, pins


def hops(graph, net, scan_in, chain_cells):
    """Scan inputs and output ports that a net reaches through buffers and inverters alone."""
    found = []
    for name, pin in graph.loads.get(net, []):
        if name == "port":
            if pin.startswith("scan_out"):
                found.append(("port", pin))
            continue
        instance = graph.netlist.instances[name]
        if pin == scan_in:
            found.append((name, pin))
        elif re.match(chain_cells, instance.cell):
            for inner_pin, inner in instance.pins.items():
                if inner_pin != pin:
                    found += hops(graph, inner, scan_in, chain_cells)
    return found


def chains(graph, register_out, scan_in, chain_cells):
    """Registers of each chain from its scan input port to its scan output port."""
    found = {}
    ports = [bit for bit in graph.netlist.port_bits(graph.netlist.inputs) if bit.startswith("scan_in")]
    for port in ports:
        order = []
        net = port
        while True:
            reached = hops(graph, net, scan_in, chain_cells)
            if len(reached) != 1:
                raise ValueError(f"chain from {port} forks or ends after {order[-1:]}: {reached}")
            name, pin = reached[0]
            if name == "port":
                found[port] = (pin, order)
                break
            order.append(name)
            net = graph.netlist.instances[name].pins[register_out]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--physical", required=True, help="filler and tap cells (regular expression)")
    parser.add_argument("--register", required=True, help="the register that the revision adds")
    parser.add_argument("--neighbour", required=True, help="the register it follows in its chain")
    parser.add_argument("--chain-cells", required=True)
    parser.add_argument("--chain-tolerance", type=float, default=5.0, help="chain lengths, percent of their mean")
    parser.add_argument("--loop", required=True, help="slack lines of the loop timing")
    parser.add_argument("--patch-summary", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    physical = re.compile(args.physical)

    # placement against the base
    base, base_die, base_pins = read_def(args.base_def)
    eco, die, pins = read_def(args.def_path)
    logic = lambda items: {name: value for name, value in items.items() if not physical.match(value[0])}
    base_logic, eco_logic = logic(base), logic(eco)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    common = set(base_logic) & set(eco_logic)
    resized = sorted(name for name in common if base_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in common if base_logic[name][2:] != eco_logic[name][2:])
    clock = sorted(name for name in moved + resized + removed if name.startswith("clkbuf_") or name.startswith("clkload"))
    macros = sorted(name for name in moved + resized + removed if base_logic[name][1] in ("FIXED", "FIRM"))
    lines.append(f"instances in the base: {len(base_logic)} (fillers and taps left out), in the ECO: {len(eco_logic)}")
    lines.append(f"cells added: {len(added)}")
    for master, count in sorted(collections.Counter(eco_logic[name][0] for name in added).items()):
        lines.append(f"  added {master} {count}")
    lines.append(f"cells removed: {len(removed)}")
    for master, count in sorted(collections.Counter(base_logic[name][0] for name in removed).items()):
        lines.append(f"  removed {master} {count}")
    lines.append(f"cells resized: {len(resized)}")
    lines.append(f"cells moved: {len(moved)} ({100.0 * len(moved) / len(base_logic):.3f} % of the base)")
    for name in moved[:20]:
        lines.append(f"  moved {name}")
    lines.append(f"clock tree cells moved, resized or removed: {len(clock)}; fixed cells: {len(macros)}")
    fillers = sum(1 for value in base.values() if physical.match(value[0])), sum(1 for value in eco.values() if physical.match(value[0]))
    lines.append(f"fillers and taps: {fillers[0]} in the base, {fillers[1]} in the ECO")
    lines.append(f"outline {'unchanged' if die == base_die else 'CHANGED'}, pins {'unchanged' if pins == base_pins else 'CHANGED'}")
    if clock or macros or die != base_die or pins != base_pins:
        failures.append("clock tree, fixed cells, outline or pins changed")

    # the new register and the chains
    library = Library(args.lib)
    graph = Graph(Netlist(args.netlist, args.top), library)
    base_graph = Graph(Netlist(args.base_netlist, args.top), library)
    register = graph.netlist.instances.get(args.register)
    neighbour = graph.netlist.instances.get(args.neighbour)
    if register is None or neighbour is None:
        failures.append(f"no register {args.register} or {args.neighbour} in the ECO netlist")
    else:
        same = register.pins["CLK"] == neighbour.pins["CLK"]
        lines.append(f"new register {args.register} ({register.cell}) on clock net {register.pins['CLK']}, "
                     f"{'the same as' if same else 'NOT the same as'} {args.neighbour}")
        if not same:
            failures.append("the new register is not on its neighbour's clock net")
    eco_chains = chains(graph, "QN", "SI", args.chain_cells)
    base_chains = chains(base_graph, "QN", "SI", args.chain_cells)
    lengths = [len(order) for _, order in eco_chains.values()]
    mean = sum(lengths) / len(lengths)
    for port in sorted(eco_chains):
        out, order = eco_chains[port]
        where = ""
        if args.register in order:
            index = order.index(args.register)
            before = order[index - 1] if index else port
            where = f", new register at {index + 1}, behind {before}"
            if before != args.neighbour:
                failures.append(f"the new register follows {before}, not {args.neighbour}")
        lines.append(f"chain {port} to {out}: {len(order)} registers (base {len(base_chains[port][1])}){where}")
    spread = max(abs(length - mean) for length in lengths) / mean * 100
    lines.append(f"chain lengths within {spread:.2f} % of their mean {mean:.1f} (limit {args.chain_tolerance} %)")
    if spread > args.chain_tolerance:
        failures.append("chain lengths spread too far")
    if not any(args.register in order for _, order in eco_chains.values()):
        failures.append("the new register is in no chain")

    # loop timing and the patch
    with open(args.loop) as handle:
        loop = [line.rstrip() for line in handle if line.strip()]
    lines.append("insertion loop, worst paths on the extracted layout:")
    lines += ["  " + line for line in loop]
    with open(args.patch_summary) as handle:
        summary = handle.read().splitlines()
    lines.append("patch:")
    lines += ["  " + line for line in summary if line.startswith(("cells added", "cells removed", "direction", "new register"))]

    lines.append("result: " + ("; ".join(failures) if failures else "layout checks met"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
