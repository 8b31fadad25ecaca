#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires: drop_ports.py NETLIST PORT.."""

import re
import sys

path, names = sys.argv[1], set(sys.argv[2:])
text = open(path).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
kept = [port for port in header[1].split(",") if port.strip().lstrip("\\") not in names]
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]

for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: output {name} not found in {path}")

open(path, "w").write(text)
