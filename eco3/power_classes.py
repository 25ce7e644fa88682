# ------------------------------------------------------------------
# power_classes.py    sign-off power and leakage by cell class
# ------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "CON", "SN", "H", "L"}
CLASS_ORDER = ("clock tree", "registers", "combinational", "SRAMs", "physical")


def stop(message):
    print("POWER CLASSES ERROR: " + message)
    sys.exit(2)


# ==================================================================
# Clock-tree cells
# ==================================================================

# A cell whose output pin sits on a net that the DEF marks USE CLOCK is
# part of a clock tree, as are the clock gates.
def clock_cells(path):
    cells = set()
    inside = False
    statement = []
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("END NETS"):
                    break
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if "+ USE CLOCK" not in text:
                    continue
                head = text.split("+ ROUTED")[0].split("+ USE")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if pin in OUTPUT_PINS:
                        cells.add(instance.replace("\\", ""))
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error.strerror))
    if not inside:
        stop("%s has no NETS section" % path)
    return cells


def cell_class(instance, master, clock):
    base = master.split("_ASAP7")[0]
    if base.startswith("fakeram"):
        return "SRAMs"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if instance in clock or base.startswith("ICG"):
        return "clock tree"
    if base.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "combinational"


# ==================================================================
# Sums
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("def_file", metavar="DEF")
args = parser.parse_args()

clock = clock_cells(args.def_file)
sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASS_ORDER}
try:
    with open(args.instances) as file:
        rows = file.read().splitlines()
except OSError as error:
    stop("cannot read %s (%s)" % (args.instances, error.strerror))
if len(rows) < 2:
    stop("%s holds no instance" % args.instances)
for number, row in enumerate(rows[1:], start=2):
    fields = row.split("\t")
    if len(fields) != 6:
        stop("%s line %d has %d fields, not 6" % (args.instances, number, len(fields)))
    instance, master = fields[0], fields[1]
    values = sums[cell_class(instance, master, clock)]
    values[0] += 1
    for index, field in enumerate(fields[2:], start=1):
        values[index] += float(field)

print("%-14s %7s %12s %12s %12s %12s" % ("Class", "Cells", "Internal mW", "Switching mW",
                                          "Leakage uW", "Total mW"))
totals = [0, 0.0, 0.0, 0.0, 0.0]
for name in CLASS_ORDER:
    values = sums[name]
    print("%-14s %7d %12.4f %12.4f %12.2f %12.4f" % (name, values[0], values[1] * 1e3, values[2] * 1e3,
                                                      values[3] * 1e6, values[4] * 1e3))
    totals = [total + value for total, value in zip(totals, values)]
print("%-14s %7d %12.4f %12.4f %12.2f %12.4f" % ("total", totals[0], totals[1] * 1e3, totals[2] * 1e3,
                                                  totals[3] * 1e6, totals[4] * 1e3))
