#!/usr/bin/env python3
"""Fails unless two core abstracts have the same outline and the same signal pins, in the same order, with the same shapes."""

import argparse
import os
import sys

SUPPLY_USES = ("POWER", "GROUND")


def read_lef(path):
    """Outline, pin names in order, and each pin's use and lines of direction, layer and shape."""
    size = None
    order = []
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                order.append(pin)
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] in ("DIRECTION", "LAYER", "RECT", "POLYGON"):
                pins[pin]["shapes"].append(" ".join(words))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, order, pins


def compare(base_path, new_path):
    base_size, base_order, base_pins = read_lef(base_path)
    new_size, new_order, new_pins = read_lef(new_path)
    faults = []

    if base_size is None or new_size is None:
        faults.append("no outline read")
    elif base_size != new_size:
        faults.append(f"outline {base_size[0]} x {base_size[1]} um became {new_size[0]} x {new_size[1]} um")

    base_signals = [name for name in base_order if base_pins[name]["use"] not in SUPPLY_USES]
    new_signals = [name for name in new_order if new_pins[name]["use"] not in SUPPLY_USES]
    if not base_signals:
        faults.append(f"no signal pins read from {base_path}")
    missing = [name for name in base_signals if name not in new_signals]
    added = [name for name in new_signals if name not in base_signals]
    if missing:
        faults.append(f"{len(missing)} signal pins missing, such as {missing[0]}")
    if added:
        faults.append(f"{len(added)} signal pins added, such as {added[0]}")
    if not missing and not added and base_signals != new_signals:
        index = next(index for index, (old, new) in enumerate(zip(base_signals, new_signals)) if old != new)
        faults.append(f"signal pin order differs from pin {index}: {base_signals[index]} became {new_signals[index]}")
    for name in base_signals:
        if name in new_pins and base_pins[name]["shapes"] != new_pins[name]["shapes"]:
            faults.append(f"signal pin {name} has another direction or other shapes")

    supplies = sum(1 for name in new_order if new_pins[name]["use"] in SUPPLY_USES)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract: outline and {len(base_signals)} signal pins compared, {len(faults)} differences; "
          f"{supplies} supply pins not compared")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="released abstract")
    parser.add_argument("new", help="abstract to compare with it")
    arguments = parser.parse_args()
    missing = [path for path in (arguments.base, arguments.new) if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL no abstract at {path}")
    if missing:
        return 1
    return compare(arguments.base, arguments.new)


if __name__ == "__main__":
    sys.exit(main())
