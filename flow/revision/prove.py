#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

EQUIVALENT, DIFFERENT, UNDECIDED, BROKEN = 0, 1, 2, 3

CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# macro pins compared between the sides, each with the pins that must be high for it to matter
REGISTER_FILE = {
    "clocks": ["rclk", "wclk"],
    "read": ["rdata_out"],
    "compare": [("ren_in", []), ("raddr_in", ["ren_in"]), ("wen_in", []), ("waddr_in", ["wen_in"]),
                ("wdata_in", ["wen_in"]), ("wmask_in", ["wen_in"])],
}
MACROS = {
    "fakeregfile_64x64": REGISTER_FILE,
    "fakeregfile_128x64": REGISTER_FILE,
    "fakeram7_256x32": {
        "clocks": ["clk"],
        "read": ["rd_out"],
        "compare": [("ce_in", []), ("we_in", ["ce_in"]), ("addr_in", ["ce_in"]), ("wd_in", ["ce_in", "we_in"])],
    },
}

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}

# high in the first cycle alone, driven in the miter by a flop of its own
FIRST = "revision.first"
REGISTER = "revision.register."


class SetupError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = module["netnames"]
        self.next_bit = 2 + max((bit for entry in self.names.values() for bit in entry["bits"]
                                 if isinstance(bit, int)), default=1)
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def name(self, stem):
        while True:
            self.count += 1
            name = f"$revision${stem}${self.count}"
            if name not in self.cells and name not in self.names:
                return name

    def cell(self, kind, parameters, connections, stem="cell"):
        self.cells[self.name(stem)] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                       "attributes": {}, "connections": connections}

    def gate(self, kind, a, b):
        y = self.bits(len(a))
        width = len(a)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width},
                  {"A": a, "B": b, "Y": y}, kind[1:])
        return y

    def mux(self, a, b, select):
        y = self.bits(len(a))
        self.cell("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y}, "mux")
        return y

    def invert(self, a):
        y = self.bits(len(a))
        self.cell("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)}, {"A": a, "Y": y}, "not")
        return y

    def equals(self, a, value):
        y = self.bits(1)
        constant = [str(value >> index & 1) for index in range(len(a))]
        self.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(a), "Y_WIDTH": 1},
                  {"A": a, "B": constant, "Y": y}, "eq")
        return y

    def register(self, d, clock, stem):
        q = self.bits(len(d))
        self.cell("$dff", {"WIDTH": len(d), "CLK_POLARITY": 1}, {"CLK": clock, "D": d, "Q": q}, stem)
        self.wire(self.name(stem), q, {"init": "0" * len(d)}, hidden=True)
        return q

    def wire(self, name, bits, attributes=None, hidden=False):
        self.names[name] = {"hide_name": int(hidden), "bits": bits, "attributes": attributes or {}}

    def port(self, name, direction, bits):
        if name in self.ports:
            raise SetupError(f"port {name} exists already")
        self.ports[name] = {"direction": direction, "bits": bits}
        self.wire(name, bits)

    def port_bits(self, name):
        if name not in self.ports:
            raise SetupError(f"no port {name}")
        return self.ports[name]["bits"]


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def run(command, log, env=None, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise SetupError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def yosys(script, log, **settings):
    env = dict(os.environ, TMPDIR="/tmp", **{f"REVISION_{key.upper()}": str(value) for key, value in settings.items()})
    run(["yosys", "-c", str(HERE / script)], log, env=env)


# clock gates: a flop behind a gate loads when the gate's enable or test enable is high
def open_clock_gates(net, clock):
    gated = {}
    for name in [name for name, cell in net.cells.items() if cell["type"] == CLOCK_GATE]:
        cell = net.cells.pop(name)
        pins = cell["connections"]
        if pins["CLK"] != clock:
            raise SetupError(f"clock gate {name} is not on the clock port")
        gated[pins["GCLK"][0]] = net.gate("$or", pins["ENA"], pins["SE"])[0]

    for name, cell in list(net.cells.items()):
        for pin, bits in list(cell["connections"].items()):
            if not any(bit in gated for bit in bits):
                continue
            if pin != "CLK" or cell["type"] not in ("$dff", "$dffe") or parameter(cell, "CLK_POLARITY") != 1:
                raise SetupError(f"gated clock reaches {cell['type']} {name} at {pin}")
            enable = [gated[bits[0]]]
            if cell["type"] == "$dffe":
                own = cell["connections"]["EN"]
                if parameter(cell, "EN_POLARITY") != 1:
                    own = net.bits(1)
                    net.cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                             {"A": cell["connections"]["EN"], "Y": own}, "not")
                enable = net.gate("$and", own, enable)
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["connections"]["CLK"] = clock
            cell["connections"]["EN"] = enable
    return len(gated)


# Macros leave the netlist. Their read data become inputs, and their other pins become outputs,
# each held at zero while the pin that makes it matter is low.
def cut_macros(net, clock):
    count = 0
    for name in [name for name, cell in net.cells.items() if cell["type"] in MACROS]:
        cell = net.cells.pop(name)
        kind = MACROS[cell["type"]]
        pins = cell["connections"]
        for pin in kind["clocks"]:
            if pins[pin] != clock:
                raise SetupError(f"macro {name} pin {pin} is not on the clock port")
        for pin in kind["read"]:
            net.port(f"{name}.{pin}", "input", pins[pin])
        for pin, conditions in kind["compare"]:
            bits = pins[pin]
            for condition in conditions:
                bits = net.mux(["0"] * len(bits), bits, pins[condition])
            net.port(f"{name}.{pin}", "output", bits)
        count += 1
    return count


# Modules proven on their own leave the netlist too. Every input pin but the clock is compared, and
# every output is an input shared by the sides.
def cut_modules(net, clock, modules):
    count = 0
    for name in [name for name, cell in net.cells.items() if cell["type"] in modules]:
        cell = net.cells.pop(name)
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            if direction == "output":
                net.port(f"{name}.{pin}", "input", bits)
            elif bits != clock:
                net.port(f"{name}.{pin}", "output", bits)
        count += 1
    return count


# Each flop of the RTL is named after its register by a wire of its own, which the later steps keep.
def name_registers(net):
    for name, cell in net.cells.items():
        if cell["type"] in FLOPS and "$driver$" in name:
            net.wire(f"{REGISTER}{name.replace('$driver$', '')}", cell["connections"]["Q"])


# An output read only while its qualifier is high is held at zero while the qualifier is low. The
# qualifier is itself compared, so the sides can differ in the output only while both qualify it.
def qualify_outputs(net, qualifiers):
    for name, valid in qualifiers.items():
        bits = net.port_bits(name)
        select = net.port_bits(valid)
        if net.ports[name]["direction"] != "output" or net.ports[valid]["direction"] != "output" or len(select) != 1:
            raise SetupError(f"{name} cannot be qualified by {valid}")
        net.wire(f"revision.unqualified.{name}", bits)
        masked = net.mux(["0"] * len(bits), bits, select)
        net.ports[name]["bits"] = masked
        net.wire(name, masked)


def prepare(side_json, out_json, clock_name, modules, qualifiers):
    design = json.loads(Path(side_json).read_text())
    net = Netlist(design["modules"]["side"])
    clock = net.port_bits(clock_name)
    name_registers(net)
    gates = open_clock_gates(net, clock)
    macros = cut_macros(net, clock) + cut_modules(net, clock, modules)
    qualify_outputs(net, qualifiers)
    for name, cell in net.cells.items():
        if not cell["type"].startswith("$"):
            raise SetupError(f"cell {name} of type {cell['type']} is left")
        if cell["type"] in FLOPS and cell["connections"]["CLK"] != clock:
            raise SetupError(f"flop {name} is not on the clock port")
        if "dff" in cell["type"] and cell["type"] not in FLOPS or "latch" in cell["type"]:
            raise SetupError(f"unexpected storage cell {name} of type {cell['type']}")
    design["modules"] = {"side": net.module}
    Path(out_json).write_text(json.dumps(design))
    return gates, macros


# A flop bit is known by the register and bit of the RTL that it holds, or else by all its names.
def aliases(net):
    found = {}
    for name, entry in net.names.items():
        if entry["hide_name"]:
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                found.setdefault(bit, []).append(f"{name}[{index}]")
    keys = {}
    for bit, names in found.items():
        registers = sorted(name[len(REGISTER):] for name in names if name.startswith(REGISTER))
        keys[bit] = tuple(registers[:1]) or tuple(sorted(names))
    return keys


def initial_values(net):
    values = {}
    for entry in net.names.values():
        init = entry["attributes"].get("init")
        if init is None:
            continue
        for index, bit in enumerate(entry["bits"]):
            value = init[len(init) - 1 - index] if index < len(init) else "x"
            if isinstance(bit, int) and value in "01":
                values[bit] = value
    return values


# Flop bits that the reset leaves unknown take their first value from an input of the miter. A bit
# with the same names on both sides shares that input, and every other bit has one of its own.
def free_start(net, side, shared_keys, power_up):
    values = {} if power_up else initial_values(net)
    if power_up:
        for entry in net.names.values():
            entry["attributes"].pop("init", None)
    names = aliases(net)
    first = net.bits(1)
    net.port(FIRST, "input", first)
    inputs = {}
    counts = {"reset": 0, "shared": 0, "own": 0}
    for cell in list(net.cells.values()):
        if cell["type"] not in FLOPS:
            continue
        q = cell["connections"]["Q"]
        unknown = [index for index, bit in enumerate(q) if bit not in values]
        counts["reset"] += len(q) - len(unknown)
        if not unknown:
            continue
        held = net.bits(len(unknown))
        start = []
        for index in unknown:
            key = names.get(q[index])
            if key and key in shared_keys:
                port = f"start.{key[0]}"
                counts["shared"] += 1
            else:
                port = f"start.{side}.{key[0] if key else f'bit{q[index]}'}"
                counts["own"] += 1
            bit = net.bits(1)
            inputs[port] = bit
            start += bit
        outputs = [q[index] for index in unknown]
        for index, bit in zip(unknown, held):
            q[index] = bit
        loaded = net.mux(held, start, first)
        net.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(loaded), "Y_WIDTH": len(loaded)},
                 {"A": loaded, "Y": outputs}, "start")
        net.wire(net.name("held"), held, {"init": "0" * len(held)}, hidden=True)
    for port, bit in inputs.items():
        net.port(port, "input", bit)
    return counts


def unknown_keys(net, power_up):
    values = {} if power_up else initial_values(net)
    names = aliases(net)
    keys = set()
    for cell in net.cells.values():
        if cell["type"] in FLOPS:
            keys.update(names[bit] for bit in cell["connections"]["Q"] if bit not in values and bit in names)
    return keys


# fields of a slice beat on in_data
SLICE_BEAT = {"type": (276, 2), "slot": (274, 2), "open": (273, 1)}
QUAD, CLOSE, DRAIN = 0, 1, 3
SLOTS = 4


# The inputs of the slice follow its interface from the first compared cycle: a DRAIN beat answers a
# drain_req pulse not yet answered, and a QUAD beat without the open flag or a CLOSE goes to a slot
# opened since the last reset and not closed since. The miter compares outputs only while every beat
# so far has kept to this.
def slice_protocol(top, clock, reset_low, judged, drain_req):
    data = top.port_bits("in_data")
    valid = top.port_bits("in_valid")
    field = {name: data[lsb:lsb + width] for name, (lsb, width) in SLICE_BEAT.items()}
    kind = {value: top.gate("$and", valid, top.equals(field["type"], value)) for value in (QUAD, CLOSE, DRAIN)}
    keep = top.invert(reset_low)

    pending_next = top.bits(1)
    pending = top.register(pending_next, clock, "pending")
    answered = top.gate("$and", pending, top.invert(kind[DRAIN]))
    top.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": top.gate("$and", keep, top.gate("$or", answered, drain_req)), "Y": pending_next}, "pending")
    broken = top.gate("$and", kind[DRAIN], top.invert(pending))

    for slot in range(SLOTS):
        here = top.equals(field["slot"], slot)
        opens = top.gate("$and", top.gate("$and", kind[QUAD], here), field["open"])
        joins = top.gate("$and", top.gate("$and", kind[QUAD], here), top.invert(field["open"]))
        closes = top.gate("$and", kind[CLOSE], here)
        opened_next = top.bits(1)
        opened = top.register(opened_next, clock, "opened")
        held = top.gate("$and", top.gate("$or", opened, opens), top.invert(closes))
        top.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": top.gate("$and", keep, held), "Y": opened_next}, "opened")
        unopened = top.gate("$and", top.gate("$or", joins, closes), top.invert(opened))
        broken = top.gate("$or", broken, unopened)

    broken = top.gate("$and", broken, judged)
    earlier_next = top.bits(1)
    earlier = top.register(earlier_next, clock, "broken")
    top.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": top.gate("$or", earlier, broken), "Y": earlier_next}, "broken")
    return top.invert(top.gate("$or", earlier, broken))


# The stage registers of the two commits hold the same control in two encodings: the parent a valid
# flag and a beat type for each stage (valid3, type3), the revision a one-hot beat kind (stage_kind[3]),
# and the addresses, slots and open flags under new names. With a mapped start, one side's stage
# registers start as the encoding of the other side's, so a pass gives, for every start state of
# that side, a start state of the other with the same behaviour.
RENAMED = [(r"^(.*)addr([3-6])\[(\d+)\]$", r"\1stage_addr[\2][\3]"),
           (r"^slot([3-6])\[(\d+)\]$", r"stage_slot[\1][\2]"),
           (r"^flag3\[0\]$", "stage_open[0]"),
           (r"^flag4\[0\]$", "stage_open[1]")]
KINDS = 4
LANE_POSITIONS = 4
COUNT_WIDTH = 3


def drive(top, name, bits):
    if name not in top.ports or top.ports[name]["direction"] != "input":
        raise SetupError(f"no start input {name}")
    target = top.ports.pop(name)["bits"]
    top.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)}, {"A": bits, "Y": target}, "mapped")


def any_of(top, bits):
    result = bits[:1]
    for bit in bits[1:]:
        result = top.gate("$or", result, [bit])
    return result


def map_start(top, source):
    port = lambda name: top.port_bits(name)
    old_ports = [name[len("start.old."):] for name in top.ports if name.startswith("start.old.")]
    mapped = 0

    for name in old_ports:
        for pattern, replacement in RENAMED:
            if re.match(pattern, name):
                other = re.sub(pattern, replacement, name)
                if source == "old":
                    drive(top, f"start.new.{other}", port(f"start.old.{name}"))
                else:
                    drive(top, f"start.old.{name}", port(f"start.new.{other}"))
                mapped += 1

    for name in old_ports:
        found = re.match(r"^(.*)valid([3-6])\[0\]$", name)
        if not found:
            continue
        prefix, stage = found.groups()
        valid = f"start.old.{name}"
        kinds = [f"start.new.{prefix}stage_kind[{stage}][{kind}]" for kind in range(KINDS)]
        types = [f"start.old.{prefix}type{stage}[{bit}]" for bit in range(2)]
        if source == "old":
            for kind, target in enumerate(kinds):
                drive(top, target, top.gate("$and", port(valid), top.equals(port(types[0]) + port(types[1]), kind)))
        else:
            drive(top, valid, any_of(top, [port(kind)[0] for kind in kinds]))
            drive(top, types[0], top.gate("$or", port(kinds[1]), port(kinds[3])))
            drive(top, types[1], top.gate("$or", port(kinds[2]), port(kinds[3])))
        mapped += KINDS

    # The parent's stored present mask starts as the one that the revision derives, whichever side is
    # mapped, since the revision holds no register for it.
    present = [name for name in old_ports if re.match(r"^u_drain\.buffer_present\[\d+\]$", name)]
    for index in range(len(present)):
        lane, position = divmod(index, LANE_POSITIONS)
        name = f"start.old.u_drain.buffer_present[{index}]"
        if position == LANE_POSITIONS - 1:
            drive(top, name, port(f"start.u_drain.buffer_tails[{lane}]"))
        else:
            count = [port(f"start.u_drain.buffer_counts[{lane}][{bit}]")[0] for bit in range(COUNT_WIDTH)]
            bit = top.bits(1)
            top.cell("$gt", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": COUNT_WIDTH, "B_WIDTH": COUNT_WIDTH, "Y_WIDTH": 1},
                     {"A": count, "B": [str(position >> digit & 1) for digit in range(COUNT_WIDTH)], "Y": bit}, "gt")
            drive(top, name, bit)
        mapped += 1

    left = [name for name in top.ports if name.startswith(f"start.{'new' if source == 'old' else 'old'}.")]
    if left:
        raise SetupError(f"{len(left)} start bits have no counterpart, such as {left[0]}")
    return mapped


def build_miter(old_json, new_json, out_json, power_up, ties, share, protocol, start_map):
    designs = [json.loads(Path(path).read_text()) for path in (old_json, new_json)]
    nets = [Netlist(design["modules"]["side"]) for design in designs]
    shared = unknown_keys(nets[0], power_up) & unknown_keys(nets[1], power_up) if share else set()

    miter = {"ports": {}, "cells": {}, "netnames": {}}
    top = Netlist(miter)
    clock = top.bits(1)
    top.port("clk", "input", clock)

    # With a power-up start, the sides see rst_n low for the given cycles and are compared only after.
    judged = ["1"]
    reset = None
    if power_up:
        top.port("rst_n", "input", top.bits(1))
        stage = ["1"]
        for _ in range(power_up):
            q = top.bits(1)
            top.cell("$dff", {"WIDTH": 1, "CLK_POLARITY": 1}, {"CLK": clock, "D": stage, "Q": q}, "phase")
            top.wire(top.name("phase"), q, {"init": "0"}, hidden=True)
            stage = q
        judged = stage
        reset = top.gate("$and", top.port_bits("rst_n"), judged)

    counts = {side: free_start(net, side, shared, power_up) for side, net in zip(("old", "new"), nets)}

    # the sides' bits are renumbered apart, and inputs of the same name are joined
    outputs = {}
    for side, net in zip(("old", "new"), nets):
        offset = top.next_bit
        top.next_bit += net.next_bit
        join = {}
        for name, port in net.ports.items():
            if port["direction"] != "input":
                continue
            if name in ties:
                join.update({bit: ties[name] for bit in port["bits"] if isinstance(bit, int)})
                continue
            if name not in top.ports:
                top.port(name, "input", top.bits(len(port["bits"])))
            target = reset if name == "rst_n" and reset else top.ports[name]["bits"]
            if len(target) != len(port["bits"]):
                raise SetupError(f"input {name} differs in width between the sides")
            join.update({bit: target[index] for index, bit in enumerate(port["bits"]) if isinstance(bit, int)})

        def move(bits):
            return [join.get(bit, bit + offset) if isinstance(bit, int) else bit for bit in bits]

        for name, cell in net.cells.items():
            cell["connections"] = {pin: move(bits) for pin, bits in cell["connections"].items()}
            miter["cells"][f"{side}.{name}"] = cell
        for name, entry in net.names.items():
            entry["bits"] = move(entry["bits"])
            miter["netnames"][f"{side}.{name}"] = entry
        outputs[side] = {name: move(port["bits"]) for name, port in net.ports.items() if port["direction"] == "output"}

    first = top.ports.pop(FIRST)["bits"]
    top.cell("$dff", {"WIDTH": 1, "CLK_POLARITY": 1}, {"CLK": clock, "D": ["0"], "Q": first}, "first")
    top.wire(FIRST, first, {"init": "1"})

    mapped = map_start(top, start_map) if start_map else 0

    if protocol == "slice":
        low = top.invert(reset if reset else top.port_bits("rst_n"))
        judged = top.gate("$and", judged, slice_protocol(top, clock, low, judged, outputs["old"]["drain_req"]))

    if outputs["old"].keys() != outputs["new"].keys():
        raise SetupError("the sides have different outputs: "
                         + " ".join(sorted(outputs["old"].keys() ^ outputs["new"].keys())))
    for name in sorted(outputs["old"]):
        a, b = outputs["old"][name], outputs["new"][name]
        if len(a) != len(b):
            raise SetupError(f"output {name} differs in width between the sides")
        differ = top.bits(1)
        top.cell("$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1},
                 {"A": a, "B": b, "Y": differ}, "ne")
        top.port(f"differ.{name}", "output", top.gate("$and", differ, judged))

    Path(out_json).write_text(json.dumps({"creator": "flow/revision/prove.py", "modules": {"miter": miter}}))
    return counts, len(outputs["old"]), mapped


def read_map(path):
    outputs = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "output":
            outputs[int(words[1])] = words[3]
    return outputs


# Signal correspondence by induction over four cycles merges what the two sides share. What it
# leaves is handed to the sequential prover, which also finds counterexamples by bounded search.
ENGINES = {
    "scorr": "scorr -F 4; print_stats; dprove -v",
    "dprove": "dprove -v",
    "pdr": "pdr -T {budget}",
}


def abc(script, log, work, timeout):
    with open(log, "w") as out:
        subprocess.run(["stdbuf", "-oL", "yosys-abc", "-c", script], stdout=out, stderr=subprocess.STDOUT,
                       timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"), cwd=work)
    return Path(log).read_text()


ASSERTED = r"Output (\d+) of miter .* was asserted in frame (\d+)"
VERDICTS = {
    EQUIVALENT: [r"^Property proved", r"^Networks are equivalent", r"^UNSATISFIABLE"],
    DIFFERENT: [ASSERTED, r"^Networks are NOT EQUIVALENT", r"^Networks are not equivalent", r"^SATISFIABLE"],
    UNDECIDED: [r"UNDECIDED", r"[Tt]ime ?out"],
}
SEARCH_CYCLES = 25
SEARCH_SECONDS = 60


# A bounded search for a difference comes first, and the proof gets the rest of the budget.
def prove(aiger, work, engine, budget, outputs):
    trace = work / "counterexample.aiw"
    trace.unlink(missing_ok=True)
    start = time.time()
    text = abc(f"read_aiger {aiger}; bmc3 -F {SEARCH_CYCLES} -T {SEARCH_SECONDS}; write_cex -a {trace}",
               work / "search.log", work, SEARCH_SECONDS + 60)
    found = re.search(ASSERTED, text)
    if found:
        index, frame = int(found.group(1)), int(found.group(2))
        return DIFFERENT, time.time() - start, [f"bounded search: differs at {outputs.get(index, f'output {index}')} in cycle {frame}"], frame + 1
    trace.unlink(missing_ok=True)

    script = f"read_aiger {aiger}; print_stats; {ENGINES[engine].format(budget=budget)}"
    try:
        text = abc(script, work / "abc.log", work, max(1, budget - int(time.time() - start)))
    except subprocess.TimeoutExpired:
        return UNDECIDED, time.time() - start, [f"{engine}: no answer within {budget} s"], None
    seconds = time.time() - start

    # The last line with a verdict decides, since a step on the way can print one of its own.
    verdicts = [(pattern, verdict) for verdict, patterns in VERDICTS.items() for pattern in patterns]
    lines = [line.strip() for line in text.splitlines() if any(re.search(pattern, line) for pattern, _ in verdicts)]
    if not lines:
        return UNDECIDED, seconds, [f"{engine}: no verdict, see {work / 'abc.log'}"], None
    verdict = next(verdict for pattern, verdict in verdicts if re.search(pattern, lines[-1]))
    report = [f"{engine}: {line}" for line in lines[-2:]]
    found = re.search(ASSERTED, text)
    if verdict == DIFFERENT and found:
        index, frame = int(found.group(1)), int(found.group(2))
        report.append(f"{engine}: differs at {outputs.get(index, f'output {index}')} in cycle {frame}")
        return verdict, seconds, report, frame + 1
    return verdict, seconds, report, None


# The counterexample of the bounded search, or one found again on the whole miter where the prover
# had reduced it first, is run on the miter. Each cycle's narrow inputs and differing outputs are
# listed, and the whole trace is left in the VCD file.
def replay(work, cycles):
    trace = work / "counterexample.aiw"
    if not trace.exists():
        depth = cycles + 1 if cycles else 40
        text = abc(f"read_aiger {work / 'miter.aig'}; bmc3 -F {depth} -T 600; write_cex -a {trace}",
                   work / "search_again.log", work, 900)
        found = re.search(ASSERTED, text)
        if not found:
            raise SetupError(f"bounded search found no counterexample within {depth} cycles")
        cycles = int(found.group(2)) + 1
    vcd = work / "counterexample.vcd"
    yosys("replay.tcl", work / "replay.log", lowered=work / "miter.il", trace=trace, map=work / "miter.aim", vcd=vcd)
    names, widths, values, samples = {}, {}, {}, []
    time_now = None
    for line in vcd.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$var" and words[4].find(".") < 0 or words[0] == "$var" and words[4].startswith("differ."):
            names[words[3]] = words[4]
            widths[words[3]] = int(words[2])
        elif words[0].startswith("#"):
            if time_now is not None and time_now % 10 == 0:
                samples.append(dict(values))
            time_now = int(words[0][1:])
        elif words[0][0] == "b" and len(words) == 2:
            values[words[1]] = words[0][1:]
        elif words[0][0] in "01xz":
            values[words[0][1:]] = words[0][0]
    if time_now is not None and time_now % 10 == 0:
        samples.append(dict(values))
    lines = []
    shown = 8
    if cycles > shown:
        lines.append(f"cycles 0 to {cycles - shown - 1} not listed")
    for cycle, sample in list(enumerate(samples[:cycles]))[-shown:]:
        inputs = [f"{names[key]}={int(value, 2) if set(value) <= set('01') else value}" for key, value in sample.items()
                  if key in names and widths[key] <= 8 and not names[key].startswith(("differ.", "start.", "clk", "revision."))]
        differ = [names[key][len("differ."):] for key, value in sample.items()
                  if key in names and names[key].startswith("differ.") and value == "1"]
        lines.append(f"cycle {cycle}: {' '.join(sorted(inputs))}" + (f", differs at {' '.join(sorted(differ))}" if differ else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, type=Path, help="folder holding the parent's rtl")
    parser.add_argument("--new", required=True, type=Path, help="folder holding the revision's rtl")
    parser.add_argument("--sources", required=True, help="RTL files, relative to each side's folder")
    parser.add_argument("--macros", required=True, help="macro models, read as black boxes")
    parser.add_argument("--tie", action="append", default=[], metavar="INPUT=VALUE",
                        help="a one-bit input held at 0 or 1 on both sides")
    parser.add_argument("--cut", default="", help="modules proven on their own, cut out like the macros")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--start", choices=["reset", "power-up"], default="reset",
                        help="reset: from the state that the reset cycles leave, power-up: from any state, "
                             "with rst_n held low for the reset cycles and the outputs compared after them")
    parser.add_argument("--share-start", choices=["names", "none"], default="names",
                        help="names: an unknown bit starts equal on both sides where both have a register of "
                             "that name, none: every unknown bit starts free on each side")
    parser.add_argument("--qualify", action="append", default=[], metavar="OUTPUT=VALID",
                        help="an output compared only while a one-bit output of the same side is high")
    parser.add_argument("--map-start", choices=["old", "new"],
                        help="the other side's stage registers start as the encoding of this side's")
    parser.add_argument("--protocol", choices=["none", "slice"], default="none",
                        help="slice: the inputs keep to the drain request and slot rules of the slice interface")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="scorr")
    parser.add_argument("--budget", type=int, default=2400, help="seconds of wall time for the proof")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if any(pair.count("=") != 1 for pair in args.qualify):
            raise SetupError("a qualified output is given as OUTPUT=VALID")
        qualifiers = dict(pair.split("=") for pair in args.qualify)
        for side, folder in (("old", args.old), ("new", args.new)):
            sources = " ".join(str((folder / source).resolve()) for source in args.sources.split())
            yosys("side.tcl", work / f"{side}_read.log", top=args.top, sources=sources, cut=args.cut,
                  macros=" ".join(str(Path(m).resolve()) for m in args.macros.split()),
                  cells=HERE / "blackboxes.v", out=work / f"{side}_read.json")
            gates, macros = prepare(work / f"{side}_read.json", work / f"{side}_open.json", "clk", args.cut.split(),
                                    qualifiers)
            yosys("reset.tcl", work / f"{side}_reset.log", reset_cycles=args.reset_cycles,
                  **{"in": work / f"{side}_open.json"}, out=work / f"{side}.json")
            print(f"revision: {args.top} {side} side from {folder}: {gates} clock gates opened, {macros} macros and modules cut")

        power_up = args.reset_cycles if args.start == "power-up" else 0
        ties = dict(tie.split("=") for tie in args.tie)
        if any(value not in ("0", "1") for value in ties.values()):
            raise SetupError("an input can be held at 0 or 1 only")
        counts, compared, mapped = build_miter(work / "old.json", work / "new.json", work / "miter.json", power_up, ties,
                                               args.share_start == "names", args.protocol, args.map_start)
        for name, value in ties.items():
            print(f"revision: {name} held at {value} on both sides")
        for name, valid in qualifiers.items():
            print(f"revision: {name} compared only while {valid} is high")
        if args.protocol == "slice":
            print("revision: outputs compared while every DRAIN beat answers a drain_req pulse and every QUAD beat"
                  " without the open flag or CLOSE beat goes to an open slot")
        if args.map_start:
            other = "new" if args.map_start == "old" else "old"
            print(f"revision: {mapped} start bits mapped, the {other} side's stage registers from the {args.map_start} side's"
                  " and the parent's present mask from its counts")
        if args.share_start == "none":
            print("revision: no start bit shared, registers of the same name included")
        for side in ("old", "new"):
            print(f"revision: {side} side flop bits: {counts[side]['reset']} set by {args.reset_cycles} reset cycles,"
                  f" {counts[side]['shared']} unknown and shared, {counts[side]['own']} unknown and its own")
        if power_up:
            print(f"revision: start from any state, rst_n low in cycles 0 to {power_up - 1}, outputs compared from cycle {power_up}")
        yosys("aiger.tcl", work / "aiger.log", **{"in": work / "miter.json"}, map=work / "miter.aim",
              out=work / "miter.aig", lowered=work / "miter.il")
        flops = [line.split()[0] for line in (work / "aiger.log").read_text().splitlines() if line.strip().endswith("$_DFF_P_")]
        if not flops:
            raise SetupError("no flop count in the miter's statistics")
        print(f"revision: miter of {compared} compared outputs and {flops[-1]} flops")
    except SetupError as error:
        print(f"revision: setup failed: {error}")
        return BROKEN

    outputs = read_map(work / "miter.aim")
    verdict, seconds, lines, cycles = prove(work / "miter.aig", work, args.engine, args.budget, outputs)
    for line in lines:
        print(f"revision: {line}")
    if verdict == DIFFERENT:
        try:
            for line in replay(work, cycles):
                print(f"revision: counterexample: {line}")
        except SetupError as error:
            print(f"revision: counterexample could not be run again: {error}")
    word = {EQUIVALENT: "equivalent", DIFFERENT: "not equivalent", UNDECIDED: "undecided"}[verdict]
    print(f"revision: {args.top}: {word} ({args.engine}, {seconds:.0f} s)")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
