#!/usr/bin/env python3
"""Shift simulation of a stitched netlist: a pattern is flushed through every scan chain with scan_en
held at 1, and each chain's length and data are compared with the stitching report."""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

BENCH = """\
`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  reg clock = 1'b0;
  reg [{last}:0] scan_in;
  wire [{last}:0] scan_out;
  reg [{last}:0] pattern [0:CYCLES];
  integer cycle, observed;
{clocks}
  {top} dut (
{ports});

  always #{half} clock = ~clock;

  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clock);
      #{sample};
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(observed);
    $finish;
  end
endmodule
"""


def read_chains(path):
    """Chains of a stitching report. A chain's lines name a register, a block and its chain length
    ("u_slice0 861"), or a lockup latch ("scan_lockup_0 lockup"), in chain order."""
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        head = re.match(r"chain (\d+) \S+ \S+ (.*)$", line)
        if head:
            fields = {key: int(value) for key, value in re.findall(r"\b(length|early|blocks|late) (\d+)", head.group(2))}
            if "length" not in fields:
                raise SystemExit(f"scan shift: {path}:{number}: chain without a length")
            current = int(head.group(1))
            chains[current] = {"fields": fields, "length": fields["length"], "items": []}
            continue
        words = line.replace("\\", "").split()
        if not words:
            continue
        if current is None:
            raise SystemExit(f"scan shift: {path}:{number}: line before the first chain: {line.strip()}")
        if len(words) == 1:
            chains[current]["items"].append(("register", words[0], 1))
        elif len(words) == 2 and words[1] == "lockup":
            chains[current]["items"].append(("lockup", words[0], 0))
        elif len(words) == 2 and words[1].isdigit():
            chains[current]["items"].append(("block", words[0], int(words[1])))
        else:
            raise SystemExit(f"scan shift: {path}:{number}: unparsed line: {line.strip()}")
    for chain in chains.values():
        chain["registers"] = [name for kind, name, _ in chain["items"] if kind == "register"]
    return chains


def check_report(chains, block_chains):
    """Problems within the report: lengths against the listed parts, and each block's count against
    the block's own report."""
    problems = []
    for number, chain in sorted(chains.items()):
        items = chain["items"]
        fields = chain["fields"]
        counted = sum(length for _, _, length in items)
        if counted != chain["length"]:
            problems.append(f"chain {number}: length {chain['length']}, the listed parts hold {counted}")
        lockups = [index for index, item in enumerate(items) if item[0] == "lockup"]
        if "early" in fields or "late" in fields:
            if len(lockups) != 1:
                problems.append(f"chain {number}: {len(lockups)} lockup latches, one expected")
            else:
                early = sum(1 for kind, _, _ in items[:lockups[0]] if kind == "register")
                late = sum(1 for kind, _, _ in items[lockups[0]:] if kind == "register")
                if (early, late) != (fields.get("early"), fields.get("late")):
                    problems.append(f"chain {number}: early {fields.get('early')} and late {fields.get('late')} "
                                    f"in the head line, {early} and {late} listed around the lockup latch")
        blocks = [(name, length) for kind, name, length in items if kind == "block"]
        if "blocks" in fields and sum(length for _, length in blocks) != fields["blocks"]:
            problems.append(f"chain {number}: blocks {fields['blocks']} in the head line, "
                            f"{sum(length for _, length in blocks)} listed")
        if blocks and block_chains is not None:
            own = block_chains.get(number, {}).get("length")
            for name, length in blocks:
                if length != own:
                    problems.append(f"chain {number}: {name} counted {length}, its own report gives {own}")
    return problems


def netlist_instances(text, top):
    """Cell instances of the top module, with their connection text."""
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"scan shift: module {top} is not in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    return {found.group(2).lstrip("\\"): (found.group(1), found.group(3)) for found in pattern.finditer(body)
            if found.group(1) not in ("input", "output", "inout", "wire", "assign", "module")}


def check_netlist(chains, instances, scan_pin):
    """Problems between the report and the netlist: every register with a scan input is in exactly
    one chain, and every block and lockup latch is there."""
    problems = []
    scan_registers = {name for name, (_, pins) in instances.items() if re.search(rf"\.{scan_pin}\s*\(", pins)}
    listed = [name for chain in chains.values() for name in chain["registers"]]
    twice = len(listed) - len(set(listed))
    if twice:
        problems.append(f"{twice} registers are listed twice")
    for label, names in (("listed but not scan registers of the netlist", set(listed) - scan_registers),
                         ("scan registers of the netlist in no chain", scan_registers - set(listed))):
        if names:
            problems.append(f"{len(names)} {label}, such as {sorted(names)[0]}")
    for number, chain in sorted(chains.items()):
        for kind, name, _ in chain["items"]:
            if kind != "register" and name not in instances:
                problems.append(f"chain {number}: {kind} {name} is not in the netlist")
    return problems, len(scan_registers)


def top_ports(text, top):
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    end = text.index("endmodule", start.end())
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
    for found in pattern.finditer(text, start.end(), end):
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
        ports[found.group(4)] = (found.group(1), width)
    return ports


def bench(top, ports, clocks, ties, scan_enable, period, cycles, width):
    """The bench: every clock from one source (a lagging one through a delay), scan_en high, the
    tied inputs at their values and the other inputs low."""
    declarations = []
    sources = {}
    for name, lag in clocks.items():
        if lag:
            declarations.append(f"  wire {name}_lagging;\n  assign #{lag} {name}_lagging = clock;")
            sources[name] = f"{name}_lagging"
        else:
            sources[name] = "clock"
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in sources:
            value = sources[name]
        elif name == scan_enable:
            value = "1'b1"
        elif name in ties:
            value = f"{port_width}'d{ties[name]}"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    missing = [name for name in (*clocks, scan_enable, *ties, "scan_in", "scan_out") if name not in ports]
    if missing:
        raise SystemExit(f"scan shift: {top} has no port {', '.join(missing)}")
    if ports["scan_in"][1] != width or ports["scan_out"][1] != width:
        raise SystemExit(f"scan shift: {top} has {ports['scan_in'][1]} scan inputs, the report {width} chains")
    return BENCH.format(cycles=cycles, last=width - 1, top=top, clocks="\n".join(declarations),
                        ports=",\n".join(connections), half=period / 2, sample=round(period * 0.9, 2))


def cell_models(sources, folder, flavours):
    """Runtime copies of the kit's cell models for a zero-delay run: no specify blocks, the timing
    checks' delayed nets replaced by the pins, and one copy for each Vt flavour of the netlist."""
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = pathlib.Path(source).read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
        text = text.replace("delayed_", "")
        for flavour in flavours:
            copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if flavour != "R":
                copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", copy, flags=re.S | re.M)
            path = folder / f"{pathlib.Path(source).stem}_{flavour}.v"
            path.write_text(copy)
            written.append(path)
    return written


def cut_chain(text, register, scan_pin):
    """The netlist with the scan input of one register tied low, a broken chain for the check to find."""
    found = re.search(rf"^\s*[A-Za-z_]\w*\s+(\\{re.escape(register)}|{re.escape(register)})\s+\(", text, re.M)
    if not found:
        raise SystemExit(f"scan shift: register {register} is not in the netlist")
    start = found.start()
    end = text.index(");", start)
    ports, count = re.subn(rf"\.{scan_pin}\([^()]*\)", f".{scan_pin}(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"scan shift: register {register} has no scan input to cut")
    return text[:start] + ports + text[end:]


def measured_length(observed, pattern, chain, least_overlap):
    """The chain's length as the delay at which its output repeats its input, and whether it repeats
    it inverted, or None."""
    outputs = [line[-1 - chain] for line in observed]
    inputs = [line[-1 - chain] for line in pattern]
    flipped = {"0": "1", "1": "0"}
    for delay in range(len(outputs) - least_overlap + 1):
        span = range(delay, len(outputs))
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in span):
            return delay + 1, False
        if all(outputs[cycle] == flipped.get(inputs[cycle - delay]) for cycle in span):
            return delay + 1, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the stitched netlist that the report describes")
    parser.add_argument("--top")
    parser.add_argument("--chains", help="stitching report: chains, lengths and registers")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--block-chains", help="the blocks' own stitching report")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--sim", help="simulator command that takes a file list and a top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port, NAME or NAME:LAG with a lag in ns behind the first (default clk)")
    parser.add_argument("--tie", action="append", default=[], help="input held at a value, NAME=VALUE")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-pin", default="SI", help="scan input pin of the registers")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--cut", type=int, help="tie the scan input of the middle register of this chain low")
    parser.add_argument("--models-only", action="store_true",
                        help="write the zero-delay cell models and their file list into WORK/cells and stop")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(args.cells, work / "cells", args.flavours.split())
    if args.models_only:
        (work / "cells" / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in models))
        print(f"scan shift: {len(models)} cell model files in {work / 'cells'}, listed in cells.f")
        return 0
    if not (args.netlist and args.top and args.chains and args.sim):
        parser.error("a shift run needs --netlist, --top, --chains and --sim")

    chains = read_chains(args.chains)
    if not chains:
        print(f"scan shift: no chains in {args.chains}")
        return 1
    width = max(chains) + 1
    block_chains = read_chains(args.block_chains) if args.block_chains else None
    text = pathlib.Path(args.netlist).read_text()
    problems = check_report(chains, block_chains)
    netlist_problems, scan_registers = check_netlist(chains, netlist_instances(text, args.top), args.scan_pin)
    problems += netlist_problems
    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        print(f"scan shift: the report {args.chains} does not match itself or {args.netlist}")
        return 1
    blocks = sum(length for chain in chains.values() for kind, _, length in chain["items"] if kind == "block")
    print(f"scan shift: report matches the netlist: {scan_registers} scan registers in {len(chains)} chains, "
          f"{blocks} more in blocks")

    netlist = pathlib.Path(args.netlist).resolve()
    if args.cut is not None:
        registers = chains[args.cut]["registers"]
        victim = registers[len(registers) // 2]
        netlist = work / "netlist_cut.v"
        netlist.write_text(cut_chain(text, victim, args.scan_pin))
        print(f"scan shift: chain {args.cut} cut at {victim}")

    clocks = {}
    for word in args.clock or ["clk"]:
        name, _, lag = word.partition(":")
        clocks[name] = float(lag) if lag else 0.0
    ties = dict(word.split("=", 1) for word in args.tie)
    cycles = max(chain["length"] for chain in chains.values()) + args.extra
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles + 1)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (work / "scan_shift_tb.sv").write_text(
        bench(args.top, top_ports(text, args.top), clocks, ties, args.scan_enable, args.period, cycles, width))
    files = [*models, *(pathlib.Path(model).resolve() for model in args.macro_model),
             *(pathlib.Path(block).resolve() for block in args.block_netlist), netlist.resolve(),
             (work / "scan_shift_tb.sv").resolve()]
    (work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["files.f", "scan_shift_tb"]
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        print(f"scan shift: the simulation did not end within {args.time_limit} s")
        return 1
    (work / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not observed_path.exists():
        print(f"scan shift: the simulation failed (exit {run.returncode}), see {work / 'sim.log'}")
        return 1
    observed = observed_path.read_text().split()
    if len(observed) != cycles or any(len(line) != width for line in observed):
        print(f"scan shift: {observed_path} holds {len(observed)} of {cycles} samples of {width} bits")
        return 1

    failed = 0
    for chain, expected in sorted(chains.items()):
        length, inverted = measured_length(observed, pattern, chain, args.extra)
        verdict = "pass" if length == expected["length"] and not inverted else "FAIL"
        failed += verdict == "FAIL"
        shown = "no match" if length is None else f"length {length}{' inverted' if inverted else ''}"
        print(f"chain {chain}: expected {expected['length']}, {shown}, {cycles} bits shifted: {verdict}")
    print(f"scan shift: {len(chains) - failed} of {len(chains)} chains pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
