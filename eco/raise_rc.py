# ------------------------------------------------------------------
# raise_rc.py    kit RC views with raised wire capacitance
# ------------------------------------------------------------------

import argparse
import re
import sys


def scaled(text, factor):
    value = float(text) * factor
    return "0" if value == 0 else "%.6g" % value


def metal_range(text):
    low, high = (int(part) for part in text.split("-"))
    return set(range(low, high + 1))


def fail(message):
    sys.exit("raise_rc.py: " + message)


# ==================================================================
# Extraction rules
# ==================================================================

# A table of the rules belongs to the wire of its "Metal N" header, N
# counting the routing layers of the technology LEF (Metal 1 is M1), and
# every one of its rows reads distance, coupling, fringe, resistance.
# Coupling is to the neighbour on the same layer (DIAGUNDER: to the
# diagonal neighbour on a layer above), fringe is to the planes and wires
# above and below, area capacitance included. Both are per unit length of
# the table's wire, so a wire on M1 to M7 has both raised whatever the
# other layer is (M7 UNDER 8 included). Tables of wires on M8 and above
# stay as they are, even where the layer below is M1 to M7, because the
# kit update names the capacitance of M1 to M7 wires. RESOVER rows hold
# two distances and a resistance, and no capacitance.
CAPACITANCE_KINDS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
ROW = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")


def raise_rules(source, target, factor, metals):
    with open(source) as file:
        lines = file.read().split("\n")

    output = []
    kind = None
    metal = None
    rows_declared = None
    rows_read = 0
    raised = {}
    tables = 0

    for number_line, line in enumerate(lines, 1):
        words = line.split()

        # Table headers
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            if words[2] not in CAPACITANCE_KINDS | {"RESOVER"}:
                fail("%s:%d: unknown table kind %s" % (source, number_line, words[2]))
            kind = "OVERUNDER" if "OVER" in words[2:] and "UNDER" in words[2:] else words[2]
            output.append(line)
            continue
        if words[:1] == ["DIST"]:
            rows_declared = int(words[2])
            rows_read = 0
            tables += 1
            output.append(line)
            continue
        if words[:2] == ["END", "DIST"]:
            if rows_read != rows_declared:
                fail("%s:%d: table declares %d rows, holds %d"
                     % (source, number_line, rows_declared, rows_read))
            rows_declared = None
            output.append(line)
            continue

        # Table rows
        if rows_declared is not None:
            match = ROW.match(line)
            if not match:
                fail("%s:%d: row without four values" % (source, number_line))
            rows_read += 1
            parts = list(match.groups())
            try:
                [float(parts[index]) for index in (1, 3, 5, 7)]
            except ValueError:
                fail("%s:%d: row with a value that is not a number" % (source, number_line))
            if kind in CAPACITANCE_KINDS and metal in metals:
                parts[3] = scaled(parts[3], factor)
                parts[5] = scaled(parts[5], factor)
                raised[metal] = raised.get(metal, 0) + 1
            output.append("".join(parts))
            continue

        output.append(line)

    missing = sorted(metals - set(raised))
    if missing:
        fail("%s: no capacitance table for metal %s" % (source, missing))

    with open(target, "w") as file:
        file.write("\n".join(output))

    print("rules: %d tables read, capacitance raised by %g on the rows below" % (tables, factor))
    for metal in sorted(raised):
        print("  metal %-2d %5d rows" % (metal, raised[metal]))


# ==================================================================
# Layer RC estimates
# ==================================================================

LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+M(\d+)\s+(.*)$")
VIA_RC = re.compile(r"^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$")
WIRE_RC = re.compile(r"^\s*set_wire_rc\s+(-signal|-clock)\s+(.*)$")
OPTIONS = re.compile(r"-(resistance|capacitance)\s+(\S+)")


def option_values(text, where):
    values = dict(OPTIONS.findall(text))
    if OPTIONS.sub("", text).strip():
        fail("%s: unexpected words in '%s'" % (where, text))
    return values


def option_text(values):
    return " ".join("-%s %s" % (name, values[name])
                    for name in ("resistance", "capacitance") if name in values)


def raise_layer_rc(source, kit_script, target, factor, metals, generator):
    output = []
    raised = set()
    with open(source) as file:
        for number_line, line in enumerate(file, 1):
            where = "%s:%d" % (source, number_line)
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            layer = LAYER_RC.match(text)
            wire = WIRE_RC.match(text)
            if layer:
                metal = int(layer.group(1))
                values = option_values(layer.group(2), where)
                if metal in metals:
                    if "capacitance" not in values:
                        fail("%s: M%d has no capacitance" % (where, metal))
                    values["capacitance"] = scaled(values["capacitance"], factor)
                    raised.add(metal)
                output.append("set_layer_rc -layer M%d %s" % (metal, option_text(values)))
            elif wire:
                # Layer-free estimates are averages over the signal layers,
                # which all rise by the same share.
                values = option_values(wire.group(2), where)
                values["capacitance"] = scaled(values["capacitance"], factor)
                output.append("set_wire_rc %s %s" % (wire.group(1), option_text(values)))
            elif VIA_RC.match(text):
                output.append(" ".join(text.split()))
            else:
                fail("%s: unexpected command '%s'" % (where, text))

    missing = sorted(metals - raised)
    if missing:
        fail("%s: no capacitance for metal %s" % (source, missing))

    # M8 and M9 resistance that the flow adds to the kit's values
    grid_lines = []
    with open(kit_script) as file:
        for line in file:
            layer = LAYER_RC.match(line)
            if layer and int(layer.group(1)) not in metals:
                grid_lines.append(" ".join(line.split()))
    if not grid_lines:
        fail("%s: no set_layer_rc for the grid layers" % kit_script)

    with open(target, "w") as file:
        file.write("# %s\n" % ("-" * 66))
        file.write("# set_rc_raised.tcl    layer RC of the kit update\n")
        file.write("# %s\n\n" % ("-" * 66))
        file.write("# Generated by %s from %s and the grid layers of %s.\n"
                   % (generator, source, kit_script))
        file.write("# Capacitance of M1 to M7 and of the layer-free estimates times %g.\n\n"
                   % factor)
        file.write("\n".join(output + grid_lines) + "\n")

    print("layer RC: capacitance of M%s raised by %g, %d grid lines added"
          % (",".join(str(metal) for metal in sorted(raised)), factor, len(grid_lines)))


# ==================================================================
# Command line
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("view", choices=["rules", "layer-rc"])
parser.add_argument("--input", required=True, help="kit file")
parser.add_argument("--kit-script", help="flow script with the grid layers' RC (layer-rc)")
parser.add_argument("--output", required=True)
parser.add_argument("--factor", type=float, default=1.10)
parser.add_argument("--metals", default="1-7", help="metal levels to raise, LOW-HIGH")
args = parser.parse_args()

metals = metal_range(args.metals)
if args.view == "rules":
    raise_rules(args.input, args.output, args.factor, metals)
else:
    if not args.kit_script:
        fail("layer-rc needs --kit-script")
    raise_layer_rc(args.input, args.kit_script, args.output, args.factor, metals,
                   "eco/raise_rc.py")
