#!/usr/bin/env python3
"""Equivalence of a synthesized netlist with its RTL, by gatesyn's reference and eqcheck."""

import glob
import os
import re
import shutil
import subprocess
import sys

# kinds of finding after which an x of the RTL may take any value in the netlist
FREE_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def parse(words):
    settings = {"clocks": "", "resets": "", "reset_cycles": "2", "threads": "4", "budget": "3600",
                "constants": "", "remove_outputs": "", "defines": ""}
    sources = []
    for word in words:
        key, sep, value = word.partition("=")
        if sep and key.isidentifier():
            settings[key] = value
        else:
            sources.append(word)
    return settings, sources


def listed(text):
    return [item for item in text.split(",") if item]


# an output that the reference drops becomes a plain wire of the netlist copy, so that its drivers stay
def remove_outputs(text, top, names):
    if not names:
        return text
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no header of module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for name in names:
        if name not in ports:
            raise ValueError(f"{name} is not a port of {top}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            raise ValueError(f"{name} is not declared once as an output of {top}")
        body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{name};", body)
    start = text[:header.start(1)] + ", ".join(ports)
    return start + text[header.end(1):header.end()] + body + text[end:]


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    settings, sources = parse(sys.argv[1:])
    top = settings["top"]
    work = os.path.realpath(settings["work"])
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("result.txt", "report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    libraries = sorted(os.path.realpath(path) for path in glob.glob(os.path.join(settings["libs"], "*.lib")))
    if not libraries:
        print(f"equiv: no Liberty in {settings['libs']}", file=sys.stderr)
        return 5

    # the reference, the netlist and the hints lie one folder below the working folder
    outputs = listed(settings["remove_outputs"])
    with open(settings["netlist"]) as handle:
        netlist = handle.read()
    try:
        netlist = remove_outputs(netlist, top, outputs)
    except ValueError as error:
        print(f"equiv: the netlist copy could not be written: {error}", file=sys.stderr)
        return 5
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(settings["hints"], os.path.join(inputs, "hints"))
    reference = ["gatesyn", "ref", "--top", top, "--threads", settings["threads"],
                 "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries:
        reference += ["--lib", library]
    for name in outputs:
        reference += ["--remove-port", name]
    for define in listed(settings["defines"]):
        reference += ["-D", define]
    run = subprocess.run(reference + sources, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "reference.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-3000:], file=sys.stderr)
        print(f"equiv: the reference could not be written (exit {run.returncode})", file=sys.stderr)
        return 5

    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = sorted({line.split()[0] for line in findings if line.strip()} & FREE_VALUE_KINDS)
    golden_x = "dont_care" if kinds else "free"
    if kinds:
        print(f"equiv: the RTL leaves values open ({', '.join(kinds)}), so golden_x is dont_care")

    clocks = listed(settings["clocks"])
    resets = listed(settings["resets"])
    constants = [item.partition(":") for item in listed(settings["constants"])]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/hints']",
        f"threads: {settings['threads']}",
        f"budget_wall_s: {settings['budget']}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if resets:
        job.append("reset: {" + ", ".join(f"{name}: 0" for name in resets) + "}")
        job.append(f"reset_cycles: {settings['reset_cycles']}")
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, _, value in constants) + "}")
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(run.returncode, "not run")
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write(f"{top}: {verdict} (exit {run.returncode})\n")
    print(f"equiv: {top}: {verdict} (exit {run.returncode})")
    return run.returncode


if __name__ == "__main__":
    sys.exit(main())
