"""Spare map of a level: every spare set in its DEF, with each spare free or used."""

import argparse
import glob
import gzip
import itertools
import re
import sys
from collections import defaultdict

SCRIPT = "flow/eco2/spare_map.py"
SPARE_NAME = r"^(?P<set>(?:\w+_)?spare_(?P<number>\d+))_(?P<kind>[a-z][a-z0-9_]*)$"


class MapError(Exception):
    pass


# DEF

def def_tokens(path, section):
    """Tokens of one section of a DEF, from its header line to its END line."""
    with open(path) as file:
        inside = False
        for line in file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            yield from line.split()
    if not inside:
        raise MapError(f"{path} has no {section} section")
    raise MapError(f"{path}: {section} has no END line")


def read_units(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise MapError(f"{path} has no UNITS line")


def read_components(path):
    """name -> (master, x, y, orient); a component without a place fails."""
    components = {}
    entry = []
    for token in def_tokens(path, "COMPONENTS"):
        if token != ";":
            entry.append(token)
            continue
        if len(entry) < 3 or entry[0] != "-":
            raise MapError(f"component entry that cannot be read: {' '.join(entry[:6])}")
        name, master = entry[1], entry[2]
        place = None
        for index, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
                place = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
        if place is None:
            raise MapError(f"component {name} has no place")
        components[name] = (master,) + place
        entry = []
    return components


def read_nets(path):
    """(pin_nets, net_pins): (instance, pin) -> net, and net -> [(instance, pin)]."""
    pin_nets = {}
    net_pins = {}
    name = None
    connecting = False
    tokens = def_tokens(path, "NETS")
    for token in tokens:
        if name is None:
            if token != "-":
                raise MapError(f"net entry starts with '{token}'")
            name = next(tokens)
            net_pins[name] = []
            connecting = True
            continue
        if token == ";":
            name = None
            continue
        if not connecting:
            continue
        if token == "+":
            connecting = False
        elif token == "(":
            instance = next(tokens)
            pin = next(tokens)
            close = next(tokens)
            while close != ")":
                close = next(tokens)
            net_pins[name].append((instance, pin))
            if instance not in ("PIN", "*"):
                pin_nets[(instance, pin)] = name
        else:
            raise MapError(f"net {name}: '{token}' among its connections")
    if name is not None:
        raise MapError(f"net {name} has no ';'")
    return pin_nets, net_pins


# Liberty

def liberty_cells(patterns, wanted):
    """master -> {"inputs": [...], "outputs": {pin: function}, "state": next_state or None}."""
    found = {}
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        raise MapError(f"no Liberty file matches {' '.join(patterns)}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
            master = match.group(1)
            if master not in wanted or master in found:
                continue
            found[master] = parse_cell(text, match.end(), master)
    return found


def parse_cell(text, start, master):
    depth = 1
    position = start
    groups = [("cell", master)]
    cell = {"inputs": [], "outputs": {}, "state": None}
    pin = None
    token = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    while depth:
        match = token.search(text, position)
        if not match:
            raise MapError(f"Liberty cell {master} is not closed")
        position = match.end()
        if match.group(1):
            depth += 1
            groups.append((match.group(1), match.group(2)))
            if match.group(1) == "pin" and depth == 2:
                pin = match.group(2)
        elif match.group(0) == "}":
            depth -= 1
            kind, _ = groups.pop()
            if kind == "pin":
                pin = None
        else:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            kind = groups[-1][0]
            if kind == "pin" and depth == 2 and attribute == "direction":
                if value == "input":
                    cell["inputs"].append(pin)
                elif value == "output":
                    cell["outputs"].setdefault(pin, None)
            elif kind == "pin" and depth == 2 and attribute == "function":
                cell["outputs"][pin] = value
            elif kind in ("ff", "latch") and attribute == "next_state":
                cell["state"] = value
    return cell


def evaluate(expression, values):
    """A Liberty function (!, ', *, &, space, +, |, ^, brackets) at 0/1 values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value ^ other if operator == "^" else value | other
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise MapError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise MapError(f"function {expression} names {token}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise MapError(f"function {expression} not read to its end")
    return result


# Functions a gate can serve
GATES = {
    "BUF": (1, lambda a: a),
    "INV": (1, lambda a: 1 - a),
    "AND2": (2, lambda a, b: a & b),
    "NAND2": (2, lambda a, b: 1 - (a & b)),
    "OR2": (2, lambda a, b: a | b),
    "NOR2": (2, lambda a, b: 1 - (a | b)),
    "XOR2": (2, lambda a, b: a ^ b),
    "XNOR2": (2, lambda a, b: 1 - (a ^ b)),
    "AND2 with one input inverted": (2, lambda a, b: (1 - a) & b),
    "OR2 with one input inverted": (2, lambda a, b: (1 - a) | b),
    "AND3": (3, lambda a, b, c: a & b & c),
    "NAND3": (3, lambda a, b, c: 1 - (a & b & c)),
    "OR3": (3, lambda a, b, c: a | b | c),
    "NOR3": (3, lambda a, b, c: 1 - (a | b | c)),
    "AO21": (3, lambda a, b, c: (a & b) | c),
    "AOI21": (3, lambda a, b, c: 1 - ((a & b) | c)),
    "OA21": (3, lambda a, b, c: (a | b) & c),
    "OAI21": (3, lambda a, b, c: 1 - ((a | b) & c)),
    "MUX2": (3, lambda a, b, s: b if s else a),
    "AO22": (4, lambda a, b, c, d: (a & b) | (c & d)),
    "AOI22": (4, lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "OA22": (4, lambda a, b, c, d: (a | b) & (c | d)),
    "OAI22": (4, lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}


def gate_name(table, count):
    if count == 0:
        return f"constant {table[0]}"
    for name, (inputs, function) in GATES.items():
        if inputs != count:
            continue
        for order in itertools.permutations(range(count)):
            if all(function(*[bits[index] for index in order]) == table[row]
                   for row, bits in enumerate(itertools.product((0, 1), repeat=count))):
                return name
    return f"function of {count} inputs (truth table {''.join(map(str, table))})"


def served_function(cell, pins, constants):
    """What a gate computes with its tied inputs held, so that an AOI21 whose B
    is still tied reads 'NAND2 (B tied low)'."""
    if cell["state"] is not None:
        return f"flop (next state {cell['state']})"
    tied = {pin: constants[net] for pin, net in pins.items() if pin in cell["inputs"] and net in constants}
    free_nets = sorted({pins[pin] for pin in cell["inputs"] if pin not in tied and pins.get(pin)})
    open_pins = [pin for pin in cell["inputs"] if not pins.get(pin)]
    if open_pins:
        return f"open input {' '.join(open_pins)}"
    names = []
    for output, function in sorted(cell["outputs"].items()):
        if function is None:
            raise MapError(f"output {output} has no function")
        table = []
        for bits in itertools.product((0, 1), repeat=len(free_nets)):
            at_net = dict(zip(free_nets, bits))
            values = dict(tied)
            values.update({pin: at_net[pins[pin]] for pin in cell["inputs"] if pin not in tied})
            table.append(evaluate(function, values))
        names.append(gate_name(table, len(free_nets)))
    held = ", ".join(f"{pin} tied {('low', 'high')[value]}" for pin, value in sorted(tied.items()))
    return "/".join(names) + (f" ({held})" if held else "")


# Spare sets

def spare_sets(components, pattern):
    sets = defaultdict(dict)
    numbers = {}
    for name, component in components.items():
        match = pattern.match(name)
        if not match:
            continue
        sets[match.group("set")][name] = component
        numbers[match.group("set")] = int(match.group("number"))
    return sets, numbers


def describe(args):
    units = read_units(args.def_file)
    components = read_components(args.def_file)
    sets, numbers = spare_sets(components, re.compile(args.pattern))
    if not sets:
        raise MapError(f"no spare set in {args.def_file} (names matching {args.pattern})")
    masters = {component[0] for members in sets.values() for component in members.values()}
    masters |= {component[0] for component in components.values() if component[0].startswith("TIE")}
    cells = liberty_cells(args.liberty, masters)
    unknown = sorted(masters - set(cells))
    if unknown:
        raise MapError(f"no Liberty cell for {', '.join(unknown)}")
    pin_nets, net_pins = read_nets(args.def_file)

    # Constant nets
    tie_masters = {master: int(function) for master, cell in cells.items()
                   for function in cell["outputs"].values() if function in ("0", "1")}
    constants = {}
    for name, component in components.items():
        if component[0] in tie_masters:
            for pin in cells[component[0]]["outputs"]:
                net = pin_nets.get((name, pin))
                if net:
                    constants[net] = tie_masters[component[0]]

    def um(value):
        return value / units

    def loads(net, instance):
        return [f"{other}/{pin}" if other != "PIN" else f"port {pin}"
                for other, pin in net_pins.get(net, []) if other != instance]

    report = []
    totals = {"sets": 0, "spares": 0, "free": 0, "used": 0, "sets used": 0}
    for set_name in sorted(sets, key=lambda name: numbers[name]):
        members = sets[set_name]
        ties = [name for name, component in members.items() if component[0] in tie_masters]
        if len(ties) != 1:
            raise MapError(f"set {set_name} has {len(ties)} tie cells")
        tie = ties[0]
        tie_pins = list(cells[members[tie][0]]["outputs"])
        tie_net = pin_nets.get((tie, tie_pins[0]))
        if tie_net is None:
            raise MapError(f"set {set_name}: tie cell {tie} drives no net")
        outside = [f"{instance}/{pin}" for instance, pin in net_pins[tie_net]
                   if instance != tie and instance not in members]
        boxes = [(component[1], component[2]) for component in members.values()]
        lines = []
        used_here = 0
        for name in sorted(members, key=lambda name: (members[name][1], members[name][2], name)):
            if name == tie:
                continue
            master, x, y, _ = members[name]
            cell = cells[master]
            pins = {pin: pin_nets.get((name, pin)) for pin in cell["inputs"] + list(cell["outputs"])}
            # Used means an input off the tie net or an output with a load.
            moved = [pin for pin in cell["inputs"] if pins[pin] != tie_net]
            driving = [pin for pin in cell["outputs"] if pins[pin] and loads(pins[pin], name)]
            place = f"{um(x):9.3f} {um(y):8.3f}"
            if not moved and not driving:
                lines.append(f"  {name:<28} {master:<22} {place}  free")
                totals["free"] += 1
                continue
            used_here += 1
            totals["used"] += 1
            nets = " ".join(f"{pin}={pins[pin] or '-'}" for pin in cell["inputs"] + list(cell["outputs"]))
            driven = [f"{pin} to {', '.join(loads(pins[pin], name)[:4])}" for pin in driving]
            lines.append(f"  {name:<28} {master:<22} {place}  used as {served_function(cell, pins, constants)}: {nets}"
                         + (f"; {'; '.join(driven)}" if driven else "; no load"))
        if not lines:
            raise MapError(f"set {set_name} has no spare besides its tie cell")
        totals["sets"] += 1
        totals["spares"] += len(lines)
        totals["sets used"] += bool(used_here)
        tie_x, tie_y = members[tie][1], members[tie][2]
        xs = [box[0] for box in boxes]
        ys = [box[1] for box in boxes]
        head = (f"set {numbers[set_name]} at {um(tie_x):.3f} {um(tie_y):.3f} um (cells from {um(min(xs)):.3f} {um(min(ys)):.3f}"
                f" to {um(max(xs)):.3f} {um(max(ys)):.3f}), tie {tie} on {tie_net}: {len(lines) - used_here} free, {used_here} used")
        report.append(head)
        if outside:
            report.append(f"  tie net also feeds {', '.join(outside[:6])}")
        report.extend(lines)
    return totals, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--liberty", action="append", required=True, help="glob of Liberty files (repeatable)")
    parser.add_argument("--title", required=True, help="what the map is of, e.g. 'ncc_core 1.2'")
    parser.add_argument("--note", action="append", default=[], help="a line for the head of the file")
    parser.add_argument("--pattern", default=SPARE_NAME, help="regular expression of spare names, with groups set, number and kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        totals, report = describe(args)
    except (MapError, OSError, StopIteration, IndexError, ValueError) as error:
        print(f"FAIL spare map of {args.title}: {error or 'DEF ends inside an entry'}")
        return 1
    summary = (f"sets {totals['sets']} ({totals['sets used']} with a used spare), spares {totals['spares']}:"
               f" {totals['free']} free, {totals['used']} used")
    head = [
        f"# Spare map of {args.title}",
        f"# Generated by {SCRIPT} from {args.def_file}; do not edit.",
        *[f"# {note}" for note in args.note],
        "# A spare is used when an input is off its set's tie net or an output drives a load.",
        "# Places are cell origins in um, and a set's place is that of its tie cell.",
        "",
        summary,
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(head + report) + "\n")
    print(f"{args.out}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
