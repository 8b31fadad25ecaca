#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair added to a DEF, against its limit."""

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BAD_CASE = os.path.join(REPO, "tests", "cases", "hold_share_bad.def")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
             ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]

# Hold repair names its cells holdN; the HB delay cells serve hold alone.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    """(instance, master) of each component of a DEF."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def hold_share(def_path, lef_paths):
    sizes = read_sizes(lef_paths)
    cells = hold = 0.0
    count = 0
    for instance, master in read_components(def_path):
        if master not in sizes or PHYSICAL.match(master):
            continue
        area = sizes[master]
        cells += area
        if HOLD_NAME.match(instance.replace("\\", "")) or HOLD_MASTER.match(master):
            hold += area
            count += 1
    if cells == 0:
        raise ValueError(f"{def_path} has no standard cells")
    return count, hold, cells


def check(def_path, lef_paths, limit):
    count, hold, cells = hold_share(def_path, lef_paths)
    share = 100 * hold / cells
    verdict = "passed" if share < limit else "FAILED"
    print(f"Hold cells: {count}, {hold:.1f} um2 of {cells:.1f} um2 standard-cell area")
    print(f"Hold share {share:.2f}%, limit {limit:.1f}%: {verdict}")
    return 0 if share < limit else 1


def self_test(lef_paths, limit):
    print("Self-test on " + BAD_CASE)
    if check(BAD_CASE, lef_paths, limit) == 0:
        print("Self-test FAILED: the bad case passed")
        return 1
    print("Self-test passed: the bad case fails")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(REPO, "build", "ncc_core", "final.def"))
    parser.add_argument("--lef", action="append", help="cell LEF, in place of the kit's RVT and LVT")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    parser.add_argument("--self-test", action="store_true", help="show that the bad case under tests/cases fails")
    args = parser.parse_args()
    lef_paths = args.lef or CELL_LEFS
    if args.self_test:
        return self_test(lef_paths, args.limit)
    if not os.path.exists(args.def_file):
        print("Hold share: no layout at " + args.def_file)
        return 1
    return check(args.def_file, lef_paths, args.limit)


if __name__ == "__main__":
    sys.exit(main())
