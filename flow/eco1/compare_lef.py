#!/usr/bin/env python3
"""Fails unless two abstracts have the same outline, and the same pins in the
same order with the same shapes."""

import re
import sys


def read_lef(path):
    size = None
    pins = []
    shapes = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins.append(pin)
                shapes[pin] = []
            elif pin and words[0] in ("LAYER", "RECT", "DIRECTION", "USE"):
                shapes[pin].append(" ".join(words))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins, shapes


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_lef.py BEFORE.lef AFTER.lef")
    before = read_lef(sys.argv[1])
    after = read_lef(sys.argv[2])
    faults = []
    if before[0] is None or after[0] is None:
        faults.append("no SIZE read")
    elif before[0] != after[0]:
        faults.append(f"outline {before[0]} became {after[0]}")
    if not before[1]:
        faults.append("no pins read")
    if before[1] != after[1]:
        faults.append(f"pin list or order differs: {len(before[1])} pins, then {len(after[1])}")
        for index, (old, new) in enumerate(zip(before[1], after[1])):
            if old != new:
                faults.append(f"first difference at pin {index}: {old} became {new}")
                break
    for pin in before[1]:
        if pin in after[2] and before[2][pin] != after[2][pin]:
            faults.append(f"pin {pin} has other shapes")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract: {len(after[1])} pins compared, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
