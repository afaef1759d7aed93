#!/usr/bin/env python3
"""Shift simulation of the routed slice netlist: a pattern is flushed through every scan chain with
scan_en held at 1, and each chain's length and data are compared with the stitching report."""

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
  reg clk = 1'b0;
  reg [{last}:0] scan_in;
  wire [{last}:0] scan_out;
  reg [{last}:0] pattern [0:CYCLES];
  integer cycle, observed;

  {top} dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(1'b0), .in_data('0), .drain_credit(1'b0),
    .drain_req(), .drain_valid(), .drain_last(), .drain_data(), .free_valid(), .free_slot());

  always #5 clk = ~clk;

  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(observed);
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+) \S+ \S+ length (\d+)", line)
        if found:
            current = int(found.group(1))
            chains[current] = {"length": int(found.group(2)), "registers": []}
        elif line.strip() and current is not None:
            chains[current]["registers"].append(line.strip().replace("\\", ""))
    return chains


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


def cut_chain(netlist, register):
    """The netlist with the scan input of one register tied low, a broken chain for the check to find."""
    text = netlist.read_text()
    start = text.find(f"\\{register} ")
    if start < 0:
        raise SystemExit(f"scan shift: register {register} is not in {netlist}")
    end = text.index(");", start)
    ports, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"scan shift: register {register} has no scan input to cut")
    return text[:start] + ports + text[end:]


def measured_length(observed, pattern, chain, least_overlap):
    """The chain's length as the delay at which its output repeats its input, or None."""
    outputs = [line[-1 - chain] for line in observed]
    inputs = [line[-1 - chain] for line in pattern]
    for delay in range(len(outputs) - least_overlap + 1):
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, len(outputs))):
            return delay + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="stitching report: chains, lengths and registers")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--sim", required=True, help="simulator command that takes a file list and a top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--cut", type=int, help="tie the scan input of the middle register of this chain low")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    if not chains:
        print(f"scan shift: no chains in {args.chains}")
        return 1
    width = max(chains) + 1

    netlist = pathlib.Path(args.netlist)
    if args.cut is not None:
        registers = chains[args.cut]["registers"]
        victim = registers[len(registers) // 2]
        netlist = work / "netlist_cut.v"
        netlist.write_text(cut_chain(pathlib.Path(args.netlist), victim))
        print(f"scan shift: chain {args.cut} cut at {victim}")

    cycles = max(chain["length"] for chain in chains.values()) + args.extra
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles + 1)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (work / "scan_shift_tb.sv").write_text(BENCH.format(cycles=cycles, last=width - 1, top=args.top))
    models = cell_models(args.cells, work / "cells", args.flavours.split())
    files = [*models, *(pathlib.Path(model).resolve() for model in args.macro_model), netlist.resolve(),
             (work / "scan_shift_tb.sv").resolve()]
    (work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["files.f", "scan_shift_tb"]
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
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
        length = measured_length(observed, pattern, chain, args.extra)
        verdict = "pass" if length == expected["length"] else "FAIL"
        failed += verdict == "FAIL"
        shown = "no match" if length is None else f"length {length}"
        print(f"chain {chain}: expected {expected['length']}, {shown}, {cycles} bits shifted: {verdict}")
    print(f"scan shift: {len(chains) - failed} of {len(chains)} chains pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
