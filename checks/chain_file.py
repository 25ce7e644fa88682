# ------------------------------------------------------------------
# chain_file.py    scan chain list traced from a DEF
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

from netlist_reader import ReadError, read_def, read_lef_directions

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SPARE = re.compile(r"^spare_")
SHOWN = 5


def stop(message):
    print("CHAINS ERROR: " + message)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once per file")
parser.add_argument("--out", required=True, help="chain file to write")
parser.add_argument("--chains", type=int, default=16)
args = parser.parse_args()

try:
    directions = read_lef_directions(args.lef)
    design = read_def(args.def_file)
except ReadError as error:
    stop(str(error))
for instance, master in design.masters.items():
    if master not in directions:
        stop("master %s of %s is in no LEF" % (master, instance))

# Scan flops are the cells with a scan input and an inverted output
scan_flops = {instance for instance, master in design.masters.items()
              if "SI" in directions[master] and directions[master].get("QN") == "OUTPUT"}

faults = []


def fault(chain, message):
    faults.append("chain %2d: %s" % (chain, message) if chain is not None else message)


# ==================================================================
# Chains, from scan_out back to scan_in
# ==================================================================

# A hop runs from a flop's QN, or from scan_in, through buffers and
# inverters to the next scan input. Each hop is traced from its end.
def hop_source(chain, net, target):
    driver, inversions, _, reason = design.trace_back(net, directions)
    if driver is None:
        fault(chain, "the hop into %s breaks: %s" % (target, reason))
        return None, 0
    instance, pin = driver
    if instance == "PIN":
        return ("PIN", pin), inversions
    if instance in scan_flops and pin == "QN":
        return (instance, "QN"), inversions
    fault(chain, "the hop into %s comes from %s %s (%s), not from a scan flop's QN or scan_in"
          % (target, instance, pin, design.masters[instance]))
    return None, 0


chains = {}
hop_inverters = {}
on_chain = {}
for chain in range(args.chains):
    port_in = "scan_in[%d]" % chain
    port_out = "scan_out[%d]" % chain
    for port, kind in ((port_in, "INPUT"), (port_out, "OUTPUT")):
        if design.ports.get(port) != kind:
            stop("%s has no %s port %s" % (args.def_file, kind.lower(), port))
    out_net = next((net for net, pins in design.net_pins.items() if ("PIN", port_out) in pins), None)
    if out_net is None:
        fault(chain, "%s is on no net" % port_out)
        continue

    # Flops and the inverters before each, last flop first
    backwards = []
    source, tail_inversions = hop_source(chain, out_net, port_out)
    broken = source is None
    while not broken and source[0] != "PIN":
        flop = source[0]
        if flop in on_chain:
            fault(chain, "%s is reached twice, first on chain %d" % (flop, on_chain[flop]))
            broken = True
            break
        on_chain[flop] = chain
        net = design.pin_net.get((flop, "SI"))
        if net is None:
            fault(chain, "pin SI of %s is open, %d flops back from %s" % (flop, len(backwards) + 1, port_out))
            broken = True
            break
        source, inversions = hop_source(chain, net, "%s pin SI" % flop)
        backwards.append((flop, inversions))
        broken = source is None
    if broken:
        continue
    if source[1] != port_in:
        fault(chain, "traced back from %s to %s, not to %s" % (port_out, source[1], port_in))
        continue
    if not backwards:
        fault(chain, "%s reaches %s with no flop between" % (port_in, port_out))
        continue

    # The chain list gives only the flops' inversions, and the bench
    # takes scan_out as the last flop's QN.
    if tail_inversions % 2:
        fault(chain, "%d inverters between the last flop %s and %s, which a chain file cannot give"
              % (tail_inversions, backwards[0][0], port_out))
        continue

    # Inversions from scan_in to each flop's content: the inverters of
    # every hop so far, and the QN of every flop before it
    flops = []
    total = -1
    for flop, inversions in reversed(backwards):
        total += 1 + inversions
        flops.append((flop, total % 2))
    chains[chain] = flops
    hop_inverters[chain] = sum(inversions for _, inversions in backwards) + tail_inversions

# ==================================================================
# Clocks and flops off the chains
# ==================================================================

clocks = {}
for chain, flops in sorted(chains.items()):
    roots = {}
    for flop, _ in flops:
        root, reason = design.clock_root(flop, "CLK", directions)
        if root is None:
            fault(chain, "clock of %s not traced to a port: %s" % (flop, reason))
        else:
            roots.setdefault(root, []).append(flop)
    if len(roots) > 1:
        shown = ", ".join("%d on %s (first %s)" % (len(names), root, names[0]) for root, names in sorted(roots.items()))
        fault(chain, "flops on more than one clock: " + shown)
    elif roots:
        clocks[chain] = next(iter(roots))

off_chain = sorted(flop for flop in scan_flops if flop not in on_chain)
spares_off = [flop for flop in off_chain if SPARE.match(flop)]
others_off = [flop for flop in off_chain if not SPARE.match(flop)]
if others_off:
    fault(None, "%d scan flops on no chain, first %s" % (len(others_off), ", ".join(others_off[:SHOWN])))

# ==================================================================
# Report and chain file
# ==================================================================

print("DEF          %s" % args.def_file)
print("scan flops   %d, %d on chains, %d spare flops off the chains" % (len(scan_flops), len(on_chain), len(spares_off)))
print()
for chain in range(args.chains):
    if chain in chains:
        flops = chains[chain]
        spares = [flop for flop, _ in flops if SPARE.match(flop)]
        line = "chain %2d  %-8s  length %5d  inverters on hops %3d  %s" \
            % (chain, clocks.get(chain, "-"), len(flops), hop_inverters[chain],
               "spare flops " + " ".join(spares) if spares else "")
        print(line.rstrip())
    else:
        print("chain %2d  not traced" % chain)
print()
for message in faults:
    print("FAIL  " + message)
if faults:
    print()
    print("CHAINS FAIL: %d faults in %s, no chain file written" % (len(faults), args.def_file))
    sys.exit(1)

# Written under a temporary name, so that a failed run leaves no file
with open(args.out + ".next", "w") as out:
    out.write("# %-5s %-8s %6s  %-12s %-12s\n" % ("chain", "clock", "length", "input", "output"))
    for chain in range(args.chains):
        out.write("chain %-5d %-8s %6d  %-12s %-12s\n" % (chain, clocks[chain], len(chains[chain]),
                                                         "scan_in[%d]" % chain, "scan_out[%d]" % chain))
    for chain in range(args.chains):
        out.write("\n")
        for position, (flop, inversions) in enumerate(chains[chain]):
            out.write("%2d %6d %s %d\n" % (chain, position, flop, inversions))
os.replace(args.out + ".next", args.out)
print("CHAINS PASS: %d chains, %d flops, written to %s" % (args.chains, len(on_chain), args.out))
