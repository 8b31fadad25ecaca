#!/usr/bin/env python3
"""Holds a placed ncc_cluster DEF and the layout settings to the floorplan and scan targets."""

import argparse
import copy
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import Check, check_chains, read_def, read_lefs  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(REPO, os.environ.get("CLUSTER_FLOW_SETTINGS") or "flow/cluster/config.tcl")
DEFAULT_DEF = os.path.join(REPO, "build", "ncc_cluster", "stitch.def")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
DEF_ORIENT = {value: key for key, value in ORIENTS.items()}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
SOUTH_PORTS = re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$")


def read_settings():
    names = ["platform", "cell_lefs", "core_master", "core_lef", "core_columns", "core_rows",
             "core_vertical_tracks", "site_width", "row_height", "channel_limit", "core_halo",
             "signal_layers", "scan_chains", "scan_chain_limit", "ring_chain", "async_inputs",
             "core_chain_order", "core_scan_chains", "mesh_ns_layer", "mesh_ew_layer", "south_layer"]
    script = "source {%s}\n" % CONFIG + "".join('puts "%s=[set %s]"\n' % (name, name) for name in names)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                          env=environment).stdout
    return dict(line.split("=", 1) for line in text.splitlines())


def read_tracks(path):
    tracks = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, _, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start), int(step)))
            elif line.startswith("COMPONENTS"):
                break
    return tracks


def on_track(value, grids):
    return any((value - start) % step == 0 for start, step in grids)


def core_pins(master):
    """Signal pins of the core LEF with their rectangles, in microns."""
    pins = {}
    name = None
    layer = None
    with open(master["path"]) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
            elif name and words[0] == "USE" and words[1].rstrip(" ;") in ("POWER", "GROUND"):
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and name not in pins:
                pins[name] = (layer, [float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def check(design, settings, masters, result, tracks):
    units = design["units"]
    die = [value / units for value in design["die"]]
    core_master = settings["core_master"]
    width, height = masters[core_master]["size"]
    columns = dict(zip(settings["core_columns"].split()[::2], settings["core_columns"].split()[1::2]))
    rows = int(settings["core_rows"])

    # cores
    cores = {name: component for name, component in design["components"].items() if component[0] == core_master}
    slots = {}
    for name, (master, x, y, orient, status) in sorted(cores.items()):
        match = re.search(r"_([lr])(\d+)$", name)
        if x is None or not match:
            result.fail("core %s is not placed or names no column and row" % name)
            continue
        column = "left" if match.group(1) == "l" else "right"
        if ORIENTS.get(orient) != columns[column]:
            result.fail("core %s is %s, the %s column takes %s" % (name, ORIENTS.get(orient, orient), column, columns[column]))
        if status not in ("FIXED", "COVER"):
            result.fail("core %s is %s, not fixed" % (name, status))
        slots[name] = (column, int(match.group(2)), x / units, y / units, orient)
    if len(slots) != 2 * rows:
        result.fail("%d cores placed, the floorplan has %d" % (len(slots), 2 * rows))
    elif not any(message.startswith("core ") for message in result.failures):
        result.passed("%d cores fixed, left column MY and right column R0" % len(slots))

    # channels and spine
    by_column = {"left": [], "right": []}
    for name, (column, row, x, y, orient) in slots.items():
        by_column[column].append((row, x, y, name))
    limit = float(settings["channel_limit"])
    channels = []
    for column, items in by_column.items():
        items.sort()
        if len({round(item[1], 3) for item in items}) > 1:
            result.fail("the %s column is not one column: x = %s" % (column, sorted({item[1] for item in items})))
        for lower, upper in zip(items, items[1:]):
            if upper[2] <= lower[2]:
                result.fail("core %s is not north of %s" % (upper[3], lower[3]))
            gap = upper[2] - lower[2] - height
            channels.append(gap)
            if gap > limit + 1e-6 or gap < 0:
                result.fail("channel of %.3f um between %s and %s, limit %.1f um" % (gap, lower[3], upper[3], limit))
    if by_column["left"] and by_column["right"]:
        spine = min(item[1] for item in by_column["right"]) - max(item[1] for item in by_column["left"]) - width
        for (row, _, left_y, left), (_, _, right_y, right) in zip(by_column["left"], by_column["right"]):
            if abs(left_y - right_y) > 1e-6:
                result.fail("cores %s and %s of row %d stand at different heights" % (left, right, row))
        if spine <= 0:
            result.fail("the columns overlap: spine %.3f um" % spine)
        elif channels and all(0 <= gap <= limit + 1e-6 for gap in channels):
            result.passed("channels %.3f to %.3f um (limit %.1f), spine %.3f um" % (min(channels), max(channels), limit, spine))
    else:
        spine = 0

    # aligned grid
    site = round(float(settings["site_width"]) * units)
    row_step = round(float(settings["row_height"]) * units)
    row_x = min(int(row[3]) for row in design["rows"])
    row_y = min(int(row[4]) for row in design["rows"])
    vertical = settings["core_vertical_tracks"].split()
    pins = core_pins(masters[core_master])
    misaligned = []
    for name, (column, row, x, y, orient) in slots.items():
        x_dbu, y_dbu = round(x * units), round(y * units)
        width_dbu = round(width * units)
        edge = x_dbu if orient == "N" else x_dbu + width_dbu
        if (edge - row_x) % site or (y_dbu - row_y) % row_step:
            misaligned.append("%s off the rows" % name)
        for layer, offset, pitch in zip(vertical[::3], vertical[1::3], vertical[2::3]):
            first = round(float(offset) * units)
            track = x_dbu + first if orient == "N" else x_dbu + width_dbu - first
            if not on_track(track, tracks.get((layer, "X"), [])):
                misaligned.append("%s off the %s tracks" % (name, layer))
        for pin, (layer, rect) in pins.items():
            if layer in VERTICAL:
                continue
            centre = y_dbu + round((rect[1] + rect[3]) / 2 * units)
            if not on_track(centre, tracks.get((layer, "Y"), [])):
                misaligned.append("%s pin %s off the %s tracks" % (name, pin, layer))
                break
    if misaligned:
        result.fail("grid: " + "; ".join(misaligned[:6]))
    elif slots:
        result.passed("every core on the rows and the M1, M3 and M5 tracks, and its pins on M4 tracks")

    # keep-outs
    halo = float(settings["core_halo"])
    boxes = [(x, y, x + width, y + height) for _, _, x, y, _ in slots.values()]
    intruders = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master == core_master or x is None or master not in masters:
            continue
        cell_width, cell_height = masters[master]["size"]
        cell = (x / units, y / units, x / units + cell_width, y / units + cell_height)
        for box in boxes:
            if cell[0] < box[2] + halo - 1e-3 and box[0] - halo < cell[2] - 1e-3 \
                    and cell[1] < box[3] + halo - 1e-3 and box[1] - halo < cell[3] - 1e-3:
                intruders.append(name)
                break
    if intruders:
        result.fail("%d cells within %.1f um of a core, such as %s" % (len(intruders), halo, intruders[0]))
    else:
        result.passed("no cell within %.1f um of a core" % halo)

    # pins
    left_edge = max((item[1] + width for item in by_column["left"]), default=die[0])
    spine_span = (left_edge, left_edge + spine)
    spine_centre = (spine_span[0] + spine_span[1]) / 2
    middle = (die[1] + die[3]) / 2
    wrong = []
    east_west = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or pin["box"] is None:
            wrong.append(name + " unplaced")
            continue
        x0 = (pin["at"][0] + pin["box"][0]) / units
        y0 = (pin["at"][1] + pin["box"][1]) / units
        x1 = (pin["at"][0] + pin["box"][2]) / units
        y1 = (pin["at"][1] + pin["box"][3]) / units
        sides = {side for side, touch in (("west", x0 <= die[0] + 1e-3), ("east", x1 >= die[2] - 1e-3),
                                          ("south", y0 <= die[1] + 1e-3), ("north", y1 >= die[3] - 1e-3)) if touch}
        if name.startswith(("mesh_n_", "mesh_s_")):
            want, layer = ("north" if name.startswith("mesh_n_") else "south"), settings["mesh_ns_layer"]
            if not spine_span[0] <= (x0 + x1) / 2 <= spine_span[1]:
                wrong.append(name + " outside the spine")
        elif name.startswith(("mesh_e_", "mesh_w_")):
            want, layer = ("east" if name.startswith("mesh_e_") else "west"), settings["mesh_ew_layer"]
            east_west.append((y0 + y1) / 2)
        elif SOUTH_PORTS.match(name):
            want, layer = "south", settings["south_layer"]
        else:
            want, layer = "unknown", None
        if want not in sides:
            wrong.append("%s not on the %s edge" % (name, want))
        if layer and pin["layer"] != layer:
            wrong.append("%s on %s, not %s" % (name, pin["layer"], layer))
    clock = design["pins"].get("clk")
    if clock and clock["at"] and spine and abs(clock["at"][0] / units - spine_centre) > 0.2:
        wrong.append("clk at x %.3f um, the spine's centre line is %.3f um" % (clock["at"][0] / units, spine_centre))
    if east_west and abs((min(east_west) + max(east_west)) / 2 - middle) > 2.0:
        wrong.append("E and W ports centred at %.1f um, mid-height is %.1f um" % ((min(east_west) + max(east_west)) / 2, middle))
    if wrong:
        result.fail("%d pin faults: %s" % (len(wrong), "; ".join(wrong[:4])))
    else:
        result.passed("%d signal pins: N and S mesh at the spine's ends, E and W at mid-height, the rest south, clk on the centre line"
                      % sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")))

    # layers
    top = settings["signal_layers"].split("-")[-1]
    allowed = {"M%d" % level for level in range(1, int(top[1:]) + 1)}
    high = sorted(set(design.get("signal_layers", set())) - allowed)
    pin_layers = sorted({pin["layer"] for pin in design["pins"].values()
                         if pin["use"] not in ("POWER", "GROUND") and pin["layer"]} - allowed)
    if top != "M7" or high or pin_layers:
        result.fail("signal routing or pins above %s: %s" % (top, ", ".join(high + pin_layers) or top))
    else:
        result.passed("signal layers M1-%s, supply up to %s" % (top, max(design["special_layers"], default="none")))

    # chains
    check_chains(design, masters, settings, result)
    check_core_chains(design, masters, settings, result)


def check_core_chains(design, masters, settings, result):
    """The cores' chains pass straight through, scan ports 6 to 69 in core mask order."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    for name, pin in design["pins"].items():
        pin_net.setdefault(("PIN", name), pin["net"])

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return (owner, pin)
            else:
                master = masters.get(design["components"].get(owner, ("",))[0], {"pins": {}})
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    return (owner, pin)
        return None

    def source(net):
        for _ in range(16):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            if not re.match(r"^(BUF|HB)", design["components"][found[0]][0]):
                return found
            net = pin_net.get((found[0], "A"))
        return None

    chain = int(settings["scan_chains"])
    faults = []
    for core in settings["core_chain_order"].split():
        for bit in range(int(settings["core_scan_chains"])):
            into = pin_net.get((core, "scan_in[%d]" % bit))
            if not into or source(into) != ("PIN", "scan_in[%d]" % chain):
                faults.append("%s scan_in[%d] is not fed from scan_in[%d]" % (core, bit, chain))
            out = pin_net.get(("PIN", "scan_out[%d]" % chain))
            if not out or source(out) != (core, "scan_out[%d]" % bit):
                faults.append("scan_out[%d] is not %s scan_out[%d]" % (chain, core, bit))
            chain += 1
    if faults:
        result.fail("%d core chain faults, such as %s" % (len(faults), faults[0]))
    else:
        result.passed("core chains %d to %d pass through in core mask order" % (int(settings["scan_chains"]), chain - 1))


def load(def_path):
    settings = read_settings()
    platform = settings["platform"]
    paths = settings["cell_lefs"].split() + [settings["core_lef"]]
    masters = read_lefs(paths)
    masters[settings["core_master"]]["path"] = settings["core_lef"]
    return settings, masters, read_def(def_path), read_tracks(def_path)


def run(def_path):
    settings, masters, design, tracks = load(def_path)
    result = Check()
    print("Cluster floorplan check of " + def_path)
    check(design, settings, masters, result, tracks)
    print("Cluster floorplan check: %s" % ("%d failed" % len(result.failures) if result.failures else "passed"))
    return 1 if result.failures else 0


# Faults put into a copy of the good layout, each of which the check must name.
def mutations(design, settings):
    core_master = settings["core_master"]
    cores = sorted(name for name, component in design["components"].items() if component[0] == core_master)
    units = design["units"]

    def turned(copy_of):
        name = next(name for name in cores if "_r" in name)
        master, x, y, orient, status = copy_of["components"][name]
        copy_of["components"][name] = (master, x, y, "FN", status)

    def widened(copy_of):
        name = next(name for name in cores if name.endswith("l3"))
        master, x, y, orient, status = copy_of["components"][name]
        copy_of["components"][name] = (master, x, y + 4 * units, orient, status)

    def shifted(copy_of):
        name = next(name for name in cores if name.endswith("r1"))
        master, x, y, orient, status = copy_of["components"][name]
        copy_of["components"][name] = (master, x, y + 9, orient, status)

    def raised_pins(copy_of):
        for name in ("mesh_e_in_valid", "mesh_e_in_ready"):
            pin = copy_of["pins"][name]
            pin["at"] = (pin["at"][0], design["die"][3] - 10 * units)

    def moved_pin(copy_of):
        pin = copy_of["pins"]["ring_in_valid"]
        pin["at"] = (pin["at"][0], design["die"][3] - pin["box"][3])

    def high_pin(copy_of):
        copy_of["pins"]["mesh_n_out_valid"]["layer"] = "M8"

    def crowded(copy_of):
        name, component = next((name, component) for name, component in design["components"].items()
                                if component[0].startswith("SDF"))
        core = copy_of["components"][cores[0]]
        copy_of["components"][name] = (component[0], core[1] + 10 * units, core[2] + 10 * units,
                                       component[3], component[4])

    def broken_chain(copy_of):
        net = next(net for net, connections in copy_of["nets"].items() if ("PIN", "scan_out[3]") in connections)
        copy_of["nets"][net] = [item for item in copy_of["nets"][net] if item != ("PIN", "scan_out[3]")]
        copy_of["pins"]["scan_out[3]"]["net"] = "unconnected"

    def swapped_core_chain(copy_of):
        for chain in (6, 14):
            net = next(net for net, connections in copy_of["nets"].items() if ("PIN", "scan_out[%d]" % chain) in connections)
            copy_of["nets"][net] = [item for item in copy_of["nets"][net] if item != ("PIN", "scan_out[%d]" % chain)]
        first = next(net for net, connections in copy_of["nets"].items() if (cores[1], "scan_out[0]") in connections)
        copy_of["nets"][first].append(("PIN", "scan_out[6]"))

    return [
        (turned, "the right column takes R0"),
        (widened, "limit"),
        (shifted, "grid:"),
        (raised_pins, "mid-height"),
        (moved_pin, "ring_in_valid not on the south edge"),
        (high_pin, "above M7"),
        (crowded, "of a core"),
        (broken_chain, "chain 3"),
        (swapped_core_chain, "core chain faults"),
    ]


def self_test(def_path):
    settings, masters, design, tracks = load(def_path)
    missed = []
    for mutate, expected in mutations(design, settings):
        faulty = copy.deepcopy(design)
        mutate(faulty)
        result = Check()
        result.passed = lambda message: None
        result.note = lambda message: None
        check(faulty, settings, masters, result, tracks)
        found = any(expected in message for message in result.failures)
        print("%s %-20s %s" % ("named " if found else "MISSED", mutate.__name__, expected))
        if not found:
            missed.append(mutate.__name__)
    if missed:
        print("Self-test: the check let these faults pass: " + ", ".join(missed))
        return 1
    print("Self-test: every fault put into the layout was found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=DEFAULT_DEF)
    parser.add_argument("--self-test", action="store_true", help="show that faults put into the layout fail")
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        print("Cluster floorplan check: no layout at " + args.def_file)
        return 1
    return self_test(args.def_file) if args.self_test else run(args.def_file)


if __name__ == "__main__":
    sys.exit(main())
