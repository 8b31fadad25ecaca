"""Scratch DEF in which every routed net is a special net with the same shapes.

The router neither moves nor reroutes special wiring, so only the nets left
without wiring (the new tie nets) are routed in it. A regular wire reaches
half its width past each end point unless the point gives its own
extension, and special wiring ends flush: each wire is written with its ends
moved out by that much. Patches become rectangles of the net. Non-default
spacing is lost in the scratch layout, which the final rule check covers.
"""

import argparse
import collections
import re
import sys

import cluster_def


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as file:
        for line in file:
            match = re.match(r"^LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                routing = False
                continue
            if re.match(r"^\s*TYPE ROUTING\s*;", line):
                routing = True
            match = re.match(r"^\s*WIDTH ([\d.]+) ;", line)
            if layer and routing and match and layer not in widths:
                widths[layer] = round(float(match.group(1)) * 1000)
    return widths


def rule_widths(parts):
    """Layer widths of each non-default rule in the DEF, in DEF units."""
    rules = {}
    name = None
    inside = False
    for part in parts:
        if not isinstance(part, str):
            continue
        if part.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if part.startswith("END NONDEFAULTRULES"):
            inside = False
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", part)
        if match:
            name = match.group(1)
            rules[name] = {}
        match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", part)
        if match:
            rules[name][match.group(1)] = int(match.group(2))
    return rules


def special_wiring(net, rules, widths, counts):
    header, routing = cluster_def.split_net(net)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    lines = []
    rects = []

    def emit(text):
        lines.append(("      + ROUTED " if not lines else "      NEW ") + text)

    for layer, taper, items in cluster_def.statements(routing):
        if layer not in widths:
            raise ValueError(f"{cluster_def.entry_name(net)}: no width for {layer}")
        width = widths[layer] if taper or not rule else rules[rule.group(1)][layer]
        points = [item for item in items if item[0] == "point"]
        others = [item for item in items if item[0] != "point"]
        if not points or len(others) > 1 or (others and items[-1] is not others[0]):
            raise ValueError(f"{cluster_def.entry_name(net)}: statement on {layer} of an unhandled form")
        for start, end in zip(points, points[1:]):
            (_, x0, y0, ext0), (_, x1, y1, ext1) = start, end
            ext0 = width // 2 if ext0 is None else ext0
            ext1 = width // 2 if ext1 is None else ext1
            if width % 2:
                raise ValueError(f"odd width {width} on {layer}")
            if y0 == y1:
                if x0 > x1:
                    x0, x1, ext0, ext1 = x1, x0, ext1, ext0
                emit(f"{layer} {width} ( {x0 - ext0} {y0} ) ( {x1 + ext1} {y1} )")
            elif x0 == x1:
                if y0 > y1:
                    y0, y1, ext0, ext1 = y1, y0, ext1, ext0
                emit(f"{layer} {width} ( {x0} {y0 - ext0} ) ( {x1} {y1 + ext1} )")
            else:
                raise ValueError(f"{cluster_def.entry_name(net)}: diagonal wire on {layer}")
            counts["wires"] += 1
        if not others:
            if len(points) < 2:
                raise ValueError(f"{cluster_def.entry_name(net)}: a point alone on {layer}")
            continue
        _, x, y, _ = points[-1]
        other = others[0]
        if other[0] == "via":
            emit(f"{layer} 0 ( {x} {y} ) {other[1]}")
            counts["vias"] += 1
        else:
            _, dx0, dy0, dx1, dy1 = other
            rects.append(f"      + RECT {layer} ( {x + dx0} {y + dy0} ) ( {x + dx1} {y + dy1} )")
            counts["patches"] += 1
    return header.rstrip() + "\n" + "\n".join(lines + rects) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    parts = cluster_def.read_sections(args.def_in)
    widths = layer_widths(args.tech_lef)
    rules = rule_widths(parts)
    counts = collections.Counter()
    held = collections.Counter()
    special = list(cluster_def.section(parts, "SPECIALNETS")[2])
    regular = []
    for net in cluster_def.section(parts, "NETS")[2]:
        header, routing = cluster_def.split_net(net)
        if not routing:
            regular.append(net)
            continue
        special.append(special_wiring(net, rules, widths, counts))
        use = re.search(r"\+ USE (\S+)", header)
        held[use.group(1) if use else "SIGNAL"] += 1
    cluster_def.replace_section(parts, "NETS", regular)
    cluster_def.replace_section(parts, "SPECIALNETS", special)
    cluster_def.write_sections(args.def_out, parts)

    with open(args.report, "w") as report:
        report.write("Nets held as special wiring for routing the new nets\n\n")
        report.write(f"Held nets: {sum(held.values())} ({', '.join(f'{count} {use.lower()}' for use, count in sorted(held.items()))})\n")
        report.write(f"Shapes written: {counts['wires']} wires, {counts['vias']} vias, {counts['patches']} patches\n")
        report.write(f"Nets left to route: {len(regular)}\n")
        for net in regular:
            report.write(f"  {cluster_def.entry_name(net)}\n")
    print(f"held {sum(held.values())} nets, {len(regular)} left to route")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"cluster_hold: {error}")
