# ------------------------------------------------------------------
# spare_use.py    used spare cells against their list
# ------------------------------------------------------------------

import argparse
import re
import sys

from netlist_reader import TIE, ReadError, read_def, read_lef_directions

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+[0-9]*)$")
ROLES = ("inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "buf", "flop", "tie")
FLOP_CLOCK = "CLK"
TIE_PIN = "L"


def stop(message):
    print("SPARE USE ERROR: " + message)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--used", required=True, help="list of used spare cells, one a line with its function")
parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once per file")
parser.add_argument("--clock", default="clk_pipe", help="port of the clock tree of the spare flops")
args = parser.parse_args()

try:
    listed = {}
    for number, line in enumerate(open(args.used).read().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            stop("%s line %d: expected a cell and its function: %s" % (args.used, number, line.strip()))
        if words[0] in listed:
            stop("%s line %d: %s is listed twice" % (args.used, number, words[0]))
        listed[words[0]] = " ".join(words[1:])
except (OSError, UnicodeDecodeError) as error:
    stop("cannot read %s (%s)" % (args.used, getattr(error, "strerror", None) or error))

try:
    directions = read_lef_directions(args.lef)
    design = read_def(args.def_file)
except ReadError as error:
    stop(str(error))

faults = []
groups = {}
for instance, master in design.masters.items():
    match = SPARE_NAME.match(instance)
    if match:
        if master not in directions:
            stop("master %s of %s is in no LEF" % (master, instance))
        groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = instance
if not groups:
    stop("%s holds no spare cell" % args.def_file)

tie_nets = {net for (instance, pin), net in design.pin_net.items()
            if instance in design.masters and TIE.match(design.masters[instance])}


def pins_of(instance, kind):
    return sorted(pin for pin, direction in directions[design.masters[instance]].items() if direction == kind)


def loads(net, instance):
    return [pin for pin in design.net_pins.get(net, []) if pin[0] != instance]


# ==================================================================
# Each spare cell
# ==================================================================

# A spare is unused while every input is on its group's tie net (the
# flop's clock on a clk_pipe leaf) and every output is open. Anything
# else is use, which the list must name.
used = {}
for tile, members in sorted(groups.items()):
    missing = [role for role in ROLES if role not in members]
    if missing:
        faults.append("tile %d,%d: group lacks %s" % (tile + (", ".join(missing),)))
    tie = members.get("tie")
    tie_net = design.pin_net.get((tie, TIE_PIN)) if tie else None
    if tie and tie_net is None:
        faults.append("tile %d,%d: %s pin %s is open" % (tile + (tie, TIE_PIN)))

    # The group's tie serves its own unused cells alone
    if tie_net is not None:
        strangers = [pin for pin in design.net_pins[tie_net] if pin[0] not in members.values()]
        for instance, pin in strangers[:3]:
            faults.append("tile %d,%d: tie net %s reaches %s %s, which is no cell of the group"
                          % (tile + (tie_net, instance, pin)))

    for role in ROLES[:-1]:
        instance = members.get(role)
        if instance is None:
            continue
        off_tie = []
        for pin in pins_of(instance, "INPUT"):
            net = design.pin_net.get((instance, pin))
            if role == "flop" and pin == FLOP_CLOCK:
                continue
            if net is None or net != tie_net:
                off_tie.append((pin, net))
        driving = [(pin, design.pin_net[(instance, pin)]) for pin in pins_of(instance, "OUTPUT")
                   if loads(design.pin_net.get((instance, pin)), instance)]
        if off_tie or driving:
            used[instance] = (tile, off_tie, driving)
        if role == "flop":
            root, reason = design.clock_root(instance, FLOP_CLOCK, directions)
            if root != args.clock:
                faults.append("tile %d,%d: %s pin %s %s" % (tile + (instance, FLOP_CLOCK,
                              "not traced: %s" % reason if root is None else "is on a clock of %s, not %s"
                              % (root, args.clock))))

# ==================================================================
# Used cells against the list
# ==================================================================

for instance, (tile, off_tie, driving) in sorted(used.items()):
    if instance not in listed:
        pin, net = (off_tie or driving)[0]
        faults.append("tile %d,%d: %s is used (pin %s on net %s) but not listed in %s"
                      % (tile + (instance, pin, net, args.used)))
        continue

    # A used cell has every input on a signal and its output driving
    for pin in pins_of(instance, "INPUT"):
        net = design.pin_net.get((instance, pin))
        if net is None:
            faults.append("tile %d,%d: %s is listed, but pin %s is open" % (tile + (instance, pin)))
        elif net in tie_nets:
            faults.append("tile %d,%d: %s is listed, but pin %s is still on tie net %s" % (tile + (instance, pin, net)))
    if not driving:
        faults.append("tile %d,%d: %s is listed, but its output drives nothing" % (tile + (instance,)))

for instance in sorted(listed):
    if instance in used:
        continue
    match = SPARE_NAME.match(instance)
    if instance not in design.masters or not match:
        faults.append("%s is listed in %s, but is no spare cell of %s" % (instance, args.used, args.def_file))
    else:
        faults.append("tile %s,%s: %s is listed, but is still complete on its tie net with its output open"
                      % (match.group(1), match.group(2), instance))

# ==================================================================
# Report
# ==================================================================

print("DEF          %s" % args.def_file)
print("spare cells  %d in %d groups, %d used, %d listed" % (sum(len(members) for members in groups.values()),
                                                           len(groups), len(used), len(listed)))
print()
print("%6s %6s  %-10s %s" % ("Column", "Row", "Group", "Used cells"))
complete = 0
for tile, members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
    names = sorted(instance for instance in members.values() if instance in used)
    if not names:
        complete += 1
    print(("%6d %6d  %-10s %s" % (tile + ("complete" if not names else "used", " ".join(names)))).rstrip())
print()
for instance, (tile, off_tie, driving) in sorted(used.items()):
    connections = " ".join("%s=%s" % (pin, net) for pin, net in off_tie + driving)
    print("used  %-18s %s" % (instance, listed.get(instance, "(not listed)")))
    print("      %-18s %s" % ("", connections))
if used:
    print()
for message in faults:
    print("FAIL  " + message)
if faults:
    print()
    print("SPARE USE FAIL: %d faults, %d cells used, %d listed" % (len(faults), len(used), len(listed)))
    sys.exit(1)
print("SPARE USE PASS: %d cells used as listed in %d tiles, %d of %d groups left complete"
      % (len(used), len(groups) - complete, complete, len(groups)))
