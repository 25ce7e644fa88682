# ------------------------------------------------------------------
# spare_check.py    spare-cell groups by core tile
# ------------------------------------------------------------------

import argparse
import re
import sys

TILE_MICRONS = 20
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+[0-9]*)$")
GROUP = (("inv0", "INVx2_ASAP7_75t_R"),
         ("inv1", "INVx2_ASAP7_75t_R"),
         ("nand0", "NAND2x1_ASAP7_75t_R"),
         ("nand1", "NAND2x1_ASAP7_75t_R"),
         ("nor0", "NOR2x1_ASAP7_75t_R"),
         ("nor1", "NOR2x1_ASAP7_75t_R"),
         ("aoi", "AOI22xp5_ASAP7_75t_R"),
         ("oai", "OAI22xp5_ASAP7_75t_R"),
         ("buf", "BUFx2_ASAP7_75t_R"),
         ("flop", "SDFHx1_ASAP7_75t_R"),
         ("tie", "TIELOx1_ASAP7_75t_R"))
MASTERS = dict(GROUP)
TIE_PIN = "L"
FLOP_CLOCK = "CLK"
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ROTATED = {"E", "W", "FE", "FW"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
            "NETS", "SCANCHAINS", "GROUPS"}

# Cells a clock tree is traced back through, by master prefix, with
# the input pin that carries the clock
CLOCK_CELLS = (("ICG", "CLK"), ("CKINV", "A"), ("BUF", "A"), ("INV", "A"), ("HB", "A"))
TRACE_DEPTH = 64


class ReadError(Exception):
    pass


def stop(message):
    print("SPARE ERROR: " + message)
    sys.exit(2)


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))


# ==================================================================
# Kit LEF
# ==================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = None
        self.directions = {}


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        properties = False
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            try:
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif master is None and site is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO":
                        master = masters.setdefault(words[1], Master(words[1]))
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        master.directions[pin] = words[1]
                    elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        master.directions[pin] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master.block = True
                elif words[0] == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", master.name]:
                    master = None
            except (IndexError, ValueError):
                stop("%s line %d: cannot read %r" % (path, number, line.strip()))
    for master in masters.values():
        if master.size is None and not master.block:
            stop("LEF macro %s has no SIZE" % master.name)
    return masters, sites


# ==================================================================
# DEF reader
# ==================================================================

class Component:
    def __init__(self, name, master, status, location, orient):
        self.name = name
        self.master = master
        self.status = status
        self.location = location
        self.orient = orient


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.pin_net = {}
        self.net_pins = {}


def add_component(design, words):
    if len(words) < 3:
        raise ReadError("component statement too short")
    name, master = words[1], words[2]
    if name in design.components:
        raise ReadError("component %s is listed twice" % name)
    status, location, orient = "UNPLACED", None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ReadError("component %s: cannot read its location" % name)
            status = word
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    design.components[name] = Component(name, master, status, location, orient)


def add_net(design, words):
    if len(words) < 2:
        raise ReadError("net statement without a name")
    name = words[1]
    pins = design.net_pins.setdefault(name, [])
    index = 2
    while index < len(words):
        if words[index] != "(":
            raise ReadError("net %s: expected '(', found %r" % (name, words[index]))
        instance, pin = words[index + 1], words[index + 2]
        index += 3
        while words[index] != ")":
            index += 1
        index += 1
        pins.append((instance, pin))
        if instance != "PIN":
            if (instance, pin) in design.pin_net:
                raise ReadError("pin %s %s is on nets %s and %s"
                                % (instance, pin, design.pin_net[(instance, pin)], name))
            design.pin_net[(instance, pin)] = name


# Statements of COMPONENTS and NETS begin with "-" and end with ";".
# Only the pin list of a net is kept, up to its first "+".
def read_def(path):
    design = Design()
    found = set()
    section = None
    statement = None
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
                            design.units = int(words[3])
                        elif words[0] == "ROW":
                            design.rows.append(words)
                        elif words[0] in SECTIONS:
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
                            add_component(design, statement)
                        else:
                            add_net(design, statement)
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
    if design.units is None:
        stop("%s gives no UNITS DISTANCE MICRONS" % path)
    if not design.rows:
        stop("%s has no ROW, so the core is unknown" % path)
    return design


# ==================================================================
# Core and tiles
# ==================================================================

def core_area(design, sites, path):
    left = bottom = right = top = None
    for words in design.rows:
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            stop("%s: cannot read %s" % (path, " ".join(words)))
        if words[2] not in sites:
            stop("%s: site %s of %s is in no LEF" % (path, words[2], words[1]))
        width, height = (round(size * design.units) for size in sites[words[2]])
        x, y, columns, rows, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
        end_x = x + (columns - 1) * step_x + width
        end_y = y + (rows - 1) * step_y + height
        if left is None:
            left, bottom, right, top = x, y, end_x, end_y
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, end_x), max(top, end_y)
    return left, bottom, right, top


# Centres are compared at twice the DEF resolution to stay in integers.
def centre_tile(component, size, core, tile):
    width, height = size
    if component.orient in ROTATED:
        width, height = height, width
    x2 = 2 * component.location[0] + width
    y2 = 2 * component.location[1] + height
    if not (2 * core[0] <= x2 < 2 * core[2] and 2 * core[1] <= y2 < 2 * core[3]):
        return None
    return (x2 - 2 * core[0]) // (2 * tile), (y2 - 2 * core[1]) // (2 * tile)


# ==================================================================
# Group rules
# ==================================================================

def direction(design, masters, instance, pin):
    component = design.components.get(instance)
    if component is None or component.master not in masters:
        return None
    return masters[component.master].directions.get(pin)


def clock_cell_input(master):
    for prefix, pin in CLOCK_CELLS:
        if master.startswith(prefix):
            return pin
    return None


# Back from a net through clock buffers, inverters and gates to a port
def clock_root(design, masters, net):
    for _ in range(TRACE_DEPTH):
        pins = design.net_pins.get(net, [])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return ports[0], None
        drivers = [(instance, pin) for instance, pin in pins
                   if direction(design, masters, instance, pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, "net %s has %d drivers" % (net, len(drivers))
        instance, pin = drivers[0]
        master = design.components[instance].master
        clock_input = clock_cell_input(master)
        if clock_input is None:
            return None, "net %s is driven by %s (%s), not by a clock buffer, inverter or gate" \
                % (net, instance, master)
        net = design.pin_net.get((instance, clock_input))
        if net is None:
            return None, "pin %s of clock cell %s is open" % (clock_input, instance)
    return None, "no port within %d clock cells" % TRACE_DEPTH


def check_clock(design, masters, flop, clock_port, fault):
    net = design.pin_net.get((flop, FLOP_CLOCK))
    if net is None:
        fault("%s pin %s is open" % (flop, FLOP_CLOCK))
        return
    registers = [instance for instance, pin in design.net_pins[net]
                 if pin == FLOP_CLOCK and instance in design.components and not SPARE.match(instance)
                 and REGISTER.match(design.components[instance].master)]
    if not registers:
        fault("%s pin %s is on net %s, which clocks no other register" % (flop, FLOP_CLOCK, net))
    root, reason = clock_root(design, masters, net)
    if root is None:
        fault("%s pin %s is on net %s, not traced to %s: %s" % (flop, FLOP_CLOCK, net, clock_port, reason))
    elif root != clock_port:
        fault("%s pin %s is on net %s of %s, not of %s" % (flop, FLOP_CLOCK, net, root, clock_port))


def check_group(design, masters, tile, members, sizes, core, tile_size, clock_port, fault):
    missing = [role for role, _ in GROUP if role not in members]
    if missing:
        fault("group lacks %s" % ", ".join(missing))
    for role, component in sorted(members.items()):
        if role not in MASTERS:
            fault("%s has no role %s in a group" % (component.name, role))
            continue
        if component.master != MASTERS[role]:
            fault("%s is %s, not %s" % (component.name, component.master, MASTERS[role]))
        if component.status not in ("PLACED", "FIXED"):
            fault("%s is %s" % (component.name, component.status))
        elif component.master in sizes:
            place = centre_tile(component, sizes[component.master], core, tile_size)
            if place != tile:
                where = "outside the core" if place is None else "in tile %d,%d" % place
                fault("%s has its centre %s" % (component.name, where))

    tie_net = None
    if "tie" in members:
        tie_net = design.pin_net.get((members["tie"].name, TIE_PIN))
        if tie_net is None:
            fault("%s pin %s is open" % (members["tie"].name, TIE_PIN))
    names = {component.name for component in members.values()}
    if tie_net is not None:
        strangers = ["%s %s" % pin for pin in design.net_pins[tie_net] if pin[0] not in names]
        if strangers:
            shown = ", ".join(strangers[:4]) + (" and %d more" % (len(strangers) - 4) if len(strangers) > 4 else "")
            fault("tie net %s also reaches %s" % (tie_net, shown))

    for role, component in sorted(members.items()):
        if role == "tie" or role not in MASTERS or component.master not in masters:
            continue
        for pin, kind in sorted(masters[component.master].directions.items()):
            net = design.pin_net.get((component.name, pin))
            if kind == "INPUT" and role == "flop" and pin == FLOP_CLOCK:
                check_clock(design, masters, component.name, clock_port, fault)
            elif kind == "INPUT" and net is None:
                fault("%s pin %s is open, not on the tie net" % (component.name, pin))
            elif kind == "INPUT" and net != tie_net:
                fault("%s pin %s is on net %s, not on the tie net" % (component.name, pin, net))
            elif kind == "OUTPUT" and net is not None and len(design.net_pins[net]) > 1:
                fault("%s pin %s drives net %s with %s"
                      % (component.name, pin, net, plural(len(design.net_pins[net]) - 1, "other pin")))


# ==================================================================
# Census
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once per file")
parser.add_argument("--clock", default="clk_pipe", help="port of the clock tree of the spare flops")
args = parser.parse_args()

masters, sites = read_lef(args.lef)
for master in MASTERS.values():
    if master not in masters:
        stop("spare master %s is in no LEF" % master)
design = read_def(args.def_file)
core = core_area(design, sites, args.def_file)
tile_size = TILE_MICRONS * design.units
columns = -(-(core[2] - core[0]) // tile_size)
rows = -(-(core[3] - core[1]) // tile_size)
sizes = {name: tuple(round(size * design.units) for size in master.size)
         for name, master in masters.items() if not master.block}

faults = []
logic = {}
groups = {}
counts = {"logic": 0, "spare": 0, "physical": 0, "macro": 0}
unplaced = []
outside = []
for name, component in design.components.items():
    if component.master not in masters:
        stop("%s: master %s of %s is in no LEF" % (args.def_file, component.master, name))
    if SPARE.match(name):
        counts["spare"] += 1
        match = SPARE_NAME.match(name)
        if not match:
            faults.append((None, "%s does not name a tile and role" % name))
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        groups.setdefault(tile, {})[match.group(3)] = component
    elif masters[component.master].block:
        counts["macro"] += 1
    elif NOT_LOGIC.match(component.master):
        counts["physical"] += 1
    else:
        counts["logic"] += 1
        if component.status not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        tile = centre_tile(component, sizes[component.master], core, tile_size)
        if tile is None:
            outside.append(name)
            continue
        logic[tile] = logic.get(tile, 0) + 1

if not logic:
    stop("%s holds no placed logic cell" % args.def_file)
if unplaced:
    faults.append((None, "%s not placed, first %s" % (plural(len(unplaced), "logic cell"), unplaced[0])))
if outside:
    faults.append((None, "%s with the centre outside the core, first %s"
                   % (plural(len(outside), "logic cell"), outside[0])))

for tile in sorted(groups):
    if not (tile[0] < columns and tile[1] < rows):
        faults.append((tile, "group names a tile outside the core of %d x %d tiles" % (columns, rows)))
        continue
    check_group(design, masters, tile, groups[tile], sizes, core, tile_size, args.clock,
                lambda message, tile=tile: faults.append((tile, message)))
for tile in sorted(logic):
    if tile not in groups:
        faults.append((tile, "no spare group, %d logic cells" % logic[tile]))


# ==================================================================
# Report
# ==================================================================

microns = float(design.units)
print("DEF          %s" % args.def_file)
print("core         (%.3f %.3f) (%.3f %.3f) um, %d x %d tiles of %d um"
      % (tuple(value / microns for value in core) + (columns, rows, TILE_MICRONS)))
print("instances    %d logic, %d spare, %d tap, fill, decap or tie, %d macros"
      % (counts["logic"], counts["spare"], counts["physical"], counts["macro"]))
print()

faulty = {}
for tile, _ in faults:
    faulty[tile] = faulty.get(tile, 0) + 1
print("%6s %6s %12s  %s" % ("Column", "Row", "Logic cells", "Group"))
for row in range(rows):
    for column in range(columns):
        tile = (column, row)
        if tile not in groups:
            status = "missing" if tile in logic else "none"
        elif tile in faulty:
            status = "faulty, " + plural(faulty[tile], "fault")
        else:
            status = "complete"
        print("%6d %6d %12d  %s" % (column, row, logic.get(tile, 0), status))
print()

notes = sorted(tile for tile in groups if tile not in logic and tile[0] < columns and tile[1] < rows)
for tile in notes:
    print("NOTE  tile %d,%d: spare group in a tile without logic" % tile)
for tile, message in faults:
    print("FAIL  " + ("tile %d,%d: " % tile if tile else "") + message)
if notes or faults:
    print()

logic_tiles = len(logic)
lacking = sum(1 for tile in logic if tile not in groups or tile in faulty)
extra = ", %d more in tiles without logic" % len(notes) if notes else ""
if faults:
    print("SPARE FAIL: %s, %d of %d tiles that hold logic without a complete group in %s"
          % (plural(len(faults), "fault"), lacking, logic_tiles, args.def_file))
    sys.exit(1)
print("SPARE PASS: %d groups in %d tiles that hold logic%s" % (logic_tiles, logic_tiles, extra))
