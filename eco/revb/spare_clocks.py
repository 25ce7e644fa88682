# ------------------------------------------------------------------
# spare_clocks.py    clock leaf and gate of every spare flop
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

SPARE_FLOP = re.compile(r"^spare_(\d+)_(\d+)_flop$")
FLOP_CLOCK = "CLK"
GATE_MASTER = re.compile(r"^ICG")
GATE_CELL = "u_icg"
GATE_MODULE = "tbe_clock_gate"
TRACE_DEPTH = 64

# Cells walked through on the way up, by master prefix, with the input
# pin that carries the clock
PASS_CELLS = (("CKINV", "A"), ("BUF", "A"), ("INV", "A"), ("HB", "A"))


class ReadError(Exception):
    pass


def stop(message):
    print("SPARE CLOCKS ERROR: " + message)
    sys.exit(2)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ==================================================================
# Kit LEF
# ==================================================================

# Only the direction of every pin is needed.
def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        master = directions.setdefault(words[1], {})
                    elif master is not None and words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                        master[pin] = words[1]
                    elif pin is not None and words[:2] == ["END", pin]:
                        pin = None
        except (OSError, UnicodeDecodeError) as error:
            stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))
    if not directions:
        stop("no LEF macro read")
    return directions


# ==================================================================
# DEF reader
# ==================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.masters = {}
        self.places = {}
        self.drivers = {}
        self.ports = {}
        self.input_net = {}
        self.spares = []


def clock_input(master):
    if GATE_MASTER.match(master):
        return "CLK"
    for prefix, pin in PASS_CELLS:
        if master.startswith(prefix):
            return pin
    return None


def add_component(layout, words):
    if len(words) < 3:
        raise ReadError("component statement too short")
    name, master = unescape(words[1]), words[2]
    layout.masters[name] = master
    if not SPARE_FLOP.match(name):
        return
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ReadError("component %s: cannot read its location" % name)
            layout.places[name] = (int(words[index + 2]), int(words[index + 3]))
    if name not in layout.places:
        raise ReadError("spare flop %s is not placed" % name)
    layout.spares.append(name)


# Only drivers, ports and the clock inputs that a walk up the tree reads
# are kept, which holds the memory down on a full-size DEF.
def add_net(layout, directions, words):
    if len(words) < 2:
        raise ReadError("net statement without a name")
    name = unescape(words[1])
    index = 2
    while index < len(words):
        if words[index] != "(":
            raise ReadError("net %s: expected '(', found %r" % (name, words[index]))
        instance, pin = unescape(words[index + 1]), words[index + 2]
        index += 3
        while words[index] != ")":
            index += 1
        index += 1
        if instance == "PIN":
            layout.ports.setdefault(name, []).append(pin)
            continue
        master = layout.masters.get(instance)
        if master is None:
            raise ReadError("net %s reaches %s, which is no component" % (name, instance))
        if master not in directions:
            raise ReadError("master %s of %s is in no LEF" % (master, instance))
        if directions[master].get(pin) == "OUTPUT":
            layout.drivers.setdefault(name, []).append((instance, pin))
        elif pin == clock_input(master) or (pin == FLOP_CLOCK and SPARE_FLOP.match(instance)):
            layout.input_net[(instance, pin)] = name


# Statements of COMPONENTS and NETS begin with "-" and end with ";".
# Only the pin list of a net is kept, up to its first "+".
def read_def(path, directions):
    layout = Layout()
    found = set()
    section = None
    statement = None
    pins_done = False
    try:
        file = open(path)
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error.strerror))
    try:
        with file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        if words[0] == "UNITS":
                            layout.units = int(words[3])
                        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS",
                                          "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                                          "SCANCHAINS", "FILLS", "PROPERTYDEFINITIONS"):
                            section = words[0]
                            found.add(section)
                        continue
                    if words == ["END", section]:
                        if statement is not None:
                            raise ReadError("last statement of %s ends without ';'" % section)
                        section = None
                        continue
                    if section not in ("COMPONENTS", "NETS"):
                        continue
                    if words[0] == "-":
                        if statement is not None:
                            raise ReadError("statement before this line ends without ';'")
                        statement = []
                        pins_done = False
                    elif statement is None:
                        raise ReadError("expected '-', found %r" % words[0])
                    if section == "COMPONENTS":
                        statement += words
                    elif not pins_done:
                        for word in words:
                            if word in ("+", ";"):
                                pins_done = True
                                break
                            statement.append(word)
                    if words[-1] == ";":
                        if section == "COMPONENTS":
                            add_component(layout, statement)
                        else:
                            add_net(layout, directions, statement)
                        statement = None
                except (ReadError, IndexError, ValueError) as error:
                    detail = str(error) if isinstance(error, ReadError) else "cannot read %r" % line.strip()[:60]
                    stop("%s line %d: %s" % (path, number, detail))
    except UnicodeDecodeError as error:
        stop("cannot read %s (%s)" % (path, error))
    if section is not None:
        stop("%s ends inside %s" % (path, section))
    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            stop("%s has no %s section" % (path, section))
    if layout.units is None:
        stop("%s gives no UNITS DISTANCE MICRONS" % path)
    if not layout.spares:
        stop("%s holds no spare flop named spare_<column>_<row>_flop" % path)
    return layout


# ==================================================================
# Clock tree walk
# ==================================================================

# Up from the leaf through buffers and inverters to the first clock gate
# or to the clock port
def walk_up(layout, leaf, clock_port):
    net = leaf
    for _ in range(TRACE_DEPTH):
        if clock_port in layout.ports.get(net, []):
            return None
        if layout.ports.get(net):
            raise ReadError("net %s reaches port %s, not %s" % (net, layout.ports[net][0], clock_port))
        drivers = layout.drivers.get(net, [])
        if len(drivers) != 1:
            raise ReadError("net %s has %d drivers" % (net, len(drivers)))
        instance = drivers[0][0]
        master = layout.masters[instance]
        if GATE_MASTER.match(master):
            return instance
        pin = clock_input(master)
        if pin is None:
            raise ReadError("net %s is driven by %s (%s), not by a clock buffer, inverter or gate"
                            % (net, instance, master))
        net = layout.input_net.get((instance, pin))
        if net is None:
            raise ReadError("pin %s of clock cell %s is open" % (pin, instance))
    raise ReadError("no clock gate or port within %d cells above %s" % (TRACE_DEPTH, leaf))


# ==================================================================
# RTL instances
# ==================================================================

class Instance:
    def __init__(self, module, name, scope, connections):
        self.module = module
        self.name = name
        self.scope = scope
        self.connections = connections


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ReadError("unbalanced parentheses after offset %d" % start)


def read_connections(text):
    connections = {}
    index = 0
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        if match.start() < index:
            continue
        end = closing(text, match.end() - 1)
        connections[match.group(1)] = " ".join(text[match.end():end].split())
        index = end
    return connections


# Each instance keeps the labels of the generate blocks around it, which
# are part of its path in the flat netlist (g_entry[3].u_gate).
def read_modules(paths):
    sources = {}
    for path in paths:
        try:
            with open(path) as file:
                text = strip_comments(file.read())
        except (OSError, UnicodeDecodeError) as error:
            stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            sources[match.group(1)] = match.group(2)
    if not sources:
        stop("no module read from %d RTL files" % len(paths))

    modules = {}
    pattern = re.compile(r"\b(%s)\s*(#\s*\()?" % "|".join(sorted(sources, key=len, reverse=True)))
    for module, text in sources.items():
        blocks = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", text)]
        instances = []
        index = 0
        while True:
            match = pattern.search(text, index)
            if match is None:
                break
            index = match.end()
            if match.group(2):
                index = closing(text, match.end() - 1) + 1
            name = re.match(r"\s*(\w+)\s*\(", text[index:])
            if name is None:
                continue
            start = index + name.end() - 1
            end = closing(text, start)
            scope = []
            for offset, label in blocks:
                if offset > match.start():
                    break
                if text[offset:offset + 5] == "begin":
                    scope.append(label)
                elif scope:
                    scope.pop()
            instances.append(Instance(match.group(1), name.group(1), [label for label in scope if label],
                                      read_connections(text[start + 1:end])))
            index = end + 1
        modules[module] = instances
    return modules


# The gate cell path ends in u_icg inside the wrapper, so the wrapper is
# the instance named just above it.
def find_gate(modules, top, cell_path):
    parts = cell_path.split(".")
    if len(parts) < 2 or parts[-1] != GATE_CELL:
        raise ReadError("clock gate %s does not end in .%s" % (cell_path, GATE_CELL))
    module = top
    parts = parts[:-1]
    while parts:
        if module not in modules:
            raise ReadError("module %s of %s is in no RTL file" % (module, cell_path))
        chosen = None
        for instance in modules[module]:
            length = len(instance.scope) + 1
            names = [re.sub(r"\[\d+\]$", "", part) for part in parts[:length - 1]]
            if len(parts) >= length and names == instance.scope and parts[length - 1] == instance.name:
                chosen = instance
                break
        if chosen is None:
            raise ReadError("no instance %s in module %s (path %s)" % (parts[0], module, cell_path))
        parts = parts[len(chosen.scope) + 1:]
        if not parts:
            if chosen.module != GATE_MODULE:
                raise ReadError("%s is a %s, not a %s" % (cell_path, chosen.module, GATE_MODULE))
            if "enable" not in chosen.connections:
                raise ReadError("%s has no .enable connection" % cell_path)
            return chosen.connections["enable"]
        module = chosen.module
    raise ReadError("path %s is empty" % cell_path)


# ==================================================================
# Table
# ==================================================================

def literal(text):
    return "``%s``" % text


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once per file")
parser.add_argument("--rtl", required=True, help="folder of the RTL that the layout implements")
parser.add_argument("--top", default="tbe")
parser.add_argument("--clock", default="clk_pipe")
parser.add_argument("--output", required=True, help="RST file to write")
arguments = parser.parse_args()

directions = read_directions(arguments.lef)
layout = read_def(arguments.def_file, directions)
rtl_files = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
if not rtl_files:
    stop("no RTL file in %s" % arguments.rtl)
modules = read_modules(rtl_files)

rows = []
gates = set()
free_running = 0
for flop in sorted(layout.spares, key=lambda name: tuple(int(field) for field in SPARE_FLOP.match(name).groups())):
    column, row = SPARE_FLOP.match(flop).groups()
    leaf = layout.input_net.get((flop, FLOP_CLOCK))
    if leaf is None:
        stop("%s pin %s is open" % (flop, FLOP_CLOCK))
    drivers = layout.drivers.get(leaf, [])
    if len(drivers) != 1:
        stop("leaf %s of %s has %d drivers" % (leaf, flop, len(drivers)))
    try:
        gate_cell = walk_up(layout, leaf, arguments.clock)
        if gate_cell is None:
            free_running += 1
            gate, enable = "free-running " + arguments.clock, "--"
        else:
            gates.add(gate_cell)
            expression = find_gate(modules, arguments.top, gate_cell)
            gate, enable = literal(gate_cell[:-len(GATE_CELL) - 1]), literal(expression)
    except ReadError as error:
        stop("%s: %s" % (flop, error))
    x, y = (value / layout.units for value in layout.places[flop])
    rows.append([literal(flop), "%s,%s" % (column, row), "%.3f, %.3f" % (x, y),
                 literal(leaf), literal(drivers[0][0]), gate, enable])

header = ["Spare flip-flop", "Tile", "Place, um", "Clock leaf net", "Leaf driver", "Clock gate", "Enable in the RTL"]
lines = [".. ------------------------------------------------------------------",
         ".. %s    clock leaf and gate of every spare flip-flop" % os.path.basename(arguments.output),
         ".. ------------------------------------------------------------------",
         "",
         ".. Generated by eco/revb/spare_clocks.py (make spare-clock-table) from %s and the RTL in %s/;"
         " do not edit." % (arguments.def_file, arguments.rtl.rstrip("/")),
         ""]
lines += table(header, rows)
try:
    with open(arguments.output + ".next", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".next", arguments.output)
except OSError as error:
    stop("cannot write %s (%s)" % (arguments.output, error.strerror))

print("spare clocks: %d flip-flops, %d on free-running %s leaves, %d on leaves of %d clock gates"
      % (len(rows), free_running, arguments.clock, len(rows) - free_running, len(gates)))
print("spare clocks: table in %s" % arguments.output)
