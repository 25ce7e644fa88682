# ------------------------------------------------------------------
# banned_cells.py    banned cell instances in a flat netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

KIND_NAMES = {"xp33": "xp33", "stack": "three-stack AOI/OAI", "stage": "three-stack first stage"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                      re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print("BANNED FAIL: " + message)
    sys.exit(1)


def read_entries(path):
    try:
        with open(path) as file:
            return [line.split() for line in file if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--list", required=True, help="banned cells, one a line")
parser.add_argument("--kinds", required=True, help="cell, kinds, stacks of each banned cell")
args = parser.parse_args()

# ------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------

listed = {entry[0] for entry in read_entries(args.list)}
kinds = {entry[0]: entry[1].split(",") for entry in read_entries(args.kinds)}
if not listed:
    fail("%s lists no cell" % args.list)
if listed != set(kinds):
    fail("%s and %s name different cells" % (args.list, args.kinds))
used_kinds = {kind for names in kinds.values() for kind in names}
if used_kinds - set(KIND_NAMES):
    fail("%s names unknown kinds %s" % (args.kinds, " ".join(sorted(used_kinds - set(KIND_NAMES)))))

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

try:
    with open(args.netlist) as file:
        text = file.read()
except OSError as error:
    fail("cannot read %s (%s)" % (args.netlist, error.strerror))
text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
text = re.sub(r"//[^\n]*", "", text)

modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, flags=re.MULTILINE)
if len(modules) != 1:
    fail("%s holds %d modules, a flat netlist has one" % (args.netlist, len(modules)))

counts = {}
for master, _ in INSTANCE.findall(text):
    if master not in KEYWORDS:
        counts[master] = counts.get(master, 0) + 1
total = sum(counts.values())
if total == 0:
    fail("%s holds no instance" % args.netlist)

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

print("netlist      %s, module %s" % (args.netlist, modules[0]))
physical = sum(count for master, count in counts.items() if PHYSICAL.match(master))
print("instances    %d of %d cells, %d of them filler, decap or tap" % (total, len(counts), physical))
print("banned list  %s, %d cells" % (args.list, len(listed)))
print()

found = sorted((master, count) for master, count in counts.items() if master in listed)
by_kind = {kind: 0 for kind in KIND_NAMES}
by_flavour = {}
if found:
    print("%-28s  %-28s  %9s" % ("Cell", "Kind", "Instances"))
for master, count in found:
    print("%-28s  %-28s  %9d" % (master, " and ".join(KIND_NAMES[kind] for kind in kinds[master]), count))
    for kind in kinds[master]:
        by_kind[kind] += count
    flavour = FLAVOUR.search(master)
    flavour = flavour.group(1) if flavour else "other"
    by_flavour[flavour] = by_flavour.get(flavour, 0) + count
if found:
    print()

# A cell of both kinds counts once in the total.
banned = sum(count for _, count in found)
for kind, name in KIND_NAMES.items():
    if kind not in used_kinds:
        continue
    print("%-58s  %9d" % ("kind " + name, by_kind[kind]))
for flavour in ("R", "L", "SL", "other"):
    if flavour in by_flavour:
        print("%-58s  %9d" % ("flavour " + flavour, by_flavour[flavour]))

if banned:
    print("BANNED FAIL: %d banned instances of %d cells in %s" % (banned, len(found), args.netlist))
    sys.exit(1)
print("BANNED PASS: no banned instance among %d in %s" % (total, args.netlist))
