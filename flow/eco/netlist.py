"""Flat gate-level netlists, the kit's cell functions and bit-parallel simulation of their logic."""

import gzip
import hashlib
import re


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """(name, body) of each group 'kind (name) { ... }' at any depth, bodies with their braces matched."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        found.append((match.group(1).strip(), text[match.end():position - 1]))
    return found


class Expression:
    """A Liberty function as Python source over the pin names, with ~ for not and M for all ones."""

    token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        text = text.strip()
        position = 0
        while position < len(text):
            match = self.token.match(text, position)
            if not match:
                raise ValueError(f"function not understood: {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.names = []
        self.source = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"function not understood: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_not() + ")"
        value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = "(~" + value + ")"
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token} in function")
        if token not in self.names:
            self.names.append(token)
        return "v_" + re.sub(r"\W", "_", token)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.sequential = False

    def is_logic(self):
        return not self.sequential and bool(self.outputs) and all(pin in self.functions for pin in self.outputs)


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = read_text(path)
            for name, body in groups(text, "cell"):
                self.cells[name] = self.read_cell(name, body)

    @staticmethod
    def read_cell(name, body):
        cell = Cell(name)
        for kind in ("pin", "bus"):
            for pin, pin_body in groups(body, kind):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    cell.outputs.append(pin)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell.functions[pin] = Expression(function.group(1))
        for kind in ("ff", "latch", "statetable"):
            if groups(body, kind):
                cell.sequential = True
        flops = groups(body, "ff")
        if flops:
            state, inverse = [word.strip() for word in flops[0][0].split(",")]
            next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", flops[0][1])
            cell.state = (state, inverse, Expression(next_state.group(1)) if next_state else None)
        if re.search(r"clock_gating_integrated_cell", body):
            cell.sequential = True
        return cell


def compile_function(expression, inputs):
    """A function of the pins' values in the order given, and the mask M."""
    arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in inputs)
    return eval(f"lambda M, {arguments}: ({expression.source}) & M" if arguments
                else f"lambda M: ({expression.source}) & M")


# verilog

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module: ports, instances with pin to net, and each net's driver and loads."""

    def __init__(self, path, top):
        self.top = top
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.order = []
        tokens = self.tokens(read_text(path))
        self.parse(tokens, top)

    @staticmethod
    def tokens(text):
        found = []
        for match in TOKEN.finditer(text):
            if match.group(1):
                continue
            if match.group(2):
                found.append(("id", match.group(2)[1:]))
            elif match.group(3):
                found.append(("id", match.group(3)))
            elif match.group(4):
                found.append(("const", match.group(4)))
            elif match.group(5):
                found.append(("num", match.group(5)))
            elif match.group(6):
                found.append(("p", match.group(6)))
        return found

    def parse(self, tokens, top):
        position = 0
        while not (tokens[position] == ("id", "module") and tokens[position + 1] == ("id", top)):
            position += 1
        while tokens[position] != ("p", ";"):
            position += 1
        position += 1
        while tokens[position] != ("id", "endmodule"):
            kind, word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif word == "assign":
                raise ValueError("assign statements are not read")
            else:
                position = self.instance(tokens, position)

    def declaration(self, tokens, position):
        kind = tokens[position][1]
        position += 1
        width = None
        if tokens[position] == ("p", "["):
            width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        while True:
            name = tokens[position][1]
            if width:
                self.widths[name] = width
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            position += 1
            if tokens[position] == ("p", ";"):
                return position + 1
            position += 1

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, position):
        """Bits of a connection, most significant first, and the position after it."""
        kind, word = tokens[position]
        if (kind, word) == ("p", "{"):
            bits = []
            position += 1
            while tokens[position] != ("p", "}"):
                more, position = self.expression(tokens, position)
                bits += more
                if tokens[position] == ("p", ","):
                    position += 1
            return bits, position + 1
        if kind == "const":
            size, _, digits = word.partition("'")
            value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(int(size) - 1, -1, -1)], position + 1
        if tokens[position + 1] == ("p", "["):
            first = int(tokens[position + 2][1])
            if tokens[position + 3] == ("p", ":"):
                last = int(tokens[position + 4][1])
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)], position + 6
            return [f"{word}[{first}]"], position + 4
        return self.bits(word), position + 1

    def instance(self, tokens, position):
        cell = tokens[position][1]
        name = tokens[position + 1][1]
        position += 2
        if tokens[position] != ("p", "("):
            raise ValueError(f"instance {name} not understood")
        position += 1
        instance = Instance(name, cell)
        while tokens[position] != ("p", ")"):
            if tokens[position] == ("p", ","):
                position += 1
                continue
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("p", ")"):
                position += 1
                continue
            bits, position = self.expression(tokens, position)
            position += 1
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = instance
        self.order.append(name)
        return position + 2

    def port_bits(self, names):
        return [bit for name in names for bit in self.bits(name)]


def pin_base(pin):
    return pin.split("[")[0]


class Graph:
    """Drivers and loads of each net of a netlist, by the library's pin directions."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        for bit in netlist.port_bits(netlist.inputs):
            self.driver[bit] = ("port", bit)
        for bit in netlist.port_bits(netlist.outputs):
            self.loads.setdefault(bit, []).append(("port", bit))
        for name in netlist.order:
            self.add(netlist.instances[name])

    def cell(self, instance):
        if instance.cell not in self.library.cells:
            raise ValueError(f"cell {instance.cell} of {instance.name} has no Liberty")
        return self.library.cells[instance.cell]

    def attach(self, instance, pin, net):
        if pin_base(pin) in self.cell(instance).outputs:
            if net in self.driver:
                raise ValueError(f"net {net} has two drivers")
            self.driver[net] = (instance.name, pin)
        else:
            self.loads.setdefault(net, []).append((instance.name, pin))

    def detach(self, instance, pin, net):
        if pin_base(pin) in self.cell(instance).outputs:
            self.driver.pop(net, None)
        else:
            self.loads[net].remove((instance.name, pin))

    def add(self, instance):
        for pin, net in instance.pins.items():
            self.attach(instance, pin, net)

    def remove(self, instance):
        for pin, net in instance.pins.items():
            self.detach(instance, pin, net)

    def connect(self, instance, pin, net):
        """Moves a pin to a net, or off its net where the net is None."""
        old = instance.pins.get(pin)
        if old is not None:
            self.detach(instance, pin, old)
        if net is None:
            instance.pins.pop(pin, None)
            return
        instance.pins[pin] = net
        self.attach(instance, pin, net)

    def logic_order(self):
        """Instances of combinational cells, each after the drivers of its inputs."""
        instances = self.netlist.instances
        logic = [name for name in self.netlist.order if name in instances and self.cell(instances[name]).is_logic()]
        logic_set = set(logic)
        waiting = {}
        users = {}
        for name in logic:
            count = 0
            for pin, net in instances[name].pins.items():
                if pin_base(pin) in self.cell(instances[name]).inputs:
                    source = self.driver.get(net, ("none",))[0]
                    if source in logic_set:
                        count += 1
                        users.setdefault(source, []).append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise ValueError(f"combinational loop through {len(logic) - len(order)} cells")
        return order


# simulation

class Stimulus:
    """Random words for the cut, the same for a name in every netlist."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.fixed = {}

    def word(self, key):
        if key in self.fixed:
            return self.fixed[key]
        digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little") & self.mask


def register_polarity(cell, compiled_cache):
    """True where the state variable holds the register's value, False where it holds its inverse."""
    state, inverse, next_state = cell.state
    if next_state is None:
        return True
    names = next_state.names
    function = compile_function(next_state, names)
    values = [1 if name == "D" else 0 for name in names]
    return function(1, *values) == 1


def simulate(graph, stimulus, register_key, order=None, override=None):
    """Values of every net: cut points from the stimulus, logic by the cells' functions. An override
    maps a net to a function of its computed value, applied as soon as the net is computed."""
    override = override or {}
    netlist = graph.netlist
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    compiled = {}
    for bit in netlist.port_bits(netlist.inputs):
        values[bit] = stimulus.word("port:" + bit)
    for name in netlist.order:
        instance = netlist.instances[name]
        cell = graph.cell(instance)
        if cell.is_logic():
            continue
        if cell.state:
            state, inverse, _ = cell.state
            register = stimulus.word(register_key(name))
            if not register_polarity(cell, compiled):
                register = ~register & mask
            known = {state: register, inverse: ~register & mask}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                expression = cell.functions.get(pin)
                if expression and all(word in known for word in expression.names):
                    function = compile_function(expression, expression.names)
                    values[net] = function(mask, *[known[word] for word in expression.names])
                else:
                    values[net] = stimulus.word(f"output:{name}:{pin}")
        else:
            for pin, net in instance.pins.items():
                if pin_base(pin) in cell.outputs:
                    values[net] = stimulus.word(f"output:{name}:{pin}")
    for net in list(values):
        if net in override:
            values[net] = override[net](values[net]) & mask
    for name in order if order is not None else graph.logic_order():
        instance = netlist.instances[name]
        cell = graph.cell(instance)
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            key = (cell.name, pin)
            if key not in compiled:
                compiled[key] = (compile_function(cell.functions[pin], cell.inputs), cell.inputs)
            function, inputs = compiled[key]
            arguments = []
            for input_pin in inputs:
                source = instance.pins.get(input_pin)
                if source is None or source not in values:
                    raise ValueError(f"input {input_pin} of {name} is not driven")
                arguments.append(values[source])
            values[net] = function(mask, *arguments)
            if net in override:
                values[net] = override[net](values[net]) & mask
    return values


def resimulate(graph, values, mask, override, changed=()):
    """Values after overrides on some nets and new connections of some instances, by evaluating only
    the logic downstream of them, in an order of its own since the connections may have moved."""
    netlist = graph.netlist
    seeds = set(override)
    for name in changed:
        instance = netlist.instances[name]
        cell = graph.cell(instance)
        seeds |= {net for pin, net in instance.pins.items() if pin_base(pin) in cell.outputs}
    affected = set()
    stack = list(seeds)
    while stack:
        net = stack.pop()
        if net in affected:
            continue
        affected.add(net)
        for name, _ in graph.loads.get(net, []):
            if name == "port":
                continue
            instance = netlist.instances[name]
            cell = graph.cell(instance)
            if cell.is_logic():
                stack += [out for pin, out in instance.pins.items() if pin_base(pin) in cell.outputs]
    drivers = {graph.driver[net][0] for net in affected if net in graph.driver and graph.driver[net][0] != "port"}
    drivers = {name for name in drivers if graph.cell(netlist.instances[name]).is_logic()}
    waiting = {}
    users = {}
    for name in drivers:
        instance = netlist.instances[name]
        cell = graph.cell(instance)
        count = 0
        for pin in cell.inputs:
            source = graph.driver.get(instance.pins.get(pin), ("none",))[0]
            if source in drivers:
                count += 1
                users.setdefault(source, []).append(name)
        waiting[name] = count
    ready = [name for name, count in waiting.items() if count == 0]
    result = dict(values)
    for net in override:
        source = graph.driver.get(net, ("port",))[0]
        if source not in drivers:
            result[net] = override[net](values[net]) & mask
    compiled = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        instance = netlist.instances[name]
        cell = graph.cell(instance)
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            key = (cell.name, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin], cell.inputs)
            result[net] = compiled[key](mask, *[result[instance.pins[input_pin]] for input_pin in cell.inputs])
            if net in override:
                result[net] = override[net](result[net]) & mask
        for user in users.get(name, []):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if done != len(drivers):
        raise ValueError("combinational loop in the resimulated logic")
    return result
