.. ------------------------------------------------------------------
.. revb_1.rst    revision B patch stage on release 1.3's layout
.. ------------------------------------------------------------------

===================================
Revision B patch stage (run revb-1)
===================================

1. Purpose
==========

Run revb-1 builds revision B (TBE specification, section 15) as a
metal-only change of release 1.3's final database, ``build/eco3``, with the
scripts of b433739 and the sign-off configuration of f4beaa4, four threads
in every step. The stage connects 36 spare cells of 12 groups, routes the
84 nets whose pins changed in a session that holds every other net as
special wiring, and splices their wires into the connected DEF. It then
checks DRC and antennas, times the layout on the sign-off extractor's
parasitics and runs sign-off's logic and timing checks of ``tbe-revb``
with ``--only``. The whole sign-off run is recorded separately.

2. Builds
=========

The stage took three builds, which differ only in the tree that carries
``repeat`` from its flip-flop to the eight lanes and the read snapshot.
Connection, routing, splice and checks take about a minute in all.

=====  ===========================================  ================  ==========================
Build  repeat tree                                  Worst slew at SS  Result
=====  ===========================================  ================  ==========================
1      flop, one BUFx2, then west, east and south   327.5 ps          slew limit 227 ps missed
       BUFx2 cells
2      flop to two BUFx2 trunks and a south trunk   207.1 ps          met, 20 ps to spare
       BUFx2, then the three group buffers
3      flop to the central and east trunks, the     193.5 ps          met, kept
       south trunk behind the central buffer
=====  ===========================================  ================  ==========================

In build 1 the central buffer (``spare_5_5_buf``) drove some 170 um of wire
to three group buffers and two OAI22 cells, and its output slew read
327.5 ps against the specification's 227 ps at the five pins that it
drives. A spare BUFx2 drives about 90 um within the limit, so build 2 added
the buffers of groups 7_5 and 5_4 as trunks fed from the flip-flop. The
flip-flop's QN then drove three buffers and one scan input and read
207.1 ps. Build 3 moved the south trunk behind the central buffer, which
left 144.2 ps on the flip-flop's net and 193.5 ps on the central one.

3. Results
==========

The final DEF of build 3 keeps every cell, place and fill cell of release
1.3, and every net other than the 84 fix nets byte for byte. The checks of
the stage give no routing violation and no antenna violation. Timing on the
sign-off extractor's parasitics (``make revb-timing``) is next to release
1.3's, because every changed net is local to its spare groups.

============================  ==============  ==============
Figure                        Release 1.3     Revision B
============================  ==============  ==============
Setup WNS at SS               +40.6 ps        +40.4 ps
Hold WNS at FF                +9.3 ps         +9.4 ps
Hold WNS at SS                +20.4 ps        +19.9 ps
Routing violations            0               0
Antenna violations            0               0
Worst slew on a fix net, SS   --              193.5 ps
============================  ==============  ==============

The new paths, timed in the same sessions, are listed below.

===============================================  ==============  ==============
Endpoint                                         Setup at SS     Hold at FF
===============================================  ==============  ==============
capture flop, from ``u_ring.held_data[6]``       749.4 ps        --
repeat flop ``spare_5_5_flop``, D                518.1 ps        +39.9 ps
``u_status.access_read_data[6]``, D              59.2 ps         +48.9 ps
``u_ring.reply_data[0]``, D                      679.2 ps        +93.6 ps
``u_lane0.inject_armed``, D                      309.2 ps        +47.2 ps
``u_lane3.inject_armed``, D                      247.4 ps        +67.6 ps
capture flop, SI                                 781.2 ps        +20.4 ps
``u_ring.u_access.access_write_data[12]``, SI    743.0 ps        +40.4 ps
===============================================  ==============  ==============

The capture path from the ring node's held bit 6 to the new capture
register takes 152.8 ps against the ring-to-pipe bound of 941 ps.

4. Sign-off checks run with --only
==================================

The logic checks of ``tbe-revb`` on build 3 gave ``structure``, ``frozen``
and ``equiv`` passed and ``crossings`` failed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 40 s
   FAIL  crossings    6 of 7 items passed, 86 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.held_data[6] (clk_ring) to spare_5_6_flop (clk_pipe).
   PASS  frozen       8 of 8 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 235 s

The frozen check counts 0 cells added, removed, resized or moved, and 84
nets rerouted, the fix nets. The equivalence check proves the final netlist
equal to revision B's synthesized netlist. The capture register keeps its
layout name, ``spare_5_6_flop``, so the qualified crossing that lists
``u_ring.u_access.access_write_data`` did not name it. It was listed in a
crossing entry of its own with its reason, and the next run passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3489 s
   PASS  crossings    8 of 8 items passed, 51 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 296 s

That run's slack check reads setup +40.3 ps at SS and hold +9.3 ps at FF in
the functional mode (release 1.3: +40.6 and +9.2 ps), and shift-mode setup
+589.2 ps at SS. Its clock check reads 57.7 ps of skew and 33.6 ps of port
skew.

5. Not covered here
===================

The bench, coverage, mutants, gate-level runs, DRC and LVS decks, power,
IR drop and the own checks of revision B are not part of this run. They
are recorded with the whole sign-off run of ``tbe-revb``.
