.. ------------------------------------------------------------------
.. eco_2.rst    second ECO round under the wider stack ban
.. ------------------------------------------------------------------

================================================
Run eco-2: second ECO round, wider stack ban
================================================

1. Purpose
==========

Release 1.0 applied the kit update's stack ban as worded. The kit's
transistor netlists build every AO and OA cell as an AOI or OAI stage
followed by an inverter, so 8,806 instances of the post-ECO layout still
held a banned stage inside a cell. This run took the wider ban (TBE
specification, section 12.1) as a second scripted round (``make eco``) on the
final database of run eco-1, with the scripts of 237b26a and four threads.
The baseline and the first round were rebuilt for it from cbfb2c7, whose
scripts and inputs for those stages 237b26a keeps unchanged.

2. Banned instances
===================

The wider list bans 26 cells in each flavour beyond the worded rule. The
instances that the first round left are listed below by kind, with the form
that replaced most of them. The critical input named is the one that the
form puts alone on the output cell.

==========  =========  ==============================  =====================================
Kind        Instances  Most frequent form              Forms used
==========  =========  ==============================  =====================================
OA332       3,767      OR2, OR2, OA22 into OA21        3,761 one input on the output cell,
                                                       6 two levels of NOR
AO32        2,500      AND2 into AO22                  2,489 one input on the output cell,
                                                       11 two levels of NAND
OA331       1,094      OR2, OR2, OA21 into OA21        1,092 one input on the output cell,
                                                       2 two levels of NOR
OA211       726        OA21 into AND2                  726 one input on the output cell
AO33        280        AND2, AND2 into AO22            276 one input, 4 two levels
OA33        169        OR2, OR2 into OA22              169 one input on the output cell
AO332       165        AND2, AND2, AO22 into AO21      150 one input, 15 two levels
AO221       83         AO21 into AO21                  74 one input, 9 two levels
AO331       15         NAND3, NAND3, INV into NAND3    8 one input, 7 two levels
OA222       7          OA22 into OA21                  7 one input on the output cell
==========  =========  ==============================  =====================================

Each form was checked on every input value against the cell's function
before the first edit, and the equivalence checker proved the final netlist
equal to the RTL (exit 0). The 8,806 instances became 28,172 cells, and
their row width grew from 4,628 um to 11,014 um.

A first trial took the latest input of each instance alone and no other
form. A second trial added the two-level form with delays guessed from the
Liberty tables, and took it for 498 instances. At detailed route the first
trial read -26.7 ps at SS (TNS -65 ps) and the second -86.8 ps (TNS
-1,132 ps). The worst paths of the second ran through a NOR2xp67 whose input
came from a hold buffer used as a repeater, 78.7 ps for that stage alone.
The delays were then set from the routed paths of these trials (45 ps for an
OR2 or OR3, 60 for a NOR2, 50 for a NOR3, 35 for the others), the three
latest inputs became candidates, and the two-level form was kept only where
it scored best. That version was taken, and read -33.8 ps (TNS -100 ps) at
detailed route.

3. Density and congestion
=========================

After legalization of the new cells alone, with every other cell locked, the
design's utilization rose from 53.5% to 57.7%. The standard-cell density in
10 um bins, over the area that the SRAMs leave, peaked at 99% in the fixed
bus flip-flop column at the west edge and at 95% in the lane strips beside
the SRAM interleave band, with 10 bins at 90% or more. No region overfilled,
so no form was changed for density. New cells moved 0.2 um on average from
the old cell's place, and 600 of them more than 12 rows, up to 11 um.

The incremental global route left 164 gcell edges over their adjusted
capacity by 168 tracks in all, each with free tracks. They lie around x = 180
to 200 um and y = 70 to 100 um, the east end of the band where the cell bus
crosses the lanes' north-south wiring, in bins of 44 to 92% density. The
detailed route of the new and changed nets ended with no violation.

4. Timing
=========

The replacement added one or two stages to most paths through an AO or OA
cell. The worst setup paths after detailed route ended at the lane trackers'
count registers (``epoch_slot_free``, ``retired_count``, ``slots_in_use``) and
at ``shadow_pending``, through the replaced OA332 and AO32 forms and the
tracker's adder chain. The repair step then repaired setup on extracted wires
with ``scan_en`` held low, aimed at 30 ps. It resized 75 cells (15 up, 15
down, 45 to another flavour) and reached +34.0 ps in the flow's own timing.
Slew, capacitance and hold repair followed as in the first round, and found
no hold miss.

The clock-gate enables that bounded release 1.0 did not take the cost. The
worst of them, ``u_lane3.u_buffer.g_entry[5].u_gate.u_icg``, went from
+29.3 ps to +41.7 ps in the flow's timing. Its last cell was an AO32x2 with
the late input on A1, and it became an AND2 into an AO22 with that input
alone on the AO22, which is 12 ps faster. The gate's clock still arrives
165 ps ahead of the launching flip-flop's, because the gated branch needs the
tree's remaining levels after the gate. Moving the gate later in the tree
would delay its 125 registers by the same amount, so it was left.

The worst path after the round is listed below (flow's timing at SS, raised
rules), from the tracker's slot count through a replaced OA331 (OR2 into
OA21) and the retired-count adder to a replaced AO32 (AO22).

.. code-block:: text

   Startpoint: u_lane6.u_tracker.g_slot[7].count[8]$_SDFFE_PP0P_
   Endpoint:   u_lane6.u_tracker.retired_count[8]$_SDFF_PP0_
     470.0  clock at the launching register (gated slot clock)
     632.4  ^ count[8]/QN             SDFHx1     162.4  (slew 164 ps)
     725.1  ^ rebuffer11009/Y         INVx1       57.3
     784.7  ^ _054389__wide_0/Y       OR2x2       57.7
     829.8  ^ _054389__wide_3/Y       OA21x2      44.6
     995.5    AND4, AND3, XNOR2, AND4, AND3
    1232.4    NOR2, NAND2, OR2 ripple of the count
    1260.0  ^ _057091__wide_1/Y       AO22x1      27.6
    1283.6  ^ retired_count[8]/D                 slack +34.0 ps

5. Results
==========

The figures before and after the round are listed below. The flow's own
timing comes from each round's final report on the raised rules. Sign-off
figures are those of run signoff-eco-1 before the round and signoff-eco-2
after it. The cell counts of the round alone are the sign-off frozen check's
against the first round's final DEF (``-D frozen_start=build/eco/tbe_eco.def``
with ``--only frozen``).

=====================================  ================  ================
Figure                                 Before (eco-1)    After (eco-2)
=====================================  ================  ================
Banned instances, wider reading        8,806             0
Setup at SS, flow's timing             +29.3 ps          +34.0 ps
Setup at SS, sign-off                  +37.5 ps          +47.6 ps
Hold at SS, flow's timing              +32.6 ps          +32.8 ps
Setup at FF, flow's timing             +237.3 ps         +236.9 ps
Hold at FF, flow's timing              +12.7 ps          +12.7 ps
Hold at FF, sign-off                   +12.5 ps          +12.5 ps
Placed cells (sign-off)                70,388            89,758
Utilization (sign-off)                 53.5%             57.6%
Power at TT (SRAMs 64.3 mW)            89.6 mW           90.6 mW
Static IR drop, VDD                    12.1 mV (1.73%)   12.1 mV (1.73%)
Static IR drop, VSS                    11.7 mV (1.67%)   11.9 mV (1.70%)
Cells added, removed by the round      --                28,176, 8,806
Cells resized, moved by the round      --                57, 4
Nets rerouted by the round             --                52,467
Router violations                      0                 0
=====================================  ================  ================

Sign-off's setup slack rose by 10.1 ps although the forms add stages, because
the repair step aimed at 30 ps in the flow's timing, above the 29.3 ps that
the first round had left. Its worst path runs from
``u_lane2.u_tracker.tail_slot[2]`` to ``epoch_slot_free`` of the same lane.
Against the baseline, the whole update added 28,878 cells, removed 9,126,
resized 6,463 and moved 779, and rerouted 57,556 nets (run signoff-eco-2).

6. Not done
===========

The flow's timing read 13.6 ps less setup slack at SS than sign-off after the
round (8.2 ps before it), and the two name different worst endpoints. The
difference was not traced. The form choice rests on fixed cell delays rather
than on the timer, so it can pick a slower form where a load or an input slew
is far from typical, and the repair step, not the forms, set the final
margin. The clock gate's place in the tree was reasoned about but not tried.
