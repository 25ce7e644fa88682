# ------------------------------------------------------------------
# netlist_reader.py    connectivity of a DEF or flat netlist
# ------------------------------------------------------------------

import re

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")


class ReadError(Exception):
    pass


# ==================================================================
# Kit LEF
# ==================================================================

# Pin directions of every macro, by master name
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError("cannot read %s (%s)" % (path, error.strerror))
        for line in lines:
            words = line.split()
            if not words:
                continue
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
            elif pin is not None:
                if words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[macro][pin] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["END", macro]:
                macro = None
    if not directions:
        raise ReadError("no MACRO in %s" % " ".join(paths))
    return directions


# ==================================================================
# Connectivity
# ==================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}

    def connect(self, net, instance, pin):
        self.net_pins.setdefault(net, []).append((instance, pin))
        if instance != "PIN":
            if (instance, pin) in self.pin_net:
                raise ReadError("pin %s %s is on nets %s and %s" % (instance, pin, self.pin_net[(instance, pin)], net))
            self.pin_net[(instance, pin)] = net

    # The single pin that drives a net: an output of a cell or an input port
    def drivers(self, net, directions):
        found = []
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif directions.get(self.masters.get(instance), {}).get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found

    def cell_input(self, instance, directions):
        pins = [pin for pin, kind in directions.get(self.masters[instance], {}).items() if kind == "INPUT"]
        return pins[0] if len(pins) == 1 else None

    # Back from a net through buffers and inverters. Returns the driving
    # pin, the inverters passed and the cells passed; a driver of another
    # kind ends the trace.
    def trace_back(self, net, directions, through_gates=False, limit=256):
        inversions = 0
        passed = []
        for _ in range(limit):
            drivers = self.drivers(net, directions)
            if len(drivers) != 1:
                return None, inversions, passed, "net %s has %d drivers" % (net, len(drivers))
            instance, pin = drivers[0]
            if instance == "PIN":
                return drivers[0], inversions, passed, None
            master = self.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master) or (through_gates and CLOCK_GATE.match(master)):
                input_pin = "CLK" if CLOCK_GATE.match(master) else self.cell_input(instance, directions)
                if INVERTER.match(master):
                    inversions += 1
                passed.append(instance)
                net = self.pin_net.get((instance, input_pin))
                if net is None:
                    return None, inversions, passed, "pin %s of %s (%s) is open" % (input_pin, instance, master)
                continue
            return drivers[0], inversions, passed, None
        return None, inversions, passed, "more than %d buffers in a row from net %s" % (limit, net)

    # The clock gate nearest above a clock pin, or the port when none
    def clock_source(self, instance, pin, directions):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, "pin %s of %s is open" % (pin, instance)
        driver, _, _, reason = self.trace_back(net, directions)
        if driver is None:
            return None, reason
        if driver[0] == "PIN":
            return driver[1], None
        if CLOCK_GATE.match(self.masters[driver[0]]):
            return driver[0], None
        return None, "clock of %s is driven by %s (%s)" % (instance, driver[0], self.masters[driver[0]])

    # The port at the root of a clock pin, through gates
    def clock_root(self, instance, pin, directions):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, "pin %s of %s is open" % (pin, instance)
        driver, _, _, reason = self.trace_back(net, directions, through_gates=True)
        if driver is None:
            return None, reason
        if driver[0] != "PIN":
            return None, "clock of %s is driven by %s (%s)" % (instance, driver[0], self.masters[driver[0]])
        return driver[1], None


# ==================================================================
# DEF
# ==================================================================

# Statements begin with "-" and end with ";". Of a net only the pin
# list before its first "+" is kept, and routing lines are skipped.
def read_def(path):
    netlist = Netlist(path)
    section = None
    statement = None
    collecting = False
    try:
        file = open(path)
    except OSError as error:
        raise ReadError("cannot read %s (%s)" % (path, error.strerror))
    with file:
        for number, line in enumerate(file, 1):
            try:
                if section is None:
                    words = line.split()
                    if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if statement is None:
                    words = line.split()
                    if not words:
                        continue
                    if words == ["END", section]:
                        section = None
                        continue
                    if words[0] != "-":
                        raise ReadError("expected '-', found %r" % words[0])
                    statement = []
                    collecting = True
                elif collecting:
                    words = line.split()
                else:
                    words = None
                if collecting:
                    for word in words:
                        if section == "NETS" and word in ("+", ";"):
                            collecting = False
                            break
                        statement.append(word)
                if line.rstrip().endswith(";"):
                    finish(netlist, section, statement)
                    statement = None
            except (ReadError, IndexError, ValueError) as error:
                detail = str(error) if isinstance(error, ReadError) else "cannot read %r" % line.strip()[:60]
                raise ReadError("%s line %d: %s" % (path, number, detail))
    if section is not None or statement is not None:
        raise ReadError("%s ends inside %s" % (path, section))
    if not netlist.masters or not netlist.net_pins:
        raise ReadError("%s has no components or no nets" % path)
    return netlist


def finish(netlist, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        if name in netlist.masters:
            raise ReadError("component %s is listed twice" % name)
        netlist.masters[name] = master
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                netlist.places[name] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    elif section == "PINS":
        name = words[1]
        netlist.ports[name] = "INOUT"
        for index, word in enumerate(words):
            if word == "DIRECTION":
                netlist.ports[name] = words[index + 1]
    else:
        name = words[1]
        netlist.net_pins.setdefault(name, [])
        index = 2
        while index < len(words):
            if words[index] != "(" or words[index + 3] != ")":
                raise ReadError("net %s: cannot read its pins" % name)
            netlist.connect(name, words[index + 1], words[index + 2])
            index += 4


# ==================================================================
# Flat Verilog netlist
# ==================================================================

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# Instance names are kept as written in the DEF, with brackets escaped,
# so that both readers give the same names.
def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_verilog(path, top="tbe"):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if start is None:
        raise ReadError("%s holds no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    header = body.find(";")
    netlist = Netlist(path)
    for kind, high, low, names in DECLARATION.findall(body):
        for name in names.split(","):
            name = plain(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports["%s[%d]" % (name, bit)] = kind.upper()
            else:
                netlist.ports[name] = kind.upper()
    for match in STATEMENT.finditer(body, header + 1):
        master, name, connections = match.groups()
        if master in KEYWORDS:
            continue
        instance = def_name(plain(name))
        if instance in netlist.masters:
            raise ReadError("%s: instance %s is listed twice" % (path, instance))
        netlist.masters[instance] = master
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            net = plain(net)
            netlist.connect(net, instance, pin)
            if net in netlist.ports:
                netlist.connect(net, "PIN", net)
    for net, pins in netlist.net_pins.items():
        seen = set()
        pins[:] = [pin for pin in pins if not (pin in seen or seen.add(pin))]
    if not netlist.masters:
        raise ReadError("%s: module %s has no instances" % (path, top))
    return netlist
