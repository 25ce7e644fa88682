#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_compare.py    two block abstracts compared pin by pin
# ------------------------------------------------------------------

import re
import sys


def blocks(path):
    """The abstract's lines outside pins, and each pin's lines by name."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"LEF ERROR: {error}")
    rest = []
    pins = {}
    name = None
    for line in lines:
        start = re.match(r"^  PIN (\S+)", line)
        if start:
            name = start.group(1)
            pins[name] = []
        if name is not None:
            pins[name].append(line)
            if re.match(rf"^  END {re.escape(name)}\s*$", line):
                name = None
        else:
            rest.append(line)
    if name is not None or not pins:
        sys.exit(f"LEF ERROR: {path}: unterminated pin or no pin")
    return rest, pins


# The database writes pins in its own order, which depends on whether it
# was read from a DEF or saved by the flow, so pins are compared by name.
before_rest, before_pins = blocks(sys.argv[1])
after_rest, after_pins = blocks(sys.argv[2])
faults = []
if before_rest != after_rest:
    faults.append("lines outside the pins differ")
for name in sorted(set(before_pins) | set(after_pins)):
    if before_pins.get(name) != after_pins.get(name):
        faults.append(f"pin {name} differs")
for fault in faults[:20]:
    print(f"FAIL  {fault}")
if faults:
    print(f"LEF FAIL: {len(faults)} differences")
    sys.exit(1)
print(f"LEF PASS: {len(after_pins)} pins and every other line equal, pin order aside")
