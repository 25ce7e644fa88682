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
scripts of 617c252 and four threads in every step. Its final DEF,
``build/eco3/tbe_eco.def``, has the SHA-256
``005a995dfd2fc1bbc61ac9796a7bf3cc05eb48246e65de90f6d8431135eb27c9``, and
a second build of the same commit into another folder gave the same sum.
Round 2's DEF rebuilt first with its recorded SHA-256 (``f137bc4c...``), as
did the baseline, round 1 and the grade. The round took three builds: the
first two missed the hold-cell target and the reset check, as section 4
says.

2. Steps
========

Each step is timed on placed wires or, after the route, on the router's
extraction of the raised wires. The figures of each step's database are
listed below. Setup is at SS and hold at FF.

==============  ==================================  ===========  =========  =========  ========
Step            Change                              Cell area    Setup      Hold       SLVT
==============  ==================================  ===========  =========  =========  ========
round 2         start                               12,613.8     +34.0      +12.7      4.50%
cones           45,065 cells out, 28,249 in         10,828.7     +50.6      +5.5       3.37%
buffers         3,460 HB cells made BUF cells       10,901.6     +50.2      +4.7       4.55%
clocks          778 input hold cells removed        10,854.5     +49.3      +9.7       4.60%
recover         2,426 cells down, 5,489 to RVT      10,869.1     +63.2      +10.2      2.54%
spares          115 groups, 1,265 cells             10,998.2     +63.2      +10.2      2.50%
route           incremental, 0 violations           10,998.2     +20.9      -2.4       2.50%
repair          setup, then 4 hold cells            10,998.5     +36.5      +10.3      2.50%
finish          fill, DEF, GDS                      10,998.5     +36.1      +10.4      2.50%
==============  ==================================  ===========  =========  =========  ========

The first five rows are on placed or globally routed wires, so they read
setup more kindly than the routed rows. The final layout timed on the
sign-off extractor's parasitics (``make eco3-timing``) reads:

.. code-block:: text

   timing slow  setup WNS    43.5 TNS       0.0   hold WNS    17.2 TNS       0.0
   timing fast  setup WNS   255.7 TNS       0.0   hold WNS     8.6 TNS       0.0

3. What each step did
=====================

Cone remapping. The fan-in cones of the ends that round 2's 26,573
rebuilt logic cells reach hold 45,065 cells (4,404.6 um2), with 16,511
input and 9,663 output nets. Each input got its round-2 arrival at SS and
each output its arrival plus the slack above 40 ps. Synthesis at effort
high mapped them to 28,249 RVT cells (2,528.8 um2 by its estimate, 11 ps
over the budget on its worst path), and 502 outputs that equal an input
were joined to it. The merged block netlist is equal to round 2's netlist
and to the RTL (both exit 0), and with its first remapped NAND2 made an
AND2 it gives a counterexample (exit 1). The new cells were placed into
the old cells' room with every other cell locked, and repaired on the
global route with BUF cells.

Buffering. 3,460 HB cells outside hold repair became BUF cells by load:
3,408 BUFx2, 51 BUFx3 and one BUFx4. The 15 tree cells came
first: each became a BUFx2 cell with up to three more BUFx2 stages (16 in
all) until its SS arrival was no earlier than before, so the ring clock's
spread stayed at -17.9 to +8.8 ps on the global route's estimate.

Port registers and hold chains. Every port group lies within 19.2 ps of
its clock's mean at SS and 10.3 ps at FF on the final layout, so no branch
was rebuilt (section 5). Of 2,054 hold cells on input-port paths, 778 were
taken out by name, 712 of them with the next cell of the chain made an
HB4 cell. The list is ``build/eco3/reports/hold_chains_removed.txt``.

Recovery. With setup held at 45 ps on placed wires, the repair resized
10,532 cells: 2,426 down, 5,489 to another threshold, mostly back to RVT,
and 2,617 up where a swap to RVT needed it. SLVT cells went from 3,367 to
1,861.

Spare cells. 115 of the 117 tiles hold logic, and each got its group. 111
groups went into free sites of their tile. The tiles 7,5 to 7,8 lie mostly
under an SRAM, with rows narrower than a flip-flop, so those four groups
were laid over other cells, which the legalizer moved by at most 2.1 um.

Route and repair. The incremental detailed route ended with no violation.
Setup repair, with scan_en held low, took 3 ends from +20.9 to +36.5 ps on
the router's extraction, and hold repair added 4 HB cells.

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
the cones, and the check passes. The cones shrank from 48,165 to 45,065
cells, and the cell area rose from 10,798.7 to 10,998.5 um2.

5. Results
==========

The round's own checks on the final netlist and layout are listed below.

==============================  ======================================================
Check                           Result
==============================  ======================================================
Scan shift                      pass, 16 chains, 1,356 cycles
Reset, netlist                  pass
SLVT share                      2.50%
Banned, wider reading           0 of 188,553 instances (netlist with fill)
Frozen, against the baseline    pass
Frozen, against round 2         pass
Equivalence, final to RTL       EQUIVALENT (exit 0)
Hold cells on input ports       1,279, limit 1,400
HB cells outside hold repair    0
Port-register arrival           19.2 ps at SS, 10.3 ps at FF, limit 25 ps
Spare groups                    115 in 115 tiles that hold logic
==============================  ======================================================

The cell area by class (``eco3/cell_classes.py``) is below, in um2,
against round 2.

==============================  =========  =========
Class                           Round 2    Round 3
==============================  =========  =========
Logic gates (AND to NOR)        4,068.2    2,374.2
XOR, XNOR, MAJ, adders          798.2      816.6
Inverters                       701.7      578.7
BUF cells                       519.8      942.7
HB cells                        535.3      248.7
Registers                       5,922.1    5,964.0
Clock gates                     68.5       68.5
Tie cells                       0.0        5.1
Standard cells                  12,613.8   10,998.5
==============================  =========  =========

The registers and tie cells include the 115 spare flip-flops and tie cells.
The power, IR drop and sign-off timing are in the round's sign-off run.

6. Not covered
==============

The step timings before the route rest on estimates. The cone budgets use
the round-2 arrival at each border net, so a path that enters and leaves
the cones more than once is budgeted piecewise. The spare flip-flops hang
on 115 of the 691 ``clk_pipe`` leaf nets and add one load each, which the
tree was not rebuilt for.
