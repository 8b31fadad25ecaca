#!/usr/bin/env python3
"""Judges the flat timing sessions of the cluster: flat_check.py timing|clocks DIR"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CROSSINGS = ("core_to_core", "spine_to_core", "core_to_spine")
FIELDS = {
    "session": 2, "inputs": 4, "parasitics": 3, "clocks": 3, "slack": 3, "worst": 4, "crossing": 7,
    "macro_clocks": 1, "sinks": 1, "sink": 6, "tap": 4, "mean": 4, "port": 5, "untimed": 3, "end": 0,
}

# SRAM clock pins of the eight cores (CLUSTER_SRAM_CLOCKS): one a memory and
# two a state memory (rclk, wclk), 128 with four engines a core and 176 with
# six
CLUSTER_SRAM_CLOCKS = int(os.environ.get("CLUSTER_SRAM_CLOCKS", "128"))

# Limits of the clock tree (ps)
TAP_SPREAD = 15.0
LATENCY = 595.0
SKEW = 100.0

# The latest tap's late arrival at SS that a core's clock share assumes
# (CLUSTER_TAP_LATE, ps): the core flow holds its latest clock pin to 595 ps
# less this figure, so the taps are held to it here. Unset, no tap is held.
TAP_LATE = float(os.environ["CLUSTER_TAP_LATE"]) if os.environ.get("CLUSTER_TAP_LATE") else None


class Failure(Exception):
    pass


def read_session(directory, mode, corner):
    path = os.path.join(directory, f"{mode}_{corner}.txt")
    if not os.path.exists(path):
        raise Failure(f"no session result {path}")
    session = {"path": path, "slack": {}, "worst": {}, "crossing": [], "sink": [], "tap": {}, "mean": {}, "port": [], "untimed": []}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key not in FIELDS or len(values) != FIELDS[key]:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            try:
                if key == "session":
                    if values != [mode, corner]:
                        raise Failure(f"{path}: holds session {' '.join(values)}")
                elif key in ("inputs", "parasitics", "sinks"):
                    session[key] = values
                elif key == "macro_clocks":
                    session["macro_clocks"] = int(values[0])
                elif key == "clocks":
                    session["clocks"] = values[0]
                    session["clock_loads"] = (int(values[1]), int(values[2]))
                elif key == "slack":
                    session["slack"][values[0]] = (float(values[1]), float(values[2]))
                elif key == "worst":
                    session["worst"][values[0]] = (float(values[1]), values[2], values[3])
                elif key == "crossing":
                    side, group, start, end, slack, start_pin, end_pin = values
                    session["crossing"].append((side, group, start, end, float(slack), start_pin, end_pin))
                elif key == "sink":
                    pin, early, late, owner, master, clock = values
                    session["sink"].append((pin, float(early), float(late), owner, master, clock))
                elif key == "tap":
                    session["tap"][values[0]] = (float(values[1]), float(values[2]))
                elif key == "mean":
                    session["mean"][(values[0], values[1])] = float(values[2])
                elif key == "port":
                    core, port, direction, early, late = values
                    session["port"].append((core, port, direction, float(early), float(late)))
                elif key == "untimed":
                    session["untimed"].append(tuple(values))
                elif key == "end":
                    ended = True
            except ValueError:
                raise Failure(f"{path}:{number}: figure not understood: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path} stops before its end line: the session did not finish")
    for needed in ("inputs", "parasitics", "clocks"):
        if needed not in session:
            raise Failure(f"{path} has no {needed} line")
    for side in ("setup", "hold"):
        if side not in session["slack"]:
            raise Failure(f"{path} has no {side} slack")
    return session


def source_file(variable, default):
    """A file that the environment may name instead of the release 1.0 one, as given and as a path."""
    name = os.environ.get(variable) or default
    return name, os.path.join(REPO, name)


def port_budgets():
    """Functional port budgets of the core, in order of precedence, as (patterns, modes, input_ps, output_ps).
    CORE_BUDGETS names the sign-off configuration whose [[timing.port]] entries hold them, or the core's
    functional SDC."""
    name, path = source_file("CORE_BUDGETS", "signoff/ncc_core.toml")
    if name.endswith(".sdc"):
        return name, sdc_budgets(name, path)
    with open(path, "rb") as source:
        configuration = tomllib.load(source)
    entries = []
    for entry in configuration.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        windows = [None if window is None else [1000 * value for value in window]
                   for window in (entry.get("input_ns"), entry.get("output_ns"))]
        entries.append((names, entry.get("modes"), *windows))
    if not entries:
        raise Failure(f"{name} has no [[timing.port]] entries")
    return name, entries


SDC_PORTS = re.compile(r"set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]")
SDC_DELAY = re.compile(r"set_(input|output)_delay (?:.*? )?(?:-(max|min) )?(-?\d+(?:\.\d+)?) "
                       r"(?:\[get_ports (?:\{([^}]*)\}|(\S+))\]|\$(\w+))")


def sdc_budgets(name, path):
    """Input and output delays of an SDC (ps), as port budgets. A later command takes precedence."""
    variables = {}
    windows = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            match = SDC_PORTS.fullmatch(line)
            if match:
                variables[match.group(1)] = (match.group(2) or match.group(3)).split()
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = SDC_DELAY.fullmatch(line)
            if not match:
                raise Failure(f"{name}:{number}: delay not understood: {line[:80]}")
            direction, side, value, listed, single, variable = match.groups()
            if variable and variable not in variables:
                raise Failure(f"{name}:{number}: ${variable} names no ports set before it")
            ports = listed.split() if listed else [single] if single else variables[variable]
            for port in ports:
                window = windows.setdefault((direction, port), {})
                for one in [side] if side else ["min", "max"]:
                    window[one] = float(value)
    entries = []
    for (direction, port), window in reversed(windows.items()):
        if set(window) != {"min", "max"}:
            raise Failure(f"{name} gives {direction} {port} no -{({'min', 'max'} - set(window)).pop()} delay")
        # A bus in SDC is NAME[*], which is matched here by its base name.
        pattern = re.sub(r"\[\*\]$", "", port).replace("[", "[[]")
        budget = [window["min"], window["max"]]
        entries.append(([pattern], None, budget if direction == "input" else None,
                        budget if direction == "output" else None))
    if not entries:
        raise Failure(f"{name} sets no input or output delay")
    return entries


def clock_limits():
    """Functional period and uncertainty (ps) of each clock of the core."""
    name, path = source_file("CORE_LIMITS", "signoff/ncc_core.limits.toml")
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    clocks = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if entry.get("modes") and "func" not in entry["modes"]:
            continue
        hold, setup = entry["uncertainty_ns"]
        clocks.setdefault(entry["name"], (1000 * entry["period_ns"], 1000 * hold, 1000 * setup))
    for clock in ("clk", "ring_clk"):
        if clock not in clocks:
            raise Failure(f"{name} gives no functional period for {clock}")
    return clocks


def budget_of(port, direction, entries):
    base = re.sub(r"\[\d+\]$", "", port)
    for names, modes, input_ps, output_ps in entries:
        if modes and "func" not in modes:
            continue
        if any(fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(port, name) for name in names):
            window = input_ps if direction == "in" else output_ps
            if window is not None:
                return window
    return None


def judge_timing(directory, report):
    sessions = {(mode, corner): read_session(directory, mode, corner) for mode in MODES for corner in CORNERS}
    failures = []
    first = sessions[("func", "SS")]
    estimated = first["parasitics"][0] == "estimated"
    report(f"Flat timing of ncc_cluster with ncc_core in all eight places, from {directory}")
    report(f"netlists {first['inputs'][0]} and {first['inputs'][1]}")
    kind, core_source, cluster_source = first["parasitics"]
    report(f"parasitics {kind}: ncc_core {core_source}, ncc_cluster {cluster_source}; clocks {first['clocks']}")
    if estimated:
        report("note: a placed level has parasitics estimated from placement, so this is an estimate only")
        failures.append(f"flat_parasitics: the target needs extracted parasitics of both levels, and ncc_core is "
                        f"{core_source}, ncc_cluster {cluster_source}")

    report("")
    report(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}")
    for (mode, corner), session in sessions.items():
        setup, hold = session["slack"]["setup"], session["slack"]["hold"]
        report(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:11.1f} {hold[0]:9.1f} {hold[1]:10.1f}")
        if corner == "SS" and setup[0] < 0:
            where = session["worst"].get("setup")
            failures.append(f"flat_setup: {mode} SS setup WNS {setup[0]:.1f} ps, TNS {setup[1]:.1f} ps"
                            + (f", {where[1]} -> {where[2]}" if where else ""))
        if hold[0] < 0:
            where = session["worst"].get("hold")
            failures.append(f"flat_hold: {mode} {corner} hold WNS {hold[0]:.1f} ps, TNS {hold[1]:.1f} ps"
                            + (f", {where[1]} -> {where[2]}" if where else ""))

    report("")
    report("Worst slack across the core boundary (ps), one path a receiving endpoint:")
    report(f"{'mode':6} {'corner':6} {'side':5} {'crossing':14} {'worst':>8} {'failing':>7}  from -> to, path")
    for (mode, corner), session in sessions.items():
        for side in ("setup", "hold"):
            if side == "setup" and corner != "SS":
                continue
            for group in CROSSINGS:
                found = [item for item in session["crossing"] if item[0] == side and item[1] == group]
                if not found:
                    failures.append(f"flat_{group}: no {group} {side} path found in {mode} {corner}")
                    report(f"{mode:6} {corner:6} {side:5} {group:14} {'none':>8}")
                    continue
                worst = min(found, key=lambda item: item[4])
                count = sum(1 for item in found if item[4] < 0)
                report(f"{mode:6} {corner:6} {side:5} {group:14} {worst[4]:8.1f} {count:7}  "
                       f"{worst[2]} -> {worst[3]}, {worst[5]} -> {worst[6]}")
                if worst[4] < 0:
                    failures.append(f"flat_{group}_{side}: {mode} {corner} worst {worst[4]:.1f} ps, {count} of "
                                    f"{len(found)} pairs failing, {worst[5]} -> {worst[6]}")
    for corner in CORNERS:
        links = sorted((item for item in sessions[("func", corner)]["crossing"]
                        if item[0] == "hold" and item[1] == "core_to_core"
                        and item[2][-1] == item[3][-1] and item[2][-2] != item[3][-2]), key=lambda item: item[3])
        report(f"mirror links, func {corner}: " + ", ".join(
            f"{start[-2:]}->{end[-2:]} {slack:.1f}" for _, _, start, end, slack, _, _ in links))
    report("")
    report("Core port budgets in the eight placed contexts (ps, from the mean clock arrival at the core's registers):")
    budgets_name, entries = port_budgets()
    clocks = clock_limits()
    rows = {}
    for corner in CORNERS:
        session = sessions[("func", corner)]
        for core, port, direction, early, late in session["port"]:
            budget = budget_of(port, direction, entries)
            if budget is None:
                failures.append(f"port_budgets: {port} has no budget in {budgets_name}")
                continue
            low, high = budget
            clock = "ring_clk" if port.startswith("ring_") else "clk"
            period, hold_margin, setup_margin = clocks[clock]
            mean = session["mean"].get((core, clock))
            if mean is None:
                raise Failure(f"{session['path']} has no mean {clock} arrival for {core}")
            if direction == "in":
                figures = [("min", early - mean, low, early - mean >= low)]
                if corner == "SS":
                    figures.append(("max", late - mean, high, late - mean <= high))
            else:
                seen_min = mean + hold_margin - early
                figures = [("min", seen_min, low, seen_min >= low)]
                if corner == "SS":
                    seen_max = mean + period - setup_margin - late
                    figures.append(("max", seen_max, high, seen_max <= high))
            group = re.sub(r"\[\d+\]$", "", port)
            for side, seen, limit, met in figures:
                key = (group, direction, side)
                margin = (seen - limit) if side == "min" else (limit - seen)
                if key not in rows or margin < rows[key][0]:
                    rows[key] = (margin, seen, limit, core, port, corner)
    report(f"{'port':16} {'dir':4} {'side':4} {'budget':>7} {'worst seen':>10} {'margin':>8}  where")
    for (group, direction, side), (margin, seen, limit, core, port, corner) in sorted(rows.items()):
        report(f"{group:16} {direction:4} {side:4} {limit:7.0f} {seen:10.1f} {margin:8.1f}  {core}/{port} {corner}")
        if margin < 0:
            failures.append(f"port_budgets: {group} {direction} {side} seen {seen:.1f} ps against {limit:.0f} "
                            f"at {core}/{port} {corner}")
    allowed = {f"ev_in_data[{bit}]" for bit in range(45, 59)}
    untimed = sorted({(core, port) for corner in CORNERS for core, port, _ in sessions[("func", corner)]["untimed"]})
    unread = [item for item in untimed if item[1] not in allowed]
    report(f"untimed core pins: {len(untimed)}, of which {len(untimed) - len(unread)} are the unread ev_in_data[58:45]")
    for core, port in unread:
        failures.append(f"port_budgets: {core}/{port} has no timing in the flat design")
    if not rows:
        failures.append("port_budgets: no core port was timed")
    return failures, estimated


def judge_clocks(directory, report):
    sessions = {corner: read_session(directory, "func", corner) for corner in CORNERS}
    failures = []
    report(f"Clock tree of ncc_cluster, flat, from {directory}")
    for corner, session in sessions.items():
        if session["clocks"] != "propagated":
            top, core = session["clock_loads"]
            missing = " and ".join(level for level, loads in (("ncc_cluster", top), ("ncc_core", core)) if loads > 64)
            raise Failure(f"no clock tree in {missing} ({session['path']}): clk drives {top} pins at the cluster "
                          f"and up to {core} in a core, so taps, latency and skew cannot be measured")
    report(f"{'corner':6} {'taps':>5} {'tap spread':>10} {'sinks':>6} {'latency':>8} {'skew':>6}  latest sink")
    for corner, session in sessions.items():
        taps = session["tap"]
        if len(taps) != 8:
            raise Failure(f"{session['path']} has {len(taps)} taps, not 8")
        sinks = [sink for sink in session["sink"] if sink[5] == "clk"]
        if not sinks:
            raise Failure(f"{session['path']} has no clock sinks")
        late_taps = [late for early, late in taps.values()]
        spread = max(late_taps) - min(late_taps)
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        if "macro_clocks" not in session:
            raise Failure(f"{session['path']} has no macro_clocks line: its SRAM clock pins were not taken "
                          "from the macros")
        srams = sum(1 for sink in sinks if sink[4].startswith("fake"))
        report(f"{corner:6} {len(taps):5} {spread:10.1f} {len(sinks):6} {latest[2]:8.1f} {skew:6.1f}  {latest[0]}")
        report("       taps: " + ", ".join(f"{core[-2:]} {late:.1f}" for core, (early, late) in sorted(taps.items())))
        report(f"       earliest sink {earliest[0]} {earliest[2]:.1f}; SRAM clock pins {srams} timed on clk, "
               f"{session['macro_clocks']} on the macros")
        if srams != session["macro_clocks"]:
            failures.append(f"clock_sinks: {srams} SRAM clock pins timed on clk at {corner}, of "
                            f"{session['macro_clocks']} on the macros")
        if session["macro_clocks"] != CLUSTER_SRAM_CLOCKS:
            failures.append(f"clock_sinks: {session['macro_clocks']} SRAM clock pins on the macros at {corner}, "
                            f"not {CLUSTER_SRAM_CLOCKS}")
        if spread > TAP_SPREAD:
            worst = max(taps.items(), key=lambda item: abs(item[1][1] - sum(late_taps) / 8))
            failures.append(f"clock_taps: tap arrivals spread {spread:.1f} ps at {corner}, limit {TAP_SPREAD:.0f}; "
                            f"furthest from the mean {worst[0]} at {worst[1][1]:.1f}")
        if TAP_LATE is not None and corner == "SS":
            core, (_, late) = max(taps.items(), key=lambda item: item[1][1])
            if late > TAP_LATE:
                failures.append(f"clock_tap_budget: tap of {core} at {late:.1f} ps at SS, over the {TAP_LATE:.1f} ps "
                                "that the core's clock share leaves to the taps")
        if latest[2] > LATENCY:
            failures.append(f"clock_latency: {latest[2]:.1f} ps to {latest[0]} at {corner}, limit {LATENCY:.0f}")
        if skew > SKEW:
            failures.append(f"clock_skew: {skew:.1f} ps at {corner} ({earliest[0]} to {latest[0]}), limit {SKEW:.0f}")
    return failures, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=("timing", "clocks"))
    parser.add_argument("directory")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line)
        lines.append(line)

    judge = judge_timing if arguments.what == "timing" else judge_clocks
    try:
        failures, estimated = judge(arguments.directory, report)
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        failures, estimated = [f"cannot judge: {error}"], False
    report("")
    for failure in failures:
        report("FAIL  " + failure)
    verdict = "FAIL" if failures else "PASS"
    report(f"flat {arguments.what}: {verdict}" + (" (estimate)" if estimated and not failures else ""))
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
