#!/usr/bin/env python3
"""Hand-off views and reports of ncc_core and ncc_cluster: handoff.py COMMAND ..."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "checks"))
sys.dont_write_bytecode = True
import flat_check  # noqa: E402

CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CORES = tuple(f"u_core_{side}{row}" for side in "lr" for row in range(4))
IR_TOTAL = 2.5


class Failure(Exception):
    pass


def relative(path):
    return os.path.relpath(os.path.abspath(path), REPO)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    if not os.path.exists(path):
        raise Failure(f"{what} is missing: {path}")
    return path


def read_report(folder, level):
    path = need(os.path.join(folder, "report.json"), f"the sign-off report of {level}")
    try:
        with open(path) as source:
            report = json.load(source)
    except json.JSONDecodeError as error:
        raise Failure(f"{path} cannot be read: {error}")
    if report.get("top") != level:
        raise Failure(f"{path} is a sign-off run of {report.get('top')}, not of {level}")
    return report


def in_build(path, build):
    """A path that a sign-off run recorded, in the build folder given where it names build/."""
    if build and path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    return os.path.join(REPO, path)


def stale_inputs(report, judged, build=None):
    """Inputs of a sign-off run, among those that judged() selects, whose files have changed since."""
    changed = []
    for path, digest in sorted(report.get("inputs", {}).items()):
        if not judged(path):
            continue
        if not os.path.exists(in_build(path, build)):
            changed.append(f"{path} (gone)")
        elif sha256(in_build(path, build)) != digest:
            changed.append(path)
    return changed


def layout_input(path):
    return path.startswith(("build/", "sdc/", "signoff/"))


def write_text(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def finish(report_path, lines):
    """Writes a report and prints its verdict; 1 where it holds failures."""
    write_text(report_path, lines)
    failed = [line for line in lines if line.startswith("FAIL")]
    for line in failed + [lines[-1], f"written to {relative(report_path)}"]:
        print(line)
    return 1 if failed else 0


# sign-off run of a level

def check_signoff(level, folder, stamp, build=None):
    report = read_report(folder, level)
    if report.get("not_run"):
        raise Failure(f"{folder} is a partial sign-off run of {level} (left out: {', '.join(report['not_run'][:6])} ..)")
    changed = stale_inputs(report, layout_input, build)
    if changed:
        raise Failure(f"the sign-off run in {folder} judged other files than the current ones of {level}: "
                      f"changed since are {', '.join(changed)}; run the sign-off of {level} again")
    for corner in CORNERS:
        need(os.path.join(folder, "parasitics", f"{corner}.spef"), f"sign-off's {corner} extraction of {level}")
    need(os.path.join(folder, "layout", "final.v"), f"sign-off's netlist of {level}")
    lines = [f"{path} {digest}" for path, digest in sorted(report["inputs"].items())]
    text = "\n".join([f"{level} {report.get('verdict')}"] + lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as source:
            if source.read() == text:
                text = None
    if text:
        write_text(stamp, text.splitlines())
    print(f"{level}: sign-off run in {relative(folder)} says {report.get('verdict')}, on the current layout")


# core abstract

def lef_pins(path):
    """Size and pins of the one macro of a LEF: ((width, height), {pin: (use, [(layer, rect)])})."""
    size = None
    pins = {}
    pin = layer = None
    with open(need(path, "the core's abstract")) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = ["SIGNAL", []]
                    layer = None
                elif key == "USE" and pin is not None:
                    pins[pin][0] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    if layer is None:
                        raise Failure(f"{path}:{number}: RECT before a LAYER")
                    pins[pin][1].append((layer, tuple(float(value) for value in words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "OBS":
                    pin = None
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if size is None or not pins:
        raise Failure(f"{path} has no macro size or no pins")
    return size, pins


def edge_of(rect, size, tolerance=0.0005):
    x0, y0, x1, y1 = rect
    width, height = size
    sides = []
    if abs(x0) <= tolerance:
        sides.append("west")
    if abs(x1 - width) <= tolerance:
        sides.append("east")
    if abs(y0) <= tolerance:
        sides.append("south")
    if abs(y1 - height) <= tolerance:
        sides.append("north")
    return sides


def check_lef(path, report_path):
    size, pins = lef_pins(path)
    width, height = size
    lines = [f"Abstract of ncc_core: {relative(path)}", f"size {width:.3f} x {height:.3f} um", ""]
    failures = []

    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name: (use, shapes) for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    sides = {}
    layers = {}
    for name, shapes in sorted(signals.items()):
        if not shapes:
            failures.append(f"lef_pins: {name} has no shape")
            continue
        for layer, rect in shapes:
            layers[layer] = layers.get(layer, 0) + 1
            where = edge_of(rect, size)
            for side in where or ["inside"]:
                sides.setdefault(side, set()).add(name)
            if "west" not in where:
                failures.append(f"lef_pins: {name} has a {layer} shape at x {rect[0]:.3f} to {rect[2]:.3f} um, "
                                f"off the west edge that faces the spine")
    elsewhere = sorted(set().union(*[names for side, names in sides.items() if side != "west"]))
    lines.append(f"signal pins: {len(signals)}, {len(sides.get('west', ()))} on the west edge, "
                 f"{len(elsewhere)} elsewhere" + (f" ({', '.join(elsewhere[:6])})" if elsewhere else ""))
    lines.append("signal pin layers: " + ", ".join(f"{layer} {count} shapes" for layer, count in sorted(layers.items())))
    if signals.get("clk"):
        _, rect = signals["clk"][0]
        clk_y = (rect[1] + rect[3]) / 2
        lines.append(f"clk at y {clk_y:.3f} um, {clk_y - height / 2:+.3f} um from the middle of the west edge")
    else:
        failures.append("lef_pins: no clk pin")
    west = sorted((rect[1] + rect[3]) / 2 for shapes in signals.values() for _, rect in shapes
                  if "west" in edge_of(rect, size))
    if len(west) > 1:
        lines.append(f"west-edge pins span y {west[0]:.3f} to {west[-1]:.3f} um, closest pitch "
                     f"{min(b - a for a, b in zip(west, west[1:])):.3f} um")

    lines.append("")
    for kind in ("POWER", "GROUND"):
        if not any(use == kind for use, _ in supplies.values()):
            failures.append(f"lef_supplies: no {kind.lower()} pin")
    for name, (use, shapes) in sorted(supplies.items()):
        shape_layers = sorted({layer for layer, _ in shapes})
        straps = sorted({round((rect[0] + rect[2]) / 2, 3) for layer, rect in shapes if rect[3] - rect[1] > height / 2})
        lines.append(f"{name} ({use.lower()}): {len(shapes)} shapes on {', '.join(shape_layers) or 'no layer'}, "
                     f"{len(straps)} full-height straps")
        for layer in shape_layers:
            if layer != "M5":
                failures.append(f"lef_supplies: {name} has shapes on {layer}, and the supplies must be on M5 alone")
        if not shapes:
            failures.append(f"lef_supplies: {name} has no shape")
    lines.append("")
    for failure in failures:
        lines.append("FAIL  " + failure)
    lines.append("abstract: " + ("FAIL" if failures else "PASS"))
    if report_path:
        return finish(report_path, lines)
    print("\n".join(lines))
    return 1 if failures else 0


# port budgets

def budget_lines(sdc_path, skip_scan=False):
    """Port delays of an SDC in order: (heading, command, clock, side, value, ports); with skip_scan, none of the
    scan ports."""
    clocks = {}
    variables = {}
    found = []
    heading = ""
    comment = []
    with open(need(sdc_path, "the core's constraints")) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text.startswith("#"):
                comment.append(text.lstrip("# ").strip())
                continue
            if not text:
                if comment:
                    heading = comment[0]
                comment = []
                continue
            if comment:
                heading = comment[0]
                comment = []
            match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", text)
            if match:
                clocks[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]$", text)
            if match:
                variables[match.group(1)] = match.group(2).split()
                continue
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            if skip_scan and heading.startswith("scan"):
                continue
            match = re.match(r"(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$", text)
            target = match and (re.fullmatch(r"\[get_ports \{([^}]*)\}\]", match.group(5))
                                or re.fullmatch(r"\[get_ports (\S+)\]", match.group(5))
                                or re.fullmatch(r"\$(\w+)", match.group(5)))
            if not target:
                raise Failure(f"{sdc_path}:{number}: port delay not understood: {text[:80]}")
            command, clock_variable, side, value = match.groups()[:4]
            if clock_variable not in clocks:
                raise Failure(f"{sdc_path}:{number}: ${clock_variable} is not set from at_mean_arrival")
            if match.group(5).startswith("$"):
                if target.group(1) not in variables:
                    raise Failure(f"{sdc_path}:{number}: ${target.group(1)} is not a set of ports")
                ports = variables[target.group(1)]
            else:
                ports = target.group(1).split()
            found.append((heading, command, clocks[clock_variable], side, float(value), ports))
    if not found:
        raise Failure(f"{sdc_path} has no port delays")
    return found


def budget_groups(found):
    """Port groups in order: {ports: {heading, clock, input, output}} with (min, max) for each direction."""
    groups = {}
    for heading, command, clock, side, value, ports in found:
        key = tuple(ports)
        group = groups.setdefault(key, {"heading": heading, "clock": clock})
        if group["clock"] != clock:
            raise Failure(f"{' '.join(ports)} are given delays on {group['clock']} and on {clock}")
        direction = "input" if command == "set_input_delay" else "output"
        window = group.setdefault(direction, {})
        if side in window:
            raise Failure(f"{' '.join(ports)} have two -{side} {direction} delays")
        window[side] = value
    for ports, group in groups.items():
        for direction in ("input", "output"):
            if direction in group and set(group[direction]) != {"min", "max"}:
                raise Failure(f"{' '.join(ports)} have only a -{next(iter(group[direction]))} {direction} delay")
    return groups


def clock_periods(sdc_path):
    periods = {}
    with open(sdc_path) as source:
        for line in source:
            match = re.match(r"create_clock -name (\w+) -period (\S+)", line.strip())
            if match:
                periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise Failure(f"{sdc_path} creates no clock")
    return periods


def port_budgets(sdc_path, signoff, sdc_out, table_out, resolved_paths):
    groups = budget_groups(budget_lines(sdc_path))
    periods = clock_periods(sdc_path)
    report = read_report(signoff, "ncc_core")
    if "{corner}" not in sdc_out:
        raise Failure(f"the port budgets are written a corner a file, so {sdc_out} must hold {{corner}}")
    for resolved_path in resolved_paths:
        corner, resolved = read_resolved(resolved_path, "ncc_core", sdc_path)
        same_as_signoff(resolved, corner, signoff, "func")
        sdc = [f"# ncc_core port budgets (ps) at {corner}, taken from {relative(sdc_path)}", "#"]
        sdc += standalone_head("ncc_core", sdc_path, corner, resolved, report, signoff)
        heading = None
        for ports, group in groups.items():
            if group["heading"] != heading:
                heading = group["heading"]
                sdc += ["", f"# {heading}"]
            clock = reference_words(resolved, group["clock"], resolved_path)
            for direction in ("input", "output"):
                if direction not in group:
                    continue
                for side in ("max", "min"):
                    sdc.append(f"set_{direction}_delay {clock} -{side} {group[direction][side]:g} "
                               f"[get_ports {{{' '.join(ports)}}}]")
        path = sdc_out.replace("{corner}", corner)
        write_text(path, sdc)
        problems = scan_sdc(path, clocks_here=False)
        if problems:
            os.remove(path)
            raise Failure(f"the port budgets in {path} would not be standalone: {problems[0]}")

    table = [".. list-table:: Core port budgets (ps, from the mean clock arrival at the core's registers)",
             "   :header-rows: 1",
             "",
             "   * - ports", "     - clock", "     - input max", "     - output max", "     - min",
             "     - left to the core"]
    for ports, group in groups.items():
        shown = ", ".join(f"``{port}``" for port in compact_ports(ports))
        period = periods[group["clock"]]
        left = [period - group[direction]["max"] for direction in ("input", "output") if direction in group]
        table += [f"   * - {shown}",
                  f"     - {group['clock']}",
                  f"     - {group['input']['max']:g}" if "input" in group else "     -",
                  f"     - {group['output']['max']:g}" if "output" in group else "     -",
                  f"     - {min(group[direction]['min'] for direction in ('input', 'output') if direction in group):g}",
                  f"     - {min(left):g}"]
    figures = read_report(signoff, "ncc_core").get("figures", {})
    arrivals = []
    for clock in sorted({group["clock"] for group in groups.values()}):
        times = [figures.get(f"clock_arrival_{clock}_func_{corner}_ns") for corner in CORNERS]
        if None in times:
            raise Failure(f"the sign-off report in {signoff} has no mean arrival of {clock} at every corner")
        arrivals.append(f"``{clock}`` " + ", ".join(f"{1000 * time:.1f} ps at {corner}" for time, corner in zip(times, CORNERS)))
    table += ["", "At sign-off the mean clock arrival at the core's registers, counted from its pin, is "
              + "; ".join(arrivals) + "."]
    write_text(table_out, table)
    print(f"port budgets: {len(groups)} port groups from {relative(sdc_path)}")
    return 0


def compact_ports(ports):
    """scan_in[0] .. scan_in[6] as scan_in[6:0]; other names as they are."""
    shown = []
    runs = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            runs.setdefault(match.group(1), []).append(int(match.group(2)))
            if len(runs[match.group(1)]) == 1:
                shown.append(("bus", match.group(1)))
        else:
            shown.append(("name", port))
    names = []
    for kind, name in shown:
        if kind == "name":
            names.append(name)
            continue
        bits = sorted(runs[name])
        if bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            names.append(f"{name}[{bits[-1]}:{bits[0]}]")
        else:
            names.extend(f"{name}[{bit}]" for bit in bits)
    return names



# standalone constraints

HELPER_CALL = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
SDC_TOLERANCE = 1.0
CHECK_CORNERS = ("SS", "FF")


def read_resolved(path, level, sdc_path):
    """(corner, {clock: {"words", "pin", "arrivals": [(corner, mean, pin)]}}) from a session that resolved an SDC's
    budgets at one corner."""
    found = {}
    session = None
    propagated = []
    ended = False
    with open(need(path, "a session that resolved the port budgets")) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise Failure(f"{path}:{number}: text behind the end line")
            key = words[0]
            if key == "session" and len(words) == 4 and words[3] in CORNERS:
                session = words[1:]
            elif key == "inputs":
                pass
            elif key == "propagated":
                propagated = words[1:]
            elif key == "words" and len(words) in (4, 6) and words[2:4] == ["-clock", words[1]]:
                entry = found.setdefault(words[1], {"arrivals": []})
                entry["words"] = words[2:]
                entry["pin"] = words[5] if len(words) == 6 and words[4] == "-reference_pin" else None
                if len(words) == 6 and entry["pin"] is None:
                    raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            elif key == "arrival" and len(words) == 7 and words[3] == "mean" and words[5] == "pin" \
                    and words[1] in found:
                try:
                    found[words[1]]["arrivals"].append((words[2], float(words[4]), float(words[6])))
                except ValueError:
                    raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path} stops before its end line: the session did not finish")
    if not session or session[:2] != [level, os.path.basename(sdc_path)]:
        raise Failure(f"{path} resolved {' '.join(session or ['nothing'])}, not {level} {os.path.basename(sdc_path)}")
    corner = session[2]
    for clock, entry in found.items():
        if clock not in propagated:
            raise Failure(f"{path}: {clock} was not propagated, so its arrivals are not the tree's")
        if entry["pin"] and [arrival[0] for arrival in entry["arrivals"]] != [corner]:
            raise Failure(f"{path}: the arrivals of {clock} are not those of {corner} alone")
    return corner, found


def signoff_references(signoff, mode, corner):
    """{clock: {pin}} that sign-off's own timing of a mode and corner counted the port budgets from."""
    path = need(os.path.join(signoff, "timing", mode, corner, "effective.sdc"),
                f"the constraints as sign-off applied them in {mode} mode at {corner}")
    found = {}
    with open(path) as source:
        for line in source:
            if "-reference_pin" not in line:
                continue
            match = re.search(r"-clock \[get_clocks \{(\S+?)\}\].* -reference_pin \[get_pins \{([^{}]+)\}\]", line)
            if not match:
                raise Failure(f"{path}: line not understood: {line.strip()[:80]}")
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def same_as_signoff(resolved, corner, signoff, mode):
    """Fails unless sign-off's timing of this corner counted each clock's budgets from the pin resolved here."""
    applied = signoff_references(signoff, mode, corner)
    for clock, entry in sorted(resolved.items()):
        if entry["pin"] is None:
            continue
        if applied.get(clock) != {entry["pin"]}:
            raise Failure(f"the session picked {entry['pin']} for {clock} at {corner}, but sign-off's {mode} timing "
                          f"there counted from {', '.join(sorted(applied.get(clock, []))) or 'no pin'}")


def reference_words(resolved, clock, resolved_path):
    """'-clock CLOCK -reference_pin [get_pins {PIN}]' for the pin that the helper picked."""
    if clock not in resolved:
        raise Failure(f"{resolved_path} names no reference for {clock}")
    entry = resolved[clock]
    if entry["pin"] is None:
        raise Failure(f"at_mean_arrival gave only '{' '.join(entry['words'])}' on this layout, so the budgets of "
                      f"{clock} would count from the clock edge ({resolved_path})")
    if re.search(r"[{}\s]", entry["pin"]):
        raise Failure(f"the reference pin {entry['pin']} cannot be written in braces")
    return f"-clock {clock} -reference_pin [get_pins {{{entry['pin']}}}]"


def standalone_head(level, sdc_path, corner, resolved, report, signoff, note=""):
    """Comment lines that name the corner, the layout and the sign-off run behind the reference pins, with their
    arrivals."""
    inputs = report.get("inputs", {})
    # The layout is the final DEF beside the level's GDS. An ECO's run also
    # reads the DEF that its frozen checks start from, in another folder.
    gds = [path for path in inputs if path.startswith("build/") and path.endswith(f"/{level}/final.gds")]
    layout = []
    if len(gds) == 1:
        folder = os.path.dirname(gds[0])
        layout = [f"{inputs[path][:12]} ({os.path.basename(path)})" for path in (f"{folder}/final.def", gds[0])
                  if path in inputs]
    if len(layout) != 2:
        raise Failure(f"the sign-off report in {signoff} does not record the final DEF and GDS of {level}")
    text = (f"Constraints for the {corner} corner. Written by make handoff from {relative(sdc_path)} for the layout "
            f"that signoff run signoff/{report.get('name')}.toml judged {report.get('verdict')} ({signoff}, "
            f"{when(os.path.join(signoff, 'report.json'))}). The sha256 sums of that layout begin "
            f"{' and '.join(layout)}. This file needs no helper. Each port budget counts from the register "
            f"clock pin that sign-off's sdc.tcl (at_mean_arrival) picked as nearest the registers' mean clock "
            f"arrival, in a session of {corner} alone on sign-off's netlist and extraction of this layout, and "
            f"sign-off's own timing at {corner} counted from the same pin. {note}")
    lines = ["# " + line for line in textwrap.wrap(text.strip(), 98, break_on_hyphens=False)]
    lines += ["#", f"# clock arrival at the reference pin at {corner}, and the mean over the registers (ps)"]
    for clock, entry in sorted(resolved.items()):
        if entry["pin"] is None:
            continue
        for _, mean, pin in entry["arrivals"]:
            lines.append(f"#   {clock} at {entry['pin']}: {pin:.2f} (mean {mean:.2f})")
    return lines


def standalone_sdc(level, sdc_path, resolved_path, signoff, out_path, mode, note, resolved_sdc=None):
    """The SDC with the helper's calls replaced by what they resolved to on the signed-off layout at one corner."""
    corner, resolved = read_resolved(resolved_path, level, resolved_sdc or sdc_path)
    same_as_signoff(resolved, corner, signoff, mode)
    report = read_report(signoff, level)
    with open(need(sdc_path, "the constraints")) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{sdc_path} does not begin with its title line")

    references = {}
    helper = False
    body = []
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or text.startswith("#"):
            body.append(line)
            continue
        match = re.fullmatch(r"source\s+(\S+)", text)
        if match:
            if os.path.basename(match.group(1)) != "sdc.tcl":
                raise Failure(f"{sdc_path}:{number}: sources {match.group(1)}, which the hand-off does not carry")
            helper = True
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", text)
        if match:
            references[match.group(1)] = reference_words(resolved, match.group(2), resolved_path)
            continue
        if HELPER_CALL.search(text):
            raise Failure(f"{sdc_path}:{number}: a helper call that the hand-off cannot resolve: {text[:80]}")
        for variable, words in references.items():
            line = line.replace("{*}$" + variable, words)
        body.append(line)

    # The helper propagated the clocks when it was sourced, so the file now
    # does it itself, at the end of the paragraph that creates them.
    if helper and not any(line.strip().startswith("set_propagated_clock") for line in body):
        last = max((index for index, line in enumerate(body) if line.strip().startswith("create_clock")), default=None)
        if last is None:
            raise Failure(f"{sdc_path} sources the helper but creates no clock")
        while last + 1 < len(body) and body[last + 1].strip():
            last += 1
        body.insert(last + 1, "set_propagated_clock [all_clocks]")

    head = [lines[0], "#"] + standalone_head(level, sdc_path, corner, resolved, report, signoff, note)
    write_text(out_path, head + body)
    problems = scan_sdc(out_path)
    if problems:
        os.remove(out_path)
        raise Failure(f"{out_path} would not be standalone: {problems[0]}")
    print(f"{relative(out_path)}: standalone at {corner}, " + "; ".join(
        f"{clock} from {entry['pin']}" for clock, entry in sorted(resolved.items()) if entry["pin"]))
    return 0


def scan_sdc(path, clocks_here=True):
    """Reasons why an SDC cannot be read without sign-off's helper, or counts its budgets from the clock edge."""
    problems = []
    creates = propagates = False
    delays = 0
    with open(need(path, "a hand-off SDC")) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"source\s+(\S+)", text)
            if match:
                problems.append(f"{path}:{number}: sources {match.group(1)}")
            for call in HELPER_CALL.findall(text):
                problems.append(f"{path}:{number}: calls {call}, which only sign-off's sdc.tcl defines")
            if re.match(r"set_(input|output)_delay\b", text):
                delays += 1
                if not re.search(r"-reference_pin\s+\[get_pins \{[^{}\s]+\}\]", text):
                    problems.append(f"{path}:{number}: a port budget that counts from the clock edge "
                                    f"(no -reference_pin): {text[:70]}")
            creates |= text.startswith("create_clock")
            propagates |= text.startswith("set_propagated_clock")
    if not delays:
        problems.append(f"{path} has no port budgets")
    if clocks_here and not creates:
        problems.append(f"{path} creates no clock")
    if creates and not propagates:
        problems.append(f"{path} leaves its clocks ideal, although the layout has its clock trees")
    return problems


def scan_sdcs(paths):
    failures = []
    for path in paths:
        try:
            failures += scan_sdc(path, clocks_here="port_budgets" not in os.path.basename(path))
        except Failure as error:
            failures.append(str(error))
    for failure in failures:
        print("FAIL  sdc_scan: " + failure)
    print(f"standalone SDC: {'FAIL' if failures else 'PASS'}, {len(paths)} {'file' if len(paths) == 1 else 'files'}")
    return 1 if failures else 0


def port_groups(sdc_path, out_path):
    """The budgeted port groups of an SDC, scan ports aside, one a line: name, direction, port patterns."""
    lines = []
    for index, (ports, group) in enumerate(budget_groups(budget_lines(sdc_path, skip_scan=True)).items(), 1):
        for direction in ("input", "output"):
            if direction in group:
                lines.append(f"g{index}{direction[0]} {direction} {' '.join(ports)}")
    write_text(out_path, lines)
    print(f"port groups: {len(lines)} from {relative(sdc_path)}")
    return 0


def read_groups(path):
    groups = {}
    with open(need(path, "the list of port groups")) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or words[1] not in ("input", "output"):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            groups[words[0]] = (words[1], words[2:])
    if not groups:
        raise Failure(f"{path} lists no port group")
    return groups


def read_port_session(path, level, kind, corner, sdc_path):
    """({group: (ports, {check: slack or None})}, problems) from a session of the port groups."""
    found = {}
    head = {}
    ended = False
    with open(need(path, f"the {kind} session of {level} at {corner}")) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise Failure(f"{path}:{number}: text behind the end line")
            try:
                if words[0] in ("session", "inputs", "helper", "propagated") and words[0] not in head:
                    head[words[0]] = words[1:]
                elif words[0] == "group" and len(words) == 8 and words[4] == "setup" and words[6] == "hold":
                    found[words[1]] = (int(words[3]), {check: None if value == "none" else float(value)
                                                      for check, value in (words[4:6], words[6:8])})
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path} stops before its end line: the session did not finish")
    if head.get("session") != [level, kind, corner]:
        raise Failure(f"{path} is a session of {' '.join(head.get('session', ['nothing']))}, "
                      f"not of {level} {kind} {corner}")
    problems = []
    if not head.get("inputs"):
        raise Failure(f"{path} names no inputs")
    if os.path.abspath(head["inputs"][-1]) != os.path.abspath(sdc_path):
        problems.append(f"sdc_check/{corner}: the {kind} session read {head['inputs'][-1]}, not {sdc_path}")
    helper = ["yes"] if kind == "reference" else ["no"]
    if head.get("helper") != helper:
        raise Failure(f"{path}: the helper was {'absent' if kind == 'reference' else 'present'} in the {kind} session")
    if sorted(head.get("propagated", [])) != ["clk", "ring_clk"]:
        raise Failure(f"{path}: the clocks were not both propagated ({' '.join(head.get('propagated', [])) or 'none'})")
    return found, problems


def glob_pattern(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def signoff_port_slacks(folder, corner):
    """{port: {check: ps}} of the output ports, from a sign-off run's own list of path ends."""
    path = need(os.path.join(folder, "timing", "func", corner, "sta.tsv"), f"sign-off's timing of {corner}")
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            if words[2] not in ("output setup", "output hold"):
                continue
            try:
                slack = 1000 * float(words[4])
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            check = words[2].split()[1]
            slacks = found.setdefault(words[5], {})
            slacks[check] = min(slack, slacks.get(check, slack))
    if not found:
        raise Failure(f"{path} lists no output port")
    return found


def picoseconds(value):
    return f"{value:9.2f}" if value is not None else f"{'-':>9}"


def sdc_check(level, groups_path, sessions, sdc_path, handoff_sdc, signoff, report_path):
    groups = read_groups(groups_path)
    if "{corner}" not in handoff_sdc:
        raise Failure(f"the hand-off's SDCs are one a corner, so {handoff_sdc} must hold {{corner}}")
    lines = [f"Port slacks of {level} under the hand-off's SDC and under sign-off's (ps)", "",
             f"hand-off:  {handoff_sdc.replace('{corner}', 'CORNER')} in a session of its corner with no helper, on the kit and SRAM Liberty and the hand-off "
             f"netlist and SPEF",
             f"reference: {relative(sdc_path)} with sign-off's sdc.tcl, read as sign-off reads it, on the same "
             f"netlist and SPEF",
             f"sign-off:  the output ports' own slacks of {signoff}/timing/func/CORNER/sta.tsv",
             f"Each pair must agree within {SDC_TOLERANCE:g} ps.", "",
             f"{'corner':6} {'ports':58} {'check':5} {'hand-off':>9} {'reference':>9} {'sign-off':>9} {'worst gap':>9}"]
    failures = []
    for corner in CHECK_CORNERS:
        handoff, problems = read_port_session(os.path.join(sessions, f"{level}_handoff_{corner}.txt"), level,
                                              "handoff", corner, handoff_sdc.replace("{corner}", corner))
        failures += problems
        reference, problems = read_port_session(os.path.join(sessions, f"{level}_reference_{corner}.txt"), level,
                                                "reference", corner, sdc_path)
        failures += problems
        outputs = signoff_port_slacks(signoff, corner)
        for name, (direction, patterns) in groups.items():
            shown = " ".join(patterns) + (" (in)" if direction == "input" else " (out)")
            for session, kind in ((handoff, "hand-off"), (reference, "reference")):
                if name not in session:
                    raise Failure(f"the {kind} session at {corner} has no figures of {shown}")
                if session[name][0] == 0:
                    failures.append(f"sdc_check/{corner}/{shown}: no such port in the {kind} session")
            listed = {}
            if direction == "output":
                matching = [slacks for port, slacks in outputs.items()
                            if any(glob_pattern(pattern).match(port) for pattern in patterns)]
                if not matching:
                    raise Failure(f"sign-off's timing at {corner} lists no port of {shown}")
                listed = {check: min(slacks[check] for slacks in matching if check in slacks)
                          for check in ("setup", "hold") if any(check in slacks for slacks in matching)}
            for check in ("setup", "hold"):
                mine = handoff[name][1][check]
                theirs = reference[name][1][check]
                signed = listed.get(check)
                if mine is None or theirs is None or (direction == "output" and signed is None):
                    failures.append(f"sdc_check/{corner}/{shown}/{check}: no path "
                                    f"(hand-off {mine}, reference {theirs}, sign-off {signed})")
                    gap = None
                else:
                    gap = max(abs(mine - other) for other in (theirs, signed) if other is not None)
                    if gap > SDC_TOLERANCE:
                        failures.append(f"sdc_check/{corner}/{shown}/{check}: {mine:.2f} ps under the hand-off's "
                                        f"SDC, {theirs:.2f} ps under sign-off's"
                                        + (f" ({signed:.2f} ps in sign-off's own timing)" if signed is not None else ""))
                lines.append(f"{corner:6} {shown[:58]:58} {check:5} {picoseconds(mine)} {picoseconds(theirs)} "
                             f"{picoseconds(signed)} {picoseconds(gap)}")
    lines.append("")
    lines += ["FAIL  " + failure for failure in failures]
    lines.append(f"{level} SDC against sign-off: " + ("FAIL" if failures else "PASS"))
    return finish(report_path, lines)


# bumps

def bump_points(toml_path):
    with open(need(toml_path, "the cluster's bump list"), "rb") as source:
        text = source.read()
    header = re.search(rb"# (\d+) bumps a rail at ([\d.]+) x ([\d.]+) um, ([\d.]+) um pads", text)
    if not header:
        raise Failure(f"{toml_path} has no line with the bump count, pitch and pad size")
    count, pitch_x, pitch_y, pad = (float(value) for value in header.groups())
    sources = tomllib.loads(text.decode()).get("power", {}).get("sources", {})
    if not sources:
        raise Failure(f"{toml_path} has no power.sources")
    return int(count), (pitch_x, pitch_y), pad, sources


def group_bumps(points, pad):
    """Feed points of one net, each with the number of the pad that it lies under (first seen, first)."""
    numbers = []
    centres = []
    for layer, x, y in points:
        for index, (cx, cy, members) in enumerate(centres):
            if abs(x - cx) <= pad and abs(y - cy) <= pad:
                numbers.append(index)
                members.append((x, y))
                break
        else:
            centres.append((x, y, [(x, y)]))
            numbers.append(len(centres) - 1)
    return numbers, len(centres)


def bumps_csv(toml_path, csv_path):
    count, pitch, pad, sources = bump_points(toml_path)
    rows = []
    for net in sorted(sources):
        points = sources[net]
        numbers, found = group_bumps(points, pad)
        if found != count:
            raise Failure(f"{toml_path}: {net} has feed points under {found} pads, and the file says {count} a rail")
        for (layer, x, y), number in zip(points, numbers):
            rows.append((net, number, layer, f"{x:.3f}", f"{y:.3f}", f"{pad:g}"))
    os.makedirs(os.path.dirname(os.path.abspath(csv_path)), exist_ok=True)
    with open(csv_path + ".part", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(("net", "bump", "layer", "x_um", "y_um", "pad_um"))
        writer.writerows(rows)
    os.replace(csv_path + ".part", csv_path)
    print(f"bumps: {count} a rail at {pitch[0]:.2f} x {pitch[1]:.2f} um, {pad:g} um pads, "
          + ", ".join(f"{net} {len(points)} feed points" for net, points in sorted(sources.items())))
    return 0


# flat sessions

def read_flat(directory, mode, corner):
    try:
        return flat_check.read_session(directory, mode, corner)
    except flat_check.Failure as error:
        raise Failure(str(error))


def same_session(reused, rerun):
    """The first line where a flat session and its rerun differ, or None."""
    with open(reused) as first, open(rerun) as second:
        for number, (left, right) in enumerate(zip(first, second), 1):
            if left != right:
                return number, left.strip()[:80], right.strip()[:80]
    if os.path.getsize(reused) != os.path.getsize(rerun):
        return "end", "", ""
    return None


def parse_clock_paths(path):
    """{(kind, side, start, end): {...}} from a clock path session."""
    paths = {}
    block = None
    text = []
    ended = False
    with open(need(path, "a clock path session")) as source:
        for line in source:
            if line.startswith("path "):
                block = line.split()[1:]
                text = []
            elif line.startswith("end path"):
                if block is None:
                    raise Failure(f"{path}: end path without a path")
                entry = read_path_report(block, text, path)
                paths[entry["key"]] = entry
                block = None
            elif line.strip() == "end" and block is None:
                ended = True
            elif block is not None:
                text.append(line.rstrip("\n"))
    if not ended:
        raise Failure(f"{path} stops before its end line: the session did not finish")
    return paths


PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(")


def read_path_report(words, text, source):
    if words[0] == "crossing":
        side, group, start_owner, end_owner, _, start, end = words[1:8]
    elif words[0] == "worst":
        side, _, start, end = words[1:5]
        group, start_owner, end_owner = "worst", "", ""
    else:
        raise Failure(f"{source}: path of an unknown kind {words[0]}")
    body = "\n".join(text)
    if "No paths found" in body or "data arrival time" not in body:
        raise Failure(f"{source}: no path from {start} to {end} ({side}) in the rerun")
    launch_part, capture_part = body.split("data arrival time", 1)
    edge = None
    launch = []
    for line in launch_part.splitlines():
        match = PIN_LINE.match(line)
        if match:
            launch.append((match.group(3), float(match.group(2))))
    capture = []
    for line in capture_part.splitlines():
        if edge is None:
            found = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", line)
            if found:
                edge = float(found.group(2))
        if "data required time" in line:
            break
        match = PIN_LINE.match(line)
        if match:
            capture.append((match.group(3), float(match.group(2))))
    crpr = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", body, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
    bounded = re.search(r"^\s*-?[\d.]+\s+-?[\d.]+\s+max_delay$", capture_part, re.M)
    if not slack or (edge is None and not bounded):
        raise Failure(f"{source}: the report of {start} -> {end} has no slack or no capture edge")
    if bounded:
        capture = []
    branch = None
    for (launch_pin, launch_time), (capture_pin, capture_time) in zip(launch, capture):
        if launch_pin != capture_pin:
            break
        branch = (launch_pin, launch_time, capture_time - edge)
    return {"key": (group, side, start, end), "group": group, "side": side, "from": start_owner, "to": end_owner,
            "start": start, "end": end, "slack": float(slack.group(1)),
            "crpr": abs(float(crpr.group(1))) if crpr else 0.0, "branch": branch}


def pair_kind(entry):
    group, start, end = entry["group"], entry["from"], entry["to"]
    if group == "core_to_core":
        return "mirror" if start[-1] == end[-1] and start[-2] != end[-2] else "ring"
    if group == "spine_to_core" and start == "port":
        return "port_to_core"
    return group


# reports

# SRAM paths
# The kit has views of the SRAMs at the typical corner only, which sign-off
# times at SS and FF under a 10% derate. A slack whose worst path starts or
# ends at an SRAM pin is therefore an estimate, and so is the least slack of
# the SRAM paths wherever it is given.
SRAM_BASIS = "typical-only SRAM view under a 10% derate"
SRAM_INSTANCE = re.compile(r"^\s*(?:fakeram|fakeregfile)\w*\s+\\?(\S+)\s*\(")
CHECKS = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}


def sram_instances(folder):
    """Names of the SRAM instances in a sign-off run's netlist."""
    path = need(os.path.join(folder, "layout", "final.v"), "sign-off's netlist")
    found = set()
    with open(path) as source:
        for line in source:
            match = SRAM_INSTANCE.match(line)
            if match:
                found.add(match.group(1))
    return found


def at_sram(pin, srams):
    """Whether a pin, flat (u_core_l0/...) or of one level, is an SRAM pin."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
    return instance in srams or instance.split("/", 1)[-1] in srams


def path_ends(folder, mode, corner):
    """{setup|hold: [(slack ps, end, start)]}, least slack first, from sign-off's list of path ends."""
    path = need(os.path.join(folder, "timing", mode, corner, "sta.tsv"), f"sign-off's timing of {mode} {corner}")
    ends = {"setup": [], "hold": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            side = next((side for side, checks in CHECKS.items() if words[2] in checks), None)
            if side is None:
                continue
            try:
                slack = 1000 * float(words[4])
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            ends[side].append((slack, words[5], words[6]))
    for side in ends:
        if not ends[side]:
            raise Failure(f"{path} lists no {side} path end")
        ends[side].sort()
    return ends


def slack_basis(folder, level, report):
    """{(mode, corner, side): (slack, worst path at an SRAM, least SRAM path slack or None)}.

    Fails unless the least slack of each list is the report's figure, so that the path judged is the figure's."""
    srams = sram_instances(folder)
    figures = report.get("figures", {})
    basis = {}
    for mode in MODES:
        for corner in CORNERS:
            ends = path_ends(folder, mode, corner)
            for side, rows in ends.items():
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise Failure(f"the sign-off report of {level} has no {side} figure for {mode} {corner}")
                slack, end, start = rows[0]
                if abs(slack - 1000 * figure) > 0.05:
                    raise Failure(f"{level} {mode} {corner}: the least {side} slack in sign-off's list of path ends "
                                  f"is {slack:.2f} ps, but its figure is {1000 * figure:.2f} ps")
                sram = next((row[0] for row in rows if at_sram(row[1], srams) or at_sram(row[2], srams)), None)
                basis[(mode, corner, side)] = (slack, at_sram(end, srams) or at_sram(start, srams), sram)
    return basis


def marked(slack, estimate):
    return f"{slack:+.1f}" + (" (estimate)" if estimate else "")


def signoff_slack_table(report, level, folder):
    basis = slack_basis(folder, level, report)
    lines = [f"{level}: sign-off verdict {report.get('verdict')}",
             "Slack of the worst path, and the least slack of the paths that start or end at an SRAM. A slack",
             f"of such a path rests on the {SRAM_BASIS} and is an estimate, marked so in the first two columns.",
             f"{'mode':6} {'corner':6} {'setup':>18} {'hold':>18} {'SRAM setup':>12} {'SRAM hold':>12}"]
    for mode in MODES:
        for corner in CORNERS:
            setup, setup_sram, setup_least = basis[(mode, corner, "setup")]
            hold, hold_sram, hold_least = basis[(mode, corner, "hold")]
            least = [f"{value:+.1f}" if value is not None else "none" for value in (setup_least, hold_least)]
            lines.append(f"{mode:6} {corner:6} {marked(setup, setup_sram):>18} {marked(hold, hold_sram):>18} "
                         f"{least[0]:>12} {least[1]:>12}")
    return lines


def slack_cell(basis, report, side):
    slack, sram, _ = basis
    if abs(slack - worst_slack(report, side)) > 0.05:
        raise Failure(f"the worst {side} slack of {report.get('top')}'s path ends, {slack:.2f} ps, is not its figure")
    return f"{slack:+.1f} ps" + (" (estimate)" if sram else "")


def worst_basis(folder, level, report, side):
    """(least slack over modes and corners, its path at an SRAM, least SRAM path slack or None)."""
    basis = slack_basis(folder, level, report)
    slack, sram, _ = min(value for key, value in basis.items() if key[2] == side)
    least = [value[2] for key, value in basis.items() if key[2] == side and value[2] is not None]
    return slack, sram, min(least) if least else None


def timing_report(flat_dir, paths_dir, core_signoff, cluster_signoff, report_path, pairs_csv):
    lines = ["Timing of ncc_core and ncc_cluster (ps)", ""]
    lines.append(f"Each level on its own, from its sign-off run ({relative(core_signoff)}, {relative(cluster_signoff)}):")
    for level, folder in (("ncc_core", core_signoff), ("ncc_cluster", cluster_signoff)):
        lines += signoff_slack_table(read_report(folder, level), level, folder)
    lines.append("")

    sessions = {}
    for mode in MODES:
        for corner in FLAT_CORNERS:
            sessions[(mode, corner)] = session = read_flat(flat_dir, mode, corner)
            if session["parasitics"] != ["extracted", "signoff", "signoff"]:
                raise Failure(f"{session['path']} is timed on {' '.join(session['parasitics'])} parasitics, "
                              "not on sign-off's extraction of both levels; run the sign-off of both levels first")
            rerun = os.path.join(paths_dir, f"{mode}_{corner}.txt.flat")
            differs = same_session(session["path"], need(rerun, "the rerun of a flat session"))
            if differs:
                raise Failure(f"{session['path']} is not what its inputs give now (line {differs[0]}: "
                              f"'{differs[1]}' against '{differs[2]}' in {rerun}); run make check-flat again")

    judged = []
    failures, _ = flat_check.judge_timing(flat_dir, judged.append)
    lines += judged
    lines += ["FAIL  " + failure for failure in failures]
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    srams = sram_instances(core_signoff)
    lines.append(f"Worst flat path of each session; an estimate where it starts or ends at an SRAM ({SRAM_BASIS}):")
    for (mode, corner), session in sessions.items():
        for side, (slack, start, end) in sorted(session["worst"].items()):
            estimate = at_sram(start, srams) or at_sram(end, srams)
            lines.append(f"  {mode:5} {corner:3} {side:5} {marked(slack, estimate):>18}  "
                         f"{start} -> {end}")
    lines.append("")

    rows = []
    for (mode, corner), session in sessions.items():
        found = parse_clock_paths(os.path.join(paths_dir, f"{mode}_{corner}.txt"))
        listed = [("worst", side, values[1], values[2], values[0]) for side, values in session["worst"].items()]
        listed += [(group, side, start_pin, end_pin, slack)
                   for side, group, start, end, slack, start_pin, end_pin in session["crossing"]]
        for group, side, start, end, slack in listed:
            entry = found.get((group, side, start, end))
            if entry is None:
                raise Failure(f"the clock path session {mode} {corner} lacks {group} {side} {start} -> {end}")
            if abs(entry["slack"] - slack) > 0.01:
                raise Failure(f"{mode} {corner} {side} {start} -> {end}: slack {entry['slack']:.3f} in the rerun, "
                              f"{slack:.3f} in the flat session")
            rows.append((mode, corner, entry))

    lines.append("Launch and capture clock paths of the worst paths and of each pair across the core boundary.")
    lines.append("The branch is the last pin that both clock paths pass, and the pessimism given back is OCV on the")
    lines.append("common part. A path from a port starts at the register that its input delay refers to, and gets")
    lines.append("none back. Worst pair of each kind:")
    lines.append(f"{'mode':5} {'corner':6} {'side':5} {'kind':13} {'pairs':>5} {'slack':>8} {'CRPR':>6}  "
                 f"{'branch (arrival early/late)':34} pair")
    kinds = {}
    for mode, corner, entry in rows:
        kind = pair_kind(entry)
        kinds.setdefault((mode, corner, entry["side"], kind), []).append(entry)
    order = ["worst", "mirror", "ring", "spine_to_core", "port_to_core", "core_to_spine"]
    for (mode, corner, side, kind), entries in sorted(kinds.items(), key=lambda item: (
            MODES.index(item[0][0]), FLAT_CORNERS.index(item[0][1]), item[0][2] == "hold", order.index(item[0][3]))):
        worst = min(entries, key=lambda entry: entry["slack"])
        branch = describe_branch(worst["branch"])
        pair = f"{worst['from']} -> {worst['to']}" if worst["from"] else f"{worst['start']} -> {worst['end']}"
        lines.append(f"{mode:5} {corner:6} {side:5} {kind:13} {len(entries):5} {worst['slack']:8.1f} "
                     f"{worst['crpr']:6.1f}  {branch:34} {pair}")
    lines.append("")
    lines.append("Branch points of the pairs:")
    for kind in order[1:]:
        points = {}
        for mode, corner, entry in rows:
            if pair_kind(entry) == kind and entry["branch"]:
                points.setdefault(entry["branch"][0], []).append(entry["crpr"])
        if points:
            lines.append(f"  {kind:13} " + "; ".join(
                f"{pin} ({len(values)} paths, CRPR {min(values):.1f} to {max(values):.1f})"
                for pin, values in sorted(points.items())))
    lines.append(f"Every pair with its clock paths: {relative(pairs_csv)}")

    os.makedirs(os.path.dirname(os.path.abspath(pairs_csv)), exist_ok=True)
    with open(pairs_csv + ".part", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(("mode", "corner", "side", "kind", "from", "to", "slack_ps", "crpr_ps", "branch",
                         "branch_launch_ps", "branch_capture_ps", "start", "end"))
        for mode, corner, entry in rows:
            branch = entry["branch"] or ("", "", "")
            writer.writerow((mode, corner, entry["side"], pair_kind(entry), entry["from"], entry["to"],
                             f"{entry['slack']:.3f}", f"{entry['crpr']:.3f}", branch[0],
                             f"{branch[1]:.3f}" if branch[0] else "", f"{branch[2]:.3f}" if branch[0] else "",
                             entry["start"], entry["end"]))
    os.replace(pairs_csv + ".part", pairs_csv)
    lines += ["", "timing: " + ("FAIL, see the flat judgement above" if failures else "PASS")]
    return finish(report_path, lines)


def describe_branch(branch):
    if not branch:
        return "none"
    pin, launch, capture = branch
    return f"{pin} {min(launch, capture):.1f}/{max(launch, capture):.1f}"


def clocks_report(flat_dir, report_path, sinks_csv):
    judged = []
    failures, _ = flat_check.judge_clocks(flat_dir, judged.append)
    sessions = {corner: read_flat(flat_dir, "func", corner) for corner in FLAT_CORNERS}
    lines = ["Clock of ncc_cluster, flat, with sign-off's extraction of both levels (ps from the clk pin)", ""]
    lines += judged
    lines += ["FAIL  " + failure for failure in failures]
    lines.append("flat clocks: " + ("FAIL" if failures else "PASS"))
    lines.append("")

    merged = {}
    for corner, session in sessions.items():
        for pin, early, late, owner, master, clock in session["sink"]:
            merged.setdefault((pin, clock), {"owner": owner, "master": master})[corner] = (early, late)
    lines.append("Latency of every flop and SRAM clock pin, by owner and clock (late arrival, min / mean / max):")
    lines.append(f"{'owner':10} {'clock':8} {'pins':>6} {'SRAMs':>5}  " + "  ".join(
        f"{corner + ' min':>7} {corner + ' mean':>8} {corner + ' max':>7}" for corner in FLAT_CORNERS))
    owners = {}
    for (pin, clock), entry in merged.items():
        owners.setdefault((entry["owner"], clock), []).append(entry)
    for (owner, clock), entries in sorted(owners.items()):
        figures = []
        for corner in FLAT_CORNERS:
            late = [entry[corner][1] for entry in entries if corner in entry]
            if not late:
                raise Failure(f"{owner} has no {clock} sink timed at {corner}")
            figures.append(f"{min(late):7.1f} {sum(late) / len(late):8.1f} {max(late):7.1f}")
        srams = sum(1 for entry in entries if entry["master"].startswith("fake"))
        lines.append(f"{owner:10} {clock:8} {len(entries):6} {srams:5}  " + "  ".join(figures))
    for corner in FLAT_CORNERS:
        late = [entry[corner][1] for (pin, clock), entry in merged.items() if clock == "clk" and corner in entry]
        lines.append(f"clk at {corner}: {len(late)} pins, skew {max(late) - min(late):.1f} ps "
                     f"(latest {max(late):.1f}, earliest {min(late):.1f})")
    lines.append(f"Every pin at both corners: {relative(sinks_csv)}")

    os.makedirs(os.path.dirname(os.path.abspath(sinks_csv)), exist_ok=True)
    with open(sinks_csv + ".part", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(("pin", "owner", "cell", "clock") + tuple(
            f"{corner}_{edge}_ps" for corner in FLAT_CORNERS for edge in ("early", "late")))
        for (pin, clock), entry in sorted(merged.items()):
            times = []
            for corner in FLAT_CORNERS:
                early, late = entry.get(corner, ("", ""))
                times += [f"{early:.3f}" if early != "" else "", f"{late:.3f}" if late != "" else ""]
            writer.writerow((pin, entry["owner"], entry["master"], clock, *times))
    os.replace(sinks_csv + ".part", sinks_csv)
    lines += ["", "clocks: " + ("FAIL, see the flat judgement above" if failures else "PASS")]
    return finish(report_path, lines)


def def_components(path, pattern):
    """{name: (master, x_um, y_um, orient)} of the placed components whose names match."""
    found = {}
    units = None
    statement = ""
    inside = False
    with open(need(path, "the cluster's final DEF")) as source:
        for line in source:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match and re.match(pattern, match.group(1)):
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
    if units is None:
        raise Failure(f"{path} has no UNITS line")
    return found


def taps_report(flat_dir, def_path, lef_path, log_path, stamp, script, report_path):
    recorded = stamp_sums(stamp).get(relative(script))
    if recorded is None:
        raise Failure(f"{stamp} does not record {relative(script)}")
    if recorded != sha256(script):
        raise Failure(f"{relative(script)} is not the script that built this layout's tree ({stamp} records another "
                      "version); build the cluster again from its H-tree stage")
    size, pins = lef_pins(lef_path)
    if "clk" not in pins or not pins["clk"][1]:
        raise Failure(f"{lef_path} has no clk pin")
    _, (x0, y0, x1, y1) = pins["clk"][1][0]
    placed = def_components(def_path, r"u_core_|htree_")
    sessions = {corner: read_flat(flat_dir, "func", corner) for corner in FLAT_CORNERS}
    lines = [f"H-tree of ncc_cluster: the taps and buffers that {relative(script)} built on this layout", ""]

    with open(need(log_path, "the log of the H-tree stage")) as source:
        built = [line.rstrip() for line in source if re.match(r"(H-tree|Tap|Taps|Leaf)\b", line)]
    if not built:
        raise Failure(f"{log_path} has no H-tree lines")
    lines.append(f"As the stage reported it ({relative(log_path)}, estimated from placement):")
    lines += ["  " + line for line in built]
    lines.append("")

    taps = {}
    for core in CORES:
        if core not in placed:
            raise Failure(f"{def_path} has no placed {core}")
        master, x, y, orient = placed[core]
        if orient in ("N", "FS"):
            left, right = x + x0, x + x1
        elif orient in ("FN", "S"):
            left, right = x + size[0] - x1, x + size[0] - x0
        else:
            raise Failure(f"{core} is placed {orient}, which this report does not handle")
        bottom, top = (y + y0, y + y1) if orient in ("N", "FN") else (y + size[1] - y1, y + size[1] - y0)
        taps[core] = ((left + right) / 2, (bottom + top) / 2, orient)
    centres = {round(x, 3) for x in [(taps[f"u_core_l{row}"][0] + taps[f"u_core_r{row}"][0]) / 2 for row in range(4)]}
    heights = sorted({round(tap[1], 3) for tap in taps.values()})
    said = next((line for line in built if line.startswith("H-tree: centre line")), "")
    match = re.search(r"centre line x ([\d.]+) um, taps at y ([\d., ]+) um", said)
    if not match:
        raise Failure(f"{log_path} does not give the centre line and the tap heights")
    if centres != {float(match.group(1))} or heights != [float(value) for value in match.group(2).split(", ")]:
        raise Failure(f"the taps of {def_path} (centre x {sorted(centres)}, y {heights}) are not where the "
                      f"H-tree stage put them ({match.group(1)}; {match.group(2)})")

    lines.append("Taps: each core's clk pin, and the arrival of clk at its first cell inside the core, flat, "
                 f"with sign-off's extraction ({relative(flat_dir)}, ps):")
    lines.append(f"{'tap':14} {'orient':6} {'x um':>8} {'y um':>8}  " + "  ".join(
        f"{corner + ' early':>8} {corner + ' late':>8}" for corner in FLAT_CORNERS))
    for core in CORES:
        x, y, orient = taps[core]
        times = []
        for corner in FLAT_CORNERS:
            if core not in sessions[corner]["tap"]:
                raise Failure(f"{sessions[corner]['path']} has no tap line for {core}")
            early, late = sessions[corner]["tap"][core]
            times.append(f"{early:8.1f} {late:8.1f}")
        lines.append(f"{core + '/clk':14} {orient:6} {x:8.3f} {y:8.3f}  " + "  ".join(times))
    for corner in FLAT_CORNERS:
        late = [late for _, late in sessions[corner]["tap"].values()]
        lines.append(f"spread at {corner}: {max(late) - min(late):.1f} ps (late arrivals {min(late):.1f} to "
                     f"{max(late):.1f})")
    lines.append("")
    lines.append(f"Buffers of the tree in the final layout ({relative(def_path)}); the htree_delay chains in front "
                 "of the spine's leaf buffers come from the clock tree stage:")
    lines.append(f"{'instance':22} {'cell':22} {'x um':>8} {'y um':>8} orient")
    for name, (master, x, y, orient) in sorted(placed.items()):
        if name.startswith("htree_"):
            lines.append(f"{name:22} {master:22} {x:8.3f} {y:8.3f} {orient}")
    lines += ["", "taps: as built"]
    return finish(report_path, lines)


IR_ITEM = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$")


def ir_drops(folder, level, build=None):
    report = read_report(folder, level)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{folder} has no IR result of {level}" + (f" (status {check.get('status')})" if check else ""))
    changed = stale_inputs(report, layout_input, build)
    if changed:
        raise Failure(f"the IR run in {folder} judged other files than the current ones of {level}: "
                      f"changed since are {', '.join(changed)}")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        figures = IR_ITEM.match(item["text"])
        if not figures:
            raise Failure(f"{folder}: IR item {item['name']} not understood: {item['text'][:80]}")
        rail = match.group(1)
        drops[rail] = (float(figures.group(1)), float(figures.group(2)), float(figures.group(3)), figures.group(4),
                       item["status"])
    if not drops:
        raise Failure(f"{folder}: the IR check of {level} names no rail")
    return report, check, drops


def ir_report(core_folder, cluster_folder, bumps_toml, report_path, build=None):
    lines = ["Static IR drop of each rail, at each level from its own sign-off, and their sum", ""]
    failures = []
    levels = {}
    for level, folder in (("ncc_core", core_folder), ("ncc_cluster", cluster_folder)):
        _, check, drops = ir_drops(folder, level, build)
        levels[level] = drops
        lines.append(f"{level}: {relative(folder)}, " + "; ".join(check.get("notes", [])))

    # The cluster's run must have fed the bumps that are committed now.
    count, _, _, sources = bump_points(bumps_toml)
    notes = " ".join(read_report(cluster_folder, "ncc_cluster")["checks"]["ir"].get("notes", []))
    fed = re.findall(r"(\w+) at the (\d+) points of power\.sources", notes)
    if not fed:
        raise Failure(f"the IR run in {cluster_folder} does not say how many feed points it used")
    for net, points in fed:
        if int(points) != len(sources.get(net, [])):
            raise Failure(f"the IR run in {cluster_folder} fed {net} at {points} points, and "
                          f"{relative(bumps_toml)} has {len(sources.get(net, []))}, so it judged another bump array; "
                          f"run the power and IR checks again (signoff run signoff/ncc_cluster.toml --only power,ir "
                          f"--out FOLDER) and give FOLDER as IR_CLUSTER")
    lines.append(f"bumps: {count} a rail, with the feed points of {relative(bumps_toml)}")
    lines.append("")

    lines.append(f"{'rail':5} {'level':12} {'drop %':>7} {'limit %':>8} {'mV':>6} {'sign-off':>8}  worst at")
    for rail in sorted(set(levels["ncc_core"]) | set(levels["ncc_cluster"])):
        for level, drops in levels.items():
            if rail not in drops:
                raise Failure(f"{level} has no IR drop of {rail}")
            drop, limit, millivolts, where, status = drops[rail]
            lines.append(f"{rail:5} {level:12} {drop:7.3f} {limit:8.2f} {millivolts:6.2f} {status:>8}  {where}")
            if status != "pass":
                failures.append(f"ir/{level}/{rail}: {drop:.3f}% against {limit:g}% (sign-off)")
        total = sum(drops[rail][0] for drops in levels.values())
        lines.append(f"{rail:5} {'both':12} {total:7.3f} {IR_TOTAL:8.2f}")
        if total > IR_TOTAL:
            failures.append(f"ir_sum/{rail}: {total:.3f}% over both levels against {IR_TOTAL:g}%")
    lines.append("")
    lines += ["FAIL  " + failure for failure in failures]
    lines.append("IR drop: " + ("FAIL" if failures else "PASS"))
    return finish(report_path, lines)


# power

POWER_TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
COUNTED_CORE = re.compile(r"^each (\w+) counts with the ([\d.]+) mW of its own run$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(folder, level, build=None):
    """(report, check, {instance: (cell, mW)}) of a level's power run, which must have judged its current layout."""
    report = read_report(folder, level)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{folder} has no power result of {level}" + (f" (status {check.get('status')})" if check else ""))
    changed = stale_inputs(report, layout_input, build)
    if changed:
        raise Failure(f"the power run in {folder} judged other files than the current ones of {level}: "
                      f"changed since are {', '.join(changed)}")
    if "power_mw" not in report.get("figures", {}):
        raise Failure(f"the power run in {folder} gives no power_mw")
    path = need(os.path.join(folder, "power", "instances.tsv"), f"sign-off's power of each instance of {level}")
    instances = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if number == 1:
                if words != POWER_COLUMNS:
                    raise Failure(f"{path} has the columns {' '.join(words)[:80]}, not {' '.join(POWER_COLUMNS)}")
                continue
            try:
                instances[words[0]] = (words[1], 1000 * float(words[5]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not instances:
        raise Failure(f"{path} lists no instance")
    return report, check, instances


def power_basis(check, folder):
    """The total item's run, mode and corner, and the texts of the period items."""
    items = {item["name"]: item for item in check.get("items", [])}
    match = POWER_TOTAL.match(items.get("total", {}).get("text", ""))
    if not match:
        raise Failure(f"the power run in {folder} does not say which run, mode and corner it summed")
    periods = [item["text"] for name, item in sorted(items.items()) if name.startswith("period/")]
    return match.groups()[1:], periods


def near(value, other, tolerance):
    return abs(value - other) <= tolerance


def power_figures(core_folder, cluster_folder, limits_path, build=None):
    """Each level's power split by its basis, as a dictionary; a split that does not add up to sign-off's
    total fails."""
    with open(need(limits_path, "the core's limits"), "rb") as source:
        estimates = tomllib.load(source).get("power", {}).get("macro_mw", {})
    if not estimates:
        raise Failure(f"{limits_path} gives no SRAM estimates (power.macro_mw)")

    core_report, core_check, core_cells = read_power(core_folder, "ncc_core", build)
    core_total = core_report["figures"]["power_mw"]
    srams = {name: (cell, power, estimates[cell]) for name, (cell, power) in core_cells.items() if cell in estimates}
    if not srams:
        raise Failure(f"no instance of {core_folder} is of an SRAM that {limits_path} estimates")
    liberty = sum(power for _, power in core_cells.values())
    sram_views = sum(power for _, power, _ in srams.values())
    estimated = sum(estimate for _, _, estimate in srams.values())
    if not near(core_total, liberty + estimated, 0.01 + 1e-4 * core_total):
        raise Failure(f"sign-off's {core_total:.3f} mW of ncc_core is not the {liberty:.3f} mW of its instances "
                      f"and the {estimated:.3f} mW of estimates in {relative(limits_path)}, so its parts would not "
                      f"add up")

    cluster_report, cluster_check, cluster_cells = read_power(cluster_folder, "ncc_cluster", build)
    cluster_total = cluster_report["figures"]["power_mw"]
    cores = sorted(name for name, (cell, _) in cluster_cells.items() if cell == "ncc_core")
    if len(cores) != len(CORES):
        raise Failure(f"the power run in {cluster_folder} lists {len(cores)} instances of ncc_core, not {len(CORES)}")
    # Sign-off counts each core with the total of the core's own run, and
    # says so in a note. Without that note the cores count with nothing
    # (their views carry no power), and the cluster's total and IR drop
    # leave them out.
    notes = cluster_check.get("notes", [])
    counted = [match for match in map(COUNTED_CORE.match, notes) if match and match.group(1) == "ncc_core"]
    if not counted:
        raise Failure(f"the power run in {cluster_folder} counts no power of the cores' own run ("
                      + "; ".join(notes) + "), so its total and IR drop leave the eight cores out; run the cluster's "
                      "power and IR checks again once the core's sign-off run is there")
    each = float(counted[0].group(2))
    decimals = len(counted[0].group(2).partition(".")[2])
    if not near(each, core_total, 0.5 * 10 ** -decimals + 1e-9):
        raise Failure(f"the power run in {cluster_folder} counts each core at {counted[0].group(2)} mW, and the "
                      f"core's run in {core_folder} gives {core_total:.3f} mW; run the cluster's power and IR checks "
                      f"again on the core's last run")
    spine = sum(power for name, (_, power) in cluster_cells.items() if name not in cores)
    if not near(cluster_total, spine + len(cores) * core_total, 0.01 + 1e-4 * cluster_total):
        raise Failure(f"sign-off's {cluster_total:.3f} mW of ncc_cluster is not the {spine:.3f} mW of its own "
                      f"instances and {len(cores)} cores at {core_total:.3f} mW")

    core_basis = liberty - sram_views + estimated
    return {
        "ncc_core": {"folder": core_folder, "report": core_report, "check": core_check,
                     "basis": power_basis(core_check, core_folder), "total": core_total, "liberty": liberty,
                     "logic": liberty - sram_views, "sram_views": sram_views, "estimated": estimated,
                     "srams": srams, "specification": core_basis},
        "ncc_cluster": {"folder": cluster_folder, "report": cluster_report, "check": cluster_check,
                        "basis": power_basis(cluster_check, cluster_folder), "total": cluster_total,
                        "spine": spine, "cores": len(cores), "each": core_total,
                        "specification": len(cores) * core_basis + spine},
    }


def power_report(core_folder, cluster_folder, limits_path, report_path, build=None):
    found = power_figures(core_folder, cluster_folder, limits_path, build)
    core = found["ncc_core"]
    cluster = found["ncc_cluster"]
    lines = ["Power of ncc_core and ncc_cluster in the workload run, as sign-off sums it (mW)", ""]
    lines += textwrap.wrap(
        "Every figure here is an estimate. The SRAM views are typical only, and sign-off adds the SRAM estimates "
        f"of power.macro_mw in {relative(limits_path)} to what those views draw, so that the SRAMs count twice "
        "over in effect. The specification's basis is the kit cells with the estimates alone.", 110)
    lines.append("")
    failures = []
    for level, entry in (("ncc_core", core), ("ncc_cluster", cluster)):
        (run, mode, corner), periods = entry["basis"]
        status = entry["check"]["status"]
        lines.append(f"{level}: {relative(entry['folder'])}, power check {status.upper()}, on the run {run}, "
                     f"mode {mode}, corner {corner}")
        lines += [f"  {text}" for text in periods + entry["check"].get("notes", [])]
        if status != "pass":
            failures.append(f"power/{level}: sign-off's power check failed (" + "; ".join(
                f"{item['name']}: {item['text']}" for item in entry["check"]["items"] if item["status"] != "pass") + ")")
    lines.append("")

    def row(label, value):
        return f"  {label:66} {value:9.3f}"

    count = len(core["srams"])
    figures = core["report"]["figures"]
    lines += ["ncc_core by part",
              row("kit cells, by Liberty (logic, registers, clock gates and tree)", core["logic"]),
              row(f"SRAMs by their typical views ({count})", core["sram_views"]),
              row(f"SRAMs by the estimates of power.macro_mw ({count})", core["estimated"]),
              row("total, as sign-off sums it", core["total"]),
              row("on the specification's basis, kit cells and estimates", core["specification"]),
              f"  Liberty's part by kind: internal {figures.get('internal_power_mw', 0):.3f}, switching "
              f"{figures.get('switching_power_mw', 0):.3f}, leakage {figures.get('leakage_power_mw', 0):.3f}; "
              f"clock network {figures.get('clock_power_mw', 0):.3f}"]
    if "workload_ns" in figures and "workload_energy_nj" in figures:
        lines.append(f"  workload {figures['workload_ns']:.1f} ns, {figures['workload_energy_nj']:.1f} nJ")
    lines += ["", f"  {'SRAM':42} {'cell':20} {'view':>8} {'estimate':>9}"]
    for name, (cell, power, estimate) in sorted(core["srams"].items()):
        lines.append(f"  {name:42} {cell:20} {power:8.3f} {estimate:9.3f}")
    lines.append("")

    figures = cluster["report"]["figures"]
    lines += ["ncc_cluster by part",
              row("spine and assembly, by Liberty", cluster["spine"]),
              row(f"{cluster['cores']} cores, each at the total of the core's own run", cluster["cores"] * cluster["each"]),
              row("total, as sign-off sums it", cluster["total"]),
              row(f"on the specification's basis, {cluster['cores']} x {core['specification']:.3f} and the spine",
                  cluster["specification"])]
    if "workload_ns" in figures and "workload_energy_nj" in figures:
        lines.append(f"  workload {figures['workload_ns']:.1f} ns, {figures['workload_energy_nj']:.1f} nJ")
    lines.append("")
    lines += ["FAIL  " + failure for failure in failures]
    lines.append("power: " + ("FAIL" if failures else "PASS"))
    return finish(report_path, lines)


# integration note

def worst_slack(report, side):
    values = [value for name, value in report.get("figures", {}).items()
              if re.fullmatch(f"{side}_slack_(func|shift)_(SS|TT|FF)_ns", name)]
    if not values:
        raise Failure(f"the sign-off report of {report.get('top')} has no {side} slack figures")
    return 1000 * min(values)


def flat_clock(flat_dir, corner):
    """(latest clk sink, skew, tap spread) of a flat functional session, ps."""
    session = read_flat(flat_dir, "func", corner)
    late = [sink[2] for sink in session["sink"] if sink[5] == "clk"]
    taps = [tap_late for _, tap_late in session["tap"].values()]
    if not late or len(taps) != len(CORES):
        raise Failure(f"{session['path']} has no clk sinks or not {len(CORES)} taps")
    return session, max(late), max(late) - min(late), max(taps) - min(taps)


def integration_note(source_path, out_path, flat_dir, core_signoff, cluster_signoff, ir_core, ir_cluster,
                     limits_path, target, build=None):
    """The committed integration note with a section of this hand-off's figures after it."""
    with open(need(source_path, "the integration note")) as source:
        text = source.read().rstrip("\n").splitlines()
    if len(text) < 2 or not text[0].strip() or set(text[1]) != {"="}:
        raise Failure(f"{source_path} does not begin with its title")

    reports = {"ncc_core": read_report(core_signoff, "ncc_core"), "ncc_cluster": read_report(cluster_signoff, "ncc_cluster")}
    folders = {"ncc_core": core_signoff, "ncc_cluster": cluster_signoff}
    slacks = {(level, side): worst_basis(folders[level], level, reports[level], side)
              for level in folders for side in ("setup", "hold")}
    power = power_figures(ir_core, ir_cluster, limits_path, build)
    drops = {"ncc_core": ir_drops(ir_core, "ncc_core", build)[2], "ncc_cluster": ir_drops(ir_cluster, "ncc_cluster", build)[2]}
    rails = sorted(drops["ncc_core"])
    if sorted(drops["ncc_cluster"]) != rails:
        raise Failure(f"the IR runs of the two levels name other rails ({', '.join(rails)} and "
                      f"{', '.join(sorted(drops['ncc_cluster']))})")
    clocks = {corner: flat_clock(flat_dir, corner) for corner in FLAT_CORNERS}
    parasitics = {"sign-off's extraction of both levels" if session["parasitics"] == ["extracted", "signoff", "signoff"]
                  else "parasitics " + " ".join(session["parasitics"]) for session, *_ in clocks.values()}

    head, changed = head_state()
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    runs = [f"``{relative(folder)}`` ({reports[level].get('verdict')}, {when(os.path.join(folder, 'report.json'))})"
            for level, folder in (("ncc_core", core_signoff), ("ncc_cluster", cluster_signoff))]
    power_runs = [relative(folder) for folder, signoff in ((ir_core, core_signoff), (ir_cluster, cluster_signoff))
                  if os.path.realpath(folder) != os.path.realpath(signoff)]
    paragraph = (f"Written by ``make {target}`` on {now}, at commit {head}"
                 + (" with local changes" if changed else "") + f". The figures come from the sign-off runs "
                 f"{runs[0]} and {runs[1]}"
                 + (f", the power and IR runs {' and '.join(f'``{folder}``' for folder in power_runs)}" if power_runs else "")
                 + f", and the flat sessions in ``{relative(flat_dir)}`` ({'; '.join(sorted(parasitics))}). "
                 "Power and IR drop rest on typical-only SRAM views and are estimates, and so does the slack of "
                 f"every path that starts or ends at an SRAM ({SRAM_BASIS}): such slacks are marked as estimates "
                 "and are no signed-off margin.")

    def rails_of(level):
        return " / ".join(f"{drops[level][rail][0]:.2f}%" for rail in rails)

    def limit_of(level):
        return " / ".join(sorted({f"{drops[level][rail][1]:g}%" for rail in rails}))

    rows = [
        ("sign-off verdict", reports["ncc_core"].get("verdict"), reports["ncc_cluster"].get("verdict"), ""),
        ("setup slack, worst of func and shift at SS, TT and FF",
         *(slack_cell(slacks[(level, "setup")], reports[level], "setup") for level in folders), "0"),
        ("hold slack, worst of the same", *(slack_cell(slacks[(level, "hold")], reports[level], "hold")
                                            for level in folders), "0"),
        ("least setup and hold slack of the paths that start or end at an SRAM (estimates)",
         *(" / ".join(f"{slacks[(level, side)][2]:+.1f} ps" if slacks[(level, side)][2] is not None else "none"
                      for side in ("setup", "hold")) for level in folders), "0"),
        (f"static IR drop {' / '.join(rails)}", rails_of("ncc_core"), rails_of("ncc_cluster"),
         f"{limit_of('ncc_core')} (core), {limit_of('ncc_cluster')} (cluster)"),
        (f"IR drop of both levels together, {' / '.join(rails)}", "",
         " / ".join(f"{drops['ncc_core'][rail][0] + drops['ncc_cluster'][rail][0]:.2f}%" for rail in rails),
         f"{IR_TOTAL:g}%"),
        ("power of the workload at TT, as sign-off sums it", f"{power['ncc_core']['total']:.1f} mW",
         f"{power['ncc_cluster']['total']:.1f} mW", ""),
        ("power on the specification's basis (kit cells and SRAM estimates)",
         f"{power['ncc_core']['specification']:.1f} mW", f"{power['ncc_cluster']['specification']:.1f} mW", ""),
        ("SRAM power by the typical views", f"{power['ncc_core']['sram_views']:.1f} mW", "", ""),
    ]
    for corner, (_, latest, skew, spread) in clocks.items():
        rows.append((f"``clk`` at {corner}, flat: latest flop or SRAM clock pin from the cluster pin, skew, tap spread",
                     "", f"{latest:.1f}, {skew:.1f}, {spread:.1f} ps",
                     f"{flat_check.LATENCY:g}, {flat_check.SKEW:g}, {flat_check.TAP_SPREAD:g} ps"))

    title = "Figures of this hand-off"
    lines = text + ["", title, "-" * len(title), ""]
    lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - figure", "     - ncc_core", "     - ncc_cluster",
              "     - limit"]
    for figure, core, cluster, limit in rows:
        lines += [f"   * - {figure}"] + [f"     - {value}" if value else "     -" for value in (core, cluster, limit)]
    write_text(out_path, lines)
    print(f"integration note: {relative(source_path)} and {len(rows)} figures of this hand-off, in {relative(out_path)}")
    return 0


# manifest

class Commits:
    """Commits of HEAD's history whose files have given sha256 sums."""

    def __init__(self):
        self.history = git("rev-list", "--reverse", "HEAD").split()
        self.trees = {}
        self.links = {}
        self.targets = {}
        self.sums = {}

    def tree(self, commit):
        if commit not in self.trees:
            listing = git("ls-tree", "-r", commit)
            self.trees[commit] = {line.split("\t", 1)[1]: line.split()[2] for line in listing.splitlines()}
            self.links[commit] = {line.split("\t", 1)[1] for line in listing.splitlines() if line.startswith("120000 ")}
        return self.trees[commit]

    def digest(self, blob):
        if blob not in self.sums:
            content = subprocess.run(["git", "cat-file", "blob", blob], cwd=REPO, capture_output=True, check=True).stdout
            self.sums[blob] = hashlib.sha256(content).hexdigest()
        return self.sums[blob]

    def file_digest(self, commit, path):
        """The sum of a file at a commit, or None. A stage that reads a
        symbolic link reads the file that it points to, so that file's sum
        is given."""
        tree = self.tree(commit)
        for _ in range(8):
            if path not in tree:
                return None
            if path not in self.links[commit]:
                return self.digest(tree[path])
            if tree[path] not in self.targets:
                self.targets[tree[path]] = git("cat-file", "blob", tree[path]).strip()
            path = os.path.normpath(os.path.join(os.path.dirname(path), self.targets[tree[path]]))
        return None

    def matching(self, files):
        files = {path: digest for path, digest in files.items() if not path.startswith("build/")}
        if not files:
            return "no committed sources"
        found = []
        for commit in self.history:
            if all(self.file_digest(commit, path) == digest for path, digest in files.items()):
                found.append(commit)
        head = self.history[-1]
        differ = sorted(path for path, digest in files.items() if self.file_digest(head, path) != digest)
        if not found:
            return "no commit holds these sources (" + ", ".join(differ[:4]) + " differ from HEAD)"
        text = short(found[0]) if len(found) == 1 else f"{short(found[0])} to {short(found[-1])}"
        if found[-1] != head:
            text += " (changed at HEAD: " + ", ".join(differ[:4]) + ")"
        return text


def git(*words):
    return subprocess.run(["git", *words], cwd=REPO, capture_output=True, text=True, check=True).stdout


def short(commit):
    return commit[:7]


def stamp_sums(path):
    sums = {}
    with open(need(path, "a stage's checksum file")) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
                sums[words[1]] = words[0]
    return sums


def when(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def head_state():
    """The short HEAD commit, and the files that differ from it in the work tree."""
    commit = short(git("rev-parse", "HEAD").strip())
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()
               if not line[3:].startswith("build")]
    return commit, changed


MASK_LAYER = re.compile(r"(M[1-9]|V[1-9]|Pad)")


def respin_note(handoff, paths):
    """The masks that a re-spin needs, from the mask lists of an ECO's hand-off."""
    found = []
    for path in paths:
        with open(need(path, "a mask list")) as source:
            lines = [line.rstrip("\n") for line in source]
        title = [line[len("# Mask list of "):] for line in lines if line.startswith("# Mask list of ")]
        summary = [line for line in lines if line.startswith("layers compared ")]
        respin = [line for line in lines if line.startswith("masks a re-spin needs: ")]
        if len(title) != 1 or len(summary) != 1 or len(respin) != 1:
            raise Failure(f"{path} is not a mask list: it needs one title, one summary and one re-spin line")
        match = re.fullmatch(r"layers compared (\d+), differing (\d+) \((\d+) metal/via, (\d+) base\)", summary[0])
        if not match:
            raise Failure(f"{path}: summary not understood: {summary[0]}")
        if int(match.group(4)):
            raise Failure(f"{path}: base layers differ ({match.group(4)}), and a metal-only change may differ only in metal and via layers")
        layers = respin[0][len("masks a re-spin needs: "):].split()
        if layers == ["none"]:
            layers = []
        other = [layer for layer in layers if not MASK_LAYER.fullmatch(layer)]
        if other:
            raise Failure(f"{path}: {' '.join(other)} is no metal or via layer")
        if len(layers) > int(match.group(3)):
            raise Failure(f"{path} names more masks than its summary counts layers")
        found.append((title[0], layers, os.path.relpath(path, handoff)))

    def order(layer):
        return (10 if layer == "Pad" else int(layer[1:]), layer[0] == "V")

    union = sorted({layer for _, layers, _ in found for layer in layers}, key=order)
    parts = [f"{', '.join(sorted(layers, key=order)) or 'none'} in {title.split(',')[0]} (``{name}``)"
             for title, layers, name in found]
    text = "The GDS layers that differ from the release before are " + ", and ".join(parts) + ". "
    if not union:
        return text + "A re-spin needs no new mask."
    return text + (f"A re-spin needs new masks for {', '.join(union)} alone, since every other layer, the base "
                   "layers among them, is unchanged.")


def manifest(handoff, out_path, entries_path, masks=(), title="Hand-off of ncc_cluster and ncc_core", paragraphs=()):
    commits = Commits()
    head, changed = head_state()
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(need(entries_path, "the list of hand-off files")) as source:
        entries = [line.rstrip("\n").split("|") for line in source if line.strip()]
    rows = []
    origins = {}
    for entry in entries:
        if len(entry) != 3:
            raise Failure(f"{entries_path}: entry not understood: {'|'.join(entry)[:80]}")
        name, what, origin = entry
        path = need(os.path.join(handoff, name), "a hand-off file")
        if origin not in origins:
            origins[origin] = describe_origin(origin, commits, head + (" and local changes" if changed else ""), now)
        run, commit, copied = origins[origin]
        if copied and sha256(path) != sha256(copied):
            raise Failure(f"{path} differs from {copied}, which it is a copy of")
        rows.append((name, what, run, commit))

    present = set()
    for root, _, files in os.walk(handoff):
        present |= {os.path.relpath(os.path.join(root, file), handoff) for file in files}
    unlisted = sorted(present - {row[0] for row in rows} - {os.path.relpath(out_path, handoff)})
    if unlisted:
        raise Failure(f"{handoff} holds files that the manifest does not describe: {', '.join(unlisted[:6])}")

    same = [level for level in ("ncc_core", "ncc_cluster")
            if len({sha256(os.path.join(handoff, level, f"{level}_{corner}.spef")) for corner in CORNERS}) == 1]
    text = [f"Written by ``make handoff`` on {now}, at commit {head}"
            + (" with local changes to " + ", ".join(f"``{path}``" for path in changed) if changed else "") + ".",
            "The parasitics are sign-off's own extraction of each level's final layout, and the netlists are "
            "the ones that sign-off wrote from the same layout, without fill, tap and decap cells, so that their "
            "names agree with the parasitics.",
            "Slacks of paths that start or end at an SRAM rest on the kit's typical-only SRAM views, timed at SS "
            "and FF under a 10% derate, and are estimates, not signed-off margins: the timing report and the "
            "integration note mark them."]
    if same:
        text.append("The SS, TT and FF parasitics of " + " and ".join(same) + " are one file under three names, "
                    "because the kit's extraction rules have a single RC corner.")
    if masks:
        text.append(respin_note(handoff, masks))
    text += paragraphs
    text.append("The last column names the commits whose files equal the sources that each run recorded.")
    lines = [title, "=" * len(title), ""]
    for paragraph in text:
        lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - what it is", "     - made by", "     - sources at commit"]
    for name, what, run, commit in rows:
        lines += [f"   * - ``{name}``", f"     - {what}", f"     - {run}", f"     - {commit}"]
    write_text(out_path, lines)
    print(f"manifest: {len(rows)} files in {relative(handoff)}")
    return 0


def describe_origin(origin, commits, head, now):
    """(run, commit, file that the hand-off file copies or '') of an origin from the list of hand-off files."""
    kind, *values = origin.split(":")
    if kind == "layout":
        source, stamp, target = values
        run = f"``make {target}`` ({relative(source)}, {when(source)})"
        return run, commits.matching(stamp_sums(stamp)), source
    if kind == "signoff":
        folder = values[0]
        path = os.path.join(folder, "report.json")
        with open(need(path, "a sign-off report")) as text:
            report = json.load(text)
        run = f"``signoff run signoff/{report.get('name')}.toml``"
        if report.get("not_run"):
            run += " ``--only " + ",".join(check for check in report.get("checks", {})
                                            if check not in report["not_run"]) + "``"
        run += f" ({relative(folder)}, {report.get('verdict')}, {when(path)})"
        return run, commits.matching(report.get("inputs", {})), values[1] if len(values) > 1 else ""
    if kind == "repo":
        local = git("status", "--porcelain", "--", values[0]).strip()
        return f"committed ``{values[0]}``", short(commits.history[-1]) + (" and local changes" if local else ""), \
            values[0]
    if kind == "made":
        return f"``make handoff`` ({now}) from " + ", ".join(f"``{value}``" for value in values), head, ""
    if kind == "file":
        source, target = values
        return f"``make {target}`` ({relative(source)}, {when(need(source, 'a hand-off source'))})", head, source
    raise Failure(f"unknown origin {origin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    signoff = commands.add_parser("signoff", help="a level's last sign-off run is whole and of the current layout")
    signoff.add_argument("level")
    signoff.add_argument("folder")
    signoff.add_argument("--stamp", required=True)
    signoff.add_argument("--build", help="the build folder that the run's build/ paths stand for")

    lef = commands.add_parser("lef", help="signal pins on the west edge, supplies on M5")
    lef.add_argument("lef")
    lef.add_argument("--report")

    budgets = commands.add_parser("budgets", help="the core's port budgets as SDC and as a table")
    budgets.add_argument("--sdc", required=True)
    budgets.add_argument("--signoff", required=True)
    budgets.add_argument("--sdc-out", required=True)
    budgets.add_argument("--table-out", required=True)
    budgets.add_argument("--resolved", required=True, nargs="+", help="one session a corner")

    standalone = commands.add_parser("sdc", help="an SDC with the helper's calls replaced by what they resolved to")
    standalone.add_argument("level")
    standalone.add_argument("sdc")
    standalone.add_argument("--resolved", required=True)
    standalone.add_argument("--signoff", required=True)
    standalone.add_argument("--out", required=True)
    standalone.add_argument("--mode", required=True, choices=("func", "shift"))
    standalone.add_argument("--note", default="", help="a sentence more for the head")
    standalone.add_argument("--resolved-sdc", help="the constraints that the session resolved, if not these")

    scan = commands.add_parser("sdc-scan", help="the hand-off's SDCs need no helper and name their reference pins")
    scan.add_argument("sdcs", nargs="+")

    groups = commands.add_parser("sdc-groups", help="the budgeted port groups of an SDC, for the check sessions")
    groups.add_argument("sdc")
    groups.add_argument("--out", required=True)

    check = commands.add_parser("sdc-check", help="port slacks under the hand-off's SDC against sign-off's")
    check.add_argument("level")
    check.add_argument("--groups", required=True)
    check.add_argument("--sessions", required=True)
    check.add_argument("--sdc", required=True)
    check.add_argument("--handoff-sdc", required=True)
    check.add_argument("--signoff", required=True)
    check.add_argument("--report", required=True)

    bumps = commands.add_parser("bumps", help="the cluster's bump feed points as CSV")
    bumps.add_argument("toml")
    bumps.add_argument("--csv", required=True)

    basis = commands.add_parser("slack-basis", help="a level's slacks, marked as estimates where their paths meet an SRAM")
    basis.add_argument("level")
    basis.add_argument("folder", help="the level's sign-off run")

    timing = commands.add_parser("timing", help="slack of each level and flat, with the clock paths of each pair")
    timing.add_argument("--flat", required=True)
    timing.add_argument("--clock-paths", required=True)
    timing.add_argument("--core-signoff", required=True)
    timing.add_argument("--cluster-signoff", required=True)
    timing.add_argument("--report", required=True)
    timing.add_argument("--pairs", required=True)

    clocks = commands.add_parser("clocks", help="tap spread, latency and skew, and every clock pin")
    clocks.add_argument("--flat", required=True)
    clocks.add_argument("--report", required=True)
    clocks.add_argument("--sinks", required=True)

    taps = commands.add_parser("taps", help="the H-tree's taps and buffers, with their arrivals")
    taps.add_argument("--flat", required=True)
    taps.add_argument("--def", dest="def_file", required=True)
    taps.add_argument("--lef", required=True)
    taps.add_argument("--log", required=True)
    taps.add_argument("--stamp", required=True)
    taps.add_argument("--script", required=True)
    taps.add_argument("--report", required=True)

    ir = commands.add_parser("ir", help="IR drop of each rail at each level, and their sum")
    ir.add_argument("--core", required=True)
    ir.add_argument("--cluster", required=True)
    ir.add_argument("--bumps", required=True)
    ir.add_argument("--report", required=True)
    ir.add_argument("--build", help="the build folder that the runs' build/ paths stand for")

    respin = commands.add_parser("masks", help="the masks that a re-spin needs, from an ECO's mask lists")
    respin.add_argument("lists", nargs="+")

    listing = commands.add_parser("manifest", help="every hand-off file with its run and commit")
    listing.add_argument("handoff")
    listing.add_argument("--entries", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--masks", nargs="+", default=[], help="the hand-off's mask lists, for the note on a re-spin")
    listing.add_argument("--title", default="Hand-off of ncc_cluster and ncc_core")
    listing.add_argument("--paragraph", action="append", default=[], help="a paragraph more for the head")

    power = commands.add_parser("power", help="each level's power by its basis, from its power run")
    power.add_argument("--core", required=True)
    power.add_argument("--cluster", required=True)
    power.add_argument("--limits", required=True, help="the core's limits, with the SRAM estimates")
    power.add_argument("--report", required=True)
    power.add_argument("--build", help="the build folder that the runs' build/ paths stand for")

    note = commands.add_parser("note", help="the integration note, with the figures of this hand-off after it")
    note.add_argument("source")
    note.add_argument("--out", required=True)
    note.add_argument("--flat", required=True)
    note.add_argument("--core-signoff", required=True)
    note.add_argument("--cluster-signoff", required=True)
    note.add_argument("--ir-core", required=True)
    note.add_argument("--ir-cluster", required=True)
    note.add_argument("--limits", required=True)
    note.add_argument("--target", required=True, help="the make target that writes the hand-off")
    note.add_argument("--build")

    arguments = parser.parse_args()
    try:
        if arguments.command == "signoff":
            check_signoff(arguments.level, arguments.folder, arguments.stamp, arguments.build)
            return 0
        if arguments.command == "lef":
            return check_lef(arguments.lef, arguments.report)
        if arguments.command == "slack-basis":
            print("\n".join(signoff_slack_table(read_report(arguments.folder, arguments.level), arguments.level,
                                                arguments.folder)))
            return 0
        if arguments.command == "budgets":
            return port_budgets(arguments.sdc, arguments.signoff, arguments.sdc_out, arguments.table_out,
                                arguments.resolved)
        if arguments.command == "sdc":
            return standalone_sdc(arguments.level, arguments.sdc, arguments.resolved, arguments.signoff,
                                  arguments.out, arguments.mode, arguments.note, arguments.resolved_sdc)
        if arguments.command == "sdc-scan":
            return scan_sdcs(arguments.sdcs)
        if arguments.command == "sdc-groups":
            return port_groups(arguments.sdc, arguments.out)
        if arguments.command == "sdc-check":
            return sdc_check(arguments.level, arguments.groups, arguments.sessions, arguments.sdc,
                             arguments.handoff_sdc, arguments.signoff, arguments.report)
        if arguments.command == "bumps":
            return bumps_csv(arguments.toml, arguments.csv)
        if arguments.command == "timing":
            return timing_report(arguments.flat, arguments.clock_paths, arguments.core_signoff,
                                 arguments.cluster_signoff, arguments.report, arguments.pairs)
        if arguments.command == "clocks":
            return clocks_report(arguments.flat, arguments.report, arguments.sinks)
        if arguments.command == "taps":
            return taps_report(arguments.flat, arguments.def_file, arguments.lef, arguments.log, arguments.stamp,
                               arguments.script, arguments.report)
        if arguments.command == "ir":
            return ir_report(arguments.core, arguments.cluster, arguments.bumps, arguments.report, arguments.build)
        if arguments.command == "masks":
            print(respin_note(os.getcwd(), arguments.lists))
            return 0
        if arguments.command == "manifest":
            return manifest(arguments.handoff, arguments.out, arguments.entries, arguments.masks, arguments.title,
                            arguments.paragraph)
        if arguments.command == "power":
            return power_report(arguments.core, arguments.cluster, arguments.limits, arguments.report, arguments.build)
        if arguments.command == "note":
            return integration_note(arguments.source, arguments.out, arguments.flat, arguments.core_signoff,
                                    arguments.cluster_signoff, arguments.ir_core, arguments.ir_cluster,
                                    arguments.limits, arguments.target, arguments.build)
    except (Failure, flat_check.Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError,
            subprocess.CalledProcessError) as error:
        print(f"FAIL  handoff {arguments.command}: {error}")
        return 2
    return 2


if __name__ == "__main__":
    sys.exit(main())
