# ------------------------------------------------------------------
# cell_classes.py    standard-cell count and area by class
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

KIT_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
SRAM_LEF = "fakeram_256x128.lef"

CLASSES = (("logic gates", r"(AND|OR|AO|OA|NAND|NOR)"),
           ("A2O1A1I, O2A1O1I", r"(A2O1A1|O2A1O1)"),
           ("XOR, XNOR, MAJ, adders", r"(XOR|XNOR|MAJ|FA|HA)"),
           ("inverters", r"(INV|CKINV)"),
           ("BUF cells", r"BUF"),
           ("HB cells", r"HB"),
           ("registers", r"(SDF|DFF|DHL|DLL)"),
           ("clock gates", r"ICG"),
           ("tie cells", r"TIE"))
APART = (("tap cells", r"TAPCELL"),
         ("fill cells", r"FILLER"),
         ("decap cells", r"DECAP"))
CLASSES = tuple((title, re.compile(pattern)) for title, pattern in CLASSES)
APART = tuple((title, re.compile(pattern)) for title, pattern in APART)
OTHER = "other cells"


def stop(message):
    print("CELL CLASSES ERROR: " + message)
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))


# ==================================================================
# LEF sizes
# ==================================================================

def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if not words:
                continue
            if master is None:
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                continue
            try:
                if words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[:2] == ["END", master]:
                    master = None
            except (IndexError, ValueError):
                stop("%s line %d: cannot read %r" % (path, number, line.strip()))
    return sizes, blocks


# ==================================================================
# DEF components
# ==================================================================

# Every component statement starts with "-" and ends with ";", and may
# run over several lines.
def read_components(path):
    lines = read_lines(path)
    masters = {}
    inside = False
    words = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not inside:
            if fields[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if fields[:2] == ["END", "COMPONENTS"]:
            if words:
                stop("%s line %d: statement ends without ';'" % (path, number))
            return masters
        words.extend(fields)
        if words and words[-1] == ";":
            if len(words) < 3 or words[0] != "-":
                stop("%s line %d: cannot read component %r" % (path, number, " ".join(words)))
            masters[words[2]] = masters.get(words[2], 0) + 1
            words = []
    stop("%s has no complete COMPONENTS section" % path)


def classify(master):
    for title, pattern in APART:
        if pattern.match(master):
            return title
    for title, pattern in CLASSES:
        if pattern.match(master):
            return title
    return OTHER


# ==================================================================
# Report
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", default=[], metavar="FILE",
                    help="another LEF file, for a macro outside the kit")
args = parser.parse_args()

lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_folder, name) for name in KIT_LEFS + [SRAM_LEF]] + args.lef
sizes, blocks = read_lef(lef_files)
counts = read_components(args.def_file)
if not counts:
    stop("%s places no component" % args.def_file)
unknown = sorted(master for master in counts if master not in sizes)
if unknown:
    stop("no LEF gives the size of %s" % " ".join(unknown))

cells = {}
area = {}
macros = []
for master, count in sorted(counts.items()):
    if master in blocks:
        macros.append((master, count, count * sizes[master]))
        continue
    title = classify(master)
    cells[title] = cells.get(title, 0) + count
    area[title] = area.get(title, 0.0) + count * sizes[master]

counted = [title for title, _ in CLASSES] + [OTHER]
print("def          %s" % args.def_file)
print()
print("%-26s%10s%14s" % ("Class", "Cells", "Area um2"))
for title in counted:
    if title == OTHER and title not in cells:
        continue
    print("%-26s%10d%14.1f" % (title, cells.get(title, 0), area.get(title, 0.0)))

# As cell_area_um2 of sign-off: standard cells but tap, fill and decap
print("%-26s%10d%14.1f" % ("total", sum(cells.get(title, 0) for title in counted),
                           sum(area.get(title, 0.0) for title in counted)))
print()
for title, _ in APART:
    print("%-26s%10d%14.1f" % (title, cells.get(title, 0), area.get(title, 0.0)))
for master, count, macro_area in macros:
    print("%-26s%10d%14.1f" % ("macro " + master, count, macro_area))
if cells.get(OTHER):
    print()
    print("%d cells of no known class are in the total:" % cells[OTHER])
    for master in sorted(master for master in counts if master not in blocks and classify(master) == OTHER):
        print("    %-40s%8d" % (master, counts[master]))
