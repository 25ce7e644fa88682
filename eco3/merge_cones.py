# ------------------------------------------------------------------
# merge_cones.py    remapped cones put back into the block netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
PREFIX = "remap_"


def fail(message):
    print("merge: " + message)
    sys.exit(1)


# ==================================================================
# Statements
# ==================================================================

# A statement runs to its semicolon. Escaped names run to white space and
# may hold any other character, so they are kept whole.
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    body = []
    start = 0
    position = 0
    end = len(text)
    while position < end:
        character = text[position]
        if character == "\\":
            while position < end and not text[position].isspace():
                position += 1
            continue
        if character == "/" and text.startswith("//", position):
            position = text.index("\n", position)
            continue
        if character == ";":
            body.append(text[start:position + 1])
            start = position + 1
        elif text.startswith("endmodule", position) and text[start:position].strip() == "":
            body.append("endmodule")
            start = position + len("endmodule")
            position = start
            continue
        position += 1
    if text[start:].strip():
        fail("text after the last statement")
    return body


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(statement):
    return TOKEN.findall(statement)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ==================================================================
# Inputs
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--cones", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edits", required=True)
args = parser.parse_args()

with open(args.cells) as file:
    cone_cells = {line.strip() for line in file if line.strip()}
net_of_port = {}
port_kind = {}
with open(args.ports) as file:
    for line in file:
        port, kind, net = line.split(None, 2)
        net = net.strip()
        if net.startswith("{") and net.endswith("}"):
            net = net[1:-1]
        net_of_port[port] = net
        port_kind[port] = kind
if not cone_cells or not net_of_port:
    fail("no cone cells or no border nets")

with open(args.netlist) as file:
    block = statements(file.read())
with open(args.cones) as file:
    cones = statements(file.read())

block_ports = set()
for statement in block:
    words = tokens(statement)
    if words and words[0] in ("input", "output", "inout"):
        names = [plain(word) for word in words[1:] if re.match(r"[A-Za-z_\\]", word)]
        block_ports.update(names)

# ==================================================================
# Remapped cells
# ==================================================================

# Nets inside the cones get the prefix. A port joined straight to another
# port becomes one net, unless it is a port of the block, which keeps a
# buffer instead.
alias = {}
edits = []
new_statements = []
new_wires = []
buffers = 0
for statement in cones:
    words = tokens(statement)
    if not words or words[0] in ("module", "input", "output", "endmodule"):
        continue
    if words[0] == "wire":
        for word in words[1:]:
            if re.match(r"[A-Za-z_\\]", word):
                new_wires.append(PREFIX + plain(word))
        continue
    if words[0] == "assign":
        left, right = words[1], words[3]
        if words[2] != "=" or len(words) != 5:
            fail("cannot read %s" % statement.strip())
        if left not in net_of_port or right not in net_of_port:
            fail("assign between inner nets or constants: %s" % statement.strip())
        target = net_of_port[left]
        source = net_of_port[right]
        if target.split("[")[0] in block_ports:
            buffers += 1
            new_statements.append(" %s %sport_buffer_%d (.A(%s),\n    .Y(%s));" %
                                  (PORT_BUFFER, PREFIX, buffers, written(source), written(target)))
            edits.append("cell {%sport_buffer_%d} %s {A {%s} Y {%s}}" %
                         (PREFIX, buffers, PORT_BUFFER, source, target))
        else:
            alias[target] = source
        continue
    if len(words) < 3 or words[2] != "(":
        fail("cannot read %s" % statement.strip()[:80])
    master, name = words[0], plain(words[1])
    connections = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", statement)
    pins = []
    edit_pins = []
    for pin, net in connections:
        if not net:
            continue
        net = plain(net)
        if net in net_of_port:
            net = net_of_port[net]
        elif re.fullmatch(r"\d+'[bB][01]", net):
            fail("constant on %s/%s" % (name, pin))
        else:
            net = PREFIX + net
        pins.append(".%s(%s)" % (pin, written(net)))
        edit_pins.append("%s {%s}" % (pin, net))
    edits.append("cell {%s} %s {%s}" % (PREFIX + name, master, " ".join(edit_pins)))
    new_statements.append(" %s %s (%s);" % (master, written(PREFIX + name), ",\n    ".join(pins)))

for target in list(alias):
    source = alias[target]
    while source in alias:
        source = alias[source]
    alias[target] = source
    edits.insert(0, "join {%s} {%s}" % (target, source))

# ==================================================================
# Block netlist
# ==================================================================

removed = 0
physical = 0
output = []
for statement in block:
    words = tokens(statement)
    if words and words[0] == "endmodule":
        break
    if len(words) > 2 and words[2] == "(" and words[0] not in ("module", "assign"):
        name = plain(words[1])
        if name in cone_cells:
            removed += 1
            continue
        if PHYSICAL.match(words[0]):
            physical += 1
            continue
        if alias:
            statement = re.sub(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)",
                               lambda match: written(alias[plain(match.group(1))])
                               if plain(match.group(1)) in alias else match.group(1), statement)
    output.append(statement)
if removed != len(cone_cells):
    fail("%d cone cells listed, %d found in the netlist" % (len(cone_cells), removed))

# Wires that no cell reads any more, the cones' inner nets and the joined
# ones, are left out, and the new wires are declared ahead of the cells.
used = set()
for statement in output + new_statements:
    words = tokens(statement)
    if len(words) > 2 and words[2] == "(":
        used.update(plain(word) for word in words[3:])
declarations = []
cells = []
dropped = 0
for statement in output:
    words = tokens(statement)
    if words and words[0] == "wire" and len(words) == 3 and plain(words[1]) not in used:
        dropped += 1
        continue
    (cells if len(words) > 2 and words[2] == "(" and words[0] != "module" else declarations).append(statement)

# The layout takes the same change as a list of edits: nets joined,
# then the new nets, then the new cells with their pins.
with open(args.edits, "w") as file:
    for wire in new_wires:
        file.write("net {%s}\n" % wire)
    for edit in edits:
        file.write(edit + "\n")

with open(args.out, "w") as file:
    for statement in declarations:
        file.write(statement.rstrip() + "\n")
    for wire in new_wires:
        file.write(" wire %s;\n" % written(wire))
    for statement in cells + new_statements:
        file.write(statement.rstrip() + "\n")
    file.write("endmodule\n")

print("merge: %d cone cells out, %d remapped cells in, %d fill and decap cells left to the finish, "
      "%d nets joined, %d port buffers, %d unread wires dropped" %
      (removed, len(new_statements) - buffers, physical, len(alias), buffers, dropped))
