#!/usr/bin/env python3
"""Patch of the routed slice for the decal revision, on nets found by the signatures of random simulation.

Each insert-position select of each lane keeps its routed logic. Taken from the registers, the compare
bits reach it swapped and inverted while decal is set. Taken from the bypass compare, the equal case is
corrected on one routed net of the select, found by trial simulation, with decal and the equality of
the depths built from the routed compare's own terms.
"""

import argparse
import random
import re
import sys

from netlist import Graph, Instance, Library, Netlist, Stimulus, pin_base, simulate

IGNORED_PINS = {"CLK", "SI", "SE", "rclk", "wclk"}


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def read_locations(path):
    """Placed origin of every component of a DEF, and its database units."""
    locations = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations, units


def endpoints(graph, values, dropped=()):
    """Value at each register, clock gate and macro input, and at each output port that is compared."""
    found = {}
    netlist = graph.netlist
    for name, instance in netlist.instances.items():
        cell = graph.cell(instance)
        if cell.is_logic():
            continue
        for pin, net in instance.pins.items():
            if pin_base(pin) in cell.inputs and pin_base(pin) not in IGNORED_PINS:
                found[(name, pin)] = values.get(net)
    for bit in netlist.port_bits([name for name in netlist.outputs if name not in dropped]):
        found[("port", bit)] = values.get(bit)
    return found


def count_above(counts, slot, mask):
    """Word of a 3-bit count, given bit by bit, being greater than the slot."""
    above = 0
    for value in range(slot + 1, 8):
        term = mask
        for bit in range(3):
            term &= counts[bit] if (value >> bit) & 1 else ~counts[bit]
        above |= term
    return above & mask


def compare(first, second, mask):
    """Bitwise words of first < second and first > second, most significant bit last."""
    less = greater = 0
    equal = mask
    for a, b in zip(reversed(first), reversed(second)):
        less |= equal & ~a & b
        greater |= equal & a & ~b
        equal &= ~(a ^ b)
    return less & mask, greater & mask


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.lib)
        self.new = Graph(Netlist(args.new, args.top), self.library)
        self.base = Graph(Netlist(args.base, args.top), self.library)
        self.locations, self.units = read_locations(args.defs)
        self.lines = []
        self.added = []
        self.removed = []
        self.replaced = []
        self.serial = 0
        self.log = []
        self.built = {}

        # the register that the revision adds
        added = [name for name, instance in self.new.netlist.instances.items()
                 if self.new.cell(instance).state and name not in self.base.netlist.instances]
        if len(added) != 1:
            fail(f"expected one new register, found {len(added)}: {added[:5]}")
        self.register = added[0]
        instance = self.new.netlist.instances[self.register]
        self.register_net = instance.pins[self.args.register_out]

        # registers by their RTL names, without the suffix of their kind
        self.registers = {}
        for name, instance in self.base.netlist.instances.items():
            if self.base.cell(instance).state:
                self.registers[name.split("$")[0]] = name

    def cell(self, function, drive=None):
        return f"{function}_ASAP7_75t_{self.args.vt}"

    # stimulus and signatures

    def register_name(self, lane, name):
        key = self.args.lane.format(lane=lane) + name
        if key not in self.registers:
            fail(f"no register {key} in the routed netlist")
        return self.registers[key]

    def word(self, lane, name):
        return self.stimulus.word("register:" + self.register_name(lane, name))

    def depth(self, lane, base):
        return [self.word(lane, f"{base[0]}[{base[1] + self.args.depth_lsb + bit}]") for bit in range(self.args.depth_width)]

    def bias(self):
        """Each lane's new depth equals one list entry's in a quarter of the words each, half of them with
        one bit flipped, so that equal depths and their neighbours are simulated too."""
        chooser = random.Random(self.args.seed)
        width = self.args.width
        for lane in range(self.args.lanes):
            choice = [chooser.randrange(self.args.slots + 1) for _ in range(width)]
            flip = [chooser.randrange(self.args.depth_width) if chooser.random() < 0.5 else -1 for _ in range(width)]
            for bit in range(self.args.depth_width):
                node = f"node4[{self.args.depth_lsb + bit}]"
                word = self.word(lane, node)
                for slot in range(self.args.slots):
                    entry = self.word(lane, f"result_list[{slot * self.args.node_width + self.args.depth_lsb + bit}]")
                    select = flipped = 0
                    for index in range(width):
                        if choice[index] == slot:
                            select |= 1 << index
                            if flip[index] == bit:
                                flipped |= 1 << index
                    word = (word & ~select) | ((entry ^ flipped) & select)
                self.stimulus.fixed["register:" + self.register_name(lane, node)] = word & self.mask

    def degenerate(self, word):
        ones = bin(word).count("1")
        floor = self.stimulus.width // 64
        return ones < floor or ones > self.stimulus.width - floor

    def simulate(self):
        self.stimulus = Stimulus(self.args.width, self.args.seed)
        self.mask = self.stimulus.mask
        for port in self.args.hold:
            name, _, value = port.partition("=")
            self.stimulus.fixed["port:" + name] = self.mask if value == "1" else 0
        self.bias()
        key = lambda name: "register:" + name
        self.new_order = self.new.logic_order()
        self.stimulus.fixed[key(self.register)] = 0
        self.new_zero = simulate(self.new, self.stimulus, key, self.new_order)
        self.base_values = simulate(self.base, self.stimulus, key)
        del self.stimulus.fixed[key(self.register)]
        self.new_free = simulate(self.new, self.stimulus, key, self.new_order)

        # the shared cut must give the same endpoints while the new register holds 0
        new_ends = endpoints(self.new, self.new_zero, self.args.drop_output)
        base_ends = endpoints(self.base, self.base_values, self.args.drop_output)
        for point, value in new_ends.items():
            if point[0] == self.register:
                continue
            if point not in base_ends:
                fail(f"endpoint {point} of the new netlist is not in the routed one")
            if base_ends[point] != value:
                fail(f"endpoint {point} differs with the new register at 0: the cut does not match")
        self.new_ends = new_ends
        self.log.append(f"endpoints compared with the new register at 0: {len(new_ends)}, all equal")

        clock_word = self.base_values.get(self.args.clock)
        self.signatures = {}
        for net, word in self.base_values.items():
            if net.startswith("1'b") or self.degenerate(word) or word == clock_word:
                continue
            self.signatures.setdefault(word, []).append((net, 0))
            self.signatures.setdefault(~word & self.mask, []).append((net, 1))

    # structure

    def fanout_nets(self, graph, net):
        found = []
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                continue
            instance = graph.netlist.instances[name]
            cell = graph.cell(instance)
            if cell.is_logic():
                found += [out for out_pin, out in instance.pins.items() if pin_base(out_pin) in cell.outputs]
        return found

    def transitive_fanout(self, graph, nets):
        seen = set(nets)
        stack = list(nets)
        while stack:
            for out in self.fanout_nets(graph, stack.pop()):
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
        return seen

    def follows(self, net):
        """Input net of the buffer or inverter that drives a net, or None."""
        source = self.base.driver.get(net)
        if not source or source[0] == "port":
            return None
        instance = self.base.netlist.instances[source[0]]
        cell = self.base.cell(instance)
        if cell.is_logic() and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            return instance.pins.get(cell.inputs[0])
        return None

    def location(self, net):
        source = self.base.driver.get(net)
        if source and source[0] != "port" and source[0] in self.locations:
            return self.locations[source[0]]
        return None

    def nets_for(self, word, exact=True):
        """Routed nets of a word, exact polarity first, none of them changed by the patch."""
        found = [(net, flip) for net, flip in self.signatures.get(word, []) if net not in self.changed]
        if exact:
            found = [(net, flip) for net, flip in found if not flip]
        return sorted(found, key=lambda item: item[1])

    def net_for(self, word, location, what):
        """The nearest routed net of a word, or an inverter on the nearest of its complement."""
        if self.degenerate(word):
            fail(f"{what}: its simulated word is nearly constant")
        best = None
        for net, flip in self.nets_for(word, exact=False):
            place = self.location(net) or location
            distance = abs(place[0] - location[0]) + abs(place[1] - location[1]) + flip * 10 * self.units
            if best is None or distance < best[0]:
                best = (distance, net, flip)
        if best is None:
            fail(f"{what}: no routed net has its function")
        if best[2]:
            if best[1] not in self.built:
                self.built[best[1]] = self.gate("INVx1", location, A=best[1])
            return self.built[best[1]]
        return best[1]

    # new cells

    def name(self, kind):
        self.serial += 1
        return f"{self.args.prefix}_{kind}_{self.serial}"

    def add_instance(self, master, location, pins):
        name = self.name("cell")
        self.lines.append(f"cell {name} {master} {location[0]} {location[1]}")
        for pin, net in pins.items():
            self.lines.append(f"connect {name} {pin} {net}")
        self.added.append((name, master))
        return name

    def gate(self, function, location, output=None, **inputs):
        output = output or self.name("net")
        self.add_instance(self.cell(function), location, dict(inputs, Y=output))
        return output

    def and_tree(self, terms, location, inverted=False):
        """AND of nets, each taken inverted where its flag is set, or the complement of that AND: the
        complement is an OR of the inverted nets and of a NAND of the others."""
        negative = [net for net, flip in terms if flip]
        positive = [net for net, flip in terms if not flip]
        if len(positive) == 1:
            negative.append(self.gate("INVx1", location, A=positive[0]))
        elif positive:
            while len(positive) > 3:
                positive = [self.gate("AND3x1", location, A=positive[0], B=positive[1], C=positive[2])] + positive[3:]
            negative.append(self.gate(f"NAND{len(positive)}x1", location, **dict(zip("ABC", positive))))
        limit = 3 if not inverted else 5
        while len(negative) > limit:
            group = negative[:5] if len(negative) - 5 >= 1 or inverted else negative[:len(negative) - 2]
            master = "OR2x2" if len(group) == 2 else f"OR{len(group)}x1"
            negative = negative[len(group):] + [self.gate(master, location, **dict(zip("ABCDE", group)))]
        if len(negative) == 1:
            return negative[0] if inverted else self.gate("INVx1", location, A=negative[0])
        master = f"{'OR' if inverted else 'NOR'}{len(negative)}x1".replace("OR2x1", "OR2x2").replace("NOR2x2", "NOR2x1")
        return self.gate(master, location, **dict(zip("ABCDE", negative)))

    # the decal correction of each select

    def bitwise_terms(self, lane, slot, location):
        """Nets whose AND is the equality of the entry's depth and the new depth: the routed compare's
        terms over runs of bits (entry >= node and entry <= node bit by bit), and new gates for the rest."""
        mask = self.mask
        entry = self.depth(lane, ("result_list", slot * self.args.node_width))
        node = self.depth(lane, ("node4", 0))
        width = self.args.depth_width
        terms = []
        for kind, bits in (("ge", [(entry[i] | ~node[i]) & mask for i in range(width)]),
                           ("le", [(~entry[i] | node[i]) & mask for i in range(width)])):
            runs = {}
            for low in range(width):
                word = mask
                for high in range(low, width):
                    word &= bits[high]
                    found = self.nets_for(word, exact=False)
                    if found:
                        runs.setdefault(low, []).append((high, -found[0][1], found[0][0]))
            position = 0
            while position < width:
                reach = [run for low in range(position + 1) for run in runs.get(low, []) if run[0] >= position]
                if reach:
                    high, flip, net = max(reach)
                    terms.append((net, -flip))
                    self.log.append(f"lane {lane} slot {slot}: {kind} bits {position}..{high} on routed net "
                                    f"{'not ' if flip else ''}{net}")
                    position = high + 1
                    continue
                last = min(position + 1, width - 1)
                pair = []
                for bit in range(position, last + 1):
                    positive = self.word(lane, f"result_list[{slot * self.args.node_width + self.args.depth_lsb + bit}]")
                    other = self.word(lane, f"node4[{self.args.depth_lsb + bit}]")
                    if kind == "ge":
                        pair += [self.net_for(positive, location, "entry bit"), self.net_for(~other & mask, location, "node bit")]
                    else:
                        pair += [self.net_for(~positive & mask, location, "entry bit"), self.net_for(other, location, "node bit")]
                if len(pair) == 4:
                    terms.append((self.gate("OAI22x1", location, A1=pair[0], A2=pair[1], B1=pair[2], B2=pair[3]), 1))
                else:
                    terms.append((self.gate("NOR2x1", location, A=pair[0], B=pair[1]), 1))
                self.log.append(f"lane {lane} slot {slot}: {kind} bits {position}..{last} by a new gate")
                position = last + 1
        return terms

    def tops(self, word):
        """Routed nets of a word, either polarity, that no buffer or inverter of another one drives."""
        found = self.signatures.get(word, [])
        names = {net for net, _ in found}
        return [(net, flip) for net, flip in found if self.follows(net) not in names
                and self.base.driver.get(net, ("port",))[0] != "port"]

    def cone(self, nets, depth):
        """Nets that drive the given ones through logic, to a depth, nearest first."""
        found = []
        layer = list(nets)
        for _ in range(depth):
            following = []
            for net in layer:
                source = self.base.driver.get(net)
                if not source or source[0] == "port":
                    continue
                instance = self.base.netlist.instances[source[0]]
                cell = self.base.cell(instance)
                if not cell.is_logic():
                    continue
                for pin in cell.inputs:
                    inner = instance.pins[pin]
                    if inner not in found and inner not in nets and not inner.startswith("1'b"):
                        found.append(inner)
                        following.append(inner)
            layer = following
        return found

    def slot_ends(self, lane, slot):
        prefix = self.args.lane.format(lane=lane)
        low = slot * self.args.node_width
        ends = []
        for point in self.expected:
            name = point[0].split("$")[0]
            if not name.startswith(prefix):
                continue
            match = re.match(r"result_list\[(\d+)\]$", name[len(prefix):])
            if match and low <= int(match.group(1)) < low + self.args.node_width:
                ends.append(point)
            elif slot == self.args.slots - 1 and name[len(prefix):].startswith("evicted["):
                ends.append(point)
        return ends

    def selects(self):
        """For each select, the routed net where 'or decal-equal' or 'and not decal-equal' makes the
        lane's results right, found by trial simulation: old_first and above, keep, or a net before them."""
        mask = self.mask
        decal = self.stimulus.word("register:" + self.register)
        key = lambda name: "register:" + name
        self.expected = endpoints(self.new, self.new_free, self.args.drop_output)
        self.choices = {}
        override = {}
        for lane in range(self.args.lanes):
            bypass = self.word(lane, "bypass_order4")
            active = self.word(lane, "active4")
            count_bypass = self.word(lane, "bypass4")
            counts = [(count_bypass & self.word(lane, f"result_count[{bit}]")) |
                      (~count_bypass & self.word(lane, f"read_count_q[{bit}]")) for bit in range(3)]
            direction = self.stimulus.word("register:" + self.args.neighbour)
            node = self.depth(lane, ("node4", 0))

            # the read path takes the swapped compare bits
            for slot in range(self.args.slots):
                less_net = self.base.netlist.instances[self.register_name(lane, f"read_less_q[{slot}]")].pins[self.args.register_out]
                greater_net = self.base.netlist.instances[self.register_name(lane, f"read_greater_q[{slot}]")].pins[self.args.register_out]
                less_word = self.base_values[less_net]
                greater_word = self.base_values[greater_net]
                override[less_net] = lambda value, low=less_word, high=greater_word: (decal & ~high) | (~decal & low)
                override[greater_net] = lambda value, low=greater_word, high=less_word: (decal & ~high) | (~decal & low)

            for slot in range(self.args.slots):
                entry = self.depth(lane, ("result_list", slot * self.args.node_width))
                less_bypass, greater_bypass = compare(entry, node, mask)
                equal = ~less_bypass & ~greater_bypass & mask
                decal_equal = decal & bypass & equal & mask
                read_less = self.word(lane, f"read_less_q[{slot}]")
                read_greater = self.word(lane, f"read_greater_q[{slot}]")
                less = (bypass & less_bypass) | (~bypass & read_less)
                greater = (bypass & greater_bypass) | (~bypass & read_greater)
                old_first = (direction & ~less) | (~direction & ~greater)
                above = count_above(counts, slot, mask)
                first_above = old_first & above & mask
                keep = (~active | first_above) & mask

                candidates = []
                for word in (first_above, keep):
                    tops = self.tops(word)
                    if tops:
                        candidates.append([net for net, _ in tops])
                        candidates += [[net] for net in self.cone([net for net, _ in tops], 2)]
                ends = self.slot_ends(lane, slot)
                chosen = None
                for nets in candidates:
                    for kind in ("or", "and"):
                        trial = dict(override)
                        for net in nets:
                            trial[net] = (lambda value, word=decal_equal: value | word) if kind == "or" else \
                                         (lambda value, word=decal_equal: value & ~word)
                        values = simulate(self.base, self.stimulus, key, self.base_order, trial)
                        if all(values.get(self.point_net(point)) == self.expected[point] for point in ends):
                            chosen = (nets, kind)
                            break
                    if chosen:
                        break
                if not chosen:
                    fail(f"lane {lane} slot {slot}: no net of {len(candidates)} candidates takes the correction")
                for net in chosen[0]:
                    override[net] = trial[net]
                self.choices[(lane, slot)] = chosen
                self.log.append(f"lane {lane} slot {slot}: correction '{chosen[1]}' on {' '.join(chosen[0])}")

    def point_net(self, point):
        name, pin = point
        if name == "port":
            return pin
        return self.base.netlist.instances[name].pins.get(pin)

    def build_selects(self):
        decal_low = self.decal_net
        self.decal_high = None
        for lane in range(self.args.lanes):
            bypass = self.word(lane, "bypass_order4")
            bypass_term = None
            for slot in range(self.args.slots):
                nets, kind = self.choices[(lane, slot)]
                location = self.location(nets[0])
                if bypass_term is None:
                    bypass_term = self.gate("OR2x2", location, A=decal_low,
                                            B=self.net_for(~bypass & self.mask, location, "not bypass_order4"))
                if self.decal_high is None:
                    self.decal_high = self.gate("INVx2", location, A=decal_low)
                terms = self.bitwise_terms(lane, slot, location) + [(bypass_term, 1)]
                forms = [self.form(net, kind) for net in nets]
                inverted = all(form[1] for form in forms)
                correction = self.and_tree(terms, location, inverted=inverted)
                self.read_swap(lane, slot, decal_low, self.decal_high, location)
                for net, form in zip(nets, forms):
                    self.correct(lane, slot, net, kind, form, correction, inverted, self.location(net))

    def kind_of(self, cell, pin):
        """AND, NAND, OR or NOR with the number of inputs, from the cell's truth table, or None."""
        inputs = cell.inputs
        if len(inputs) > 5 or len(cell.outputs) != 1:
            return None
        from netlist import compile_function
        function = compile_function(cell.functions[pin], inputs)
        table = [function(1, *[(row >> index) & 1 for index in range(len(inputs))]) for row in range(1 << len(inputs))]
        count = len(inputs)
        for name, expected in (("AND", lambda row: row == (1 << count) - 1), ("NAND", lambda row: row != (1 << count) - 1),
                               ("OR", lambda row: row != 0), ("NOR", lambda row: row == 0)):
            if all(table[row] == int(expected(row)) for row in range(1 << count)):
                return name, count
        return None

    def form(self, net, kind):
        """How a net takes its correction, and whether that needs not decal-equal (True) or decal-equal."""
        name, pin = self.base.driver[net]
        instance = self.base.netlist.instances[name]
        shape = self.kind_of(self.base.cell(instance), pin)
        folds = {("or", "NAND"): (3, True), ("or", "OR"): (5, False), ("and", "AND"): (5, True), ("and", "NOR"): (3, False)}
        if shape and (kind, shape[0]) in folds and shape[1] < folds[(kind, shape[0])][0]:
            return (shape, folds[(kind, shape[0])][1])
        return (None, kind == "and")

    def correct(self, lane, slot, net, kind, form, correction, inverted, location):
        """net or decal-equal, or net and not decal-equal: one more input of the driver where its form
        allows, a gate after it where it does not."""
        name, pin = self.base.driver[net]
        instance = self.base.netlist.instances[name]
        cell = self.base.cell(instance)
        shape, needs_inverted = form
        if needs_inverted != inverted:
            correction = self.gate("INVx1", location, A=correction)
        if shape:
            pins = [instance.pins[input_pin] for input_pin in cell.inputs] + [correction]
            master = f"{shape[0]}{len(pins)}x1" if shape[0] in ("NAND", "NOR") or len(pins) > 2 else f"{shape[0]}2x2"
            self.lines.append(f"disconnect {name} {pin}")
            self.replaced.append((name, instance.cell, net))
            self.gate(master.replace("AND2x1", "AND2x2").replace("OR2x1", "OR2x2"), location, output=net,
                      **dict(zip("ABCDE", pins)))
            self.log.append(f"lane {lane} slot {slot}: {instance.cell} {name} on {net} replaced by {master}")
            return
        old = self.name("net")
        self.lines.append(f"connect {name} {pin} {old}")
        self.gate("AND2x2" if kind == "and" else "OR2x2", location, output=net, A=old, B=correction)
        self.log.append(f"lane {lane} slot {slot}: {net} corrected after {instance.cell} {name}")

    def read_swap(self, lane, slot, decal_low, decal_high, location):
        """Taken from the registers, less and greater give old_first by the routed logic. With decal set,
        that logic gets not greater for less and not less for greater, which turns its old_first into
        the revision's (direction ? greater : less) for any pair of register values."""
        outputs = {}
        for kind in ("read_less_q", "read_greater_q"):
            instance = self.base.netlist.instances[self.register_name(lane, f"{kind}[{slot}]")]
            outputs[kind] = instance.pins[self.args.register_out]
        swapped = {}
        for kind, other in (("read_less_q", "read_greater_q"), ("read_greater_q", "read_less_q")):
            other_high = self.gate("INVx1", location, A=outputs[other])
            swapped[kind] = self.gate("AO22x1", location, A1=decal_high, A2=other_high, B1=decal_low, B2=outputs[kind])
        for kind in swapped:
            moved = 0
            for name, pin in list(self.base.loads.get(outputs[kind], [])):
                if name == "port" or name.startswith(self.args.prefix + "_"):
                    continue
                instance = self.base.netlist.instances[name]
                if pin == self.args.scan_in:
                    continue
                if re.match(self.args.chain_cells, instance.cell):
                    output = [net for inner_pin, net in instance.pins.items() if inner_pin != pin][0]
                    if self.scan_only(output):
                        continue
                    if self.chain_hop(output):
                        fail(f"{kind}[{slot}] of lane {lane} reaches its chain and its logic through {name}")
                self.lines.append(f"connect {name} {pin} {swapped[kind]}")
                self.base_moves.append((name, pin, swapped[kind]))
                moved += 1
            self.log.append(f"lane {lane} slot {slot}: {kind} output {outputs[kind]} swapped for {moved} loads")

    # the new register

    def copy_driver(self, net, location, output):
        source = self.new.driver.get(net)
        if not source or source[0] == "port":
            fail(f"net {net} of the new netlist has no match and no gate to copy")
        instance = self.new.netlist.instances[source[0]]
        cell = self.new.cell(instance)
        if not cell.is_logic() or len(cell.outputs) != 1:
            fail(f"net {net} is driven by {instance.cell}, which the patch cannot copy")
        pins = {pin: self.resolve(inner, location) for pin, inner in instance.pins.items() if pin_base(pin) in cell.inputs}
        pins[source[1]] = output
        return self.add_instance(instance.cell, location, pins)

    def resolve(self, net, location):
        """A routed net for a net of the new netlist, copying its gates back to matched nets."""
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("1'b"):
            return net
        if net == self.register_net:
            return self.decal_net
        if net not in self.dependent and not self.degenerate(self.new_free[net]):
            if self.nets_for(self.new_free[net], exact=False):
                self.resolved[net] = self.net_for(self.new_free[net], location, net)
                return self.resolved[net]
        output = self.name("net")
        self.copy_driver(net, location, output)
        self.resolved[net] = output
        return output

    def chain_hop(self, net, parity=0):
        """Scan inputs that a register's output reaches through buffers and inverters, with the parity."""
        hops = []
        for name, pin in self.base.loads.get(net, []):
            if name == "port":
                hops.append((name, pin, parity))
                continue
            instance = self.base.netlist.instances[name]
            if pin == self.args.scan_in:
                hops.append((name, pin, parity))
            elif re.match(self.args.chain_cells, instance.cell):
                flip = 1 if re.match(self.args.inverter_cells, instance.cell) else 0
                for inner_pin, inner in instance.pins.items():
                    if inner_pin != pin:
                        hops += self.chain_hop(inner, parity ^ flip)
        return hops

    def scan_only(self, net):
        """Whether a net reaches nothing but scan inputs and scan outputs, through chain cells."""
        for name, pin in self.base.loads.get(net, []):
            if name == "port" or pin == self.args.scan_in:
                continue
            instance = self.base.netlist.instances[name]
            if not re.match(self.args.chain_cells, instance.cell):
                return False
            if not self.scan_only([inner for inner_pin, inner in instance.pins.items() if inner_pin != pin][0]):
                return False
        return True

    def new_register(self):
        self.resolved = {}
        self.dependent = self.transitive_fanout(self.new, [self.register_net])
        neighbour = self.base.netlist.instances.get(self.args.neighbour)
        if neighbour is None:
            fail(f"no register {self.args.neighbour} in the routed netlist")
        location = self.locations[neighbour.name]
        master = re.sub(self.args.scan_from, self.args.scan_to, self.new.netlist.instances[self.register].cell)
        chain_net = neighbour.pins[self.args.register_out]
        hops = self.chain_hop(chain_net)
        if len(hops) != 1 or hops[0][0] == "port":
            fail(f"the chain after {neighbour.name} goes on to {hops}, not to one scan input")
        hop = hops[0]
        data = self.resolve(self.new.netlist.instances[self.register].pins["D"], location)
        self.lines.append(f"cell {self.register} {master} {location[0]} {location[1]}")
        self.added.append((self.register, master))
        for pin, net in ((self.args.clock_pin, neighbour.pins[self.args.clock_pin]),
                         (self.args.scan_enable, neighbour.pins[self.args.scan_enable]),
                         (self.args.scan_in, chain_net), ("D", data), (self.args.register_out, self.decal_net)):
            self.lines.append(f"connect {self.register} {pin} {net}")

        # the new register inverts, so the chain keeps its parity by an inverter where the old path had none
        chain_next = self.decal_net if hop[2] else self.gate("INVx1", location, A=self.decal_net)
        self.lines.append(f"connect {hop[0]} {hop[1]} {chain_next}")
        self.chain = (neighbour.name, neighbour.pins[self.args.clock_pin], hop)

    # check and sweep on the routed netlist

    def apply(self):
        self.apply_lines(self.lines)
        self.sweep()

    def apply_lines(self, lines):
        netlist = self.base.netlist
        for line in lines:
            words = line.split()
            if words[0] == "cell":
                netlist.instances[words[1]] = Instance(words[1], words[2])
                netlist.order.append(words[1])
            elif words[0] == "connect":
                self.base.connect(netlist.instances[words[1]], words[2], words[3])
            elif words[0] == "disconnect":
                self.base.connect(netlist.instances[words[1]], words[2], None)

    def sweep(self):
        """Gates left without loads, from the replaced drivers back."""
        netlist = self.base.netlist
        stack = [name for name, _, _ in self.replaced]
        while stack:
            name = stack.pop()
            instance = netlist.instances.get(name)
            if instance is None:
                continue
            cell = self.base.cell(instance)
            if not cell.is_logic():
                continue
            outputs = [net for pin, net in instance.pins.items() if pin_base(pin) in cell.outputs]
            if any(self.base.loads.get(net) for net in outputs):
                continue
            inputs = [net for pin, net in instance.pins.items() if pin_base(pin) in cell.inputs]
            self.base.remove(instance)
            del netlist.instances[name]
            netlist.order.remove(name)
            self.removed.append((name, instance.cell))
            self.lines.append(f"remove {name}")
            for net in inputs:
                source = self.base.driver.get(net)
                if source and source[0] != "port":
                    stack.append(source[0])

    def verify(self):
        key = lambda name: "register:" + name
        values = simulate(self.base, self.stimulus, key)
        patched = endpoints(self.base, values, self.args.drop_output)
        expected = endpoints(self.new, self.new_free, self.args.drop_output)
        wrong = [point for point, value in expected.items() if patched.get(point) != value]
        if wrong:
            fail(f"{len(wrong)} endpoints differ after the patch, such as {wrong[:4]}")
        moved = sum(1 for point, value in expected.items() if value != self.new_ends.get(point, value))
        self.log.append(f"endpoints compared with the new register free: {len(expected)}, all equal, "
                        f"{moved} of them differ from the new register at 0")

    def write(self):
        with open(self.args.out, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        counts = {}
        for _, master in self.added:
            counts[master] = counts.get(master, 0) + 1
        removed = {}
        for _, master in self.removed:
            removed[master] = removed.get(master, 0) + 1
        with open(self.args.summary, "w") as handle:
            for line in self.log:
                handle.write(line + "\n")
            handle.write(f"new register {self.register} behind {self.chain[0]} on clock net {self.chain[1]}, "
                         f"chain goes on at {self.chain[2][0]} {self.chain[2][1]}\n")
            handle.write(f"cells added {len(self.added)}\n")
            for master in sorted(counts):
                handle.write(f"  added {master} {counts[master]}\n")
            handle.write(f"cells removed {len(self.removed)}\n")
            for master in sorted(removed):
                handle.write(f"  removed {master} {removed[master]}\n")

    def run(self):
        self.simulate()
        self.decal_net = f"{self.args.prefix}_decal_low"
        self.changed = set()
        self.base_moves = []
        self.base_order = self.base.logic_order()
        self.selects()
        self.build_selects()
        self.new_register()
        self.apply()
        self.verify()
        self.write()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="defs", required=True, help="DEF of the routed database, for locations")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--neighbour", required=True, help="register that the new one follows in its chain")
    parser.add_argument("--lane", default="g_lane[{lane}].u_lane.", help="prefix of a lane's registers")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--slots", type=int, default=3)
    parser.add_argument("--node-width", type=int, default=64)
    parser.add_argument("--depth-lsb", type=int, default=40)
    parser.add_argument("--depth-width", type=int, default=24)
    parser.add_argument("--vt", default="L", help="threshold flavour of the new gates")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=VALUE")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--drop-output", action="append", default=[], help="output port that is not compared")
    parser.add_argument("--scan-from", required=True)
    parser.add_argument("--scan-to", required=True)
    parser.add_argument("--chain-cells", required=True, help="buffers and inverters that a chain may pass")
    parser.add_argument("--inverter-cells", required=True, help="inverters among the chain cells")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--scan-enable", default="SE")
    parser.add_argument("--scan-in", default="SI")
    parser.add_argument("--register-out", default="QN")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--method", choices=("equality", "flip"), default="equality",
                        help="equality: the equal case corrected on the bypass compare; flip: inverted direction")
    parser.add_argument("--root-buffer", default="BUFx4f", help="flip: buffer of the decal net beside the flop")
    parser.add_argument("--lane-inverter", default="INVx2", help="flip: each lane's decal inverter")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    if args.method == "flip":
        from flip import FlipPatch
        FlipPatch(args).run()
    else:
        Patch(args).run()
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
