"""What stayed from the released cluster: its DEF against the new one, item by item."""

import argparse
import collections
import re
import sys

import cluster_def

HELD_LAYERS = ("M6", "M7", "V6", "V7")


def components(parts):
    result = {}
    for entry in cluster_def.section(parts, "COMPONENTS")[2]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise ValueError(f"component entry not read: {entry.strip()[:80]}")
        result[match.group(1)] = match.groups()[1:]
    return result


def via_cut(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match or int(match.group(2)) != int(match.group(1)) + 1:
        raise ValueError(f"via {name} names no pair of metals")
    return f"V{match.group(1)}"


def net_shapes(entry):
    """Each statement of a net as a string, with the layer that it draws on."""
    header, routing = cluster_def.split_net(entry)
    shapes = []
    for layer, taper, items in cluster_def.statements(routing):
        text = " ".join(str(value) for item in items for value in item if value is not None)
        shapes.append((layer, ("TAPER " if taper else "") + layer + " " + text))
        for item in items:
            if item[0] == "via":
                shapes.append((via_cut(item[1]), item[1] + " " + text))
    return header.split(), shapes


def special_shapes(entry):
    """Statements of a special net, each with the metal or cut layers it draws on."""
    shapes = []
    for statement in re.split(r"\s(?=NEW |\+ ROUTED |\+ RECT |\+ FIXED |\+ COVER )", entry):
        statement = " ".join(statement.split())
        match = re.match(r"(?:NEW|\+ ROUTED|\+ RECT|\+ FIXED|\+ COVER) (\S+)", statement)
        if not match:
            continue
        layers = [match.group(1)]
        via = re.search(r"\) (\S+)(?: ;)?$", statement)
        if via and via.group(1) != ";":
            layers.append(via_cut(via.group(1)))
        for layer in layers:
            shapes.append((layer, statement))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--removed", required=True, help="fillers that the spares replaced, one a line")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = cluster_def.read_sections(args.start_def)
    final = cluster_def.read_sections(args.final_def)
    faults = []
    lines = []

    # Components
    before = components(start)
    after = components(final)
    with open(args.removed) as file:
        listed = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}
    removed = set(before) - set(after)
    added = set(after) - set(before)
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    if removed != listed:
        faults.append(f"{len(removed ^ listed)} removed components differ from the list of removed fillers")
    if changed:
        faults.append(f"{len(changed)} released components moved or changed, such as {changed[0]}")
    strangers = sorted(name for name in added if not name.startswith(args.spare_prefix))
    if strangers:
        faults.append(f"{len(strangers)} added components are no spares, such as {strangers[0]}")
    added_kinds = collections.Counter("fill" if after[name][0].startswith(("DECAP", "FILLER")) else "spare or tie"
                                      for name in added)
    lines.append("| components | released | new |")
    lines.append(f"| all | {len(before)} | {len(after)} |")
    lines.append(f"| kept, same master, place and orientation | {len(before) - len(removed) - len(changed)} | |")
    lines.append(f"| moved or changed | {len(changed)} | |")
    lines.append(f"| removed (fillers under the spares) | {len(removed)} | |")
    lines.append(f"| added spares and ties | | {added_kinds['spare or tie']} |")
    lines.append(f"| added fill in the gaps behind the sets | | {added_kinds['fill']} |")

    # Pins and supplies
    pins_same = cluster_def.section(start, "PINS")[2] == cluster_def.section(final, "PINS")[2]
    supplies_same = cluster_def.section(start, "SPECIALNETS")[2] == cluster_def.section(final, "SPECIALNETS")[2]
    if not pins_same:
        faults.append("the pins differ")
    if not supplies_same:
        faults.append("the supply nets differ")

    # Nets
    start_nets = {cluster_def.entry_name(net): net for net in cluster_def.section(start, "NETS")[2]}
    final_nets = {cluster_def.entry_name(net): net for net in cluster_def.section(final, "NETS")[2]}
    missing = sorted(set(start_nets) - set(final_nets))
    new_nets = sorted(set(final_nets) - set(start_nets))
    if missing:
        faults.append(f"{len(missing)} released nets are gone, such as {missing[0]}")
    rewired = []
    rerouted = []
    clock_nets = 0
    clock_changed = 0
    held = {layer: [collections.Counter(), collections.Counter()] for layer in HELD_LAYERS}
    for name, entry in start_nets.items():
        header, shapes = net_shapes(entry)
        is_clock = "USE CLOCK" in " ".join(header)
        clock_nets += is_clock
        for layer, shape in shapes:
            if layer in held:
                held[layer][0][name + " " + shape] += 1
        if name not in final_nets:
            continue
        final_header, final_shapes = net_shapes(final_nets[name])
        if final_header != header:
            rewired.append(name)
        if collections.Counter(final_shapes) != collections.Counter(shapes):
            rerouted.append(name)
        if is_clock and (final_header != header or collections.Counter(final_shapes) != collections.Counter(shapes)):
            clock_changed += 1
    for name, entry in final_nets.items():
        for layer, shape in net_shapes(entry)[1]:
            if layer in held:
                held[layer][1][name + " " + shape] += 1
    for entry in cluster_def.section(start, "SPECIALNETS")[2]:
        for layer, shape in special_shapes(entry):
            if layer in held:
                held[layer][0][shape] += 1
    for entry in cluster_def.section(final, "SPECIALNETS")[2]:
        for layer, shape in special_shapes(entry):
            if layer in held:
                held[layer][1][shape] += 1
    if rewired:
        faults.append(f"{len(rewired)} released nets have other connections, such as {rewired[0]}")
    if rerouted:
        faults.append(f"{len(rerouted)} released nets have other wiring, such as {rerouted[0]}")
    strange_nets = [name for name in new_nets if not name.startswith(args.spare_prefix)]
    if strange_nets:
        faults.append(f"{len(strange_nets)} new nets are no tie nets, such as {strange_nets[0]}")

    lines.append("")
    lines.append("| nets | count |")
    lines.append(f"| released | {len(start_nets)} |")
    lines.append(f"| released, same connections | {len(start_nets) - len(missing) - len(rewired)} |")
    lines.append(f"| released, same wiring | {len(start_nets) - len(missing) - len(rerouted)} |")
    lines.append(f"| released clock nets, both the same | {clock_nets - clock_changed} of {clock_nets} |")
    lines.append(f"| new (tie nets) | {len(new_nets)} |")
    tie_layers = collections.Counter()
    for name in new_nets:
        for layer, shape in net_shapes(final_nets[name])[1]:
            tie_layers[layer] += 1
    lines.append(f"| statements of the new nets by layer | {', '.join(f'{layer} {count}' for layer, count in sorted(tie_layers.items()))} |")

    lines.append("")
    lines.append("| shapes on the H-tree's layers | released | new | differing |")
    for layer in HELD_LAYERS:
        old, new = held[layer]
        differing = sum(((old - new) + (new - old)).values())
        if differing:
            faults.append(f"{differing} shapes on {layer} differ")
        lines.append(f"| {layer} | {sum(old.values())} | {sum(new.values())} | {differing} |")
    lines.append("")
    lines.append(f"Pins: {'the same' if pins_same else 'different'}. Supply nets: {'the same' if supplies_same else 'different'}.")

    with open(args.report, "w") as report:
        report.write(f"Released and new cluster DEF compared ({args.start_def}, {args.final_def})\n\n")
        report.write("\n".join(lines) + "\n\n")
        report.write("Result: " + ("every released item the same\n" if not faults else "differences\n"))
        for fault in faults:
            report.write(f"  {fault}\n")
    print("\n".join(lines))
    if faults:
        sys.exit("cluster_compare: " + "; ".join(faults))


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"cluster_compare: {error}")
