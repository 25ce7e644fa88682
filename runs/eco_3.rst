.. ------------------------------------------------------------------
.. eco_3.rst    recovery round on round 2's database
.. ------------------------------------------------------------------

=================================
Recovery round (run eco-3)
=================================

1. Purpose
==========

Run eco-3 builds the recovery round, the third round of the kit-update ECO,
on round 2's final database (TBE specification, section 14), with the
scripts of d73d63b and four threads in every step. Its final DEF,
``build/eco3/tbe_eco.def``, has the SHA-256
``8feb7f2a1b46e60188dc9ebccf11628b255ce2ba7e7910107f01c64a9dbbbeb1``, and
a second build of the same commit into another folder gave the same sum.
Round 2's DEF rebuilt first with its recorded SHA-256 (``f137bc4c...``), as
did the baseline, round 1 and the grade. The round took four builds: the
first three missed the hold-cell target, the reset check and sign-off's
equivalence check in turn, as section 4 says.

2. Steps
========

Each step is timed on placed wires or, after the route, on the router's
extraction of the raised wires. The figures of each step's database are
listed below. Setup is at SS and hold at FF.

==============  ==================================  ===========  =========  =========  ========
Step            Change                              Cell area    Setup      Hold       SLVT
==============  ==================================  ===========  =========  =========  ========
round 2         start                               12,613.8     +34.0      +12.7      4.50%
cones           39,551 cells out, 23,156 in         10,869.2     +38.0      +5.4       3.82%
buffers         3,681 HB cells made BUF cells       10,948.3     +44.3      +4.5       6.70%
clocks          885 input hold cells removed        10,895.0     +37.8      +8.7       6.78%
recover         1,981 cells down, 6,469 swapped     10,871.9     +59.6      +8.7       2.57%
spares          114 groups, 1,254 cells             10,999.9     +60.3      +8.2       2.53%
route           incremental, 0 violations           10,999.9     +8.4       +2.9       2.53%
repair          setup, then 6 hold cells            11,000.2     +32.3      +10.3      2.53%
finish          fill, DEF, GDS                      11,000.2     +32.1      +10.4      2.53%
==============  ==================================  ===========  =========  =========  ========

The rows before the route are on placed or globally routed wires, so they
read setup more kindly than the routed rows. The final layout timed on the
sign-off extractor's parasitics (``make eco3-timing``) reads:

.. code-block:: text

   timing slow  setup WNS    40.6 TNS       0.0   hold WNS    20.4 TNS       0.0
   timing fast  setup WNS   260.2 TNS       0.0   hold WNS     9.3 TNS       0.0

3. What each step did
=====================

Cone remapping. The fan-in cones of the ends that round 2's 26,573
rebuilt logic cells reach hold 39,551 cells (3,739.7 um2), with 14,323
input and 9,418 output nets, once the buffers, the 3,086 reset gates and
the XOR, XNOR, majority and adder cells are kept out. Each input got its
round-2 arrival at SS and each output its arrival plus the slack above
40 ps. Synthesis at effort high mapped them to 23,156 RVT cells
(1,919.7 um2 by its estimate, 31 ps over the budget on its worst path),
and 402 outputs that equal an input were joined to it. The merged block
netlist is equal to round 2's netlist and to the RTL (both exit 0), and
with its first remapped NAND2 made an AND2 it gives a counterexample
(exit 1). The new cells were placed into the old cells' room with every
other cell locked, and repaired on the global route with BUF cells.

Buffering. 3,681 HB cells outside hold repair became BUF cells by load:
3,593 BUFx2 and 88 BUFx3. The 15 tree cells came first: each became a
BUFx2 cell with up to three more BUFx2 stages (16 in all) until its SS
arrival was no earlier than before, so the ring clock's spread stayed at
-17.5 to +9.4 ps on the global route's estimate.

Port registers and hold chains. Every port group lies within 20.2 ps of
its clock's mean at SS and 10.0 ps at FF on the final layout, so no branch
was rebuilt (section 5). Of 2,180 hold cells on input-port paths, 885 were
taken out by name, 774 of them with the next cell of the chain made an HB4
cell. The list is ``build/eco3/reports/hold_chains_removed.txt``.

Recovery. With setup held at 45 ps on placed wires, the repair resized
11,413 cells: 1,981 down, 6,469 to another threshold, mostly from SLVT to
LVT or RVT, and 2,963 up where a swap needed it. SLVT cells went from
4,997 to 1,883.

Spare cells. 114 of the 117 tiles hold logic, and each got its group. 110
groups went into free sites of their tile. The tiles 7,5 to 7,8 lie mostly
under an SRAM, with rows narrower than a flip-flop, so those four groups
were laid over other cells, which the legalizer moved by at most 3.0 um.

Route and repair. The incremental detailed route ended with no violation.
Setup repair, with scan_en held low, took 13 ends from +8.4 to +32.3 ps on
the router's extraction, and hold repair added 6 HB cells.

4. Builds that missed
=====================

The first build removed input hold cells where the slack through a cell,
less the cell's own FF delay, left 15 ps on placed wires. It removed 674,
but the routed layout needed 97 of them back, because a removal also
sharpens the slew into the next cell and the placed-to-routed change costs
up to 7 ps on 1% of these paths. It ended with 1,469 hold cells on
input-port paths, over the limit of 1,400. The second build took each cell
out on trial, read the slack at its loads again, and kept the removal only
at 17 ps or more (the 10 ps of hold repair and those 7 ps), or with the
next cell of the chain made an HB4 cell. It ended with 1,299.

The second build's netlist was equal to the RTL, but the four-state reset
check left five registers unknown after reset (``u_ingress.record_eoe``,
``u_ingress.record_write[3]``, ``[4]`` and ``[6]``,
``u_lane6.cursor_slot[1]``). The remapped ``record_eoe`` was an AOI21
whose inputs both read ``u_ingress.input_eoe``, once through a NAND5, so
the reset could not settle the unknown input in four states. The third
build keeps the 3,086 cells that read a reset synchronizer's output out of
the cones, and the check passes.

The third build passed every check of its whole sign-off run but one (run
signoff-eco-3a, ``runs/signoff_eco_3.rst``): sign-off's comparison of the
final netlist with the synthesized one left 7,691 registers undecided
after 75 minutes, most of them lane buffer entries behind the ECC encoder.
The remapped cones held the ECC's XOR trees, and a rebuilt XOR tree has
no internal point in common with the synthesized one. The fourth build
keeps the XOR, XNOR, majority and adder cells out of the cones, which the
kit update never grew, and the same check passes in 44 s. The cones
shrank from 45,065 to 39,551 cells, and the cell area rose from 10,998.5
to 11,000.2 um2.

5. Results
==========

The round's own checks on the final netlist and layout are listed below.

==============================  ======================================================
Check                           Result
==============================  ======================================================
Scan shift                      pass, 16 chains, 1,356 cycles
Reset, netlist                  pass
SLVT share                      2.53%
Banned, wider reading           0 of 194,919 instances (netlist with fill)
Frozen, against the baseline    pass
Frozen, against round 2         pass
Equivalence, final to RTL       EQUIVALENT (exit 0)
Hold cells on input ports       1,298, limit 1,400
HB cells outside hold repair    0
Port-register arrival           20.2 ps at SS, 10.0 ps at FF, limit 25 ps
Spare groups                    114 in 114 tiles that hold logic
==============================  ======================================================

The cell area by class (``eco3/cell_classes.py``) is below, in um2,
against round 2.

==============================  =========  =========
Class                           Round 2    Round 3
==============================  =========  =========
Logic gates (AND to NOR)        4,068.2    2,369.5
XOR, XNOR, MAJ, adders          798.2      824.1
Inverters                       701.7      609.8
BUF cells                       519.8      909.8
HB cells                        535.3      250.0
Registers                       5,922.1    5,963.6
Clock gates                     68.5       68.5
Tie cells                       0.0        5.0
Standard cells                  12,613.8   11,000.2
==============================  =========  =========

The registers and tie cells include the 114 spare flip-flops and tie cells.
The power, IR drop and sign-off timing are in the round's sign-off run.

6. Not covered
==============

The step timings before the route rest on estimates. The cone budgets use
the round-2 arrival at each border net, so a path that enters and leaves
the cones more than once is budgeted piecewise. The spare flip-flops hang
on 114 of the 691 ``clk_pipe`` leaf nets and add one load each, which the
tree was not rebuilt for.
