#!/usr/bin/env python3
"""Share of ASAP7 cells by threshold flavour in a netlist or DEF: vt_share.py FILE [--slvt-max 0.28]"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--slvt-max", type=float, default=0.28)
arguments = parser.parse_args()

# Physical-only cells take no part in the count.
physical = re.compile(r"TAPCELL|FILLER|DECAP")
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

counts = collections.Counter()
for master in re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", open(arguments.design).read()):
    if not physical.search(master):
        counts[flavours[master.rsplit("_", 1)[1]]] += 1

total = sum(counts.values())
if not total:
    sys.exit(f"vt_share: no ASAP7 cells in {arguments.design}")
for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
    print(f"{flavour:5} {counts[flavour]:7} {100 * counts[flavour] / total:6.1f}%")
share = counts["SLVT"] / total
print(f"SLVT share {100 * share:.1f}% of {total} cells, limit {100 * arguments.slvt_max:.0f}%")
sys.exit(share > arguments.slvt_max)
