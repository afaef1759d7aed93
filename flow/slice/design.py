import sys

from openroad import Design, Tech


def fail(step, message):
    print(f"{step}: {message}", file=sys.stderr)
    sys.exit(1)


def add_common_arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-json", required=True)


def load(args):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    return tech, design.getBlock()
