#!/usr/bin/env python3
"""Hold-buffer and SLVT shares of both levels, with the floorplan checks: shares.py --core DEF [--cluster DEF]"""

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def, read_lefs  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef")
              for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_64x64")]
CORE_LEF = os.path.join(REPO, os.environ.get("CORE_VIEWS") or "build/ncc_core/views", "ncc_core.lef")
CORES = 8

HOLD_CORE = 0.08
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
ROW_HEIGHT = 0.27
HOLD_FLAT = 0.10
SLVT_MAX = 0.28

# Hold repair names its cells hold<N>, and the kit's delay cells are HB.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def cell_areas(design, masters, path):
    """Standard cell area and hold cell area (um2), hold cell count, and whether the DEF carries routing."""
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, (master, *_rest) in design["components"].items():
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        area += width * height
        if HOLD_NAME.match(name.strip("\\")) or HOLD_MASTER.match(master):
            hold_area += width * height
            hold_count += 1
    if unknown:
        raise SystemExit(f"shares: {path} uses masters without a LEF: {', '.join(sorted(unknown)[:5])}")
    if area == 0.0:
        raise SystemExit(f"shares: {path} holds no standard cells")
    return area, hold_area, hold_count, bool(design.get("signal_layers"))


def run_script(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="placed or routed ncc_core DEF")
    parser.add_argument("--cluster", help="placed or routed ncc_cluster DEF")
    parser.add_argument("--parts", default="hold,slvt,floorplan", help="comma list of hold, slvt, floorplan")
    arguments = parser.parse_args()
    parts = set(arguments.parts.split(","))

    failures = []
    undecided = []
    levels = [("ncc_core", arguments.core)] + ([("ncc_cluster", arguments.cluster)] if arguments.cluster else [])
    for level, path in levels:
        if not os.path.exists(path):
            raise SystemExit(f"shares: no layout at {path}")

    if "hold" in parts:
        masters = read_lefs(CELL_LEFS + MACRO_LEFS + ([CORE_LEF] if arguments.cluster else []))
        figures = {}
        for level, path in levels:
            figures[level] = cell_areas(read_def(path), masters, path)
        area, hold_area, hold_count, routed = figures["ncc_core"]
        share = hold_area / area
        print(f"ncc_core hold cells: {hold_count}, {hold_area:.1f} of {area:.1f} um2, {100 * share:.2f}% "
              f"(limit {100 * HOLD_CORE:.0f}%)" + ("" if routed else ", placed"))
        if share >= HOLD_CORE:
            failures.append(f"ncc_core hold_share {100 * share:.2f}% of the core cell area, limit {100 * HOLD_CORE:.0f}%")
        if not routed:
            undecided.append(f"ncc_core hold_share read on a placed layout, before hold repair ({arguments.core})")
        if arguments.cluster:
            top_area, top_hold, top_count, top_routed = figures["ncc_cluster"]
            flat_area = top_area + CORES * area
            flat_hold = top_hold + CORES * hold_area
            flat_share = flat_hold / flat_area
            print(f"ncc_cluster hold cells of its own: {top_count}, {top_hold:.1f} of {top_area:.1f} um2, "
                  f"{100 * top_hold / top_area:.2f}%")
            print(f"flat hold cells: {top_count + CORES * hold_count}, {flat_hold:.1f} of {flat_area:.1f} um2, "
                  f"{100 * flat_share:.2f}% (limit {100 * HOLD_FLAT:.0f}%)" + ("" if top_routed else ", placed"))
            if flat_share >= HOLD_FLAT:
                failures.append(f"ncc_cluster hold_share_flat {100 * flat_share:.2f}% of the flat cell area, "
                                f"limit {100 * HOLD_FLAT:.0f}%")
            if not top_routed:
                undecided.append(f"ncc_cluster hold_share_flat read on a placed layout ({arguments.cluster})")

    if "slvt" in parts:
        for level, path in levels:
            code, text = run_script([os.path.join(REPO, "checks", "vt_share.py"), path, "--slvt-max", str(SLVT_MAX)])
            line = next((row for row in text.splitlines() if row.startswith("SLVT share")), text.strip()[-200:])
            print(f"{level} {line}")
            if code != 0:
                failures.append(f"{level} slvt_share: {line}")

    if "floorplan" in parts:
        # The floorplan check counts filler cells into utilization, which
        # reads 95% on a filled core, so utilization is judged here without
        # them and the floorplan check runs in its placed form.
        design = read_def(arguments.core)
        masters = read_lefs(CELL_LEFS + MACRO_LEFS)
        area, _, _, core_routed = cell_areas(design, masters, arguments.core)
        blocks = sum(masters[master]["size"][0] * masters[master]["size"][1]
                     for master, *_rest in design["components"].values()
                     if master in masters and masters[master]["class"].startswith("BLOCK"))
        units = design["units"]
        rows = design["rows"]
        width = (max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) - min(int(row[3]) for row in rows)) / units
        height = (max(int(row[4]) for row in rows) - min(int(row[4]) for row in rows)) / units + ROW_HEIGHT
        utilization = (area + blocks) / (width * height)
        print(f"ncc_core utilization {100 * utilization:.1f}% (cells {area:.0f} um2, SRAMs {blocks:.0f} um2, "
              f"core {width:.2f} x {height:.2f} um), target {100 * UTILIZATION:.0f}%" + ("" if core_routed else ", placed"))
        if core_routed and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"ncc_core utilization {100 * utilization:.1f}% against {100 * UTILIZATION:.0f}%")
        checks = [("ncc_core", ["checks/floorplan_check.py", arguments.core])]
        if arguments.cluster:
            checks.append(("ncc_cluster", ["checks/cluster_floorplan_check.py", arguments.cluster]))
        for level, command in checks:
            code, text = run_script([os.path.join(REPO, command[0])] + command[1:])
            for row in text.splitlines():
                if re.search(r"channels |FAIL|check: ", row):
                    print(f"{level} floorplan: {row.strip()}")
            if code != 0:
                failures.append(f"{level} floorplan: {os.path.basename(command[0])} failed")
        if not core_routed:
            undecided.append("ncc_core utilization is judged on the routed core only, and this one is placed")

    print()
    for failure in failures:
        print("FAIL  " + failure)
    for item in undecided:
        print("OPEN  " + item)
    verdict = "FAIL" if failures else ("UNDECIDED" if undecided else "PASS")
    print(f"shares: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
