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
    record["inputs"] = inputs
    record["output"] = [pin for pin, data in cell["pins"].items() if data is outputs[0]][0]
    record["function"] = outputs[0]["function"]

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
            record["mixed"] = operators(stage["tree"]) == {"and", "or"}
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
# Transistor netlists
# ==================================================================

RAILS = {"n": "VSS", "p": "VDD"}
DEVICE_MODEL = re.compile(r"^(n|p)mos", re.IGNORECASE)
PARAMETER = re.compile(r"^\w+=\S+$")


def read_netlist(path):
    """Subcircuits of one CDL file: pins and MOS devices. Every line that
    is not a comment must be read, or the file is refused."""
    lines = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip()
            if text.startswith("+") and lines:
                lines[-1] = (lines[-1][0], lines[-1][1] + " " + text[1:])
            else:
                lines.append((number, text))

    cells = {}
    cell = None
    for number, text in lines:
        words = text.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT" and cell is None and len(words) >= 2 and words[1] not in cells:
            cell = {"pins": words[2:], "devices": []}
            cells[words[1]] = cell
        elif keyword == ".ENDS" and cell is not None:
            cell = None
        elif keyword.startswith("M") and cell is not None and len(words) >= 6 \
                and DEVICE_MODEL.match(words[5]) and all(PARAMETER.match(word) for word in words[6:]):
            cell["devices"].append({"name": words[0], "type": words[5][0].lower(),
                                    "drain": words[1], "gate": words[2], "source": words[3]})
        else:
            fail("%s:%d: cannot read '%s'" % (path, number, text.strip()))
    if cell is not None:
        fail("%s: last subcircuit has no .ENDS" % path)
    if not cells:
        fail("%s: no subcircuit read" % path)
    return cells


def other_end(device, node):
    return device["source"] if device["drain"] == node else device["drain"]


def output_inverter(cell, output):
    """Input node of the inverter that drives the output pin, or None when
    the output is driven in some other way."""
    devices = [device for device in cell["devices"] if output in (device["drain"], device["source"])]
    gates = {device["gate"] for device in devices}
    if len(gates) != 1 or {device["type"] for device in devices} != {"n", "p"}:
        return None
    if any(other_end(device, output) != RAILS[device["type"]] for device in devices):
        return None
    node = gates.pop()
    return None if node in cell["pins"] else node


def read_stage(name, cell, node):
    """Devices of the complementary stage that drives an internal node,
    followed from the node through series nodes to the rails."""
    rails = set(RAILS.values())
    devices, nodes, frontier = [], {node}, [node]
    while frontier:
        current = frontier.pop()
        for device in cell["devices"]:
            if device in devices or current not in (device["drain"], device["source"]):
                continue
            devices.append(device)
            for end in (device["drain"], device["source"]):
                if end not in nodes and end not in rails:
                    nodes.add(end)
                    frontier.append(end)

    gates = {device["gate"] for device in cell["devices"]}
    for series in nodes - {node}:
        if series in cell["pins"] or series in gates:
            fail("%s: node %s in the stage of %s is a pin or a gate" % (name, series, node))
        types = {device["type"] for device in devices if series in (device["drain"], device["source"])}
        if len(types) != 1:
            fail("%s: node %s in the stage of %s joins n and p devices" % (name, series, node))
    for device in devices:
        wrong = set(RAILS.values()) - {RAILS[device["type"]]}
        if wrong & {device["drain"], device["source"]}:
            fail("%s: %s in the stage of %s ends on the wrong rail" % (name, device["name"], node))
    if {device["type"] for device in devices} != {"n", "p"}:
        fail("%s: the stage of %s lacks a pull-up or pull-down network" % (name, node))
    return devices


def conducts(devices, node, kind, values):
    """A path of on devices of one kind from the node to their rail."""
    reached, frontier = {node}, [node]
    while frontier:
        current = frontier.pop()
        for device in devices:
            if device["type"] != kind or current not in (device["drain"], device["source"]):
                continue
            if values[device["gate"]] != (kind == "n"):
                continue
            end = other_end(device, current)
            if end == RAILS[kind]:
                return True
            if end not in reached:
                reached.add(end)
                frontier.append(end)
    return False


def longest_stack(devices, node, kind):
    """Most devices of one kind on a simple path from the node to its rail."""
    def walk(current, visited):
        longest = 0
        for device in devices:
            if device["type"] != kind or current not in (device["drain"], device["source"]):
                continue
            end = other_end(device, current)
            if end == RAILS[kind]:
                longest = max(longest, 1)
            elif end not in visited and end not in RAILS.values():
                rest = walk(end, visited | {end})
                if rest:
                    longest = max(longest, rest + 1)
        return longest
    return walk(node, {node})


def node_value(name, cell, node, values, stages, active=frozenset()):
    """Logic value of an internal node for the pin values given, through
    the stages that drive it and its gates."""
    if node in values:
        return values[node]
    if node in active:
        fail("%s: node %s is in a loop" % (name, node))
    if node not in stages:
        stages[node] = read_stage(name, cell, node)
    devices = stages[node]
    for gate in sorted({device["gate"] for device in devices}):
        if gate not in values:
            if gate in cell["pins"]:
                fail("%s: pin %s drives a gate but is no input" % (name, gate))
            node_value(name, cell, gate, values, stages, active | {node})
    down = conducts(devices, node, "n", values)
    up = conducts(devices, node, "p", values)
    if down == up:
        fail("%s: node %s %s" % (name, node, "is driven both ways" if down else "floats"))
    values[node] = bool(up)
    return values[node]


def first_stage(record, cell):
    """The stage ahead of the output inverter, read from the netlist and
    held against the complement of the Liberty function; None when the
    output is driven by no inverter."""
    name, inputs = record["name"], record["inputs"]
    node = output_inverter(cell, record["output"])
    if node is None:
        return None
    stages = {}
    stages[node] = devices = read_stage(name, cell, node)
    gates = sorted({device["gate"] for device in devices})
    internal = [gate for gate in gates if gate not in inputs]

    # Conduction over the stage's own gates
    pull_down = 0
    for row in range(1 << len(gates)):
        values = {gate: bool(row >> index & 1) for index, gate in enumerate(gates)}
        down = conducts(devices, node, "n", values)
        up = conducts(devices, node, "p", values)
        if down == up and not internal:
            fail("%s: the stage of %s %s" % (name, node, "fights" if down else "floats"))
        pull_down |= down << row

    # Against the Liberty function, over the cell's inputs
    complement = Expression("!(%s)" % record["function"], inputs).table
    for row in range(1 << len(inputs)):
        values = {pin: bool(row >> index & 1) for index, pin in enumerate(inputs)}
        if node_value(name, cell, node, values, stages) != bit(complement, row):
            fail("%s: the netlist's stage at %s differs from the complement of %s at inputs %s"
                 % (name, node, record["function"],
                    " ".join("%s=%d" % (pin, values[pin]) for pin in inputs)))

    tree = read_once(prime_implicants(pull_down, len(gates)))
    if internal:
        kind = "compound"
    elif tree is None:
        kind = "not read-once"
    elif operators(tree) == {"and", "or"}:
        kind = "AOI/OAI"
    else:
        kind = "INV/NAND/NOR"
    factored = "" if not tree else "!" + formula(tree, gates) if tree[0] == "input" \
        else "!(%s)" % formula(tree, gates)
    return {"node": node, "kind": kind, "gates": gates, "factored": factored,
            "down": longest_stack(devices, node, "n"), "up": longest_stack(devices, node, "p")}


JUDGED = {"non-inverting", "AOI/OAI", "INV/NAND/NOR", "binate", "inverting, not series-parallel"}


def read_stages(records, netlists):
    """First stage of every combinational cell that the netlists build
    with an output inverter."""
    for name in sorted(records):
        record = records[name]
        record["stage"] = None
        if record["class"] not in JUDGED:
            continue
        if name not in netlists:
            fail("%s is in the libraries but in none of the netlists" % name)
        stage = first_stage(record, netlists[name])
        record["stage"] = stage

        # An AO or OA cell must be built as the inverting gate of its
        # complement, with the stacks that the Liberty function gives.
        if record.get("mixed") or stage and stage["kind"] == "AOI/OAI":
            if not stage or stage["kind"] != "AOI/OAI":
                fail("%s: the netlist builds no AOI or OAI stage ahead of an output inverter" % name)
            if not record.get("mixed"):
                fail("%s: the netlist holds an AOI or OAI stage that the Liberty function does not give"
                     % name)
            if (stage["down"], stage["up"]) != (record["down"], record["up"]):
                fail("%s: the netlist's stage has stacks %d / %d, the Liberty function %d / %d"
                     % (name, stage["down"], stage["up"], record["down"], record["up"]))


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


# The wider reading also bans a cell whose first stage, ahead of the
# output inverter, is an AOI or OAI gate with a three-device stack.
def wide_reason(record):
    reasons = banned_reason(record)
    stage = record.get("stage")
    if stage and stage["kind"] == "AOI/OAI" and max(stage["down"], stage["up"]) >= STACK_LIMIT:
        reasons.append("stage")
    return reasons


def listed_stacks(record, reasons):
    if "stage" in reasons:
        return record["stage"]["down"], record["stage"]["up"]
    return record["down"], record["up"]


def flavourless(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def write_list(path, banned, title, source):
    with open(path, "w") as file:
        file.write("# %s\n" % title)
        file.write("# Generated by %s from %s.\n" % (GENERATOR, source))
        file.write("# One cell a line; lines that start with # are comments.\n")
        for name in sorted(banned):
            file.write(name + "\n")


def write_kinds(path, records, banned, title):
    with open(path, "w") as file:
        file.write("# %s\n" % title)
        file.write("# Generated by %s. Columns: cell, kinds, pull-down stack, pull-up stack.\n"
                   % GENERATOR)
        for name in sorted(banned):
            down, up = listed_stacks(records[name], banned[name])
            file.write("%s %s %d %d\n" % (name, ",".join(banned[name]), down, up))


def table_rst(header, rows, widths=None):
    columns = list(zip(header, *rows))
    widths = widths or [max(len(text) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, records, banned, wide, libraries, flavours):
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

    def first_stacks(record):
        stage = record.get("stage")
        return (stage["down"], stage["up"]) if stage else (record["down"], record["up"])

    # One row per kind, with its drives, where function and stacks agree
    def grouped(chosen, columns):
        groups = {}
        for record in chosen:
            groups.setdefault((record["base"],) + tuple(columns(record)), []).append(record)
        rows = []
        for key in sorted(groups):
            drives = ", ".join("x" + CELL_NAME.match(record["name"]).group("drive")
                               + (CELL_NAME.match(record["name"]).group("variant") or "")
                               for record in groups[key])
            rows.append(["%s (%s)" % (key[0], drives)] + list(key[1:]))
        return rows

    rule_rows = row_cells(lambda record: record["class"] == "AOI/OAI" or record["xp33"])
    stage_rows = row_cells(lambda record: record.get("stage") and record["stage"]["kind"] == "AOI/OAI")
    outside_rows = row_cells(lambda record: record["class"] in ("INV/NAND/NOR", "non-inverting")
                             and max(first_stacks(record)) >= STACK_LIMIT
                             and record["name"] not in wide)
    banned_rvt = len([name for name in banned if name in rvt_names])
    wide_rvt = len([name for name in wide if name in rvt_names])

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
        % (len(rvt_names), banned_rvt),
        "in each flavour by the rule as worded, %d names in all. The AOI and OAI"
        % len(banned),
        "cells and the xp33 cells are listed below by their RVT names without the",
        "suffix, with the longest series stack of the pull-down (n) and pull-up (p)",
        "networks.",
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
        "The kit's transistor netlists build the AO and OA cells below as an AOI",
        "or OAI stage followed by an output inverter. The stage and its stacks are",
        "read from the netlist of each flavour, and they equal the complement of",
        "the Liberty function and the stacks derived from it. Under the wider",
        "reading a stack of three or more in this first stage bans the cell, which",
        "bans %d more cells in each flavour, %d names in all with those above."
        % (wide_rvt - banned_rvt, len(wide)),
        "",
    ]
    rows = grouped(stage_rows, lambda record: (
        record["stage"]["factored"], "%d / %d" % first_stacks(record),
        "banned, three-stack first stage" if "stage" in wide.get(record["name"], []) else "allowed"))
    lines.append(table_rst(["Cells", "First stage", "Stacks (n / p)", "Verdict, wider reading"], rows))
    lines += [
        "",
        "The cells below keep a stack of three or more devices in one network",
        "but are outside both readings. For a non-inverting cell the stacks are",
        "those of its first stage, read from the netlist.",
        "",
    ]
    rows = grouped(outside_rows, lambda record: (record["factored"], "%d / %d" % first_stacks(record)))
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
parser.add_argument("--netlist", action="append", default=[],
                    help="transistor netlist (CDL) of one flavour, once per flavour")
parser.add_argument("--list", help="banned cell list to write")
parser.add_argument("--kinds", help="kinds and stacks of the banned cells to write")
parser.add_argument("--wide-list", help="banned cell list of the wider reading to write")
parser.add_argument("--wide-kinds", help="kinds and stacks of the wider reading to write")
parser.add_argument("--rst", help="datasheet table to write")
args = parser.parse_args()
if (args.wide_list or args.wide_kinds or args.rst) and not args.netlist:
    fail("the wider reading and the datasheet table need the kit's netlists (--netlist)")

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

# First stages from the netlists
netlists = {}
for path in args.netlist:
    if not os.path.exists(path):
        fail("netlist %s is not installed" % path)
    for name, cell in read_netlist(path).items():
        if name in netlists:
            fail("%s is in more than one netlist" % name)
        netlists[name] = cell
if args.netlist:
    read_stages(records, netlists)

# Every flavour must hold the same cells with the same functions, first
# stages and verdicts.
flavours = sorted({CELL_NAME.match(name).group("flavour")
                   for name in records if CELL_NAME.match(name)})
bases = {}
for name, record in records.items():
    parts = CELL_NAME.match(name)
    if parts:
        stage = record.get("stage")
        bases.setdefault(flavourless(name), {})[parts.group("flavour")] = \
            (functions[name], tuple(banned_reason(record)), tuple(wide_reason(record)),
             stage and (stage["kind"], stage["factored"], stage["down"], stage["up"]))
for key, versions in bases.items():
    if sorted(versions) != flavours or len(set(versions.values())) != 1:
        fail("%s differs between flavours %s" % (key, " ".join(sorted(versions))))

banned = {name: banned_reason(record) for name, record in records.items() if banned_reason(record)}
if not banned:
    fail("no cell is banned, which the kit cannot give")
wide = {name: wide_reason(record) for name, record in records.items() if wide_reason(record)}
if args.netlist and not [reasons for reasons in wide.values() if "stage" in reasons]:
    fail("no first stage is banned, which the kit's AO and OA cells cannot give")

if args.list:
    write_list(args.list, banned, "banned_cells.txt    cells that the kit update bans",
               "the Liberty functions of the flow's libraries")
if args.kinds:
    write_kinds(args.kinds, records, banned, "banned_kinds.txt    kind and stacks of every banned cell")
if args.wide_list:
    write_list(args.wide_list, wide, "banned_cells_wide.txt    cells banned under the wider reading",
               "the Liberty functions and the kit's transistor netlists")
if args.wide_kinds:
    write_kinds(args.wide_kinds, records, wide,
                "banned_kinds_wide.txt    kind and stacks under the wider reading")
if args.rst:
    write_rst(args.rst, records, banned, wide, libraries, flavours)


def counts(lists):
    result = {}
    for reasons in lists.values():
        for reason in reasons:
            result[reason] = result.get(reason, 0) + 1
    return result


narrow_counts = counts(banned)
print("banned cells: %d of %d in %d libraries (xp33 %d, three-stack AOI/OAI %d), flavours %s"
      % (len(banned), len(records), len(libraries), narrow_counts.get("xp33", 0),
         narrow_counts.get("stack", 0), " ".join(flavours)))
if args.netlist:
    wide_counts = counts(wide)
    print("wider reading: %d cells (xp33 %d, three-stack AOI/OAI %d, three-stack first stage %d), "
          "stages read from %d netlists"
          % (len(wide), wide_counts.get("xp33", 0), wide_counts.get("stack", 0),
             wide_counts.get("stage", 0), len(args.netlist)))
