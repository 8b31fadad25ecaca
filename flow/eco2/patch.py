#!/usr/bin/env python3
"""Registers whose next state differs from 1.1 to 1.2, and the spare gates that rebuild them."""

import argparse
import fnmatch
import glob
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))

from cones import (Cones, Netlist, clock_enable, db_name, leaf_text, next_state, read_directions, read_places,  # noqa: E402
                   simulator)
from simulate import Patterns, buses, read_liberty  # noqa: E402

sys.setrecursionlimit(200000)

PREFIX = "eco2_"
SPARE = re.compile(r"^eco1_spare_(\d+)_([a-z0-9]+)$")

# Functions that one spare gate gives with its other inputs on the set's
# tie-low net, in order of preference. Each role lists the gate kinds that
# serve, with the pins that take the first and second net ("tie" pins stay on
# the tie net). The kit's AO22 serves as AND2 with one pair tied, and as OR2
# with each pair on one net.
FORMS = {
    "nand2": (2.0, lambda a, b, m: ~(a & b) & m, [
        ("nand2", {"A": 0, "B": 1}),
        ("aoi21", {"A1": 0, "A2": 1, "B": "tie"}),
        ("oai21", {"A1": 0, "B": 1, "A2": "tie"}),
    ]),
    "nor2": (2.0, lambda a, b, m: ~(a | b) & m, [
        ("nor2", {"A": 0, "B": 1}),
    ]),
    "and2": (2.5, lambda a, b, m: a & b, [
        ("ao22", {"A1": 0, "A2": 1, "B1": "tie", "B2": "tie"}),
    ]),
    "or2": (3.0, lambda a, b, m: a | b, [
        ("ao22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}),
    ]),
    "inv": (1.0, lambda a, b, m: ~a & m, [
        ("inv", {"A": 0}),
    ]),
}
# A stand-in gate costs this much more than the gate of its own kind.
STAND_IN = 0.5
# A um of wire weighs as much as this many units of gate cost.
WIRE_WEIGHT = 0.1


# The 1.1 patterns give a bus only small numbers in half the rounds, so the
# top bit of a counter (reset_age[6]) is never set there while an address
# decoder is hit. Here each bus word is complemented in half the patterns.
class BusPatterns(Patterns):

    def bus_values(self, stem):
        if stem not in self.buses:
            values = super().bus_values(stem)
            flip = self.generator("flip", stem).integers(0, 2, size=values.shape).astype(bool)
            self.buses[stem] = numpy.where(flip, ~values, values)
        return self.buses[stem]


# Patterns in which the 1.1 and 1.2 next states differ are rare, since the
# clear needs a write to 0x0a. More are made around them: each leaf keeps its
# value in a chosen pattern with probability keep and is drawn anew otherwise.
class GuidedPatterns:

    def __init__(self, base, chosen, rounds, seed, keep=0.85, width=64):
        self.base = base
        self.count = rounds * width
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.keep = keep
        self.cache = {}
        self.picks = self.generator("picks").choice(numpy.array(sorted(chosen)), size=self.count)

    def generator(self, *key):
        digest = hashlib.sha256(repr((self.seed,) + key).encode()).digest()
        return numpy.random.default_rng(int.from_bytes(digest[:8], "little"))

    def leaf(self, name, inverted=False):
        if name not in self.cache:
            base = self.base.leaf(name)
            bits = numpy.unpackbits(numpy.frombuffer(base.to_bytes(self.base.count // 8, "little"), dtype=numpy.uint8),
                                    bitorder="little")[self.picks]
            generator = self.generator("leaf", name)
            fresh = generator.integers(0, 2, size=self.count, dtype=numpy.uint8)
            bits = numpy.where(generator.random(self.count) < self.keep, bits, fresh).astype(numpy.uint8)
            self.cache[name] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        return self.cache[name] ^ (self.mask if inverted else 0)


# two pattern sets side by side, the first in the low bits
class JoinedPatterns:

    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.count = first.count + second.count
        self.mask = (1 << self.count) - 1

    def leaf(self, name, inverted=False):
        return self.first.leaf(name, inverted) | (self.second.leaf(name, inverted) << self.first.count)


def differing_patterns(netlists, sims, registers, count):
    """Indices of the patterns in which some register's next state differs."""
    (first, second), (first_sim, second_sim) = netlists, sims
    differ = 0
    for inst in registers:
        differ |= next_state(first, first_sim, inst)[0] ^ next_state(second, second_sim, inst)[0]
    bits = numpy.unpackbits(numpy.frombuffer(differ.to_bytes(count // 8, "little"), dtype=numpy.uint8), bitorder="little")
    return [int(index) for index in numpy.flatnonzero(bits)]


def read_spares(def_file):
    """Spare cells of the 1.1 layout: set -> kind -> instance, and each set's tie net."""
    sets = defaultdict(dict)
    ties = {}
    section = None
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(eco1_spare_\S+)\s", line)
                if match:
                    found = SPARE.match(match.group(1))
                    if found:
                        sets[int(found.group(1))][found.group(2)] = match.group(1)
            elif section == "nets":
                match = re.match(r"\s*-\s+(eco1_spare_(\d+)_low)\s", line)
                if match:
                    ties[int(match.group(2))] = match.group(1)
    return sets, ties


class Layout:
    """The 1.1 layout netlist with the places of its cells."""

    def __init__(self, netlist, places, units):
        self.netlist = netlist
        self.places = places
        self.units = units

    def place(self, inst):
        return self.places.get(db_name(inst))

    def net_points(self, net):
        points = []
        source = self.netlist.driver.get(net)
        if source and source[0] == "cell":
            points.append(self.place(source[1]))
        points += [self.place(inst) for inst, _ in self.netlist.loads.get(net, ())]
        return [point for point in points if point is not None]

    def distance(self, net, where):
        """um from a place to the nearest pin of a net."""
        points = self.net_points(net)
        if not points:
            return 50.0
        return min(abs(x - where[0]) + abs(y - where[1]) for x, y in points) / self.units


def exclusive_cells(netlist, register):
    """Combinational cells whose output reaches the register's D and nothing else."""
    data = netlist.cells[register][1]["D"]
    only = {data}
    cells = set()
    stack = [data]
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if not source or source[0] != "cell":
            continue
        inst = source[1]
        if netlist.is_register(inst) or netlist.is_block(inst) or inst in cells:
            continue
        cells.add(inst)
        for pin in netlist.data_pins(inst):
            below = netlist.cells[inst][1][pin]
            if below in only:
                continue
            loads = netlist.loads.get(below, [])
            if loads and all(load in cells for load, _ in loads):
                only.add(below)
                stack.append(below)
    # a cell is kept only where every load of its output is the register or a kept cell
    changed = True
    while changed:
        changed = False
        for inst in list(cells):
            output = output_net(netlist, inst)
            loads = netlist.loads.get(output, [])
            if output != data and not all(load in cells for load, _ in loads):
                cells.discard(inst)
                changed = True
    return cells


def output_net(netlist, inst):
    master, pins = netlist.cells[inst]
    return next(net for pin, net in pins.items() if netlist.directions[master].get(pin) == "OUTPUT")


def output_pin(netlist, inst):
    master, pins = netlist.cells[inst]
    return next(pin for pin in pins if netlist.directions[master].get(pin) == "OUTPUT")


class Override:
    """Values of a register's D with one net of its cone forced."""

    def __init__(self, netlist, functions, sim, register, cells):
        self.netlist = netlist
        self.functions = functions
        self.sim = sim
        self.data = netlist.cells[register][1]["D"]
        self.cells = cells

    def value(self, forced):
        memo = dict(forced)

        def evaluate(net):
            if net in memo:
                return memo[net]
            source = self.netlist.driver.get(net)
            if not source or source[0] != "cell" or source[1] not in self.cells:
                memo[net] = self.sim.value(net)
                return memo[net]
            _, inst, pin = source
            master, pins = self.netlist.cells[inst]
            names, function = self.functions[master][pin]
            memo[net] = function(*(evaluate(pins[name]) for name in names)) & self.sim.patterns.mask
            return memo[net]

        return evaluate(self.data)

    def gate_output(self, inst, pin, value):
        master, pins = self.netlist.cells[inst]
        out = output_pin(self.netlist, inst)
        names, function = self.functions[master][out]
        values = [value if name == pin else self.sim.value(pins[name]) for name in names]
        return function(*values) & self.sim.patterns.mask


def cone_region(netlist, cones, net, depth):
    """Nets of a cone within depth cells of net, leaves included."""
    found = set()
    level = {net}
    for _ in range(depth + 1):
        found |= level
        following = set()
        for current in level:
            if cones.leaf(current) is not None:
                continue
            source = netlist.driver.get(current)
            if source and source[0] == "cell":
                following.update(netlist.cells[source[1]][1][pin] for pin in netlist.data_pins(source[1]))
        level = following - found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--new", required=True, help="1.2 synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the 1.1 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the 1.1 layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files or patterns")
    parser.add_argument("--rounds", type=int, default=256, help="rounds of 64 patterns that choose the patch")
    parser.add_argument("--check-rounds", type=int, default=1024, help="rounds of 64 fresh patterns that check it")
    parser.add_argument("--depth", type=int, default=4, help="cells of the 1.2 cone whose nets a spare may tap")
    parser.add_argument("--expect", action="append", required=True,
                        help="registers whose next state may change (names with *)")
    parser.add_argument("--edits", required=True, help="edit list for the rewiring session")
    parser.add_argument("--nets", required=True, help="nets whose wiring the patch changes")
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
    masters = {master for netlist in (old, new, layout) for master, _ in netlist.cells.values()}
    functions, stateful = read_liberty(libraries, masters)
    places, units = read_places(args.def_file)
    where = Layout(layout, places, units)
    spare_sets, tie_nets = read_spares(args.def_file)
    if not spare_sets:
        raise SystemExit(f"{args.def_file}: no spare cells")

    leaf_names = set(new.inputs) | set(old.inputs) | set(layout.inputs)
    for netlist in (old, new, layout):
        for inst, (master, pins) in netlist.cells.items():
            if netlist.is_register(inst):
                leaf_names.add(inst)
            elif netlist.is_block(inst):
                leaf_names.update(f"{inst}/{pin}" for pin in pins if directions[master].get(pin) == "OUTPUT")
    stems = buses(leaf_names)
    patterns = BusPatterns(args.rounds, seed=1, buses=stems)
    check = BusPatterns(args.check_rounds, seed=2, buses=stems)
    sims = {name: simulator(netlist, functions, patterns) for name, netlist in (("old", old), ("new", new), ("layout", layout))}
    checks = {name: simulator(netlist, functions, check) for name, netlist in (("old", old), ("new", new), ("layout", layout))}
    old_cones = Cones(old)
    new_cones = Cones(new)

    findings = []

    # Registers and ports of the three netlists
    # The 1.1 spare flops stand only in the layout.
    def registers_of(netlist):
        return {inst for inst in netlist.registers() if not SPARE.match(db_name(inst))}

    def compare(first, second, label):
        registers = sorted(registers_of(first[0]) & registers_of(second[0]))
        differ = []
        for inst in registers:
            for side in (sims, checks):
                after, _ = next_state(second[0], side[second[1]], inst)
                before, _ = next_state(first[0], side[first[1]], inst)
                if after != before:
                    differ.append(inst)
                    break
        only_first = sorted(registers_of(first[0]) - registers_of(second[0]))
        only_second = sorted(registers_of(second[0]) - registers_of(first[0]))
        outputs = []
        for port in sorted(first[0].outputs & second[0].outputs):
            if port.startswith("scan_out"):
                continue
            if any(side[first[1]].value(port) != side[second[1]].value(port) for side in (sims, checks)):
                outputs.append(port)
        macro_pins = []
        for inst in sorted(inst for inst in second[0].cells if second[0].is_block(inst)):
            if inst not in first[0].cells:
                macro_pins.append(f"{inst} (new)")
                continue
            for pin in second[0].data_pins(inst):
                if pin not in first[0].cells[inst][1]:
                    continue
                if any(side[second[1]].value(second[0].cells[inst][1][pin]) != side[first[1]].value(first[0].cells[inst][1][pin])
                       for side in (sims, checks)):
                    macro_pins.append(f"{db_name(inst)}/{pin}")
        if first[0].inputs != second[0].inputs or first[0].outputs != second[0].outputs:
            findings.append(f"{label}: the ports differ")
        return differ, only_first, only_second, outputs, macro_pins, len(registers)

    synth_diff = compare((old, "old"), (new, "new"), "1.1 and 1.2 synthesis")
    layout_diff = compare((layout, "layout"), (new, "new"), "1.1 layout and 1.2 synthesis")
    base_diff = compare((layout, "layout"), (old, "old"), "1.1 layout and 1.1 synthesis")
    changed, _, _, _, _, _ = layout_diff
    same_function = [inst for inst in sorted(registers_of(old) & registers_of(new)) if inst not in synth_diff[0]
                     and old_cones.register_leaves(inst) != new_cones.register_leaves(inst)]
    for label, (differ, only_first, only_second, outputs, macro_pins, _) in (
            ("1.1 and 1.2 synthesis", synth_diff), ("1.1 layout and 1.2 synthesis", layout_diff)):
        others = [inst for inst in differ if not any(fnmatch.fnmatchcase(db_name(inst), name) for name in args.expect)]
        for inst in others:
            findings.append(f"{label}: next state of {db_name(inst)} differs, which is not expected")
        for inst in only_first + only_second:
            findings.append(f"{label}: register {db_name(inst)} is in one netlist only")
        for port in outputs:
            findings.append(f"{label}: output {port} differs")
        for pin in macro_pins:
            findings.append(f"{label}: SRAM input {pin} differs")
    if base_diff[0] or base_diff[3] or base_diff[4]:
        findings.append(f"1.1 layout and 1.1 synthesis differ at {len(base_diff[0])} registers, "
                        f"{len(base_diff[3])} outputs, {len(base_diff[4])} SRAM inputs")

    # Patterns of the search and of the check: the random ones and as many
    # again made around those in which the next states differ
    chosen = differing_patterns((layout, new), (sims["layout"], sims["new"]), changed, patterns.count)
    chosen_check = differing_patterns((layout, new), (checks["layout"], checks["new"]), changed, check.count)
    if changed and (not chosen or not chosen_check):
        raise SystemExit("the changed registers differ in no pattern of one set")
    search = JoinedPatterns(patterns, GuidedPatterns(patterns, chosen, args.rounds, seed=3))
    final = JoinedPatterns(check, GuidedPatterns(check, chosen_check, args.check_rounds, seed=4))
    layout_sim = simulator(layout, functions, search)
    new_sim = simulator(new, functions, search)
    layout_check = simulator(layout, functions, final)
    new_check = simulator(new, functions, final)
    mask = search.mask

    # 1.1 layout nets by value on the random patterns, then split again by
    # their values on the search patterns
    base_layout = sims["layout"]
    base_classes = defaultdict(list)
    for net, source in layout.driver.items():
        if source[0] == "cell":
            inst = source[1]
            master = layout.cells[inst][0]
            if SPARE.match(db_name(inst)) or master.startswith(("TIE", "ICG")):
                continue
        if net in ("clk", "ring_clk") or net.startswith("clknet"):
            continue
        value = base_layout.value(net)
        ones = value.bit_count()
        if ones == 0 or ones == patterns.count:
            continue
        base_classes[value].append(net)
    by_value = defaultdict(list)

    def pool_value(net):
        value = layout_sim.value(net)
        if net not in by_value[value]:
            by_value[value].append(net)
        return value

    def base_class(value):
        found = []
        for candidate in (value, value ^ patterns.mask):
            found += base_classes.get(candidate, [])
        return found

    # Candidate patches, register by register
    options = {}
    for inst in changed:
        data = new.cells[inst][1]["D"]
        target, enable = next_state(new, new_sim, inst)
        if enable != mask:
            findings.append(f"{db_name(inst)}: behind a clock gate, which this patch does not handle")
        care = mask
        cells = exclusive_cells(layout, inst)
        override = Override(layout, functions, layout_sim, inst, cells)
        region = cone_region(new, new_cones, data, args.depth)
        values = set()
        for net in region:
            for match in base_class(sims["new"].value(net)):
                values.add(pool_value(match))
        sites = []
        for cell in sorted(cells):
            out = output_net(layout, cell)
            for pin in layout.data_pins(cell):
                net = layout.cells[cell][1][pin]
                low = override.value({out: override.gate_output(cell, pin, 0)})
                high = override.value({out: override.gate_output(cell, pin, mask)})
                if (low ^ target) & (high ^ target) & care:
                    continue
                need_zero = care & ~(low ^ target) & (high ^ target) & mask
                need_one = care & (low ^ target) & ~(high ^ target) & mask
                sites.append((cell, pin, net, need_one, need_zero))
                if base_class(base_layout.value(net)):
                    values.add(pool_value(net))
        all_values = sorted(values)
        found = []
        for cell, pin, net, need_one, need_zero in sites:
            # nets behind the site would close a loop
            blocked = downstream(layout, cells, cell)
            values = [value for value in all_values if any(tap not in blocked for tap in by_value[value])]
            # an existing net alone
            for value in values:
                if not need_one & ~value and not need_zero & value:
                    found.append((0.0, "wire", cell, pin, net, (value,), blocked))
            for form, (cost, function, _) in FORMS.items():
                if form == "inv":
                    for a in values:
                        result = function(a, 0, mask)
                        if not need_one & ~result and not need_zero & result:
                            found.append((cost, form, cell, pin, net, (a,), blocked))
                    continue
                for index, a in enumerate(values):
                    # prefilter on the first input
                    if form == "and2" and need_one & ~a:
                        continue
                    if form == "nand2" and need_zero & ~a:
                        continue
                    if form == "nor2" and need_one & a:
                        continue
                    if form == "or2" and need_zero & a:
                        continue
                    for b in values[index + 1:]:
                        result = function(a, b, mask)
                        if not need_one & ~result and not need_zero & result:
                            found.append((cost, form, cell, pin, net, (a, b), blocked))
        # Only the cheapest gates are weighed against each other by wire.
        least = min((option[0] for option in found), default=0.0)
        options[inst] = ([option for option in found if option[0] <= least + 1.0], found, len(sites), len(cells))

    # Spares chosen by wire: the distance from the spare to the nearest pin of
    # each net it taps and to the pin it drives, over every free spare that
    # can make the function.
    choices = []
    for inst, (found, _, _, _) in options.items():
        for cost, form, cell, pin, net, inputs, blocked in found:
            pin_place = where.place(cell)
            if form == "wire":
                for tap in [tap for tap in by_value[inputs[0]] if tap not in blocked]:
                    length = where.distance(tap, pin_place)
                    choices.append((cost + WIRE_WEIGHT * length, inst, form, None, None, cell, pin, net, (tap,), (length,)))
                continue
            for rank, (kind, role_pins) in enumerate(FORMS[form][2]):
                for number, members in spare_sets.items():
                    spare = members.get(kind)
                    if not spare:
                        continue
                    spare_place = places[spare]
                    for taps in tap_choices(by_value, inputs, blocked):
                        lengths = tuple(where.distance(tap, spare_place) for tap in taps)
                        drive = (abs(spare_place[0] - pin_place[0]) + abs(spare_place[1] - pin_place[1])) / units
                        total = cost + STAND_IN * (rank > 0) + WIRE_WEIGHT * (sum(lengths) + drive)
                        choices.append((total, inst, form, spare, (kind, role_pins, number), cell, pin, net, taps, lengths + (drive,)))
    choices.sort(key=lambda choice: (choice[0], db_name(choice[1]), choice[3] or ""))
    chosen = {}
    used_spares = set()
    for choice in choices:
        _, inst, form, spare, _, cell, pin, net, taps, _ = choice
        if inst in chosen or (spare and spare in used_spares):
            continue
        chosen[inst] = choice
        if spare:
            used_spares.add(spare)
    for inst in changed:
        if inst not in chosen:
            findings.append(f"{db_name(inst)}: no spare gate of two 1.1 nets rebuilds its next state")

    # The patched layout on fresh patterns: every register and output as in 1.2
    patched = {}
    for index, inst in enumerate(sorted(chosen, key=db_name)):
        _, _, form, spare, role, cell, pin, net, taps, _ = chosen[inst]
        patched[inst] = (index, form, spare, role, cell, pin, net, taps)
    rewired = {}
    gate_values = {}
    for inst, (index, form, spare, role, cell, pin, net, taps) in patched.items():
        values = [layout_check.value(tap) for tap in taps]
        if form == "wire":
            value = values[0]
        else:
            value = FORMS[form][1](values[0], values[1] if len(values) > 1 else 0, final.mask)
        gate_values[(cell, pin)] = value
        rewired[cell] = rewired.get(cell, {})
        rewired[cell][pin] = value
    patched_values = {}

    def patched_value(net):
        if net in patched_values:
            return patched_values[net]
        source = layout.driver.get(net)
        if not source or source[0] != "cell" or not depends_on_rewired(net):
            patched_values[net] = layout_check.value(net)
            return patched_values[net]
        _, inst, pin = source
        master, pins = layout.cells[inst]
        names, function = functions[master][pin]
        inputs = [rewired[inst][name] if inst in rewired and name in rewired[inst] else patched_value(pins[name]) for name in names]
        patched_values[net] = function(*inputs) & final.mask
        return patched_values[net]

    touched = set()
    stack = [output_net(layout, cell) for cell in rewired]
    while stack:
        net = stack.pop()
        if net in touched:
            continue
        touched.add(net)
        for load, _ in layout.loads.get(net, []):
            if not layout.is_register(load) and not layout.is_block(load):
                stack.append(output_net(layout, load))

    def depends_on_rewired(net):
        return net in touched

    mismatched = []
    for inst in sorted(set(layout.registers()) & set(new.registers())):
        enable = clock_enable(layout, layout_check, layout.cells[inst][1]["CLK"])
        value = ((enable & patched_value(layout.cells[inst][1]["D"])) | (~enable & final.leaf(inst))) & final.mask
        expected, _ = next_state(new, new_check, inst)
        if value != expected:
            mismatched.append(db_name(inst))
    for port in sorted(layout.outputs & new.outputs):
        if port.startswith("scan_out"):
            continue
        if patched_value(port) != new_check.value(port):
            mismatched.append(port)
    for inst in mismatched:
        findings.append(f"patched layout differs from 1.2 synthesis at {inst} on the fresh patterns")

    # Edits and nets
    edits = [f"# generated by flow/eco2/patch.py from {args.layout} (1.1) and {args.new} (1.2)"]
    moved_off = set()
    tapped = set()
    outputs = []
    ties = set()
    gate_lines = []
    for inst in sorted(patched, key=db_name):
        index, form, spare, role, cell, pin, net, taps = patched[inst]
        moved_off.add(net)
        tapped.update(taps)
        if form == "wire":
            edits.append(f"rewire {tcl(db_name(cell))} {pin} {tcl(db_name(taps[0]))}")
            continue
        kind, role_pins, number = role
        output = f"{PREFIX}n{index}"
        outputs.append(output)
        ties.add(tie_nets[number])
        edits.append(f"spare {spare}")
        for spare_pin, source in sorted(role_pins.items()):
            if source != "tie":
                edits.append(f"connect {spare} {spare_pin} {tcl(db_name(taps[source]))}")
        edits.append(f"connect {spare} Y {output}")
        edits.append(f"rewire {tcl(db_name(cell))} {pin} {output}")
        gate_lines.append((inst, form, spare, kind, role_pins, number, cell, pin, net, taps, output, chosen[inst][9]))
    net_kinds = [("new output", sorted(outputs)), ("moved off a SAT gate input", sorted(moved_off - tapped)),
                 ("tapped and moved off", sorted(moved_off & tapped)), ("tapped", sorted(tapped - moved_off)),
                 ("spare set tie", sorted(ties))]
    planned = sorted({db_name(net) for _, nets in net_kinds for net in nets})
    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.nets, "w") as out:
        out.write(f"# generated by flow/eco2/patch.py: {len(planned)} nets whose wiring the patch changes\n")
        out.write("\n".join(planned) + "\n")

    # Report
    lines = ["# generated by flow/eco2/patch.py",
             f"1.1 synthesized netlist: {args.old}", f"1.2 synthesized netlist: {args.new}",
             f"1.1 layout netlist: {args.layout}",
             f"Patterns: {patterns.count} random ones to compare the netlists and {check.count} fresh ones to confirm; "
             f"{len(chosen)} and {len(chosen_check)} of them in which the next states differ, and {search.count - patterns.count} "
             f"and {final.count - check.count} made around those, to choose the patch and to check it", ""]
    for label, (differ, only_first, only_second, outputs_differ, macro_pins, count) in (
            ("1.1 synthesis against 1.2 synthesis", synth_diff),
            ("1.1 layout against 1.2 synthesis", layout_diff),
            ("1.1 layout against 1.1 synthesis", base_diff)):
        lines.append(f"{label}: {count} registers in both, {len(differ)} with another next state, "
                     f"{len(only_first) + len(only_second)} in one only, {len(outputs_differ)} outputs "
                     f"and {len(macro_pins)} SRAM inputs with another function")
        for inst in differ:
            if label.startswith("1.1 synthesis"):
                before = old_cones.register_leaves(inst) if inst in old.cells else {}
                after = new_cones.register_leaves(inst)
                gained = sorted(map(leaf_text, after.get("D", frozenset()) - before.get("D", frozenset())))
                lost = sorted(map(leaf_text, before.get("D", frozenset()) - after.get("D", frozenset())))
                lines.append(f"  {db_name(inst)}/D: gained {', '.join(gained) or 'no leaf'}; lost {', '.join(lost) or 'no leaf'}")
            else:
                lines.append(f"  {db_name(inst)}")
    lines.append(f"Registers whose cone leaves differ between 1.1 and 1.2 synthesis but whose next state does not: "
                 f"{len(same_function)}")
    lines += [f"  {db_name(inst)}" for inst in same_function]
    lines.append("")
    lines.append(f"Patch: {len(gate_lines)} spare gates, "
                 f"{sum(1 for choice in chosen.values() if choice[2] == 'wire')} rewired pins without a gate")
    lines.append("Distances are um from the spare to the nearest pin of each tapped net and to the pin it drives.")
    for inst, form, spare, kind, role_pins, number, cell, pin, net, taps, output, lengths in gate_lines:
        master = layout.cells[spare][0]
        stand_in = "" if kind == form else f" ({kind.upper()} as {form.upper()}, " + \
            ", ".join(f"{name} tied low" for name, source in sorted(role_pins.items()) if source == "tie") + ")"
        if kind == "ao22" and form == "or2":
            stand_in = " (AO22 as OR2, each pair on one net)"
        inputs = ", ".join(f"{name} {db_name(taps[source])}" for name, source in sorted(role_pins.items()) if source != "tie")
        lines.append(f"  {db_name(inst)}: {spare} {master}, {form.upper()}{stand_in}")
        lines.append(f"    inputs {inputs}; output {output} to {db_name(cell)}/{pin}, "
                     f"which took {db_name(net)}")
        lines.append("    distances " + ", ".join(f"{db_name(tap)} {length:.1f}" for tap, length in zip(taps, lengths)) +
                     f", {db_name(cell)}/{pin} {lengths[-1]:.1f}")
    for inst, choice in sorted(chosen.items()):
        if choice[2] == "wire":
            lines.append(f"  {db_name(inst)}: {db_name(choice[5])}/{choice[6]} from {db_name(choice[7])} to {db_name(choice[8][0])}")
    lines.append("")
    lines.append("Options found, by register: sites (gate inputs of its own cone), patches of one gate")
    for inst in changed:
        _, found, sites, cells = options[inst]
        forms = defaultdict(int)
        for option in found:
            forms[option[1]] += 1
        lines.append(f"  {db_name(inst)}: {cells} cells of its own, {sites} sites, "
                     + (", ".join(f"{count} {form}" for form, count in sorted(forms.items())) or "none"))
    lines.append("")
    lines.append(f"Nets whose wiring changes (planned count): {len(planned)}")
    for kind, nets in net_kinds:
        lines.append(f"  {kind}: {len(nets)}")
        for net in nets:
            lines.append(f"    {db_name(net)}")
    lines.append("")
    lines.append(f"Patched layout against 1.2 synthesis on {final.count} fresh patterns: "
                 f"{len(mismatched)} registers or outputs differ")
    lines.append(f"Findings: {len(findings)}")
    lines += [f"  {finding}" for finding in findings]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"patch: {len(changed)} registers differ, {len(gate_lines)} spare gates, {len(planned)} nets planned, "
          f"{len(findings)} findings")
    for finding in findings:
        print(f"ERROR: {finding}")
    sys.exit(1 if findings or not changed else 0)


def tap_choices(by_value, inputs, blocked):
    """Every choice of 1.1 nets for the gate's input values."""
    nets = [[net for net in by_value[value] if net not in blocked] for value in inputs]
    if len(nets) == 1:
        return [(net,) for net in nets[0]]
    return [(a, b) for a in nets[0] for b in nets[1]]


def downstream(netlist, cells, start):
    """Nets from a cell's output on to the register, through the given cells."""
    found = set()
    stack = [output_net(netlist, start)]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for load, _ in netlist.loads.get(net, []):
            if load in cells:
                stack.append(output_net(netlist, load))
    return found


def tcl(text):
    if re.search(r"[\s{}\\\[\]$\";]", text):
        return "{" + text + "}"
    return text


if __name__ == "__main__":
    main()
