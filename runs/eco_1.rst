.. ------------------------------------------------------------------
.. eco_1.rst    kit update taken as an ECO on the baseline
.. ------------------------------------------------------------------

======================================
Run eco-1: kit update on the baseline
======================================

1. Purpose
==========

The kit update bans every xp33 cell and every AOI or OAI cell with a stack of
three devices, and raises the capacitance of M1 to M7 by 10% (TBE
specification, section 12). This run took it as a scripted ECO (``make eco``)
on the routed database of the baseline built at a97171e, the layout of run
signoff-4, with the scripts of 6c5d9e1. Four threads were used.

2. Banned instances
===================

The baseline holds 6,726 banned instances: 6,461 xp33 cells and 320 AOI or
OAI cells with a three-device stack, of which 55 are both. Synthesis put none
of the xp33 cells there, since it bars every fractional drive. The placement
and routing repairs brought them in by sizing inverters and NAND and NOR gates
down. The synthesized netlist holds 135 banned instances, all ``AOI211x1``.

The replacements are summed below by kind over the three flavours, each
flavour keeping its own. An equivalent is the allowed cell of the same
function and pins. The weakest one was taken wherever the output had more than
20 ps of setup slack, which every instance had. A two-cell form is used where
the kit has no allowed equivalent.

=========================  =========  ==========================================
Banned kind                Instances  Replaced by
=========================  =========  ==========================================
INVxp33                    4,446      INVxp67, same width
NAND2xp33                  756        NAND2xp5, same width
NOR2xp33                   856        NOR2xp67
NAND3xp33                  105        NAND3x1
NOR3xp33                   64         NOR3x1
AOI21, OAI21 xp33          147        AOI21xp5, OAI21xp5
AOI22, OAI22 xp33          32         AOI22xp5, OAI22xp5
AOI211 xp5 and x1          157        OR2 into AOI21 (23), or AO21 into NOR2 with
                                        the latest of B and C alone on the NOR2 (134)
OAI211xp5                  106        AND2 into OAI21 (13), or OA21 into NAND2
                                        with the latest of B and C on the NAND2 (93)
AOI221, OAI221 xp5         2          AO21 or OA21 into AOI21 or OAI21
AOI31, OAI31 xp33          25         AND2 or OR2 into AOI21 or OAI21
AOI32xp33                  1          AND2 into AOI22
AOI311xp33                 1          AND2 and OR2 into AOI21
O2A1O1Ixp33                24         OR2 into AOI21
A2O1A1Ixp33                4          AND2 into OAI21
=========================  =========  ==========================================

Every cell of the two-cell forms has at most two devices in series in each
network. The AND, OR, AO and OA cells used are two-stack stages followed by an
inverter.

3. Steps
========

Each step saves its database in ``build/eco``. The replacement step reads the
baseline with the raised layer RC and extraction rules, removes the fillers,
edits the netlist, legalizes the new and resized cells with every other cell
locked, and takes up the wires of each net whose pins changed. The route step
runs the incremental global route and the detailed route, which ended with no
violation in 30 s. The repair step fixed the 7 slew violations that the
raised capacitance left, on extracted wires, with hold aimed 10 ps past zero.
The finish step places fillers, checks the routing and fails on any banned
cell. SRAMs, bus flip-flops and their QN inverters are held with dont_touch
throughout.

4. Results
==========

The figures before and after are listed below. The timing under raised
capacitance comes from ``make final-timing`` on the baseline with the raised
rules, and from sign-off after the ECO. The cell counts are the sign-off
frozen check's, against the baseline's final DEF.

====================================  ================  ================
Figure                                Baseline          After the ECO
====================================  ================  ================
Setup at SS, installed rules          +60.1 ps          --
Setup at SS, raised rules             +51.7 ps          +37.5 ps
Hold at FF, raised rules              +12.5 ps          +12.5 ps
Slew and capacitance violations       7 (raised)        0
Banned instances                      6,726             0
Cell area (flow report)               22,281 um2        22,349 um2
Cells added / removed                 --                702 / 320
Cells resized / moved                 --                6,418 / 777
Nets rerouted                         --                11,792
Router violations                     0                 0
====================================  ================  ================

The replacement cost 14 ps of setup at SS. The xp67 and xp5 cells have more
input capacitance than the xp33 cells that they replace, so they load their
drivers more, and the two-cell forms
add a stage, on paths that all had over 20 ps to spare. The post-ECO netlist
is equivalent to the RTL (equivalence checker, exit 0), and the own checks
pass on it: scan shift through all 16 chains, the four-state reset check, SLVT
share 5.37%, no banned instance, and SRAMs, ports and bus flip-flops with
their QN inverters unchanged.
