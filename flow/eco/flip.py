"""Patch of the routed slice for the decal revision by the inverted direction.

With decal set, each insert-position select equals the complement of the base select taken with the
direction inverted. The insertion logic therefore gets direction XOR decal, and each lane's keep (or
its first-above term) is corrected by an XOR with decal AND count above the slot (AND active4 for keep).
"""

import re

from netlist import pin_base, resimulate, simulate
from patch import Patch, compare, count_above, endpoints, fail

INSERTION_REGISTERS = re.compile(r"(result_list|evicted)\[\d+\]$")


class FlipPatch(Patch):
    # direction

    def endpoints_of(self, net):
        """Register, clock gate and macro inputs and output ports that a net reaches through logic."""
        found = set()
        for inner in self.transitive_fanout(self.base, [net]):
            for name, pin in self.base.loads.get(inner, []):
                if name == "port":
                    found.add(("port", pin))
                elif not self.base.cell(self.base.netlist.instances[name]).is_logic():
                    found.add((name, pin))
        return found

    def insertion_only(self, net):
        ends = self.endpoints_of(net)
        for name, _ in ends:
            rtl = name.split("$")[0]
            if name == "port" or not rtl.startswith("g_lane[") or not INSERTION_REGISTERS.search(rtl):
                return False
        return bool(ends)

    def tree(self, net, parity):
        """Leaf pins below a net through buffers and inverters, and the tree's nets with their parity."""
        leaves = []
        nets = [(net, parity)]
        for name, pin in self.base.loads.get(net, []):
            instance = self.base.netlist.instances.get(name)
            if instance is not None and re.match(self.args.chain_cells, instance.cell) and pin != self.args.scan_in:
                output = [inner for inner_pin, inner in instance.pins.items() if inner_pin != pin][0]
                flip = 1 if re.match(self.args.inverter_cells, instance.cell) else 0
                more_leaves, more_nets = self.tree(output, parity ^ flip)
                leaves += more_leaves
                nets += more_nets
            else:
                leaves.append((name, pin, net, parity))
        return leaves, nets

    def flip_direction(self):
        """Buffers of the direction tree whose leaves all lie in insertion logic become XOR gates with
        decal, so that those leaves see direction XOR decal and every other load the direction."""
        neighbour = self.base.netlist.instances[self.args.neighbour]
        root = neighbour.pins[self.args.register_out]
        leaves, nets = self.tree(root, 1)
        kinds = {}
        for name, pin, net, parity in leaves:
            if name == "port" or pin == self.args.scan_in:
                kinds[(name, pin)] = False
                continue
            instance = self.base.netlist.instances[name]
            cell = self.base.cell(instance)
            outputs = [inner for inner_pin, inner in instance.pins.items() if pin_base(inner_pin) in cell.outputs]
            kinds[(name, pin)] = cell.is_logic() and all(self.insertion_only(out) for out in outputs)
        below = {}
        for net, parity in nets:
            below[net] = [kinds[(name, pin)] for name, pin, _, _ in self.tree(net, parity)[0]]
        chosen = [(net, parity) for net, parity in nets if all(below[net]) and net != root
                  and not all(below.get(self.follows(net), [False]))]
        covered = set()
        for net, parity in chosen:
            covered |= {(name, pin) for name, pin, _, _ in self.tree(net, parity)[0]}
        for net, parity in chosen:
            name, pin = self.base.driver[net]
            instance = self.base.netlist.instances[name]
            # the input has the other parity through an inverter, the same through a buffer; the
            # decal register's QN is not decal, so an XOR of the input and QN gives the inverter's
            # parity and an XNOR the buffer's
            function = "XOR2x2" if re.match(self.args.inverter_cells, instance.cell) else "XNOR2x2"
            self.lines.append(f"disconnect {name} {pin}")
            self.replaced.append((name, instance.cell, net))
            self.gate(function, self.locations[name], output=net, A=self.follows(net), B=self.decal_tree)
            self.log.append(f"direction: {instance.cell} {name} on {net} replaced by {function} with decal, "
                            f"{len(below[net])} insertion loads")

        # insertion loads on a net that also serves other logic move to a gate of their own
        for net, parity in nets:
            moved = [(name, pin) for name, pin, on, _ in leaves if on == net and kinds[(name, pin)]
                     and (name, pin) not in covered]
            if not moved:
                continue
            source = self.base.driver[net][0] if net != root else self.args.neighbour
            flipped = self.gate("XNOR2x2", self.locations[source], A=net, B=self.decal_tree)
            for name, pin in moved:
                self.lines.append(f"connect {name} {pin} {flipped}")
            self.log.append(f"direction: {len(moved)} insertion loads of {net} moved to XNOR2x2 with decal")

    # corrections

    def lane_words(self, lane):
        mask = self.mask
        bypass = self.word(lane, "bypass_order4")
        count_bypass = self.word(lane, "bypass4")
        counts = [(count_bypass & self.word(lane, f"result_count[{bit}]")) |
                  (~count_bypass & self.word(lane, f"read_count_q[{bit}]")) for bit in range(3)]
        words = {"active": self.word(lane, "active4"), "bypass": bypass, "counts": counts}
        words["above"] = [count_above(counts, slot, mask) for slot in range(self.args.slots)]
        return words

    def select_words(self, lane, slot, words):
        """first_above and keep of a select as the base computes them."""
        mask = self.mask
        direction = self.stimulus.word("register:" + self.args.neighbour)
        node = self.depth(lane, ("node4", 0))
        entry = self.depth(lane, ("result_list", slot * self.args.node_width))
        less_bypass, greater_bypass = compare(entry, node, mask)
        bypass = words["bypass"]
        less = (bypass & less_bypass) | (~bypass & self.word(lane, f"read_less_q[{slot}]"))
        greater = (bypass & greater_bypass) | (~bypass & self.word(lane, f"read_greater_q[{slot}]"))
        old_first = (direction & ~less) | (~direction & ~greater)
        first_above = old_first & words["above"][slot] & mask
        keep = (~words["active"] | first_above) & mask
        return first_above, keep

    def corrections(self):
        """For each select, the routed nets that take an XOR, found by trial simulation: the first-above
        term with decal and count above the slot, or keep with active4 as well. Where a later select is
        built from the terms of an earlier keep, a net before that keep takes the earlier correction."""
        decal = self.stimulus.word("register:" + self.register)
        key = lambda name: "register:" + name
        self.expected = endpoints(self.new, self.new_free, self.args.drop_output)
        self.plain = simulate(self.base, self.stimulus, key, self.base_order)
        self.choices = {}
        self.cut_words = {}
        self.reconnected = []
        self.term_of = []
        for lane in range(self.args.lanes):
            self.correct_lane(lane, decal)

    def correct_lane(self, lane, decal):
        words = self.lane_words(lane)
        cuts = []
        owns = []
        for slot in range(self.args.slots):
            first_above, keep = self.select_words(lane, slot, words)
            with_count = decal & words["above"][slot]
            with_active = with_count & words["active"]
            first_tops = [net for net, _ in self.tops(first_above)]
            keep_tops = [net for net, _ in self.tops(keep)]
            cuts.append((first_tops, keep_tops, with_count, with_active))
            self.cut_words[(lane, slot)] = (with_count, with_active)
            after_first = self.transitive_fanout(self.base, first_tops)
            own = [{net: (slot, False) for net in first_tops}, {net: (slot, True) for net in keep_tops},
                   dict({net: (slot, False) for net in first_tops},
                        **{net: (slot, True) for net in keep_tops if net not in after_first})]
            owns.append([choice for choice in own if choice])
            candidates = [(None, choice) for choice in owns[slot]]
            for earlier in range(slot + 1):
                tops = cuts[earlier][0] + cuts[earlier][1]
                for net in self.cone(tops, 3):
                    after = self.transitive_fanout(self.base, [net])
                    for active in (False, True):
                        if earlier == slot:
                            candidates.append((None, {net: (slot, active)}))
                            candidates.append((None, dict({net: (slot, active)}, **{
                                top: (slot, True) for top in keep_tops if top not in after})))
                        else:
                            candidates += [(earlier, dict({net: (earlier, active)}, **choice)) for choice in own]
            ends = [point for earlier in range(slot + 1) for point in self.slot_ends(lane, earlier)]
            misses = []
            found = self.search(lane, slot, words, first_tops, candidates, ends, misses)

            # A later select may take an earlier slot's first-above term where that slot corrected only
            # its keep, or the reverse. The earlier slot then takes another of its own cuts, tried last
            # so that a select which the cuts above close keeps them.
            if not found:
                again = [(earlier, dict(choice, **mine)) for earlier in range(slot) for choice in owns[earlier]
                         if choice != self.choices.get((lane, earlier)) for mine in owns[slot]]
                found = self.search(lane, slot, words, first_tops, again, ends, misses)
            if not found:
                fail(f"lane {lane} slot {slot}: no candidate cut takes the XOR: " + "; ".join(misses))
            replaced, chosen = found
            if replaced is not None:
                self.choices[(lane, replaced)] = {}
            self.choices[(lane, slot)] = chosen
            self.log.append(f"lane {lane} slot {slot}: XOR on " + " ".join(
                f"{net} ({'keep' if active else 'first above'} of slot {source})"
                for net, (source, active) in chosen.items()))

    def search(self, lane, slot, words, first_tops, candidates, ends, misses):
        """The first candidate that takes the XOR as the netlist stands, else with the first
        reconnection that lets one take it."""
        found = self.attempt(lane, slot, candidates, ends, [], misses)
        if found:
            return found
        for option in self.reconnections(lane, slot, words, first_tops):
            for name, pin, net in option:
                self.base.connect(self.base.netlist.instances[name], pin, net)
            found = self.attempt(lane, slot, candidates, ends, option, misses)
            if found:
                self.reconnected += option
                for name, pin, net in option:
                    self.log.append(f"lane {lane} slot {slot}: {name} {pin} moved to {net}")
                return found
            for name, pin, net in option:
                self.base.connect(self.base.netlist.instances[name], pin, dict(self.term_of)[(name, pin)])
        return None

    def attempt(self, lane, slot, candidates, ends, option, misses):
        """The first candidate whose trial gives every end of the slots so far, or None."""
        changed = [name for name, _, _ in self.reconnected + option]
        for replaced, nets in candidates:
            kept = {place: choice for place, choice in self.choices.items() if place != (lane, replaced)}
            trial = {}
            for place, choice in list(kept.items()) + [((lane, slot), nets)]:
                for net, (source, active) in choice.items():
                    word = self.cut_words[(place[0], source)][1 if active else 0]
                    trial[net] = lambda value, word=word: value ^ word
            try:
                values = resimulate(self.base, self.plain, self.mask, trial, changed)
            except ValueError:
                return None
            wrong = [point for point in ends if values.get(self.point_net(point)) != self.expected[point]]
            if not wrong:
                return replaced, nets
            if len(misses) < 3:
                misses.append(f"{len(wrong)} of {len(ends)} ends wrong with {' '.join(nets)}, such as {wrong[:3]}")
        return None

    def reconnections(self, lane, slot, words, own):
        """Gates that take all the terms of a corrected keep or first-above gate of the lane as inputs of
        their own. Moving those inputs to the corrected net needs no cell; simulation tells whether the
        rest of the gate makes up for the terms that the net leaves out (active4). The sources are the
        nets chosen for earlier slots and this slot's own first-above terms, which the synthesis may have
        built again beside keep and the eviction select."""
        active = words["active"]
        sources = [net for place in sorted(self.choices) if place[0] == lane for net in self.choices[place]]
        sources += [net for net in own if net not in sources]
        options = []
        by_source = {}
        for net in sources:
            name, _ = self.base.driver[net]
            instance = self.base.netlist.instances[name]
            cell = self.base.cell(instance)
            terms = [instance.pins[pin] for pin in cell.inputs
                     if self.plain.get(instance.pins[pin]) not in (active, ~active & self.mask)]
            if not terms:
                continue
            users = None
            for term in terms:
                names = {user for user, _ in self.base.loads.get(term, []) if user not in ("port", name)}
                users = names if users is None else users & names
            for user in sorted(users):
                pins = [(user, pin, net) for pin, inner in self.base.netlist.instances[user].pins.items()
                        if inner in terms]
                self.term_of += [((user, pin), self.base.netlist.instances[user].pins[pin]) for user, pin, _ in pins]
                options.append(pins)
                by_source.setdefault(net, []).append(pins)

        # every user of one source at once, then every option at once where no pin is claimed twice
        for net, group in by_source.items():
            if len(group) > 1:
                options.append([move for pins in group for move in pins])
        together = {}
        for option in options:
            for user, pin, net in option:
                together.setdefault((user, pin), set()).add(net)
        if len(options) > 1 and all(len(nets) == 1 for nets in together.values()):
            options.append([(user, pin, net) for (user, pin), (net,) in together.items()])

        # A gate may take the terms as the complement of the corrected net (the last slot's selects
        # take not first_above of the slot before). An inverter that the corrected net drives already
        # gives that, so these options need no cell either.
        for net, group in by_source.items():
            inverse = self.inverse(net)
            if inverse is None:
                continue
            flipped = [[(user, pin, inverse) for user, pin, _ in pins] for pins in group]
            options += flipped
            if len(flipped) > 1:
                options.append([move for pins in flipped for move in pins])
        return options

    def inverse(self, net):
        """Output of an inverter that a net drives, the one with the fewest loads, or None."""
        found = []
        for name, pin in self.base.loads.get(net, []):
            instance = self.base.netlist.instances.get(name)
            if instance is None or not re.match(self.args.inverter_cells, instance.cell):
                continue
            output = [inner for inner_pin, inner in instance.pins.items() if inner_pin != pin][0]
            found.append((len(self.base.loads.get(output, [])), output))
        return min(found)[1] if found else None

    def count_terms(self, lane, slot, words, location):
        """Routed nets, all in their own polarity, whose OR is the count above the slot."""
        counts = words["counts"]
        pieces = [counts[0], counts[1], counts[2], counts[1] | counts[2], counts[0] & counts[1],
                  counts[0] | counts[1], words["above"][0], words["above"][2]]
        available = []
        for word in pieces:
            found = self.nets_for(word & self.mask, exact=True)
            if found and not self.degenerate(word & self.mask):
                available.append((word & self.mask, self.nearest(found, location)))
        target = words["above"][slot]
        for size in (1, 2, 3):
            for group in self.groups(available, size):
                union = 0
                for word, _ in group:
                    union |= word
                if union == target:
                    return [net for _, net in group]

        # At four slots no routed net holds count[0] and count[1], which the count above slot 2 needs.
        # One AND-OR of the routed pieces then makes it, shared by every correction of the slot.
        if (lane, slot) in self.counts_built:
            return [self.counts_built[(lane, slot)]]
        gates = {0: "AND2x2", 1: "AO21x1", 2: "AO211x2"}
        for size in (0, 1, 2):
            for pair in self.groups(available, 2):
                for group in self.groups(available, size):
                    union = pair[0][0] & pair[1][0]
                    for word, _ in group:
                        union |= word
                    if union != target:
                        continue
                    if size:
                        pins = dict(A1=pair[0][1], A2=pair[1][1], **dict(zip("BC", [net for _, net in group])))
                    else:
                        pins = dict(A=pair[0][1], B=pair[1][1])
                    self.counts_built[(lane, slot)] = self.gate(gates[size], location, **pins)
                    self.log.append(f"lane {lane} slot {slot}: count above the slot by {gates[size]} of "
                                    f"{' '.join(pins.values())}")
                    return [self.counts_built[(lane, slot)]]
        fail(f"lane {lane} slot {slot}: the count above the slot is not an OR of routed nets")

    @staticmethod
    def groups(items, size, start=0):
        if size == 0:
            yield []
            return
        for index in range(start, len(items)):
            for rest in FlipPatch.groups(items, size - 1, index + 1):
                yield [items[index]] + rest

    def nearest(self, found, location):
        best = None
        for net, _ in found:
            place = self.location(net) or location
            distance = abs(place[0] - location[0]) + abs(place[1] - location[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def build(self):
        self.counts_built = {}
        for lane in range(self.args.lanes):
            words = self.lane_words(lane)
            places = [self.location(net) for slot in range(self.args.slots) for net in self.choices[(lane, slot)]]
            if not places:
                fail(f"lane {lane}: no select was corrected")
            centre = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
            decal_high = self.gate(self.args.lane_inverter, centre, A=self.decal_tree)
            self.log.append(f"lane {lane}: decal inverter at {centre[0] / self.units:.1f} {centre[1] / self.units:.1f} um")
            gates = {}
            for slot in range(self.args.slots):
                for net, (source, active) in self.choices[(lane, slot)].items():
                    location = self.location(net)
                    if (source, active) not in gates:
                        terms = self.count_terms(lane, source, words, location)
                        gates[(source, active)] = self.correction(lane, source, words, terms, decal_high, active,
                                                                  location)
                        self.log.append(f"lane {lane} slot {source}: correction {gates[(source, active)][1]} of "
                                        f"decal{' and active4' if active else ''} with {' '.join(terms)}")
                    name, pin = self.base.driver[net]
                    old = self.name("net")
                    self.lines.append(f"connect {name} {pin} {old}")
                    self.gate("XOR2x2", location, output=net, A=old, B=gates[(source, active)][0])
        for name, pin, net in self.reconnected:
            self.lines.append(f"connect {name} {pin} {net}")

    def correction(self, lane, slot, words, terms, decal_high, active, location):
        """decal AND the count above the slot, and active4 where keep takes it, in one gate."""
        gates = {(1, False): "AND2x2", (1, True): "AND3x1", (2, False): "OA21x2", (2, True): "OA211x2",
                 (3, False): "OA31x2"}
        master = gates.get((len(terms), active))
        if master is None:
            fail(f"lane {lane} slot {slot}: no gate for {len(terms)} count terms")
        if len(terms) == 1:
            pins = {"A": terms[0], "B": decal_high}
        else:
            pins = {f"A{index + 1}": net for index, net in enumerate(terms)}
            pins["B1" if len(terms) == 3 else "B"] = decal_high
        if active:
            pins["C"] = self.net_for(words["active"], location, "active4")
        return self.gate(master, location, **pins), master

    def run(self):
        self.simulate()
        self.decal_net = f"{self.args.prefix}_decal_low"
        self.changed = set()
        self.base_moves = []
        self.new_register()

        # The flop's QN keeps its own hold gate and chain hop. One buffer beside it drives the direction
        # gates and one inverter in each lane, so that no long wire hangs on the weak scan flop.
        self.decal_tree = self.gate(self.args.root_buffer, self.locations[self.args.neighbour], A=self.decal_net)
        self.flip_direction()
        self.apply_lines(self.lines)
        applied = len(self.lines)
        self.base_order = self.base.logic_order()
        self.corrections()
        self.build()
        self.apply_lines(self.lines[applied:])
        self.sweep()
        self.verify()
        self.write()
