# ------------------------------------------------------------------
# mask_compare.py    two GDS files compared layer by layer
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

VIA_CELL = re.compile(r"^VIA_")
SHOWN = 5


def stop(message):
    print("MASKS ERROR: " + message)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("before", metavar="BEFORE.gds")
parser.add_argument("after", metavar="AFTER.gds")
parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt), for its DEF layer map")
parser.add_argument("--allowed", nargs="+", required=True, help="layer names whose masks may change")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
started = time.time()

# ==================================================================
# Layer names from the kit
# ==================================================================

# The layer properties name each layer and purpose, such as
# "19 / 0 M1 drawing"; the technology's DEF map adds the few that the
# DEF reader writes and the properties lack.
names = {}
try:
    for properties in ElementTree.parse(args.layer_properties).iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        match = re.match(r"^(\d+)/(\d+)@", source or "")
        if match and name:
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
            if words:
                names[(int(match.group(1)), int(match.group(2)))] = " ".join(words)
    technology = open(args.technology).read()
except (OSError, ElementTree.ParseError) as error:
    stop("cannot read the kit's layer files (%s)" % error)
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
    key = (int(layer), int(datatype))
    if key not in names:
        part = name.split(".")
        names[key] = "%s %s" % (part[0], part[1].lower() if len(part) > 1 else "drawing")
if not names:
    stop("no layer names in %s" % args.layer_properties)


def layer_name(key):
    return names.get(key, "unnamed")


def allowed(key):
    return key in names and names[key].split()[0] in args.allowed


# ==================================================================
# Layouts
# ==================================================================

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        stop("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


before, before_top = read(args.before)
after, after_top = read(args.after)
if before_top.name != after_top.name:
    stop("top cells differ: %s and %s" % (before_top.name, after_top.name))
if before.dbu != after.dbu:
    stop("database units differ: %g and %g" % (before.dbu, after.dbu))
print("before       %s" % args.before)
print("after        %s" % args.after)
print("top cell     %s, read in %.0f s" % (before_top.name, time.time() - started))
print()


# ==================================================================
# Cell references
# ==================================================================

# Standard cells and macros of the top cell by name, place and
# orientation. Via cells belong to the routing and are compared as the
# shapes of their layers.
def references(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if VIA_CELL.match(name):
            continue
        if instance.is_regular_array():
            stop("%s holds an array of %s" % (top.name, name))
        found[(name, str(instance.dcplx_trans))] += 1
    return found


before_cells = references(before, before_top)
after_cells = references(after, after_top)
gone = before_cells - after_cells
new = after_cells - before_cells
faults = []
if gone or new:
    for label, difference in (("only before", gone), ("only after", new)):
        for (name, trans), count in sorted(difference.items())[:SHOWN]:
            print("cell  %-10s %-28s %s%s" % (label, name, trans, " x%d" % count if count > 1 else ""))
    faults.append("cell references: %d only before, %d only after"
                  % (sum(gone.values()), sum(new.values())))
print("cell references  %d before, %d after, %s"
      % (sum(before_cells.values()), sum(after_cells.values()), "differ" if gone or new else "identical"))
print()

# ==================================================================
# Layers, flattened
# ==================================================================

# Both top cells flattened in one deep shape store, so that the XOR
# works on the shared hierarchy.
store = db.DeepShapeStore()
store.threads = args.threads


def region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index), store), db.Texts(top.begin_shapes_rec(index))


def text_set(texts):
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


keys = sorted({(info.layer, info.datatype) for layout in (before, after)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
changed = []
print("%-8s  %-18s %12s %12s %10s %8s  %s" % ("Layer", "Name", "Shapes before", "Shapes after", "XOR", "Texts", "Result"))
for key in keys:
    layer_started = time.time()
    before_region, before_texts = region(before, before_top, key)
    after_region, after_texts = region(after, after_top, key)
    difference = before_region ^ after_region
    xor_count = difference.count()
    text_difference = text_set(before_texts) != text_set(after_texts)
    if xor_count or text_difference:
        result = "changed" if allowed(key) else "changed, not allowed"
        changed.append(key)
        if not allowed(key):
            faults.append("%d/%d %s changed" % (key + (layer_name(key),)))
    else:
        result = "unchanged"
    print("%-8s  %-18s %12d %12d %10d %8s  %s  (%.0f s)"
          % ("%d/%d" % key, layer_name(key), before_region.count(), after_region.count(), xor_count,
             "differ" if text_difference else "same", result, time.time() - layer_started))
print()

# ==================================================================
# Verdict
# ==================================================================

elapsed = time.time() - started
listed = ", ".join("%s (%d/%d)" % ((layer_name(key),) + key) for key in changed) or "none"
print("changed      %s" % listed)
print("time         %.0f s" % elapsed)
for message in faults:
    print("FAIL  " + message)
if faults:
    print("MASKS FAIL: %d faults, %d layers changed" % (len(faults), len(changed)))
    sys.exit(1)
if changed:
    print("MASKS PASS: %d layers changed, each one of %s; cell references identical"
          % (len(changed), " ".join(args.allowed)))
else:
    print("MASKS PASS: no layer changed; cell references identical")
