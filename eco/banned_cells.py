# ------------------------------------------------------------------
# banned_cells.py    kit update cell bans from Liberty functions
# ------------------------------------------------------------------

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys

GENERATOR = "eco/banned_cells.py"
STACK_LIMIT = 3
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>[0-9]*p?[0-9]+)(?P<variant>f|DC)?"
                       r"_ASAP7_75t_(?P<flavour>R|L|SL)$")


def fail(message):
    sys.exit("banned_cells.py: " + message)


# ==================================================================
# Libraries of the flow
# ==================================================================

# The flow's own scripts name the libraries, so they are asked rather than
# repeated here: every corner of every flavour that the layout reads.
def flow_libraries(kit_script, corner_script, platform_dir):
    script = "source %s\nsource %s\nforeach code {SS TT FF} {puts [join [corner_libraries $code] \\n]}\n" \
             % (kit_script, corner_script)
    environment = dict(os.environ, PLATFORM_DIR=platform_dir, FLOW_BUILD="build/flow")
    result = subprocess.run(["tclsh"], input=script, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("tclsh could not list the libraries: " + result.stderr.strip())
    libraries = [line for line in result.stdout.split("\n") if line]
    if not libraries:
        fail("the flow's scripts name no library")
    return libraries


# ==================================================================
# Liberty reading
# ==================================================================

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
STATE_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}


def read_liberty(path):
    """Cells of one library: pins with direction and function, and
    whether the cell holds state."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    with opener(path, "rt") as file:
        for line in file:
            # Most lines are table values, which need no parsing.
            if "{" not in line and "}" not in line and "direction" not in line \
                    and "function" not in line:
                continue
            code = re.sub(r'"[^"]*"', '""', line)
            group = GROUP.match(line)
            if group and "{" in code:
                kind, name = group.groups()
                stack.append((kind, name))
                if len(stack) == 2 and kind == "cell":
                    cells[name] = {"pins": {}, "state": False}
                elif len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if kind == "pin":
                        cell["pins"][name] = {"direction": None, "function": None}
                    elif kind in STATE_GROUPS:
                        cell["state"] = True
                opened = code.count("{") - 1
            else:
                opened = code.count("{")
                attribute = ATTRIBUTE.match(line)
                if attribute and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
                    key, value = attribute.groups()
                    if key in ("direction", "function"):
                        cells[stack[1][1]]["pins"][stack[2][1]][key] = value.strip('"')
            stack.extend([("", "")] * opened)
            for _ in range(code.count("}")):
                if not stack:
                    fail("%s: unbalanced braces" % path)
                stack.pop()
    if stack:
        fail("%s: %d groups left open" % (path, len(stack)))
    if not cells:
        fail("%s: no cell read" % path)
    return cells


# ==================================================================
# Boolean functions
# ==================================================================

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def tokens(text):
    result = []
    for match in TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            result.append(("name", name))
        elif constant:
            result.append(("constant", int(constant)))
        elif symbol and not symbol.isspace():
            result.append(("symbol", symbol))
    return result


class Expression:
    """Liberty function as a truth table over its inputs, one bit a row.
    Precedence from high to low: ! and ', ^, * & and adjacency, + |."""

    def __init__(self, text, inputs):
        self.inputs = inputs
        self.rows = 1 << len(inputs)
        self.full = (1 << self.rows) - 1
        self.tokens = tokens(text)
        self.position = 0
        self.table = self.parse_or()
        if self.position != len(self.tokens):
            fail("cannot read function '%s'" % text)

    def variable(self, index):
        return sum(1 << row for row in range(self.rows) if row >> index & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_and()
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.take()
            value |= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_xor()
        while True:
            token = self.peek()
            if token in (("symbol", "*"), ("symbol", "&")):
                self.take()
            elif not (token[0] in ("name", "constant") or token in (("symbol", "("), ("symbol", "!"))):
                return value
            value &= self.parse_xor()

    def parse_xor(self):
        value = self.parse_not()
        while self.peek() == ("symbol", "^"):
            self.take()
            value ^= self.parse_not()
        return value

    def parse_not(self):
        kind, text = self.take()
        if (kind, text) == ("symbol", "!"):
            value = self.full ^ self.parse_not()
        elif (kind, text) == ("symbol", "("):
            value = self.parse_or()
            if self.take() != ("symbol", ")"):
                fail("unbalanced parentheses")
        elif kind == "name":
            if text not in self.inputs:
                fail("function names unknown pin %s" % text)
            value = self.variable(self.inputs.index(text))
        elif kind == "constant":
            value = self.full if text else 0
        else:
            fail("unexpected '%s' in function" % text)
        while self.peek() == ("symbol", "'"):
            self.take()
            value ^= self.full
        return value


def bit(table, row):
    return table >> row & 1


def unateness(table, count):
    """Per input: +1 positive unate, -1 negative unate, 0 binate,
    None if the function does not depend on it."""
    result = []
    for index in range(count):
        rises = falls = False
        for row in range(1 << count):
            if row >> index & 1:
                continue
            low, high = bit(table, row), bit(table, row | 1 << index)
            rises |= high > low
            falls |= high < low
        result.append(None if not (rises or falls) else 0 if rises and falls else 1 if rises else -1)
    return result


def prime_implicants(table, count):
    """Minimal true points of a positive unate function, as sets of inputs."""
    primes = []
    for row in range(1 << count):
        if not bit(table, row):
            continue
        if all(not bit(table, row & ~(1 << index)) for index in range(count) if row >> index & 1):
            primes.append(frozenset(index for index in range(count) if row >> index & 1))
    return primes


# ==================================================================
# Series-parallel networks
# ==================================================================

# A positive function with a read-once and-or form is built as one
# series-parallel network: AND in series, OR in parallel. The form is
# recovered from the prime implicants. Inputs that never share an implicant
# split an OR, and inputs that share every implicant split an AND.

def components(nodes, linked):
    remaining = set(nodes)
    groups = []
    while remaining:
        group = {remaining.pop()}
        frontier = list(group)
        while frontier:
            node = frontier.pop()
            for other in list(remaining):
                if linked(node, other):
                    remaining.discard(other)
                    group.add(other)
                    frontier.append(other)
        groups.append(frozenset(group))
    return sorted(groups, key=lambda group: min(group))


def read_once(primes):
    """Tree of ("and"|"or", children) or ("input", index), or None."""
    support = frozenset().union(*primes)
    if len(primes) == 1:
        inputs = sorted(primes[0])
        return ("input", inputs[0]) if len(inputs) == 1 else ("and", [("input", index) for index in inputs])

    together = lambda a, b: any(a in prime and b in prime for prime in primes)
    groups = components(support, together)
    if len(groups) > 1:
        children = [read_once([prime for prime in primes if prime <= group]) for group in groups]
        return None if None in children else ("or", children)

    groups = components(support, lambda a, b: not together(a, b))
    if len(groups) > 1:
        parts = [sorted({prime & group for prime in primes}, key=sorted) for group in groups]
        product = {frozenset().union(*choice) for choice in itertools.product(*parts)}
        if product != set(primes):
            return None
        children = [read_once(part) for part in parts]
        return None if None in children else ("and", children)
    return None


def operators(tree):
    if tree[0] == "input":
        return set()
    return {tree[0]}.union(*(operators(child) for child in tree[1]))


def formula(tree, names, top=True):
    if tree[0] == "input":
        return names[tree[1]]
    joint = "*" if tree[0] == "and" else " + "
    text = joint.join(formula(child, names, False) for child in tree[1])
    return text if top or tree[0] == "and" and all(child[0] == "input" for child in tree[1]) \
        else "(" + text + ")"


# ==================================================================
# Cell analysis
# ==================================================================

def analyse(name, cell):
    record = {"name": name, "class": None, "factored": "", "down": 0, "up": 0, "xp33": False}
    parts = CELL_NAME.match(name)
    record["base"] = parts.group("base") if parts else name
    record["xp33"] = bool(parts) and parts.group("drive") == "p33"

    if cell["state"]:
        record["class"] = "sequential"
        return record
    inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
    outputs = [data for data in cell["pins"].values()
               if data["direction"] == "output" and data["function"]]
    if len(outputs) != 1:
        record["class"] = "multiple outputs" if outputs else "no logic function"
        return record

    table = Expression(outputs[0]["function"], inputs).table
    unate = unateness(table, len(inputs))
    used = [index for index, sense in enumerate(unate) if sense is not None]
    if not used:
        record["class"] = "constant"
        return record
    senses = {unate[index] for index in used}
    if senses == {1}:
        # AND, OR, AO, OA and buffers: a non-inverting cell is at least two
        # stages, and its function does not tell how the first is built.
        record["class"] = "non-inverting"
        complement = Expression("!(%s)" % outputs[0]["function"], inputs).table
        stage = network(complement, inputs)
        record.update(down=stage["down"], up=stage["up"])
        if stage["tree"]:
            record["factored"] = formula(stage["tree"], inputs)
        return record
    if senses != {-1}:
        record["class"] = "binate"
        return record

    stage = network(table, inputs)
    record.update(stage)
    if stage["tree"] is None:
        record["class"] = "inverting, not series-parallel"
    elif operators(stage["tree"]) == {"and", "or"}:
        record["class"] = "AOI/OAI"
    else:
        record["class"] = "INV/NAND/NOR"
    return record


def network(table, inputs):
    """Stacks of one complementary stage whose output function, negative
    unate in every input that it uses, is the table given."""
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    pull_down = full ^ table
    # Pull-up devices conduct on a low input, so the pull-up function is
    # read with every input inverted.
    pull_up = 0
    for row in range(1 << count):
        if bit(table, row ^ ((1 << count) - 1)):
            pull_up |= 1 << row
    down_primes = prime_implicants(pull_down, count)
    up_primes = prime_implicants(pull_up, count)
    tree = read_once(down_primes)
    return {
        "tree": tree,
        "down": max(len(prime) for prime in down_primes),
        "up": max(len(prime) for prime in up_primes),
        "factored": "" if not tree else "!" + formula(tree, inputs) if tree[0] == "input"
        else "!(%s)" % formula(tree, inputs),
    }


# ==================================================================
# Outputs
# ==================================================================

def banned_reason(record):
    reasons = []
    if record["xp33"]:
        reasons.append("xp33")
    if record["class"] == "AOI/OAI" and max(record["down"], record["up"]) >= STACK_LIMIT:
        reasons.append("stack")
    return reasons


def flavourless(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def write_list(path, banned):
    with open(path, "w") as file:
        file.write("# banned_cells.txt    cells that the kit update bans\n")
        file.write("# Generated by %s from the Liberty functions of the flow's libraries.\n" % GENERATOR)
        file.write("# One cell a line; lines that start with # are comments.\n")
        for name in sorted(banned):
            file.write(name + "\n")


def write_kinds(path, records, banned):
    with open(path, "w") as file:
        file.write("# banned_kinds.txt    kind and stacks of every banned cell\n")
        file.write("# Generated by %s. Columns: cell, kinds, pull-down stack, pull-up stack.\n"
                   % GENERATOR)
        for name in sorted(banned):
            record = records[name]
            file.write("%s %s %d %d\n" % (name, ",".join(banned[name]), record["down"], record["up"]))


def table_rst(header, rows, widths=None):
    columns = list(zip(header, *rows))
    widths = widths or [max(len(text) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, records, banned, libraries, flavours):
    rvt_names = {name for name in records if name.endswith("_ASAP7_75t_R")}
    by_base = {}
    for name in rvt_names:
        by_base.setdefault(records[name]["base"], []).append(records[name])

    def row_cells(predicate):
        rows = []
        for base in sorted(by_base):
            chosen = [record for record in by_base[base] if predicate(record)]
            for record in sorted(chosen, key=lambda record: record["name"]):
                rows.append(record)
        return rows

    rule_rows = row_cells(lambda record: record["class"] == "AOI/OAI" or record["xp33"])
    outside_rows = row_cells(lambda record: record["class"] in ("INV/NAND/NOR", "non-inverting")
                             and max(record["down"], record["up"]) >= STACK_LIMIT
                             and not record["xp33"])

    lines = [
        ".. " + "-" * 66,
        ".. kit_update_cells.rst    banned cells of the kit update",
        ".. " + "-" * 66,
        "",
        ".. Generated by %s (make eco-kit-doc); do not edit." % GENERATOR,
        "",
        "The flow reads %d libraries (flavours %s at SS, TT and FF), which hold"
        % (len(libraries), ", ".join(flavours)),
        "%d cells in each flavour with the same functions. Of these, %d are banned"
        % (len(rvt_names), len([name for name in banned if name in rvt_names])),
        "in each flavour, %d names in all. The AOI and OAI cells and the xp33 cells"
        % len(banned),
        "are listed below by their RVT names without the suffix, with the longest",
        "series stack of the pull-down (n) and pull-up (p) networks.",
        "",
    ]
    rows = []
    for record in rule_rows:
        reasons = banned_reason(record)
        verdict = "banned, " + " and ".join("three-stack" if reason == "stack" else reason
                                            for reason in reasons) if reasons else "allowed"
        function = record["factored"] or record["class"]
        stacks = "%d / %d" % (record["down"], record["up"]) if record["down"] else "-"
        rows.append([flavourless(record["name"]), function, stacks, verdict])
    lines.append(table_rst(["Cell", "Function", "Stacks (n / p)", "Verdict"], rows))
    lines += [
        "",
        "The cells below keep a stack of three or more devices in one network",
        "but are outside the rule. For a non-inverting cell the stacks are those",
        "of its first stage, taken as the inverting gate of the complement.",
        "",
    ]
    groups = {}
    for record in outside_rows:
        groups.setdefault(record["base"], []).append(record)
    rows = []
    for base in sorted(groups):
        first = groups[base][0]
        drives = ", ".join("x" + CELL_NAME.match(record["name"]).group("drive")
                           + (CELL_NAME.match(record["name"]).group("variant") or "")
                           for record in groups[base])
        rows.append(["%s (%s)" % (base, drives), first["factored"],
                     "%d / %d" % (first["down"], first["up"])])
    lines.append(table_rst(["Cells", "Function", "Stacks (n / p)"], rows))
    lines.append("")
    with open(path, "w") as file:
        file.write("\n".join(lines))


# ==================================================================
# Command line
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, help="installed kit folder")
parser.add_argument("--kit-script", default="flow/kit.tcl")
parser.add_argument("--corner-script", default="flow/corners.tcl")
parser.add_argument("--list", help="banned cell list to write")
parser.add_argument("--kinds", help="kinds and stacks of the banned cells to write")
parser.add_argument("--rst", help="datasheet table to write")
args = parser.parse_args()

libraries = flow_libraries(args.kit_script, args.corner_script, args.platform)
records = {}
functions = {}
for path in libraries:
    if not os.path.exists(path):
        fail("library %s is not installed" % path)
    for name, cell in read_liberty(path).items():
        signature = tuple(sorted((pin, data["direction"], data["function"])
                                 for pin, data in cell["pins"].items()))
        if functions.setdefault(name, signature) != signature:
            fail("%s has different pins or functions in %s" % (name, path))
        if name not in records:
            records[name] = analyse(name, cell)

# Every flavour must hold the same cells with the same functions and verdicts.
flavours = sorted({CELL_NAME.match(name).group("flavour")
                   for name in records if CELL_NAME.match(name)})
bases = {}
for name, record in records.items():
    parts = CELL_NAME.match(name)
    if parts:
        bases.setdefault(flavourless(name), {})[parts.group("flavour")] = \
            (functions[name], tuple(banned_reason(record)))
for key, versions in bases.items():
    if sorted(versions) != flavours or len(set(versions.values())) != 1:
        fail("%s differs between flavours %s" % (key, " ".join(sorted(versions))))

banned = {name: banned_reason(record) for name, record in records.items() if banned_reason(record)}
if not banned:
    fail("no cell is banned, which the kit cannot give")

if args.list:
    write_list(args.list, banned)
if args.kinds:
    write_kinds(args.kinds, records, banned)
if args.rst:
    write_rst(args.rst, records, banned, libraries, flavours)

counts = {}
for reasons in banned.values():
    for reason in reasons:
        counts[reason] = counts.get(reason, 0) + 1
print("banned cells: %d of %d in %d libraries (xp33 %d, three-stack AOI/OAI %d), flavours %s"
      % (len(banned), len(records), len(libraries), counts.get("xp33", 0),
         counts.get("stack", 0), " ".join(flavours)))
