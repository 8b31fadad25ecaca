"""Patched DEF: the spares' DEF with the wiring of the nets routed in the scratch layout."""

import argparse
import sys

import cluster_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares_def")
    parser.add_argument("routed_def")
    parser.add_argument("def_out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    parts = cluster_def.read_sections(args.spares_def)
    routed = cluster_def.read_sections(args.routed_def)

    # The router places nothing, so both layouts hold the same cells.
    if cluster_def.section(parts, "COMPONENTS")[2] != cluster_def.section(routed, "COMPONENTS")[2]:
        raise ValueError("the scratch layout's components differ from the spares' layout")

    nets = cluster_def.section(parts, "NETS")[2]
    positions = {cluster_def.entry_name(net): index for index, net in enumerate(nets)}
    spliced = []
    for net in cluster_def.section(routed, "NETS")[2]:
        name = cluster_def.entry_name(net)
        if name not in positions:
            raise ValueError(f"routed net {name} is not in the spares' layout")
        header, routing = cluster_def.split_net(net)
        old_header, old_routing = cluster_def.split_net(nets[positions[name]])
        if old_routing:
            raise ValueError(f"net {name} had wiring before the route")
        if header.split() != old_header.split():
            raise ValueError(f"net {name} has other connections after the route")
        if not routing:
            raise ValueError(f"net {name} was not routed")
        cluster_def.statements(routing)
        nets[positions[name]] = net
        spliced.append((name, routing.count("NEW") + 1))

    # Vias the router defined for its own wires
    vias = cluster_def.section(parts, "VIAS")[2]
    known = {cluster_def.entry_name(via) for via in vias}
    added = [via for via in cluster_def.section(routed, "VIAS")[2] if cluster_def.entry_name(via) not in known]
    cluster_def.replace_section(parts, "VIAS", vias + added)
    cluster_def.write_sections(args.def_out, parts)

    with open(args.report, "w") as report:
        report.write("Wiring of the routed nets spliced into the spares' DEF\n\n")
        report.write(f"Nets spliced: {len(spliced)}, {sum(count for _, count in spliced)} routing statements\n")
        report.write(f"Vias defined by the route: {len(added)}\n")
        for via in added:
            report.write(f"  {cluster_def.entry_name(via)}\n")
    print(f"spliced {len(spliced)} nets, {len(added)} new vias")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"cluster_splice: {error}")
