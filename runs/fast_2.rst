.. ------------------------------------------------------------------
.. fast_2.rst    clock gates of the 1.25 GHz grade
.. ------------------------------------------------------------------

==============================================
Run fast-2: clock gates of the 1.25 GHz grade
==============================================

1. Purpose
==========

In run fast-1 the stock tree put up to three buffer levels behind each clock
gate, so a gate's clock led the register that launches its enable by up to
181 ps, where the specification allows about 65 ps (TBE specification,
section 13.5). This run built the grade from the scripts of e220b5e, in
which the tree stage clones and places the gates before the tree is built.
Four threads, flow figures on the raised rules.

2. Diagnosis
============

A gate's lead on its enable's register is the gate's own delay plus the
subtree behind it. The subtree depth follows the count and the spread of
the gate's loads, as the gates of run fast-1 show below (SS, after the tree,
leads taken to the launching register's clock pin).

==========================================  =====  ==========================  ======
Gate                                        Loads  Behind the gate             Lead
==========================================  =====  ==========================  ======
``u_lane3.u_tracker.g_slot[5]``             12     one buffer                  55 ps
``u_lane3.u_buffer.g_entry[2]``             125    three levels, 11 buffers    106 ps
``u_status.u_records``                      32     four levels, 11 buffers     149 ps
==========================================  =====  ==========================  ======

The status counters have only 16 to 32 loads each, but these lie across
the die, so they need a deep subtree as well. A first try split the gates
by count alone (16 loads) and kept the stock subtrees: 910 gates, of which
47 still led by over 65 ps, the status gates by up to 135 ps, and the
lane buffer clones by about 88 ps, since one buffer level remained behind
each gate. A second try split by count and spread and let each gate drive
its loads directly: with ``ICGx2`` the clock slew at 4,256 registers
exceeded 60 ps (85.7 ps at worst), so the gates became ``ICGx5``.

3. Change
=========

The tree stage splits each gate's loads in halves along their wider spread
until each group holds at most 12 loads within 15 um, clones the gate for
each further group on the same enable and test enable, places every gate at
the middle of its group and makes it an LVT ``ICGx5``. The tree builder gets
only the nets behind the two clock port buffers, so the gated groups stay as
placed and are balanced against the rest of the tree. The SRAM clock buffers
became LVT as well, which leaves no RVT cell in the layout.

4. Results
==========

The figures of both runs are listed below, from the flow's own reports
after fill (router extraction on the raised rules).

==============================  ===============  ===============
Figure                          fast-1           fast-2
==============================  ===============  ===============
Clock gates                     261              1,364
Worst gate lead, routed         181 ps           65.0 ps
Gates over 65 ps                130              0
Largest clock slew at a flop    --               47.9 ps
Clock latency at SS, FF         344, 208 ps      290, 181 ps
Register spread at SS           -22.5, +22.2 ps  -17.9, +23.6 ps
Setup at SS                     -0.2 ps          +6.2 ps
Hold at FF                      +9.3 ps          +10.0 ps
Placed cells                    71,864           74,781
Hold-buffer cells               4,143            5,751
SLVT share                      9.98%            10.93%
==============================  ===============  ===============

The port registers stand within 20 ps of the mean arrival at both corners,
as listed below for fast-2 (offsets from the mean of all 16,014 pipe clock
registers).

==============  =========  ==================  ==================
Group           Registers  SS                  FF
==============  =========  ==================  ==================
pipe inputs     24         -2.3 to +19.8 ps    -5.5 to +14.5 ps
pipe outputs    984        -17.9 to +18.1 ps   -9.9 to +13.1 ps
wr inputs       129        -8.1 to -4.7 ps     -2.6 to +2.1 ps
bus inputs      544        -6.1 to +2.5 ps     +0.7 to +5.3 ps
bus outputs     544        +6.4 to +17.9 ps    -0.6 to +9.3 ps
==============  =========  ==================  ==================

5. Hold cells
=============

The hold-buffer cells of the final netlist, counted by ``make hold-cells``,
are listed below by the kind of path they sit on, beside the released
baseline (run signoff-4). The released count takes every HB cell, 3,969 of
which were placed by setup, slew and port buffering, not by hold repair. In
the grade 472 HB cells stand as port or slew buffers, where hold repair
resized a buffer into a hold cell, and 5,279 were inserted by hold repair.

============  ==================  ==================
Kind          Baseline, HB cells  fast-2, HB cells
============  ==================  ==================
Input port    2,924               1,375
Scan hop      1,828               2,747
SRAM input    1,196               323
Other         2,540               1,306
Total         8,488               5,751
============  ==================  ==================

Before any hold repair, at the tree stage, 687 input paths failed hold at FF
by 35.4 ps on average, 368 scan hops by 5.7 ps and 21 SRAM inputs by 2.1 ps.
An input's budget counts from the reference register's arrival, early
derated, against the capture register's, late derated, so about 20 ps of
OCV, the 8 ps of uncertainty and the hold time must be padded on every input
even with its register at the mean. The scan hops are padded to the flow's
hold margin of 10 ps on extracted wires, which is why they outnumber the
failing ones many times.
