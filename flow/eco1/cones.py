#!/usr/bin/env python3
"""Registers of 1.1 that are new or whose next state changed, and the cells
that rebuild them in the 1.0 layout.

Both netlists are simulated with the same random patterns on their common
leaves (register outputs, ports, SRAM outputs). A register is changed where
its next state differs from the one in the 1.0 layout. Its 1.1 cone is copied
from the register back, and stops at every 1.1 net whose value a 1.0 net of
the layout carries too, or the complement of one through a new inverter. The
patterns only choose these cut points; the equivalence check of sign-off is
the proof. The edit list is applied to the routed 1.0 database by cones.tcl.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from simulate import Patterns, Simulator, buses, read_liberty

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PREFIX = "eco1_"


def read_directions(lef_files):
    """Pin directions of every cell and macro, from the LEF views."""
    directions = {}
    macro = None
    pin = None
    blocks = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def db_name(name):
    """The database's spelling of a netlist name: brackets inside an escaped
    identifier are escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[().,;]")


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        found = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expression):
            found.extend(bits(part))
        return found
    match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", expression)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3)
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    return [expression]


def connections(body):
    """Pin to net, with bus pins taken bit by bit as pin[i]."""
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
        nets = bits(expression)
        if not nets or nets == [""]:
            continue
        if len(nets) == 1 and not expression.strip().startswith("{"):
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
    return pins


class Netlist:
    def __init__(self, path, directions, blocks):
        self.cells = {}       # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}      # net -> ("cell", inst, pin) | ("port", name) | ("const", value)
        self.loads = defaultdict(list)
        self.directions = directions
        self.blocks = blocks
        self.read(path)

    def read(self, path):
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
        widths = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
                kind, bus, high, low, name = match.groups()
                names = [name] if not bus else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                if bus:
                    widths[name] = (int(high), int(low))
                continue
            if words[0] in ("module", "endmodule", "wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement.strip()}")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                continue
            master, inst, body = match.groups()
            self.cells[inst] = (master, connections(body))
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for inst, (master, pins) in self.cells.items():
            if master not in self.directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if re.match(r"\d+'[bh]", net):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_register(self, inst):
        return bool(REGISTER.match(self.cells[inst][0]))

    def is_block(self, inst):
        return self.cells[inst][0] in self.blocks

    def registers(self):
        return sorted(inst for inst in self.cells if self.is_register(inst))

    def data_pins(self, inst):
        master, pins = self.cells[inst]
        return sorted(pin for pin in pins
                      if self.directions[master].get(pin) == "INPUT" and pin not in CLOCK_PINS)


def constant(net):
    match = re.match(r"\d+'[bh]([01])$", net)
    return match.group(1) if match else None


class Cones:
    """Leaves before every net: register outputs, ports, block pins and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        value = constant(net)
        if value is not None:
            return ("const", value)
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        _, inst, pin = source
        if self.netlist.is_register(inst):
            return ("reg", inst)
        if self.netlist.is_block(inst):
            return ("macro", inst, pin)
        if CLOCK_GATE.match(self.netlist.cells[inst][0]):
            return ("gate", inst)
        return None

    def leaves(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        found = self.leaf(net)
        if found is not None:
            result = frozenset([found])
        else:
            _, inst, _ = self.netlist.driver[net]
            result = frozenset()
            for pin in self.netlist.data_pins(inst):
                result |= self.leaves(self.netlist.cells[inst][1][pin])
        self.memo[net] = result
        return result

    def register_leaves(self, inst):
        pins = self.netlist.cells[inst][1]
        return {pin: self.leaves(pins[pin]) for pin in self.netlist.data_pins(inst)}

    def clock_key(self, inst):
        """The clock behind a register: a port, or a clock gate with the leaves
        of its enable."""
        pins = self.netlist.cells[inst][1]
        clock = next((pins[pin] for pin in pins if pin in CLOCK_PINS), None)
        if clock is None:
            return ("none",)
        source = self.netlist.driver.get(clock)
        if source is None:
            return ("undriven",)
        if source[0] == "port":
            return ("port", source[1])
        gate = source[1]
        master, gate_pins = self.netlist.cells[gate]
        if not CLOCK_GATE.match(master):
            return ("cell", master)
        root = self.netlist.driver.get(gate_pins["CLK"])
        return ("gate", root[1] if root and root[0] == "port" else "?", self.leaves(gate_pins["ENA"]))


def leaf_text(leaf):
    kind = leaf[0]
    if kind == "macro":
        return f"{db_name(leaf[1])}/{leaf[2]}"
    if kind in ("reg", "gate"):
        return db_name(leaf[1])
    return f"{kind} {leaf[1]}"


def tcl_word(text):
    if re.search(r"[\s{}\\\[\]$\";]", text) or text == "":
        if "{" in text or "}" in text:
            raise SystemExit(f"name with a brace: {text}")
        return "{" + text + "}"
    return text


def read_places(path):
    """Placed cells of a DEF by name, and its database units."""
    places = {}
    units = 1000
    section = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places, units


def leaf_keys(netlist, functions):
    """The leaf behind a net, or None where a combinational cell drives it."""
    def key(net):
        source = netlist.driver.get(net)
        if source is None:
            return (f"undriven {net}", False)
        if source[0] == "port":
            return (net, False)
        _, inst, pin = source
        master = netlist.cells[inst][0]
        if pin in functions.get(master, {}):
            return None
        if netlist.is_register(inst):
            return (inst, pin == "QN")
        return (f"{inst}/{pin}", False)
    return key


def simulator(netlist, functions, patterns):
    fixed = {"scan_en": 0} if "scan_en" in netlist.inputs else {}
    return Simulator(netlist, functions, patterns, leaf_keys(netlist, functions), fixed)


def clock_enable(netlist, sim, net):
    """The product of the enables of the clock gates on a register's clock
    path, through the buffers and inverters of the tree."""
    enable = sim.patterns.mask
    for _ in range(100):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return enable
        _, inst, _ = source
        master, pins = netlist.cells[inst]
        if CLOCK_GATE.match(master):
            gate = sim.value(pins["ENA"])
            if "SE" in pins:
                gate |= sim.value(pins["SE"])
            enable &= gate
            net = pins["CLK"]
            continue
        inputs = [pin for pin in pins if netlist.directions[master].get(pin) == "INPUT"]
        if len(inputs) != 1:
            raise SystemExit(f"clock path through {inst} ({master})")
        net = pins[inputs[0]]
    raise SystemExit(f"clock path from {net} does not end")


def next_state(netlist, sim, inst):
    """A register's next state: D where its clock runs, else its own state."""
    pins = netlist.cells[inst][1]
    mask = sim.patterns.mask
    data = sim.value(pins["D"])
    enable = clock_enable(netlist, sim, pins["CLK"])
    state = sim.patterns.leaf(inst)
    return ((enable & data) | (~enable & state)) & mask, enable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files or patterns")
    parser.add_argument("--layout", required=True, help="netlist written from the 1.0 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the 1.0 layout")
    parser.add_argument("--rounds", type=int, default=256, help="rounds of 64 patterns that choose cut points")
    parser.add_argument("--check-rounds", type=int, default=1024, help="rounds of 64 fresh patterns that check them")
    parser.add_argument("--edits", required=True, help="edit list for cones.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    libraries = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not lefs or not libraries:
        raise SystemExit("no LEF or Liberty files")
    directions, blocks = read_directions(lefs)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    layout = Netlist(args.layout, directions, blocks)
    masters = {master for netlist in (new, layout) for master, _ in netlist.cells.values()}
    functions, stateful = read_liberty(libraries, masters)
    for netlist in (new, layout):
        for inst, (master, pins) in netlist.cells.items():
            outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
            if outputs and master not in blocks and master not in stateful and master not in functions:
                raise SystemExit(f"no Liberty function for {master}")
    old_cones = Cones(old)
    new_cones = Cones(new)
    places, units = read_places(args.def_file)

    leaf_names = set(new.inputs) | set(layout.inputs)
    for netlist in (new, layout):
        for inst, (master, pins) in netlist.cells.items():
            if netlist.is_register(inst):
                leaf_names.add(inst)
            elif netlist.is_block(inst):
                leaf_names.update(f"{inst}/{pin}" for pin in pins if directions[master].get(pin) == "OUTPUT")
    stems = buses(leaf_names)
    patterns = Patterns(args.rounds, seed=1, buses=stems)
    check = Patterns(args.check_rounds, seed=2, buses=stems)
    new_sim = simulator(new, functions, patterns)
    layout_sim = simulator(layout, functions, patterns)
    new_check = simulator(new, functions, check)
    layout_check = simulator(layout, functions, check)

    new_registers = set(new.registers())
    layout_registers = set(layout.registers())
    old_registers = set(old.registers())
    added = sorted(new_registers - layout_registers)
    added_set = set(added)
    removed = sorted(layout_registers - new_registers)

    def new_only(net):
        return any(leaf[0] == "reg" and leaf[1] in added_set for leaf in new_cones.leaves(net))

    # Registers compared by next state. One that reads a new register is
    # changed whatever the patterns say.
    changed = []
    same_function = []
    gate_changes = []
    for inst in sorted(new_registers & layout_registers):
        pins = new.cells[inst][1]
        reads_new = new_only(pins["D"])
        differs = False
        for new_side, layout_side in ((new_sim, layout_sim), (new_check, layout_check)):
            after, new_enable = next_state(new, new_side, inst)
            before, old_enable = next_state(layout, layout_side, inst)
            if after != before:
                differs = True
            if new_enable != old_enable:
                gate_changes.append(inst)
        if differs or reads_new:
            changed.append(inst)
        elif inst in old_registers and old_cones.register_leaves(inst) != new_cones.register_leaves(inst):
            same_function.append(inst)
    gate_changes = sorted(set(gate_changes) & set(changed))

    problems = []
    for port in sorted(new.outputs & layout.outputs):
        if port.startswith("scan_out"):
            continue
        if new_sim.value(port) != layout_sim.value(port) or new_check.value(port) != layout_check.value(port):
            problems.append(f"output port {port}: its function changed, which this ECO does not rebuild")
    for inst in sorted(inst for inst in new.cells if new.is_block(inst)):
        if inst not in layout.cells:
            problems.append(f"block {inst} is new")
            continue
        for pin in new.data_pins(inst):
            if pin in layout.cells[inst][1] and new_sim.value(new.cells[inst][1][pin]) != layout_sim.value(layout.cells[inst][1][pin]):
                problems.append(f"block pin {db_name(inst)}/{pin}: its function changed, which this ECO does not rebuild")
    if new.outputs != layout.outputs or new.inputs != layout.inputs:
        problems.append("the ports differ")
    for inst in added + changed:
        for pin, leaves in new_cones.register_leaves(inst).items():
            for leaf in leaves:
                if leaf[0] in ("undriven", "gate"):
                    problems.append(f"{inst}/{pin}: cone leaf {leaf_text(leaf)}")
    for inst in gate_changes:
        problems.append(f"{inst}: its clock gate enable changed, which this ECO does not rebuild")

    # New registers behind a clock gate take its enable as a hold loop on D
    # (D = enable ? data : state), since no new clock gate may join the tree.
    held = {}
    for inst in added:
        key = new_cones.clock_key(inst)
        if key[0] == "gate":
            if key[1] == "?":
                problems.append(f"{inst}: clock gate not fed from a clock port")
            gate = new.driver[new.cells[inst][1]["CLK"]][1]
            held[inst] = new.cells[gate][1]["ENA"]
            clock = key[1]
        elif key[0] == "port":
            clock = key[1]
        else:
            problems.append(f"{inst}: clock from {key}")
            continue
        new.cells[inst][1]["__clock"] = clock

    # Cut points
    # Every layout net but the clocks' is a candidate unless the patterns
    # hardly ever set or clear it, where a match would say little.
    mask = patterns.mask
    least = 8
    clock_values = set()
    for inst, (master, pins) in layout.cells.items():
        if CLOCK_GATE.match(master):
            clock_values.add(layout_sim.value(pins["GCLK"]))
    for port in ("clk", "ring_clk"):
        if port in layout.inputs:
            clock_values.add(layout_sim.value(port))
    candidates = defaultdict(list)
    for net, source in layout.driver.items():
        if source[0] == "cell" and CLOCK_GATE.match(layout.cells[source[1]][0]):
            continue
        value = layout_sim.value(net)
        ones = value.bit_count()
        if ones < least or ones > patterns.count - least or value in clock_values or value ^ mask in clock_values:
            continue
        candidates[value].append(net)

    def driver_place(net):
        source = layout.driver.get(net)
        if source and source[0] == "cell":
            return places.get(db_name(source[1]))
        return None

    def endpoint_place(inst):
        if db_name(inst) in places:
            return places[db_name(inst)]
        found = [places[db_name(leaf[1])] for pin_leaves in new_cones.register_leaves(inst).values()
                 for leaf in pin_leaves if leaf[0] in ("reg", "macro") and db_name(leaf[1]) in places]
        if not found:
            return None
        return (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    # Of several matches the nearest to the new logic with the least load
    # wins: a um of distance weighs as much as half a load, and an inverter
    # as 4 um.
    def best_cut(value, where):
        options = [(net, False) for net in candidates.get(value, ())]
        options += [(net, True) for net in candidates.get(value ^ mask, ())]
        best = None
        for net, inverted in options:
            place = driver_place(net)
            if place is None or where is None:
                distance = 50.0
            else:
                distance = (abs(place[0] - where[0]) + abs(place[1] - where[1])) / units
            score = distance + 2.0 * len(layout.loads[net]) + (4.0 if inverted else 0.0)
            if best is None or score < best[0]:
                best = (score, net, inverted)
        return best[1:] if best else None

    # Small patches
    # A changed register that reads one new register n may need no copy of
    # its cone: D = (v & s1 & s2) | D_old, or D = (v | s1 | s2) & D_old, v
    # being n's Q or QN and s1, s2 1.0 nets (either polarity) or 1.1 nets
    # with small cones, or 1. Both sets of patterns must agree with the 1.1
    # next state where the register's clock runs.
    def cone_nets(net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            if new_cones.leaf(current) is None:
                _, inst, _ = new.driver[current]
                stack.extend(new.cells[inst][1][pin] for pin in new.data_pins(inst))
        return found

    def dry_cells(net, where):
        copied_here = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if new_cones.leaf(current) is not None:
                continue
            if not new_only(current) and best_cut(new_sim.value(current), where):
                continue
            _, inst, _ = new.driver[current]
            if inst in copied_here:
                continue
            copied_here.add(inst)
            stack.extend(new.cells[inst][1][pin] for pin in new.data_pins(inst))
        return len(copied_here)

    def source_value(source, layout_side, new_side, full):
        if source is None:
            return full
        side = layout_side if source[0] == "layout" else new_side
        return side.value(source[1]) ^ (full if source[2] else 0)

    def patch_value(gate, v, sides, old_value, full):
        if gate == "AO":
            product = v
            for side in sides:
                product &= side
            return (product | old_value) & full
        total = v
        for side in sides:
            total |= side
        return total & old_value & full

    layout_pool = []
    for value, nets in candidates.items():
        for net in nets:
            for inverted in (False, True):
                layout_pool.append((value ^ mask if inverted else value, 1 if inverted else 0, net, ("layout", net, inverted)))

    patches = {}
    for inst in changed:
        news = {leaf[1] for leaf in new_cones.leaves(new.cells[inst][1]["D"]) if leaf[0] == "reg" and leaf[1] in added_set}
        if len(news) != 1:
            continue
        leaf = news.pop()
        old_data = layout.cells[inst][1]["D"]
        new_data = new.cells[inst][1]["D"]
        where = endpoint_place(inst)
        target = new_sim.value(new_data)
        before = layout_sim.value(old_data)
        care = clock_enable(new, new_sim, new.cells[inst][1]["CLK"])
        pool = list(layout_pool)
        for net in cone_nets(new_data):
            if not new_only(net) and new_cones.leaf(net) is None:
                size = dry_cells(net, where)
                pool.append((new_sim.value(net), size, None, ("new", net, False)))
                pool.append((new_sim.value(net) ^ mask, size + 1, None, ("new", net, True)))
        options = []
        for gate in ("AO", "OA"):
            # The OA form is the AO form of the complements.
            flip = 0 if gate == "AO" else mask
            if gate == "AO" and before & ~target & care:
                continue
            if gate == "OA" and target & ~before & care:
                continue
            region = care & (~before if gate == "AO" else before) & mask
            wanted = (target ^ flip) & region
            for output in ("QN", "Q"):
                v = patterns.leaf(leaf, output == "QN") ^ flip
                ones = wanted
                zeros = region & v & ~wanted
                if ones & ~v:
                    continue
                # The nets that clear most of the zeros are tried first.
                covering = sorted(((((entry[0] ^ flip) & zeros).bit_count(), entry[1]) + entry
                                   for entry in pool if entry[1] <= 8 and not ones & ~(entry[0] ^ flip)),
                                  key=lambda entry: entry[:2])
                state_cost = 1 if output == "Q" else 0
                for first in covering[:200]:
                    rest = zeros & (first[2] ^ flip)
                    if not rest:
                        options.append((state_cost + first[3], gate, output, [first[5]]))
                        continue
                    for second in covering[:2000]:
                        if not rest & (second[2] ^ flip):
                            options.append((state_cost + first[3] + second[3] + 0.5, gate, output, [first[5], second[5]]))
        options.sort(key=lambda option: option[0])
        check_care = clock_enable(new, new_check, new.cells[inst][1]["CLK"])
        for cost, gate, output, sources in options[:2000]:
            sides = [source_value(source, layout_check, new_check, check.mask) for source in sources]
            if not (patch_value(gate, check.leaf(leaf, output == "QN"), sides, layout_check.value(old_data), check.mask)
                    ^ new_check.value(new_data)) & check_care:
                patches[inst] = (gate, leaf, output, sources, old_data, check_care)
                break

    endpoints = [(inst, pin) for inst in added for pin in new.data_pins(inst)]
    endpoints += [(inst, "D") for inst in changed if inst not in patches]
    rejected = set()
    for attempt in range(20):
        reused = {}
        copied = {}
        order = []

        def visit(net, where):
            if new_cones.leaf(net) is not None or net in reused:
                return
            if net not in rejected and not new_only(net):
                choice = best_cut(new_sim.value(net), where)
                if choice:
                    reused[net] = choice
                    return
            _, inst, _ = new.driver[net]
            if inst in copied:
                return
            copied[inst] = len(copied)
            for pin in new.data_pins(inst):
                visit(new.cells[inst][1][pin], where)
            order.append(inst)

        for inst, pin in endpoints:
            visit(new.cells[inst][1][pin], endpoint_place(inst))
        for inst, enable in held.items():
            visit(enable, endpoint_place(inst))
        for inst, (_, _, _, sources, _, _) in patches.items():
            for source in sources:
                if source[0] == "new":
                    visit(source[1], endpoint_place(inst))

        # Fresh patterns on the rebuilt cones: a cut point that they tell
        # apart from its 1.1 net is dropped, and the cones are copied again.
        rebuilt = {}

        def rebuilt_value(net):
            if net in rebuilt:
                return rebuilt[net]
            if net in reused:
                match, inverted = reused[net]
                value = layout_check.value(match) ^ (check.mask if inverted else 0)
            elif new_cones.leaf(net) is not None:
                value = new_check.value(net)
            else:
                _, inst, pin = new.driver[net]
                master, pins = new.cells[inst]
                names, function = functions[master][pin]
                value = function(*(rebuilt_value(pins[name]) for name in names)) & check.mask
            rebuilt[net] = value
            return value

        wrong = [net for net, (match, inverted) in reused.items()
                 if layout_check.value(match) ^ (check.mask if inverted else 0) != new_check.value(net)]
        mismatched = [f"{inst}/{pin}" for inst, pin in endpoints
                      if rebuilt_value(new.cells[inst][1][pin]) != new_check.value(new.cells[inst][1][pin])]
        for inst, (gate, leaf, output, sources, old_data, check_care) in patches.items():
            sides = [rebuilt_value(source[1]) ^ (check.mask if source[2] else 0) if source[0] == "new" else
                     source_value(source, layout_check, new_check, check.mask) for source in sources]
            if (patch_value(gate, check.leaf(leaf, output == "QN"), sides, layout_check.value(old_data), check.mask)
                    ^ new_check.value(new.cells[inst][1]["D"])) & check_care:
                mismatched.append(f"{inst}/D (patch)")
        if not wrong and not mismatched:
            break
        if mismatched and not wrong:
            problems.append(f"rebuilt cones differ from 1.1 at {', '.join(mismatched)}")
            break
        rejected.update(wrong)
    else:
        problems.append("cut points still rejected after 20 attempts")

    new_nets = {}
    inverters = {}
    new_inverters = {}
    inverter_lines = []

    def layout_reference(match, inverted):
        if not inverted:
            return f"old {tcl_word(db_name(match))}"
        if match not in inverters:
            output = f"{PREFIX}n{len(new_nets) + len(inverters)}_inv"
            inverters[match] = output
            inverter_lines.append(f"cell {PREFIX}i{len(inverters) - 1} INVx1_ASAP7_75t_R "
                                  f"{{A {{old {tcl_word(db_name(match))}}} Y {{net {output}}}}} -")
        return f"net {inverters[match]}"

    def new_reference(net, inverted):
        if not inverted:
            return reference(net)
        if net not in new_inverters:
            output = f"{PREFIX}n{len(new_nets) + len(new_inverters)}_not"
            new_inverters[net] = output
            inverter_lines.append(f"cell {PREFIX}j{len(new_inverters) - 1} INVx1_ASAP7_75t_R "
                                  f"{{A {{{reference(net)}}} Y {{net {output}}}}} -")
        return f"net {new_inverters[net]}"

    def reference(net):
        leaf = new_cones.leaf(net)
        if leaf is None and net in reused:
            return layout_reference(*reused[net])
        if leaf is None:
            if net not in new_nets:
                new_nets[net] = f"{PREFIX}n{len(new_nets)}"
            return f"net {new_nets[net]}"
        kind = leaf[0]
        if kind == "reg":
            return f"reg {tcl_word(db_name(leaf[1]))}"
        if kind == "macro":
            return f"macro {tcl_word(db_name(leaf[1]))} {leaf[2]}"
        if kind == "port":
            return f"port {tcl_word(leaf[1])}"
        if kind == "const":
            return f"const {leaf[1]}"
        return f"bad {tcl_word(str(leaf))}"

    lines = [f"# generated by flow/eco1/cones.py from {args.layout} (1.0) and {args.new} (1.1)"]
    for inst in order:
        master, pins = new.cells[inst]
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            if directions[master][pin] == "OUTPUT":
                connections.append(f"{pin} {{net {reference_output(net, new_nets)}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        lines.append(f"cell {PREFIX}c{copied[inst]} {master} {{{' '.join(connections)}}} {tcl_word(db_name(inst))}")
    flop_lines = []
    for inst in added:
        master, pins = new.cells[inst]
        data = {pin: reference(pins[pin]) for pin in new.data_pins(inst)}
        output = next(pin for pin in pins if directions[master].get(pin) == "OUTPUT")
        enable = f" {{{reference(held[inst])}}}" if inst in held else ""
        flop_lines.append(f"flop {tcl_word(db_name(inst))} {master} {pins.get('__clock', 'clk')} "
                          f"{{{' '.join(f'{pin} {{{ref}}}' for pin, ref in data.items())}}} {output}{enable}")
    patch_lines = []
    states = {}
    for inst in changed:
        if inst not in patches:
            flop_lines.append(f"rewire {tcl_word(db_name(inst))} D {{{reference(new.cells[inst][1]['D'])}}}")
            continue
        gate, leaf, output, sources, old_data, _ = patches[inst]
        if output == "QN":
            v = f"reg {tcl_word(db_name(leaf))}"
        else:
            if leaf not in states:
                states[leaf] = f"{PREFIX}q{len(states)}"
                patch_lines.append(f"cell {states[leaf]} INVx1_ASAP7_75t_R "
                                   f"{{A {{reg {tcl_word(db_name(leaf))}}} Y {{net {states[leaf]}_out}}}} -")
            v = f"net {states[leaf]}_out"
        sides = [layout_reference(source[1], source[2]) if source[0] == "layout" else new_reference(source[1], source[2])
                 for source in sources]
        name = f"{PREFIX}p{len(patch_lines)}"
        master = {("AO", 1): "AO21x1_ASAP7_75t_R", ("AO", 2): "AO31x2_ASAP7_75t_R",
                  ("OA", 1): "OA21x2_ASAP7_75t_R", ("OA", 2): "OA31x2_ASAP7_75t_R"}[gate, len(sides)]
        inputs = " ".join(f"A{index + 2} {{{side}}}" for index, side in enumerate(sides))
        last = "B1" if master.startswith("OA31") else "B"
        patch_lines.append(f"cell {name} {master} {{A1 {{{v}}} {inputs} {last} {{old {tcl_word(db_name(old_data))}}} "
                           f"Y {{net {name}_out}}}} -")
        flop_lines.append(f"rewire {tcl_word(db_name(inst))} D {{net {name}_out}}")
    lines += inverter_lines + patch_lines + flop_lines

    with open(args.edits, "w") as out:
        out.write("\n".join(lines) + "\n")

    usage = defaultdict(int)
    for inst in order:
        usage[new.cells[inst][0]] += 1
    inverted_cuts = sum(1 for _, inverted in reused.values() if inverted)
    with open(args.report, "w") as out:
        out.write("# generated by flow/eco1/cones.py\n")
        out.write(f"1.0 layout netlist: {args.layout}\n1.0 synthesized netlist: {args.old}\n1.1 netlist: {args.new}\n")
        out.write(f"Patterns: {patterns.count} to choose cut points, {check.count} fresh ones to check them\n\n")
        out.write(f"Registers in the 1.0 layout: {len(layout_registers)}, in 1.1: {len(new_registers)}\n")
        out.write(f"New registers: {len(added)}\n")
        for inst in added:
            gated = " (behind a clock gate, enable taken as a hold loop on D)" if inst in held else ""
            out.write(f"  {db_name(inst)} {new.cells[inst][0]}{gated}\n")
        out.write(f"Registers with a changed next state: {len(changed)}\n")
        for inst in changed:
            before = old_cones.register_leaves(inst) if inst in old_registers else {}
            after = new_cones.register_leaves(inst)
            gained = sorted(map(leaf_text, after.get("D", frozenset()) - before.get("D", frozenset())))
            lost = sorted(map(leaf_text, before.get("D", frozenset()) - after.get("D", frozenset())))
            out.write(f"  {db_name(inst)}/D: {len(after.get('D', ()))} leaves, "
                      f"gained {', '.join(gained) or 'none'}; lost {', '.join(lost) or 'none'}\n")
        out.write(f"Registers whose cone leaves differ from 1.0 synthesis but whose next state does not: {len(same_function)}\n")
        for inst in same_function:
            out.write(f"  {db_name(inst)}\n")
        out.write(f"Registers only in the 1.0 layout: {len(removed)}\n")
        for inst in removed:
            out.write(f"  {db_name(inst)}\n")
        out.write(f"Cut points: {len(reused)} 1.1 nets taken from 1.0 nets, {inverted_cuts} of them through a new inverter; "
                  f"{len(rejected)} candidates dropped by the fresh patterns\n")
        out.write(f"Changed registers rebuilt by a patch gate on their 1.0 input: {len(patches)}\n")
        for inst, (gate, leaf, output, sources, old_data, _) in sorted(patches.items()):
            sides = [f"{'1.0' if source[0] == 'layout' else '1.1'} net {db_name(source[1])}{' inverted' if source[2] else ''}"
                     for source in sources]
            out.write(f"  {db_name(inst)}: {gate} of {db_name(leaf)} {output}, {', '.join(sides)} "
                      f"and the 1.0 input {db_name(old_data)}\n")
        out.write(f"Cone cells to copy from 1.1: {len(order)}, {len(inverters)} inverters on 1.0 nets, "
                  f"{len(patch_lines)} patch cells\n")
        for master in sorted(usage):
            out.write(f"  {master} {usage[master]}\n")
        out.write(f"Problems: {len(problems)}\n")
        for problem in problems:
            out.write(f"  {problem}\n")

    print(f"cones: {len(added)} new registers, {len(changed)} changed, {len(same_function)} with other leaves "
          f"but the same next state, {len(order)} cells to copy, {len(reused)} cut points "
          f"({inverted_cuts} inverted), {len(problems)} problems")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        sys.exit(1)
    if not added and not changed:
        print("ERROR: the netlists have the same registers and next states")
        sys.exit(1)


def reference_output(net, new_nets):
    if net not in new_nets:
        new_nets[net] = f"{PREFIX}n{len(new_nets)}"
    return new_nets[net]


if __name__ == "__main__":
    main()
