"""Random simulation of the combinational logic of a gate netlist, many
patterns at once: every net's value is one Python integer with a bit a
pattern.

Registers, clock gates, SRAMs and ports are leaves. A leaf takes the same
value in every netlist that has it by name, so two nets of two netlists with
the same value compute the same function as far as the patterns can tell.
"""

import gzip
import hashlib
import re

import numpy

LEAF_CELL = re.compile(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
FUNCTION_WORD = re.compile(r"[A-Za-z_]\w*")


def read_liberty(paths, wanted):
    """Output functions of the combinational cells in wanted, as
    {cell: {pin: (inputs, function)}}, and the set of cells with state."""
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                if text.startswith("cell ("):
                    name = text[6:text.index(")")].strip().strip('"')
                    cell = name if name in wanted else None
                    pin = None
                    if cell:
                        functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if LEAF_CELL.search(text):
                    stateful.add(cell)
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip().strip('"')
                    direction = None
                elif pin and text.startswith("direction"):
                    direction = text.split(":")[1].strip(" ;")
                elif pin and direction == "output" and text.startswith("function"):
                    expression = text.split(":", 1)[1].strip(" ;").strip('"')
                    functions[cell][pin] = compile_function(expression)
    for cell in stateful:
        functions.pop(cell, None)
    return functions, stateful


def compile_function(expression):
    """A Liberty function as a Python function of its inputs' words. Every
    result is masked by the caller."""
    names = sorted(set(FUNCTION_WORD.findall(expression)))
    body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b1\b", "-1", body)
    return names, eval(f"lambda {', '.join(names)}: {body}" if names else f"lambda: {body}")


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")


def bus_stem(name):
    """A name without its last index, or None."""
    match = BUS_BIT.match(name)
    return match.group(1) + "[]" + match.group(3) if match else None


def buses(names, least=4):
    """Stems of the names that form buses of at least least bits."""
    counts = {}
    for name in names:
        stem = bus_stem(name)
        if stem:
            counts[stem] = counts.get(stem, 0) + 1
    return {stem for stem, count in counts.items() if count >= least}


class Patterns:
    """Leaf values. Half the rounds give every leaf an independent random bit.
    In the other half the bits of one bus (a name with an index) together
    hold a small number, so that decoders of one value, such as a register
    address, are hit as well, and every other leaf is mostly 1 or mostly 0
    (7 in 8), so that conditions of several control bits come true. Buses
    are the stems given, of 4 bits or more. A register's QN leaf is the
    complement."""

    def __init__(self, rounds, seed, buses=(), width=64):
        self.bus_stems = set(buses)
        self.rounds = rounds
        self.width = width
        self.count = rounds * width
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.buses = {}
        self.cache = {}

    def generator(self, *key):
        digest = hashlib.sha256(repr((self.seed,) + key).encode()).digest()
        return numpy.random.default_rng(int.from_bytes(digest[:8], "little"))

    def bus_values(self, stem):
        if stem not in self.buses:
            generator = self.generator("bus", stem)
            spans = numpy.array([(4, 5, 6, 3)[index // 2 % 4] for index in range(self.rounds)])
            self.buses[stem] = generator.integers(0, 1 << spans[:, None], size=(self.rounds, self.width))
        return self.buses[stem]

    def leaf(self, name, inverted=False):
        key = (name, inverted)
        if key in self.cache:
            return self.cache[key]
        generator = self.generator("leaf", name)
        bits = generator.integers(0, 2, size=(self.rounds, self.width), dtype=numpy.uint8)
        odd = numpy.arange(self.rounds) % 2 == 1
        stem = bus_stem(name)
        if stem in self.bus_stems:
            index = int(BUS_BIT.match(name).group(2))
            bits[odd] = (self.bus_values(stem)[odd] >> index) & 1
        else:
            high = generator.random(self.rounds) < 0.5
            draw = generator.random((self.rounds, self.width))
            biased = numpy.where(high[:, None], draw < 7 / 8, draw < 1 / 8)
            bits[odd] = biased[odd]
        value = int.from_bytes(numpy.packbits(bits.reshape(-1), bitorder="little").tobytes(), "little")
        if inverted:
            value ^= self.mask
        self.cache[key] = value
        return value


class Simulator:
    """Values of the nets of one netlist under one set of patterns.

    leaf_key(net) names the leaf behind a net, or returns None when the net
    is driven by a combinational cell; fixed holds nets of a known value
    (scan_en low in the functional mode)."""

    def __init__(self, netlist, functions, patterns, leaf_key, fixed=None):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.leaf_key = leaf_key
        self.values = dict(fixed or {})

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        mask = self.patterns.mask
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            constant = re.match(r"\d+'[bh]([01])$", current)
            if constant:
                values[current] = mask if constant.group(1) == "1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                name, inverted = key
                values[current] = self.patterns.leaf(name, inverted)
                stack.pop()
                continue
            _, inst, pin = netlist.driver[current]
            master, pins = netlist.cells[inst]
            names, function = self.functions[master][pin]
            if any(name not in pins for name in names):
                raise SystemExit(f"{inst} ({master}): input {set(names) - set(pins)} unconnected")
            missing = [pins[name] for name in names if pins[name] not in values]
            if missing:
                if current in open_nets:
                    raise SystemExit(f"combinational loop through {current}")
                open_nets.add(current)
                stack.extend(missing)
                continue
            values[current] = function(*(values[pins[name]] for name in names)) & mask
            stack.pop()
        return values[net]
