"""Reference model of the OIT fragment-list compressor at beat level.

Residency is modelled in the order in which quads reach each slice, so exact
blocks need a deterministic order per slice.
"""

import re
from pathlib import Path

LANES = 4
SLICES = 4
SLOTS = 4
QUADS = 16
CHANNELS = 2
DEPTH_MASK = 0xFFFFFF
NODE_MASK = (1 << 64) - 1
WORD_MASK = (1 << 64) - 1
NO_DEPTH = 0xFFFFFF

OP_MODE = 0
OP_FLUSH = 1
OP_CLEAR = 2
OP_NOP = 3


def preprocess(text, defines):
    """The lines that `ifdef, `ifndef, `else and `endif keep under the given defines, with `NAME replaced."""
    kept = []
    stack = []
    for line in text.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                stack.append((name in defines) == (word == "ifdef"))
            elif word == "else":
                stack[-1] = not stack[-1]
            else:
                stack.pop()
            continue
        if all(stack):
            kept.append(re.sub(r"`(\w+)", lambda m: str(defines.get(m.group(1), m.group(0))), line))
    if stack:
        raise RuntimeError("`ifdef without `endif in the package")
    return "\n".join(kept)


def package_node_slots(root=None, defines=None):
    """NODE_SLOTS as the package sets it under the given defines ({"OITC_NODE_SLOTS": 4}, or none)."""
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    text = preprocess((root / "rtl" / "oitc_pkg.sv").read_text(), defines or {})
    found = re.findall(r"parameter\s+int\s+NODE_SLOTS\s*=\s*([^;]*);", text)
    if len(found) != 1 or not found[0].strip().isdigit():
        raise RuntimeError(f"NODE_SLOTS not found once as a number in the package: {found}")
    return int(found[0])


# node fields

def make_node(depth, red, green, blue, alpha, coverage):
    return ((depth & DEPTH_MASK) << 40) | (red << 32) | (green << 24) | (blue << 16) | (alpha << 8) | coverage


def node_depth(node):
    return (node >> 40) & DEPTH_MASK


def node_coverage(node):
    return node & 0xFF


def node_channel(node, shift):
    return (node >> shift) & 0xFF


# tile mapping

def tile_index(x, y):
    return ((y >> 1) << 6) | (x >> 2)


def tile_slice(index):
    x3 = (index >> 1) & 1
    x2 = index & 1
    y2 = (index >> 7) & 1
    y1 = (index >> 6) & 1
    return ((x3 ^ y2) << 1) | (x2 ^ y1)


def slice_channel(slice_number):
    return slice_number >> 1


def tile_xy(index, x_low=0, y_low=0):
    x = ((index & 0x3F) << 2) | (x_low & 3)
    y = ((index >> 6) << 1) | (y_low & 1)
    return x, y


# insertion and overflow merge

def mul255(a, b):
    t = a * b
    return (t + 128 + ((t + 128) >> 8)) >> 8


def old_first(old, new, direction, decal):
    if decal:
        return old < new if direction == 0 else old > new
    return old <= new if direction == 0 else old >= new


def merge_tail(tail, evicted, direction):
    if tail is None:
        return evicted
    tail_alpha = node_channel(tail, 8)
    result = 0
    for shift in (32, 24, 16, 8):
        value = node_channel(tail, shift) + mul255(node_channel(evicted, shift), 255 - tail_alpha)
        result |= min(255, value) << shift
    result |= (node_coverage(tail) | node_coverage(evicted))
    tail_depth = node_depth(tail)
    evicted_depth = node_depth(evicted)
    if direction == 0:
        depth = evicted_depth if evicted_depth < tail_depth else tail_depth
    else:
        depth = evicted_depth if evicted_depth > tail_depth else tail_depth
    return result | (depth << 40)


class Pixel:
    __slots__ = ("nodes", "tail")

    def __init__(self):
        self.nodes = []
        self.tail = None

    def insert(self, node, direction, decal, node_slots):
        new_depth = node_depth(node)
        position = sum(1 for old in self.nodes if old_first(node_depth(old), new_depth, direction, decal))
        if len(self.nodes) < node_slots:
            self.nodes.insert(position, node)
            return None
        if position == node_slots:
            evicted = node
        else:
            self.nodes.insert(position, node)
            evicted = self.nodes.pop()
        self.tail = merge_tail(self.tail, evicted, direction)
        return evicted


# block packing

def pack_block(tile, quad, pixels, base, direction, replace, node_slots):
    counts = 0
    tails = 0
    body = []
    for lane, pixel in enumerate(pixels):
        assert len(pixel.nodes) <= node_slots
        counts |= len(pixel.nodes) << (3 * lane)
        body.extend(pixel.nodes)
        if pixel.tail is not None:
            tails |= 1 << lane
            body.append(pixel.tail)
    offsets = [node_depth(node) - base for node in body]
    assert all(offset >= 0 for offset in offsets)
    raw = any(offset > 0xFFFF for offset in offsets)
    header = (direction << 62) | (int(raw) << 61) | (int(replace) << 60) | (counts << 48)
    header |= (tails << 44) | (quad << 40) | (tile << 24) | base
    if raw:
        return [header] + body
    bits = 0
    for j, node in enumerate(body):
        packed = (offsets[j] << 40) | (node & ((1 << 40) - 1))
        bits |= packed << (56 * j)
    words = (56 * len(body) + 63) // 64
    return [header] + [(bits >> (64 * w)) & WORD_MASK for w in range(words)]


def block_length(header, node_slots=4):
    if header >> 63:
        return 1
    count = 0
    for lane in range(LANES):
        count += (header >> (48 + 3 * lane)) & 7
        count += (header >> (44 + lane)) & 1
    if (header >> 61) & 1:
        return 1 + count
    return 1 + (56 * count + 63) // 64


def marker_word(clear):
    return (1 << 63) | int(clear)


# residency

class Slot:
    def __init__(self, tile, replace):
        self.tile = tile
        self.replace = replace
        self.base = NO_DEPTH
        self.pixels = [[Pixel() for _ in range(LANES)] for _ in range(QUADS)]


class Unit:
    """Whole unit at beat level: slot tables, header bitmap, lanes, drain.

    Output goes to self.events as tuples per channel:
    ('block', channel, epoch, tile, quad, words) and ('marker', channel, epoch, clear).
    """

    def __init__(self, node_slots=4, decal_enabled=False):
        self.node_slots = node_slots
        self.decal_enabled = decal_enabled
        self.events = []
        self.epoch = [0] * CHANNELS
        self.reset_core()

    def reset_core(self):
        self.mode = 0
        self.slots = [[None] * SLOTS for _ in range(SLICES)]
        self.lru = [[] for _ in range(SLICES)]
        self.opened = set()
        self.evictions = 0

    @property
    def direction(self):
        return self.mode & 1

    @property
    def decal(self):
        return self.decal_enabled and bool(self.mode & 2)

    def open_tiles(self):
        return [slot.tile for table in self.slots for slot in table if slot is not None]

    def _close(self, slice_number, slot_number):
        slot = self.slots[slice_number][slot_number]
        channel = slice_channel(slice_number)
        for quad in range(QUADS):
            words = pack_block(slot.tile, quad, slot.pixels[quad], slot.base, self.direction,
                               slot.replace, self.node_slots)
            self.events.append(("block", channel, self.epoch[channel], slot.tile, quad, words))
        self.slots[slice_number][slot_number] = None
        self.lru[slice_number].remove(slot_number)

    def quad(self, tile, quad, nodes):
        slice_number = tile_slice(tile)
        table = self.slots[slice_number]
        hit = [k for k, slot in enumerate(table) if slot is not None and slot.tile == tile]
        if hit:
            slot_number = hit[0]
        else:
            free = [k for k, slot in enumerate(table) if slot is None]
            if not free:
                victim = self.lru[slice_number][0]
                self._close(slice_number, victim)
                self.evictions += 1
                free = [victim]
            slot_number = free[0]
            table[slot_number] = Slot(tile, tile not in self.opened)
            self.opened.add(tile)
        order = self.lru[slice_number]
        if slot_number in order:
            order.remove(slot_number)
        order.append(slot_number)
        slot = table[slot_number]
        for lane, node in enumerate(nodes):
            if node_coverage(node) == 0:
                continue
            slot.base = min(slot.base, node_depth(node))
            slot.pixels[quad][lane].insert(node, self.direction, self.decal, self.node_slots)

    def flush(self, marker=True, clear=False):
        for slice_number in range(SLICES):
            for slot_number in list(self.lru[slice_number]):
                self._close(slice_number, slot_number)
        if clear:
            self.opened = set()
        if marker:
            for channel in range(CHANNELS):
                self.events.append(("marker", channel, self.epoch[channel], bool(clear)))
                self.epoch[channel] += 1

    def configure(self, opcode, mode_byte):
        if opcode == OP_MODE:
            if (mode_byte & 1) != self.direction:
                self.flush(marker=False)
            self.mode = mode_byte
        elif opcode == OP_FLUSH:
            self.flush()
        elif opcode == OP_CLEAR:
            self.flush(clear=True)

    def take_events(self):
        events = self.events
        self.events = []
        self.epoch = [0] * CHANNELS
        return events


# link beats

def quad_beat(tile, quad, nodes, x_low=0, y_low=0):
    x, y = tile_xy(tile, x_low, y_low)
    beat = (x << 268) | (y << 260) | (quad << 256)
    for lane, node in enumerate(nodes):
        beat |= (node & NODE_MASK) << (64 * lane)
    return beat


def config_beat(opcode, mode_byte=0):
    return (1 << 276) | (opcode << 8) | (mode_byte & 0xFF)


def decode_beat(beat):
    if beat >> 276:
        return ("config", (beat >> 8) & 3, beat & 0xFF)
    x = (beat >> 268) & 0xFF
    y = (beat >> 260) & 0xFF
    quad = (beat >> 256) & 0xF
    nodes = [(beat >> (64 * lane)) & NODE_MASK for lane in range(LANES)]
    return ("quad", tile_index(x, y), quad, nodes)


def run_streams(unit, streams, order=None):
    """Feed per-link beat lists through the configuration barrier.

    Between barriers the links are interleaved one beat at a time, in the
    rotation given by order (a list of link numbers per step), or round robin.
    """
    positions = [0] * len(streams)
    step = 0
    while True:
        active = [i for i, stream in enumerate(streams) if positions[i] < len(stream)]
        if not active:
            return
        waiting = [i for i in active if decode_beat(streams[i][positions[i]])[0] == "config"]
        ready = [i for i in active if i not in waiting]
        if not ready:
            if len(waiting) != len(streams):
                raise ValueError("configuration beat missing on a link")
            kinds = {streams[i][positions[i]] & ((1 << 10) - 1) for i in waiting}
            if len(kinds) != 1:
                raise ValueError("links disagree on a configuration beat")
            _, opcode, mode_byte = decode_beat(streams[0][positions[0]])
            unit.configure(opcode, mode_byte)
            for i in waiting:
                positions[i] += 1
            continue
        if order is None:
            link = ready[step % len(ready)]
        else:
            link = order(ready, step)
        step += 1
        _, tile, quad, nodes = decode_beat(streams[link][positions[link]])
        unit.quad(tile, quad, nodes)
        positions[link] += 1
