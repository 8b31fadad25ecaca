#!/usr/bin/env python3
"""Holds a placed ncc_core DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The layout settings name the cell LEFs too, so a grade whose settings add
# SLVT has its SLVT repeaters read as links of the chains.
CONFIG = os.path.join(REPO, os.environ.get("CORE_FLOW_SETTINGS") or "flow/core/config.tcl")
BAD_CASE = os.path.join(REPO, "tests", "cases", "floorplan_bad.def")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
INVERTER = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings():
    names = ["platform", "core_width", "core_height", "core_margin", "die_width", "die_height",
             "macro_masters", "cell_lefs", "macro_halo", "utilization_target", "scan_chains",
             "scan_chain_limit", "ring_chain", "async_inputs", "signal_layers", "strap_layer",
             "pin_layer", "min_pin_channel", "macro_back_spacing"]
    script = "source {%s}\n" % CONFIG + "".join(
        'puts "%s=[set %s]"\n' % (name, name) for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, value = line.split("=", 1)
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    """DEF statements of a section, each ending with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "units": 1000}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient, status)
            else:
                name, master = statement.split()[1:3]
                design["components"][name] = (master, None, None, None, "UNPLACED")
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            way = re.search(r"\+ DIRECTION (\S+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            design["pins"][name] = {
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "direction": way.group(1) if way else "INPUT",
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
                "box": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
            }
        elif section == "NETS":
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["nets"][name] = [(owner, pin) for owner, pin in connections if not owner.lstrip("-").isdigit()]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement):
                design.setdefault("signal_layers", set()).add(layer)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement):
                design["special_layers"].add(layer)


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL  " + message)

    def note(self, message):
        print("      " + message)

    def passed(self, message):
        print("ok    " + message)


def macro_box(component, masters, units):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def pins_face(orient):
    """Side of a macro that holds its pins, which are on the west edge of the master."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient, "other")


def check(def_path, routed):
    settings = read_settings()
    platform = settings["platform"]
    lefs = settings["cell_lefs"].split() + [
        os.path.join(platform, "lef", master + ".lef") for master in settings["macro_masters"].split()]
    masters = read_lefs(lefs)
    design = read_def(def_path)
    units = design["units"]
    result = Check()
    print("Floorplan check of " + def_path)

    # outline
    die = [value / units for value in design["die"]]
    core_y0 = min(int(row[4]) for row in design["rows"]) / units
    core_y1 = max(int(row[4]) for row in design["rows"]) / units + 0.27
    core_x0 = min(int(row[3]) for row in design["rows"]) / units
    core_x1 = max(int(row[3]) + int(row[7]) * int(row[11]) for row in design["rows"]) / units
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    width, height = float(settings["die_width"]), float(settings["die_height"])
    if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
        result.fail("die %.3f x %.3f um, settings give %.3f x %.3f" % (die[2] - die[0], die[3] - die[1], width, height))
    else:
        result.passed("die %.3f x %.3f um, core %.3f x %.3f um" % (width, height, core_x1 - core_x0, core_y1 - core_y0))

    # utilization, without the fillers of a finished core
    cell_area = 0.0
    macro_area = 0.0
    for master, x, y, orient, status in design["components"].values():
        size = masters.get(master, {"size": (0.0, 0.0)})["size"]
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK"):
            macro_area += size[0] * size[1]
        elif kind != "CORE SPACER":
            cell_area += size[0] * size[1]
    # The outline is what the die pays for, so utilization counts the whole
    # die, margin rows included.
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    utilization = (cell_area + macro_area) / die_area
    target = float(settings["utilization_target"])
    message = "utilization %.1f%% of the %.0f um2 outline (cells %.0f um2, SRAMs %.0f um2; %.1f%% of the rows), target %.0f%%" % (
        100 * utilization, die_area, cell_area, macro_area, 100 * (cell_area + macro_area) / core_area, 100 * target)
    if routed and abs(utilization - target) > 0.02:
        result.fail(message)
    elif routed:
        result.passed(message)
    else:
        result.note(message + ", judged on the routed core")

    # SRAMs
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component[0], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, component in sorted(macros.items()):
        master, x, y, orient, status = component
        if x is None:
            result.fail("SRAM %s is not placed" % name)
            continue
        box = macro_box(component, masters, units)
        boxes[name] = box
        if orient not in ("N", "FN"):
            result.fail("SRAM %s is in %s, not R0 or MY" % (name, ORIENTS.get(orient, orient)))
        # A macro flush north may stand up to one M4 pitch low, where that puts its pins on tracks.
        if abs(box[1] - core_y0) > 0.001 and not -0.001 < core_y1 - box[3] < 0.048:
            result.fail("SRAM %s is flush with neither the north nor the south core edge" % name)
    for name, box in boxes.items():
        face = pins_face(macros[name][3])
        if face not in ("west", "east"):
            continue
        ahead = [(other, other_box) for other, other_box in boxes.items() if other != name
                 and other_box[1] < box[3] and box[1] < other_box[3]
                 and (other_box[0] >= box[2] - 0.001 if face == "east" else other_box[2] <= box[0] + 0.001)]
        if face == "east":
            edge = core_x1
            nearest = min(ahead, key=lambda item: item[1][0], default=None)
            gap = (nearest[1][0] if nearest else edge) - box[2]
        else:
            edge = core_x0
            nearest = max(ahead, key=lambda item: item[1][2], default=None)
            gap = box[0] - (nearest[1][2] if nearest else edge)
        facing = nearest and pins_face(macros[nearest[0]][3]) == ("west" if face == "east" else "east")
        if nearest and not facing:
            result.fail("SRAM %s has its pins toward the back of %s" % (name, nearest[0]))
        elif gap < float(settings["min_pin_channel"]):
            toward = nearest[0] if nearest else "the core edge"
            result.fail("SRAM %s has %.2f um in front of its pins, toward %s" % (name, gap, toward))
        else:
            result.note("channel %.2f um in front of %s (%s)" % (gap, name, "facing " + nearest[0] if nearest else "to the edge"))
    names = sorted(boxes)
    spacing = float(settings["macro_back_spacing"])
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            if a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001:
                result.fail("SRAMs %s and %s overlap" % (name, other))
                continue
            # Obstructions closer than their spacing, but not abutting, leave router markers.
            across = a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001
            above = a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001
            gap = max(b[0] - a[2], a[0] - b[2]) if across else max(b[1] - a[3], a[1] - b[3]) if above else None
            if gap is not None and 0.0005 < gap < spacing - 0.0005:
                result.fail("SRAMs %s and %s stand %.0f nm apart, under the %.0f nm that their obstructions need"
                            % (name, other, 1000 * gap, 1000 * spacing))
    if len(macros) > 0 and not any(message.startswith("SRAM") for message in result.failures):
        result.passed("%d SRAMs in R0 or MY, flush north or south, pins facing logic" % len(macros))

    # keep-outs
    intruders = 0
    for name, (master, x, y, orient, status) in design["components"].items():
        if name in macros or x is None or master not in masters:
            continue
        width, height = masters[master]["size"]
        cell = (x / units, y / units, x / units + width, y / units + height)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo - 0.001 and box[0] - halo < cell[2] - 0.001 \
                    and cell[1] < box[3] + halo - 0.001 and box[1] - halo < cell[3] - 0.001:
                intruders += 1
                if intruders <= 5:
                    result.note("cell %s lies within %.1f um of %s" % (name, halo, macro))
                break
    if intruders:
        result.fail("%d cells inside the %.1f um keep-out around the SRAMs" % (intruders, halo))
    else:
        result.passed("no cell inside the %.1f um keep-out around the SRAMs" % halo)

    # pins
    pitch = 0.048
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side = []
    for name, pin in signal_pins.items():
        if pin["at"] is None or pin["box"] is None:
            wrong_side.append(name + " (unplaced)")
            continue
        x_min = (pin["at"][0] + pin["box"][0]) / units
        if abs(x_min - die[0]) > 0.001:
            wrong_side.append(name)
        if pin["layer"] not in ROUTING_LAYERS:
            result.fail("pin %s is on %s, outside M1-M5" % (name, pin["layer"]))
    if wrong_side:
        result.fail("%d signal pins off the west edge, such as %s" % (len(wrong_side), ", ".join(sorted(wrong_side)[:4])))
    else:
        result.passed("%d signal pins on the west edge" % len(signal_pins))
    clock = signal_pins.get("clk")
    middle = (die[1] + die[3]) / 2
    if clock and clock["at"] and abs(clock["at"][1] / units - middle) <= pitch:
        result.passed("clk at %.3f um, the west edge's midpoint is %.3f um" % (clock["at"][1] / units, middle))
    else:
        result.fail("clk is not at the west edge's midpoint (%.3f um)" % middle)
    unpaired = []
    for name, pin in signal_pins.items():
        if not name.startswith("mir_tx_"):
            continue
        partner = signal_pins.get("mir_rx_" + name[len("mir_tx_"):])
        if not partner or not pin["at"] or not partner["at"] \
                or abs(abs(pin["at"][1] - partner["at"][1]) / units - pitch) > 0.001:
            unpaired.append(name)
    if unpaired:
        result.fail("%d mir_tx pins not on the track next to their mir_rx pin, such as %s" % (len(unpaired), unpaired[0]))
    else:
        result.passed("every mir_tx pin on the track next to its mir_rx pin")

    # layers
    top_signal = settings["signal_layers"].split("-")[-1]
    signal_layers = design.get("signal_layers", set())
    special_layers = design["special_layers"]
    high = sorted(layer for layer in signal_layers | special_layers if layer not in ROUTING_LAYERS)
    if top_signal != "M5" or high:
        result.fail("routing reaches %s, signal layers are %s" % (", ".join(high) or top_signal, settings["signal_layers"]))
    else:
        result.passed("signal and supply wires on M1-M5 only")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off_strap = sorted(name for name, pin in supply_pins.items() if pin["layers"] != {settings["strap_layer"]})
    if not supply_pins or off_strap:
        result.fail("supply pins missing or off %s: %s" % (settings["strap_layer"], ", ".join(off_strap)))
    else:
        result.passed("supply pins on %s straps" % settings["strap_layer"])

    # chains
    check_chains(design, masters, settings, result)

    if result.failures:
        print("Floorplan check: %d failed" % len(result.failures))
        return 1
    print("Floorplan check: passed")
    return 0


def check_chains(design, masters, settings, result):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pins_of["PIN"][pin] = net
            else:
                pins_of[owner][pin] = net
    for name, pin in design["pins"].items():
        pins_of["PIN"].setdefault(name, pin["net"])

    def master_of(instance):
        return design["components"].get(instance, ("",))[0]

    def direction(instance, pin):
        return masters.get(master_of(instance), {"pins": {}})["pins"].get(pin, {}).get("direction", "INPUT")

    # A buffer or an inverter is any cell with one signal input and one
    # signal output, whatever its name: repair and the tree use CK cells too.
    repeaters = {}

    def repeater(instance):
        """(input, output, inverts) of a buffer or an inverter, else None."""
        master = master_of(instance)
        if master not in repeaters:
            pins = masters.get(master, {"pins": {}})["pins"]
            signals = [(name, pin["direction"]) for name, pin in pins.items()
                       if pin["use"] not in ("POWER", "GROUND")]
            inputs = [name for name, way in signals if way == "INPUT"]
            outputs = [name for name, way in signals if way == "OUTPUT"]
            repeaters[master] = (inputs[0], outputs[0], bool(INVERTER.match(master))) \
                if len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2 else None
        return repeaters[master]

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    domains = {}

    def clock_of(instance):
        if instance in domains:
            return domains[instance]
        # An SRAM's outputs follow clk, or rclk in the register files.
        net = pins_of[instance].get("CLK") or pins_of[instance].get("clk") or pins_of[instance].get("rclk")
        seen = 0
        while net and seen < 64:
            seen += 1
            source = driver(net)
            if source is None:
                break
            owner, pin = source
            if owner == "PIN":
                domains[instance] = pin
                return pin
            if master_of(owner).startswith("ICG"):
                net = pins_of[owner].get("CLK")
            elif repeater(owner):
                net = pins_of[owner].get(repeater(owner)[0])
            else:
                break
        domains[instance] = "unclocked"
        return "unclocked"

    def next_stages(net, inverted=False, depth=0):
        """Scan inputs and scan_out ports that a net reaches, each with the
        parity of the inverters on the way."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
            elif pin == "SI" and SCAN_FLOP.match(master_of(owner)):
                found.append((owner, pin, inverted))
            elif repeater(owner) and pin == repeater(owner)[0] and depth < 16:
                _, output, flip = repeater(owner)
                found.extend(next_stages(pins_of[owner].get(output), inverted != flip, depth + 1))
        return found

    # Sources of the logic before a net, back to registers, SRAMs and input
    # ports, as (kind, name). Cones share their nets, so each is kept.
    cones = {}

    def fan_in(net):
        if not net:
            return set()
        if net in cones:
            return cones[net]
        cones[net] = set()
        found = set()
        source = driver(net)
        if source is not None:
            owner, pin = source
            master = master_of(owner)
            if owner == "PIN":
                found.add(("port", pin))
            elif masters.get(master, {}).get("class", "").startswith("BLOCK") and pin.startswith("ring_"):
                # A hardened core's ring ports are on ring_clk, its other ports on clk.
                found.add(("ring", owner))
            elif REGISTER.match(master) or masters.get(master, {}).get("class", "").startswith("BLOCK"):
                found.add(("register", owner))
            else:
                for input_pin, input_net in pins_of[owner].items():
                    if direction(owner, input_pin) == "INPUT":
                        found |= fan_in(input_net)
        cones[net] = found
        return found

    limit = int(settings["scan_chain_limit"])
    count = int(settings["scan_chains"])
    ring_chain = int(settings["ring_chain"])
    async_inputs = settings["async_inputs"].split()
    scan_flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component[0])}
    chained = set()
    problems = 0
    for chain in range(count):
        start = pins_of["PIN"].get("scan_in[%d]" % chain)
        if start is None or start not in design["nets"]:
            result.fail("chain %d: scan_in[%d] drives nothing" % (chain, chain))
            problems += 1
            continue
        flops = []
        net = start
        ended = False
        while net and len(flops) <= len(scan_flops):
            stages = next_stages(net)
            if len(stages) != 1:
                result.fail("chain %d branches or breaks after %d flops" % (chain, len(flops)))
                problems += 1
                break
            owner, pin, inverted = stages[0]
            if inverted:
                result.fail("chain %d passes an odd number of inverters after %d flops" % (chain, len(flops)))
                problems += 1
                break
            if owner == "PIN":
                ended = pin == "scan_out[%d]" % chain
                if not ended:
                    result.fail("chain %d ends at %s" % (chain, pin))
                    problems += 1
                break
            flops.append(owner)
            net = pins_of[owner].get("QN")
        if not ended:
            continue
        chained.update(flops)
        clocks = sorted({clock_of(flop) for flop in flops})
        message = "chain %d: %d flops on %s" % (chain, len(flops), ", ".join(clocks) or "nothing")
        if len(flops) > limit:
            result.fail(message + ", over %d" % limit)
        elif len(clocks) > 1:
            result.fail(message + ", clocks mixed")
        elif chain == ring_chain and clocks != ["ring_clk"]:
            result.fail(message + ", not the ring_clk chain")
        elif chain != ring_chain and "ring_clk" in clocks:
            result.fail(message + ", ring_clk outside its own chain")
        else:
            result.passed(message)
        if flops:
            last = flops[-1]
            domain = clock_of(last)
            for kind, source in sorted(fan_in(pins_of[last].get("D"))):
                if (kind == "port" and source in async_inputs) or (kind == "register" and clock_of(source) != domain) \
                        or (kind == "ring" and domain != "ring_clk"):
                    result.fail("chain %d ends on %s, which takes a crossing from %s" % (chain, last, source))
                    break
    left_out = scan_flops - chained
    if left_out and not problems:
        result.fail("%d scan flops on no chain, such as %s" % (len(left_out), sorted(left_out)[0]))


# Faults that the bad case holds, each of which the check must name.
BAD_CASE_FAULTS = [
    "not R0 or MY",
    "flush with neither",
    "toward the back of",
    "keep-out around the SRAMs",
    "off the west edge",
    "midpoint",
    "not on the track next to their mir_rx pin",
    "clocks mixed",
    "supply pins missing or off",
    "routing reaches",
    "stand 20 nm apart",
    "chain 1 ends on crossing_flop, which takes a crossing from ring_word",
]

# Chain 1 of the bad case passes an inverter pair with a CK inverter in it,
# which the check must take as a link.
BAD_CASE_PASSES = [
    "chain 1: 2 flops on clk",
]


def self_test():
    print("Self-test on " + BAD_CASE)
    failures = []
    passes = []
    original_fail, original_passed = Check.fail, Check.passed
    Check.fail = lambda self, message: (failures.append(message), original_fail(self, message))
    Check.passed = lambda self, message: (passes.append(message), original_passed(self, message))
    try:
        check(BAD_CASE, routed=False)
    finally:
        Check.fail, Check.passed = original_fail, original_passed
    missed = [fault for fault in BAD_CASE_FAULTS if not any(fault in message for message in failures)]
    if missed:
        print("Self-test: the check let these faults of the bad case pass: " + "; ".join(missed))
        return 1
    refused = [good for good in BAD_CASE_PASSES if not any(message.startswith(good) for message in passes)]
    if refused:
        print("Self-test: the check failed these sound parts of the bad case: " + "; ".join(refused))
        return 1
    print("Self-test: every fault of the bad case was found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(REPO, "build", "ncc_core", "place.def"))
    parser.add_argument("--routed", action="store_true", help="hold utilization to its target")
    parser.add_argument("--self-test", action="store_true", help="show that the bad case under tests/cases fails")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not os.path.exists(args.def_file):
        print("Floorplan check: no layout at " + args.def_file)
        return 1
    return check(args.def_file, args.routed)


if __name__ == "__main__":
    sys.exit(main())
