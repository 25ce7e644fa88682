# ------------------------------------------------------------------
# spare_map.py    used spare flops against their RTL registers
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

from netlist_reader import ReadError, def_name, read_lef_directions, read_verilog

SPARE = re.compile(r"^spare_")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]$")
CHAIN_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s*$")


def stop(message):
    print("SPARE MAP ERROR: " + message)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def register_of(flop):
    return INDEX.sub("", SUFFIX.sub("", plain(flop)))


def read_text(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))


parser = argparse.ArgumentParser()
parser.add_argument("map_file", metavar="MAP")
parser.add_argument("--netlist", required=True, help="final netlist, which holds the spare flops")
parser.add_argument("--reference", required=True, help="netlist synthesized from the RTL, registers by name")
parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once per file")
parser.add_argument("--chains", help="chain file of the final layout")
parser.add_argument("--release-chains", help="chain file of the layout before the fix")
parser.add_argument("--unreset", help="registers that take no reset")
parser.add_argument("--rtl-chains", help="chain file to write with registers in place of spare flops")
parser.add_argument("--netlist-unreset", help="register list to write for the netlist run")
parser.add_argument("--renamed-netlist", help="copy of the netlist to write with spare flops renamed")
args = parser.parse_args()
if (args.rtl_chains or args.netlist_unreset) and not (args.chains and args.unreset):
    stop("--rtl-chains and --netlist-unreset need --chains and --unreset")

faults = []

# ==================================================================
# Map
# ==================================================================

entries = []
for number, line in enumerate(read_text(args.map_file), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) < 3:
        faults.append("%s line %d: expected spare flop, register and reason: %s" % (args.map_file, number, line.strip()))
        continue
    entries.append((number, words[0], words[1], " ".join(words[2:])))
if not entries and not faults:
    stop("%s maps no spare flop" % args.map_file)

seen_spares = {}
seen_registers = {}
for number, spare, register, _ in entries:
    if spare in seen_spares:
        faults.append("%s is mapped on lines %d and %d" % (spare, seen_spares[spare], number))
    if register in seen_registers:
        faults.append("%s is the register of lines %d and %d" % (register, seen_registers[register], number))
    seen_spares.setdefault(spare, number)
    seen_registers.setdefault(register, number)

# ==================================================================
# Netlists
# ==================================================================

try:
    directions = read_lef_directions(args.lef)
    final = read_verilog(args.netlist)
    reference = read_verilog(args.reference)
except ReadError as error:
    stop(str(error))


def flops_by_bit(netlist):
    flops = {}
    for instance, master in netlist.masters.items():
        if directions.get(master, {}).get("CLK") == "INPUT" and "QN" in directions.get(master, {}):
            flops.setdefault(SUFFIX.sub("", plain(instance)), []).append(instance)
    return flops


final_flops = flops_by_bit(final)
reference_flops = flops_by_bit(reference)

# Each spare flop must exist, implement a register of the reference that
# no other flop implements, and take its clock from the same gate.
reference_name = {}
for number, spare, register, _ in entries:
    master = final.masters.get(def_name(spare))
    if master is None or not SPARE.match(spare):
        faults.append("line %d: %s is no spare cell of %s" % (number, spare, args.netlist))
        continue
    if not master.startswith("SDF"):
        faults.append("line %d: %s is %s, not a spare flop" % (number, spare, master))
        continue
    candidates = reference_flops.get(register, [])
    if len(candidates) != 1:
        faults.append("line %d: %s maps to %s, which is %s of %s"
                      % (number, spare, register, "no flop" if not candidates else "more than one flop",
                         args.reference))
        continue
    reference_name[spare] = candidates[0]
    implemented = final_flops.get(register, [])
    if implemented:
        faults.append("line %d: %s maps to %s, which %s of %s already implements"
                      % (number, spare, register, plain(implemented[0]), args.netlist))
    spare_gate, reason = final.clock_source(def_name(spare), "CLK", directions)
    if spare_gate is None:
        faults.append("line %d: clock of %s not traced: %s" % (number, spare, reason))
        continue
    register_gate, reason = reference.clock_source(candidates[0], "CLK", directions)
    if register_gate is None:
        faults.append("line %d: clock of %s in the reference not traced: %s" % (number, register, reason))
    elif spare_gate != register_gate:
        faults.append("line %d: %s is clocked from %s, but its register %s from %s"
                      % (number, spare, plain(spare_gate), register, plain(register_gate)))
    else:
        print("map          %-16s %-40s clock from %s" % (spare, register, plain(spare_gate)))

# ==================================================================
# Chain file for the RTL run
# ==================================================================

def chain_flops(path):
    flops = {}
    for line in read_text(path):
        match = CHAIN_ROW.match(line)
        if match:
            flops[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    if not flops:
        stop("no flop rows in %s" % path)
    return flops


mapped = {spare: register for _, spare, register, _ in entries}
rtl_rows = []
on_chains = set()
if args.chains:
    for line in read_text(args.chains):
        match = CHAIN_ROW.match(line)
        if match and SPARE.match(match.group(3)):
            spare = match.group(3)
            on_chains.add(spare)
            if spare not in mapped:
                faults.append("%s is on chain %s at position %s, but the map gives no register"
                              % (spare, match.group(1), match.group(2)))
            elif spare in reference_name:
                line = "%2d %6d %s %s" % (int(match.group(1)), int(match.group(2)),
                                          def_name(plain(reference_name[spare])), match.group(4))
        rtl_rows.append(line)
    for _, spare, _, _ in entries:
        if spare not in on_chains:
            faults.append("%s is mapped, but on no chain of %s" % (spare, args.chains))

# The fix only adds the mapped spare flops to the chains
if args.chains and args.release_chains:
    now = chain_flops(args.chains)
    before = chain_flops(args.release_chains)
    for flop in sorted(set(before) - set(now)):
        faults.append("%s, on chain %d of %s, is on no chain" % ((flop, before[flop][0], args.release_chains)))
    added = sorted(set(now) - set(before))
    for flop in added:
        if flop not in mapped:
            faults.append("%s is on chain %d, but neither on a chain before nor a mapped spare flop"
                          % (flop, now[flop][0]))
    print("chains       %d flops, %d of them on chains before, added %s"
          % (len(now), len(set(now) & set(before)),
             ", ".join("%s (chain %d position %d)" % ((flop,) + now[flop]) for flop in added) or "none"))

# The netlist run judges each spare flop by its own name, so a spare that
# implements a register without reset is listed beside the patterns.
unreset_rows = []
if args.unreset:
    unreset_rows = read_text(args.unreset)
    patterns = [line.split()[0] for line in unreset_rows if line.strip() and not line.lstrip().startswith("#")]
    added = ["", "# Spare flops that implement such registers"]
    for _, spare, register, reason in entries:
        name = register_of(register)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            added.append("%-45s %s: %s" % (spare, register, reason))
    if len(added) > 2:
        unreset_rows += added

# ==================================================================
# Report and outputs
# ==================================================================

for message in faults:
    print("FAIL  " + message)
if faults:
    print("SPARE MAP FAIL: %d faults in %s, nothing written" % (len(faults), args.map_file))
    sys.exit(1)


def write(path, rows):
    with open(path + ".next", "w") as out:
        out.write("\n".join(rows) + "\n")
    os.replace(path + ".next", path)


if args.rtl_chains:
    write(args.rtl_chains, rtl_rows)
if args.netlist_unreset:
    write(args.netlist_unreset, unreset_rows)

# Renamed in place of the instance name only, each exactly once
if args.renamed_netlist:
    text = "\n".join(read_text(args.netlist))
    for spare, flop in sorted(reference_name.items()):
        text, count = re.subn(r"(\s)%s(\s*\()" % re.escape(spare), lambda match: "%s\\%s %s"
                              % (match.group(1), plain(flop), match.group(2)), text)
        if count != 1:
            stop("%s is declared %d times in %s" % (spare, count, args.netlist))
    write(args.renamed_netlist, [text])

print("SPARE MAP PASS: %d spare flops mapped to registers of %s" % (len(entries), args.reference))
