# ------------------------------------------------------------------
# hold_cells.py    hold-buffer cells by path kind and name role
# ------------------------------------------------------------------

import argparse
import re
import sys

TOP = "tbe"
HOLD_MASTER = re.compile(r"^(HB[1-4]xp67)_ASAP7_75t_(R|L|SL)$")
HOLD_FAMILIES = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
WALK_MASTER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")
SRAM = "fakeram_256x128"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}

KINDS = ("input port", "scan hop", "SRAM input", "other")
ROLES = (("input buffer", r"input\d+$"),
         ("output buffer", r"output\d+$"),
         ("rebuffer", r"rebuffer\d+$"),
         ("load slew", r"load_slew\d+$"),
         ("hold", r"hold\d+$"),
         ("clock tree", r"clk(buf|load)"),
         ("split", r"split\d+$"))
ROLES = tuple((role, re.compile(pattern)) for role, pattern in ROLES)
OTHER_ROLE = "other name"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class ParseError(Exception):
    pass


def stop(message):
    print("HOLD CELLS ERROR: " + message)
    sys.exit(2)


# ==================================================================
# Netlist reader
# ==================================================================

def tokenize(text):
    tokens = []
    lines = []
    line = 1
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError("line %d: cannot read %r" % (line, text[position:position + 40]))
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            simple = SIMPLE_NAME.match(value[1:])
            tokens.append(("name", value[1:] if simple else value))
            lines.append(line)
        elif kind not in ("space", "comment"):
            tokens.append((kind, value))
            lines.append(line)
        line += value.count("\n")
        position = match.end()
    return tokens, lines


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, tokens, lines):
        self.tokens = tokens
        self.lines = lines
        self.index = 0

    def error(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        raise ParseError("line %d: %s" % (line, message))

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead]
        return ("end", "")

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.error("netlist ends early")
        if value is not None and token[1] != value:
            self.error("expected %r, found %r" % (value, token[1]))
        if kind is not None and token[0] != kind:
            self.error("expected a %s, found %r" % (kind, token[1]))
        self.index += 1
        return token[1]

    def integer(self):
        return int(self.take(kind="number"))

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error("expected 'module', found %r" % self.peek()[1])
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.error("port declarations in the module header are not read")
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            if self.peek()[0] == "end":
                self.error("module %s has no endmodule" % module.name)
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        word = self.peek()[1]
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declaration(module)
        elif word == "assign":
            self.assign(module)
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            self.error("unexpected %r" % word)

    def declaration(self, module):
        direction = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bits:
                module.ranges[name] = bits
            if direction == "input":
                module.inputs.append(name)
            elif direction in ("output", "inout"):
                module.outputs.append(name)
            elif direction in ("supply0", "supply1"):
                module.assigns.append(([name], [None]))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.error("instance array %s is not read" % name)
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error("instance %s connects by position" % name)
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.error("instance %s: expected ',' or ')' after pin %s" % (name, pin))
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    # A bit is a net name, "name[index]", or None for a constant.
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            return [None] * self.width(self.take())
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return [name]
        self.take("[")
        first = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            second = self.integer()
            self.take("]")
            step = -1 if first >= second else 1
            return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, first)]

    def width(self, number):
        if "'" not in number:
            return 1
        size = number.split("'")[0].strip()
        return int(size) if size else 32


def expand(module, bits):
    wide = []
    for bit in bits:
        if bit in module.ranges:
            msb, lsb = module.ranges[bit]
            step = -1 if msb >= lsb else 1
            wide += ["%s[%d]" % (bit, index) for index in range(msb, lsb + step, step)]
        else:
            wide.append(bit)
    return wide


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s (%s)" % (path, getattr(error, "strerror", None) or error))
    try:
        tokens, lines = tokenize(text)
        modules = Reader(tokens, lines).modules()
    except ParseError as error:
        stop("%s: %s" % (path, error))
    names = [module.name for module in modules]
    if TOP not in names:
        stop("%s holds no module %s (modules: %s)" % (path, TOP, " ".join(names) or "none"))
    if len(modules) != 1:
        stop("%s holds %d modules, a flat netlist has only %s" % (path, len(modules), TOP))
    return modules[0]


# ==================================================================
# Connectivity
# ==================================================================

class Graph:
    def __init__(self, module, path):
        self.module = module
        self.path = path
        self.driver = {}
        self.loads = {}
        self.output_net = {}
        self.input_net = {}
        self.sinks = {}

        for port in module.inputs:
            for bit in expand(module, [port]):
                self.drive(bit, ("port", port))
        for port in module.outputs:
            for bit in expand(module, [port]):
                self.loads.setdefault(bit, []).append(("port", port))

        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            if len(right) < len(left):
                right = [None] * (len(left) - len(right)) + right
            for target, source in zip(left, right[len(right) - len(left):]):
                if target is None:
                    stop("%s: assign to a constant" % path)
                self.drive(target, ("assign", source))
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", target))

        for number, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit in expand(module, bits):
                    if bit is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.drive(bit, ("cell", number))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", number, pin))
            if WALK_MASTER.match(master):
                ends = {pin: expand(module, bits) for pin, bits in pins.items()}
                # A spare buffer or inverter leaves its output open, so it
                # ends every walk that reaches it.
                if set(ends) == {"A"} and len(ends["A"]) == 1 and not HOLD_MASTER.match(master):
                    continue
                if set(ends) != {"A", "Y"} or len(ends["A"]) != 1 or len(ends["Y"]) != 1:
                    stop("%s: %s %s needs exactly pins A and Y of one bit" % (path, master, name))
                self.input_net[number] = ends["A"][0]
                self.output_net[number] = ends["Y"][0]

        # Output pins are known by name only, so a net that is read but
        # never driven points at a pin the table lacks.
        for net, loads in self.loads.items():
            if net not in self.driver:
                load = loads[0]
                if load[0] == "cell":
                    reader = "%s pin %s" % (module.instances[load[1]][1], load[2])
                else:
                    reader = "%s %s" % (load[0], load[1])
                stop("%s: net %s has no driver (read by %s)" % (path, net, reader))

    def drive(self, bit, source):
        if bit in self.driver:
            stop("%s: net %s has two drivers" % (self.path, bit))
        self.driver[bit] = source

    # Backward through buffers, HB cells and inverters only
    def from_input_port(self, number):
        net = self.input_net[number]
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return False
            if source[0] == "port":
                return True
            if source[0] == "assign":
                net = source[1]
                continue
            if source[1] not in self.input_net:
                return False
            net = self.input_net[source[1]]
        return False

    # Forward likewise: the scan and SRAM pins a net reaches
    def reached_sinks(self, start):
        if start in self.sinks:
            return self.sinks[start]
        stack = [(start, False)]
        pending = set()
        while stack:
            net, done = stack.pop()
            if done:
                found = set()
                for load in self.loads.get(net, []):
                    if load[0] == "cell":
                        master = self.module.instances[load[1]][0]
                        if load[2] == "SI" and SCAN_FLOP.match(master):
                            found.add("scan hop")
                        elif master == SRAM:
                            found.add("SRAM input")
                        elif load[1] in self.output_net:
                            found |= self.sinks.get(self.output_net[load[1]], set())
                    elif load[0] == "assign":
                        found |= self.sinks.get(load[1], set())
                self.sinks[net] = found
                continue
            if net in self.sinks or net in pending:
                continue
            pending.add(net)
            stack.append((net, True))
            for load in self.loads.get(net, []):
                if load[0] == "cell" and load[1] in self.output_net:
                    stack.append((self.output_net[load[1]], False))
                elif load[0] == "assign":
                    stack.append((load[1], False))
        return self.sinks[start]

    def kind(self, number):
        if self.from_input_port(number):
            return "input port"
        sinks = self.reached_sinks(self.output_net[number])
        for kind in ("scan hop", "SRAM input"):
            if kind in sinks:
                return kind
        return "other"


def role(name):
    name = name.lstrip("\\")
    for title, pattern in ROLES:
        if pattern.match(name):
            return title, None
    prefix = re.match(r"[A-Za-z_]*", name).group() or name[:1]
    return OTHER_ROLE, prefix


# ==================================================================
# Report
# ==================================================================

def table(title, rows, columns, counts):
    print("%-18s" % title + "".join("%12s" % column for column in columns) + "%10s" % "Total")
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        print("%-18s" % row + "".join("%12d" % value for value in values) + "%10d" % sum(values))
    totals = [sum(counts.get((row, column), 0) for row in rows) for column in columns]
    print("%-18s" % "total" + "".join("%12d" % value for value in totals) + "%10d" % sum(totals))
    print()


# Each limit gives its own verdict line, and either one fails the run.
def verdict(count, summary, limit):
    if limit is None:
        print("HOLD CELLS REPORT: " + summary)
        return True
    passed = count <= limit
    print("HOLD CELLS %s: %s, limit %d" % ("PASS" if passed else "FAIL", summary, limit))
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-on-ports", type=int, metavar="N",
                    help="fail when more than N HB cells sit on input-port paths")
parser.add_argument("--max-outside-repair", type=int, metavar="N",
                    help="fail when more than N HB cells are not named by hold repair")
args = parser.parse_args()
if args.max_on_ports is not None and args.max_on_ports < 0:
    stop("--max-on-ports must not be negative")
if args.max_outside_repair is not None and args.max_outside_repair < 0:
    stop("--max-outside-repair must not be negative")

module = read_netlist(args.netlist)
graph = Graph(module, args.netlist)

by_kind = {}
by_role = {}
by_role_kind = {}
other_prefixes = {}
hold_named_others = {}
by_repair_kind = {}
for number, (master, name, pins) in enumerate(module.instances):
    title, prefix = role(name)
    family = HOLD_MASTER.match(master)
    if title == "hold":
        group = "HB cells" if family else "BUF cells" if master.startswith("BUF") else "other cells"
        key = (graph.kind(number), group)
        by_repair_kind[key] = by_repair_kind.get(key, 0) + 1
    if not family:
        if title == "hold":
            hold_named_others[master] = hold_named_others.get(master, 0) + 1
        continue
    family = family.group(1)
    kind = graph.kind(number)
    for counts, key in ((by_kind, (kind, family)), (by_role, (title, family)), (by_role_kind, (title, kind))):
        counts[key] = counts.get(key, 0) + 1
    if prefix is not None:
        other_prefixes[prefix] = other_prefixes.get(prefix, 0) + 1

hold_cells = sum(by_kind.values())
on_ports = sum(count for (kind, _), count in by_kind.items() if kind == "input port")
roles = [title for title, _ in ROLES] + [OTHER_ROLE]
outside_roles = [title for title in roles if title != "hold"]
outside_repair = sum(count for (title, _), count in by_role.items() if title != "hold")

print("netlist      %s, module %s" % (args.netlist, module.name))
print("instances    %d, of them %d HB cells" % (len(module.instances), hold_cells))
print("outside      %d HB cells not named by hold repair" % outside_repair)
print()
table("Kind of path", KINDS, HOLD_FAMILIES, by_kind)
table("Name role", roles, HOLD_FAMILIES, by_role)
table("Name role", roles, KINDS, by_role_kind)
table("Hold repair", KINDS, ("HB cells", "BUF cells", "other cells"), by_repair_kind)
table("Outside repair", outside_roles, HOLD_FAMILIES, by_role)
for prefix, count in sorted(other_prefixes.items()):
    print("%-18s%-48s%10d" % (OTHER_ROLE, "prefix " + prefix, count))
for master, count in sorted(hold_named_others.items()):
    print("%-18s%-48s%10d" % ("hold, not HB", master, count))
if other_prefixes or hold_named_others:
    print()

ports_summary = "%d of %d HB cells on input-port paths in %s" % (on_ports, hold_cells, args.netlist)
outside_summary = "%d of %d HB cells outside hold repair in %s" % (outside_repair, hold_cells, args.netlist)
passed = verdict(on_ports, ports_summary, args.max_on_ports)
passed = verdict(outside_repair, outside_summary, args.max_outside_repair) and passed
sys.exit(0 if passed else 1)
