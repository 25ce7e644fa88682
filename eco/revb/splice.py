#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py    fix nets' wiring into the connected DEF
# ------------------------------------------------------------------

import argparse
import re
import sys


def net_blocks(text, path):
    """NETS section of a DEF as (start, end) and its entries by name."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice: {path} has no NETS section")
    body = text[start:end]
    entries = {}
    for entry in re.split(r"\n    - ", body)[1:]:
        entries[entry.split()[0]] = entry
    return start, end, body, entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser()
parser.add_argument("--connected", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--fix-nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

connected = open(args.connected).read()
routed = open(args.routed).read()
fix_nets = open(args.fix_nets).read().split()
if not fix_nets:
    sys.exit("splice: no fix nets listed")

start, end, body, entries = net_blocks(connected, args.connected)
_, _, _, routed_entries = net_blocks(routed, args.routed)

# Each fix net must come back with the same pins and with wire.
for name in fix_nets:
    if name not in entries:
        sys.exit(f"splice: fix net {name} is not in {args.connected}")
    if name not in routed_entries:
        sys.exit(f"splice: fix net {name} was not routed")
    if connections(entries[name]) != connections(routed_entries[name]):
        sys.exit(f"splice: fix net {name} has other pins after routing")
    if "+ ROUTED" not in routed_entries[name]:
        sys.exit(f"splice: fix net {name} has no wire")

# Only the fix nets' entries are replaced; every other byte stays.
fix = set(fix_nets)
parts = re.split(r"(\n    - )", body)
out = [parts[0]]
replaced = 0
for separator, entry in zip(parts[1::2], parts[2::2]):
    name = entry.split()[0]
    if name in fix:
        entry = routed_entries[name]
        replaced += 1
    out.append(separator + entry)
if replaced != len(fix):
    sys.exit(f"splice: replaced {replaced} entries for {len(fix)} fix nets")

with open(args.out, "w") as handle:
    handle.write(connected[:start] + "".join(out) + connected[end:])
print(f"splice: {replaced} fix nets spliced into {args.out}")
