#!/usr/bin/env python3
"""Fails unless two cluster layouts have the same abstract: units, die area,
every pin with its direction, use, layers, shapes and place, the pin order,
and the same bump points."""

import argparse
import re
import sys
import tomllib


def statements(lines):
    """The DEF's PINS section as one string a pin."""
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PINS":
            inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
            break
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    header = {}
    with open(path) as source:
        lines = source.readlines()
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            header["units"] = words[3]
        elif words and words[0] == "DIEAREA":
            header["die"] = " ".join(words[1:-1])
    pins = {}
    order = []
    for statement in statements(lines):
        name = statement.split()[1]
        fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", statement))
        ports = []
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise SystemExit(f"{path}: pin {name} has a port without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            shapes = []
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = (int(x0), int(y0), int(x1), int(y1))
                if orient == "N":
                    box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                shapes.append((layer, *box))
            ports.append((orient if orient != "N" else "", tuple(sorted(shapes)), (x, y) if orient != "N" else ()))
        pins[name] = {"net": fields.get("NET"), "direction": fields.get("DIRECTION"),
                      "use": fields.get("USE", "SIGNAL"), "ports": sorted(ports), "at": (x, y) if ports else None}
        order.append(name)
    if "die" not in header or not pins:
        raise SystemExit(f"{path}: no die area or no pins read")
    return header, pins, order


def read_bumps(path):
    with open(path, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    if not sources:
        raise SystemExit(f"{path}: no power sources read")
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


def layers(pin):
    return sorted({shape[0] for port in pin["ports"] for shape in port[1]})


def compare_pins(before, after, order_before, order_after):
    faults = []
    for name in order_before:
        if name not in after:
            faults.append(f"{name} missing")
    for name in order_after:
        if name not in before:
            faults.append(f"{name} added")
    for name in order_before:
        if name not in after:
            continue
        old, new = before[name], after[name]
        for field in ("net", "direction", "use"):
            if old[field] != new[field]:
                faults.append(f"{name} {field} {old[field]} became {new[field]}")
        if old["ports"] == new["ports"]:
            continue
        if old["use"] in ("POWER", "GROUND"):
            old_shapes = {shape for port in old["ports"] for shape in port[1]}
            new_shapes = {shape for port in new["ports"] for shape in port[1]}
            faults.append(f"{name} pins differ: {len(old_shapes - new_shapes)} of {len(old_shapes)} shapes of "
                          f"the released layout missing, {len(new_shapes - old_shapes)} new")
        elif layers(old) != layers(new):
            faults.append(f"{name} on {' '.join(layers(new))} where the released layout has {' '.join(layers(old))}")
        elif new["at"] != old["at"]:
            faults.append(f"{name} moved from {old['at']} to {new['at']}")
        else:
            faults.append(f"{name} has other shapes")
    common_before = [name for name in order_before if name in after]
    common_after = [name for name in order_after if name in before]
    for index, (old, new) in enumerate(zip(common_before, common_after)):
        if old != new:
            faults.append(f"pin order differs from position {index}: {old} became {new}")
            break
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="DEF of the released cluster")
    parser.add_argument("new", help="DEF of the new cluster")
    parser.add_argument("--bumps", nargs=2, metavar=("RELEASED", "NEW"), required=True, help="bump lists (TOML)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    header_before, pins_before, order_before = read_def(arguments.released)
    header_after, pins_after, order_after = read_def(arguments.new)
    faults = []
    if header_before.get("units") != header_after.get("units"):
        faults.append(f"units {header_before.get('units')} became {header_after.get('units')}")
    if header_before["die"] != header_after["die"]:
        faults.append(f"die area {header_before['die']} became {header_after['die']}")
    faults += compare_pins(pins_before, pins_after, order_before, order_after)

    bumps_before = read_bumps(arguments.bumps[0])
    bumps_after = read_bumps(arguments.bumps[1])
    for net in sorted(set(bumps_before) | set(bumps_after)):
        old = set(bumps_before.get(net, []))
        new = set(bumps_after.get(net, []))
        if old != new:
            faults.append(f"{net} bump points differ: {len(old - new)} of {len(old)} missing, {len(new - old)} new")

    supplies = sum(1 for pin in pins_after.values() if pin["use"] in ("POWER", "GROUND"))
    lines = [
        f"Abstract of {arguments.new} against {arguments.released}",
        f"die area {header_after['die']} (units {header_after.get('units')})",
        f"pins {len(pins_after)} ({supplies} supply), released {len(pins_before)}",
        "bump points " + ", ".join(f"{net} {len(points)}" for net, points in sorted(bumps_after.items())),
    ]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"abstract: {len(pins_before)} pins and {sum(len(points) for points in bumps_before.values())} "
                 f"bump points compared, {len(faults)} differences")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
