.. ------------------------------------------------------------------
.. integration.rst    chip integration notes for the broadcast engine
.. ------------------------------------------------------------------

=====================
TBE integration notes
=====================

1. Design
=========

TBE is the table-update broadcast engine of the switch. It sits between the
control-plane DMA on its west side and the eight packet pipes, which abut it on
the north (pipes 0 to 3) and south (pipes 4 to 7) edges. The traffic manager's
cell bus passes through it west to east, and it is one node of the
configuration ring. It is delivered as one hard block, flat inside, in ASAP7.

These notes give what the chip must do around the block, its boundary budgets
and clocks, and the views that are handed over. The behaviour at the ports is
specified in TBE ports and registers, and the structure and budgets inside the
block in TBE specification.

2. Resets
=========

The block has one reset for each clock domain, ``rst_pipe_n`` and
``rst_ring_n``. Either can be asserted at any time and alone, with the pulse
and outcomes of TBE ports and registers, section 8.1. In revision B
``rst_pipe_n`` must be held low for at least four ``clk_pipe`` cycles, one
more than in revision A, because its pipe domain takes the reset one edge
later.

At power-up both resets must be asserted together, and ``rst_pipe_n`` must be
released no earlier than ``rst_ring_n`` (TBE ports and registers, section 8.1).

The pipes' table ports and version logic must be reset by the same reset as
the engine's pipe domain, whenever it is asserted. A pipe that kept its state
across the engine's reset would return credits for writes and egress reports
for markers that the engine has forgotten. The engine drops and counts such
strays, but the pipe's buffer and version would no longer match the engine's,
and commits would stall or carry the wrong version. The pipes' table ports must
also leave reset no later than the engine's pipe domain, so that they can take
the first write after the reset.

After a pipe-domain reset, software must reload both table copies of every
pipe, because staged records are dropped and either copy may hold part of an
epoch. The same reload follows the recovery from an uncorrectable SRAM error or
an over-long epoch (TBE specification, sections 6.3 and 6.4).

3. Configuration ring
=====================

The ring master must keep the rule of TBE ports and registers, section 6.3:
at most one request on the ring, and the next request only after the reply, or
its own request returned unanswered, has reached it. The node has no way to
stop its input, and a reply from a pipe-domain register takes several ring
cycles, so a second word arriving during the reply cannot be carried. A
broken rule is seen as a count in ``RING_STATUS``.

A ring-domain reset loses a request in flight without a reply, so the master
must not wait for a reply to a request sent before that reset. A reply with
the lost bit set means that a pipe-domain reset cut the access short. Its
effect is then unknown, and the master reads the register again or rewrites
it.

4. Ports, pin sides and budgets
===============================

4.1 Pin sides
-------------

The pins of each group, their edge, count and layers are listed below. N is 0
to 7, with pipe N's pins above or below its own lane.

=======================  ======  =====  =========  =======================================
Group                    Edge    Pins   Layers     Budget, in and out
=======================  ======  =====  =========  =======================================
Pipes 0 to 3             north   504    M5, M7     380 ps on ``clk_pipe``
Pipes 4 to 7             south   504    M5, M7     380 ps on ``clk_pipe``
Ring input               west    33     M4, M6     1.8 ns on ``clk_ring``
Write ingress            west    130    M4, M6     520 ps on ``clk_pipe``
Cell bus input           west    544    M6         470 ps on ``clk_pipe``
Clocks and resets        west    4      M4         resets asynchronous
Ring output              east    33     M4, M6     1.8 ns on ``clk_ring``
Cell bus output          east    544    M6         470 ps on ``clk_pipe``
Scan                     east    33     M4, M6     40% of the clock period, in each mode
=======================  ======  =====  =========  =======================================

Each pipe has 126 pins: 121 for its write link, one credit and four for the
marker and egress report. The west edge carries 711 pins and the east edge
610, in all 2,329. On the west edge the ring input is at the north end, the
ingress just above the bus and broadcast bands, the bus in a band across the
middle, and the clocks and resets just below it. The bus
output leaves on the east edge at the same heights as the input, bit for bit,
with the ring output at the north end and the scan ports just below the bus.
The pin order, with the position and layer of every pin, is one of the hand-off
views (section 7).

4.2 Budgets
-----------

A budget is the delay outside the block, against the mean clock arrival at
the block's own registers, with the early bound at the clock edge. The pipes
abut, so the 380 ps is the pipe's own share of the period.
The write ingress has 520 ps because the control plane is across the die. The
bus budget applies on each side. Every input is registered at its edge, except
the bus, which goes straight into its first stage, and every output comes from
a flip-flop.

5. Clocking at the boundary
===========================

The chip delivers ``clk_pipe`` and ``clk_ring`` to the west edge of the block,
undivided and with no phase relation between them. The block has no generated
or divided clock of its own, so no port needs a clock other than these two.
In scan shift both clock pins take the 100 MHz shift clock, and ``scan_en``
must be low in functional operation.

The port budgets are counted from the mean arrival at the block's registers,
and the insertion delay from each clock pin to those registers is given in the
timing model. The chip's clock tree must balance the engine's clock pins against
the pipes and the traffic manager with that insertion delay, because any skew
between them is taken from the budgets of section 4.

Scan has 16 chains, each from ``scan_in[N]`` to ``scan_out[N]`` on the east
edge. Chains 0 to 14 run on ``clk_pipe`` with 1,067 or 1,068 flip-flops each,
and chain 15 runs on ``clk_ring`` with 233. The kit's scan flip-flop has only
an inverted output, so every stage inverts the data, and the chain list of the
hand-off gives each flip-flop's position and parity. With ``scan_en`` high
every clock gate passes its clock. The shift mode and its port budgets are in
``tbe_shift.sdc``. Every chain ends on a register with a reset, so each
``scan_out`` is known in functional operation once the resets have acted.

6. Power and IR drop
====================

The supply pins are the block's M9 straps, and M8 and M9 carry no signal.
Static IR drop inside the block is held to 2.5% of the supply on each rail,
measured from those pins (TBE specification, section 11.4). The chip's own drop
to the M9 pins adds to it, so the chip-level limit is shared between the top
grid and this block, and the top grid must leave room for the block's share.
The drop is taken at the power of the workload run at the typical corner. It
includes the standard cells at the workload's activity and each SRAM at the
power of its Liberty view at that activity (3.04 mW) plus 5 mW that the
sign-off limits add to every SRAM, 8.04 mW each and 64.3 mW for the eight.
After the second round of the kit update the block drew 90.6 mW and
dropped 12.1 mV (1.73%) on VDD and 11.9 mV (1.70%) on VSS (run
signoff-eco-2). After the recovery round, the hand-off layout of release
1.3, it draws 89.8 mW and drops 12.1 mV (1.72%) on VDD and 12.4 mV (1.78%)
on VSS (runs signoff-eco-3 and release-4), so the top grid's share of the
chip's budget is what remains above 1.78%.

7. Hand-off views
=================

The hand-off is built from the post-ECO database, after the three rounds of
the kit update (section 9), by ``make handoff`` into ``build/handoff``. The views are listed below. Every
file is named after the top module ``tbe``.

===================  =============================  ==================================================
View                 File                           Contents
===================  =============================  ==================================================
Layout               ``tbe.gds``                    post-ECO GDS, standard cells and SRAMs merged
Netlist              ``tbe.v``                      post-ECO netlist, with scan chains and clock tree
Abstract             ``tbe.lef``                    block LEF with pins, obstructions and supply pins
Timing model         ``tbe_ss.lib``,                Liberty timing model for the func mode at each
                     ``tbe_tt.lib``,                corner
                     ``tbe_ff.lib``
Parasitics           ``tbe_ss.spef``,               extracted with the raised M1 to M7 capacitance of
                     ``tbe_tt.spef``,               the kit update, by the sign-off extractor; the kit
                     ``tbe_ff.spef``                has one set of rules, so the three are the same
Constraints          ``tbe_func.sdc``,              SDC for each mode
                     ``tbe_shift.sdc``
Pin order            ``pin_order.txt``              edge, port, layer and position of every pin
Scan chains          ``scan_chains.txt``            clock and length of each chain, and each
                                                    flip-flop's position and parity
===================  =============================  ==================================================

The pre-update result is kept as the baseline in the project's runs and is not
part of the hand-off, and neither is the database after the first round
(release 1.0), which make still builds as an intermediate.

8. Speed grade 1.25 GHz
=======================

The ``tbe-fast`` grade runs ``clk_pipe`` at 1.25 GHz (800 ps) and drops into
the same slot of the chip as the released block (TBE specification, section
13). Its outline, pins, pin order, pin layers and M9 supply pins are the
released ones, so the chip's floorplan, top grid and routing to the block do
not depend on the grade that is fitted. The ports, their behaviour and the
cycle figures are those of TBE ports and registers for both grades.

The budgets of section 4 are unchanged in absolute time, so the pipes, the
control plane and the traffic manager keep the same delays outside the block,
and the chip delivers ``clk_pipe`` at 800 ps with the balance of section 5.
The insertion delay of the grade's clock tree is given in its own timing
model, and the chip's clock tree is balanced with the figure of the grade
that is fitted. The ring clock and scan shift are unchanged.

The grade draws more power than the released block, and its drop takes a
larger share of the chip's budget. The figures are listed below, measured
on the grade's layout (run fast-ir) against those of run signoff-eco-2.

=====================  ================  ========================
Figure                 Released          Grade
=====================  ================  ========================
Power at TT            90.6 mW           103.3 mW
Static IR drop, VDD    12.1 mV (1.73%)   16.1 mV (2.30%)
Static IR drop, VSS    11.9 mV (1.70%)   14.9 mV (2.13%)
=====================  ================  ========================

A top grid that serves either grade must leave the block the larger share.

The grade's views are built from its own final database into
``build/handoff_fast``, beside the released views in ``build/handoff``. They
are listed below.

===================  ==================================================================
View                 Contents
===================  ==================================================================
Layout               GDS of the grade, standard cells and SRAMs merged
Netlist              netlist of the grade, with scan chains and clock tree
Abstract             block LEF, with the pins, outline and supply pins of the released
                     block
Timing model         Liberty timing model for the func mode at SS, TT and FF
Parasitics           SPEF, extracted with the raised M1 to M7 capacitance of the kit
                     update
Constraints          SDC of the func mode (``clk_pipe`` at 800 ps) and of the shift
                     mode
Pin order            identical to the released pin order
Scan chains          the grade's own 16 chains, stitched by location on its placement
===================  ==================================================================

9. Recovery round (release 1.3)
===============================

At release 1.3 the block's hand-off views come from the recovery round, a
third ECO round on the database after both rounds of the kit update (TBE
specification, section 14). The round maps logic again, replaces the
buffers made of HB cells, shortens the hold chains on input ports and adds
spare cells. The ports and their
behaviour, the pins, pin order, pin layers, outline and M9 supply pins are
unchanged, so the chip's floorplan, top grid and routing to the block stay
as they are. ``make handoff`` builds the views of section 7 from round 3,
and round 2's views remain buildable by a target of their own.

The timing models and parasitics are rebuilt from round 3. The port budgets
of section 4 are unchanged. The clock of every port register arrives within
25 ps of the mean register arrival of its clock at both SS and FF, as in
round 2, and the port timing of the views changes slightly with the
shortened hold chains. The chip's clock tree is balanced with the insertion delay of the
round-3 timing model (section 5).

The power target of the round is at most 89.9 mW at TT under the workload,
against 90.6 mW for round 2, with leakage reported by class (clock tree,
registers, combinational cells, SRAMs). The SRAMs are taken at their
typical view, so these figures are estimates. The static IR drop is signed
off again on round 3, and the block's share of the chip's budget is its
measured drop, as in section 6.

Every 20 x 20 um tile of the core that holds logic gets one spare group,
114 groups in all, for later fixes that change the routing layers
alone. A group has 11 instances: two inverters, two NAND2, two NOR2, an
AOI22, an OAI22, a buffer, a scan flip-flop and a tie-low cell that holds
the inputs of the others low. Their names start with ``spare_`` (TBE
specification, section 14.5). The outputs are left open. The flip-flop is
clocked from a leaf of the ``clk_pipe`` tree, behind a clock gate for 90 of
the 114. Its data, scan input and scan enable are tied low, and it is on no
scan chain, so it is not in the chain list. A chip-level
netlist reader therefore sees 114 x 11 = 1,254 extra instances, all but
the tie cells with open outputs.

Measured on round 3 (runs signoff-eco-3 and release-4), the block draws
89.8 mW at TT under the workload, of which 4.08 mW in the clock tree, 9.53
mW in registers, 11.86 mW in combinational cells and 64.33 mW in the
SRAMs, with 26.0 uW of standard-cell leakage. It drops 1.72% on VDD and
1.78% on VSS (section 6). The port registers arrive within 20.2 ps of the
mean at SS and 10.0 ps at FF. Setup slack is +40.6 ps at SS and hold slack
+9.2 ps at FF.

10. Revision B (release 1.4)
============================

Revision B changes two register fields of the block and mends two faults of
revision A in its metal layers alone (TBE specification, section 15). Its cells and their places, the
outline, pins, pin order, pin layers and M9 supply pins are those of
release 1.3, so the chip's floorplan, top grid and routing to the block
stay as they are, and only the block's metal and via masks of M1 to M7 are
new. The register fields that change are listed below.

========================  ==================================  ==================================
Field                     Revision A                          Revision B
========================  ==================================  ==================================
``ID`` (0x00)             0x7BE0_0100                         0x7BE0_0101
``INJECT`` (0x04) bit 6   reserved, reads 0, writes ignored   ``repeat``: an armed injection
                                                              stays armed after each injection
========================  ==================================  ==================================

The low byte of ``ID`` counts metal revisions. Software that needs repeated
injection reads ``ID`` first, because revision A ignores a write of bit 6.
The ports and every other register are those of revision A (TBE ports and
registers, section 7), but for the two cases of the revision A errata (TBE
ports and registers, section 9). A stray credit in the launch edge of a write
is dropped and counted, and ``wr_ready`` is low at every edge at which the
ingress takes a pipe reset. The pipe domain is reset one edge later than in
revision A, so ``rst_pipe_n`` must be held low for at least four cycles.

Revision B's views are built by ``make handoff-revb`` into a folder of their
own, beside the views of release 1.3, which stay buildable by ``make
handoff``. They are listed below with what changes against release 1.3.

==============  ============================================================================
View            Revision B against release 1.3
==============  ============================================================================
Layout          GDS with the base layers of release 1.3 and new metal and via masks of M1 to
                M7
Netlist         netlist of revision B, its eleven new flip-flops on scan chains
Abstract        block LEF, equal to release 1.3's
Timing model    Liberty timing model for the func mode at SS, TT and FF, rebuilt from
                revision B
Parasitics      SPEF rebuilt from revision B with the raised M1 to M7 capacitance
Constraints     SDC of the func and shift modes, the shift mode timing ``scan_en``
                from its port
Pin order       equal to release 1.3's
Scan chains     revision B's own chain list, in which chains 5, 9 and 11 hold
                1,072, 1,073 and 1,069 flip-flops
ECO note        the masks changed, the spare cells used by tile, the nets added and cut, and
                the register fields that changed
==============  ============================================================================

The port budgets of section 4 are unchanged. Every net outside the fix
keeps its wiring. The fix moves eleven spare clock pins from one clock
leaf to another and changes no other clock net, so the balance of section
5 holds, and the port-register arrivals are checked again on revision B.
In scan test, ``scan_en`` may change from the mean clock arrival on, the
shift mode's early bound, at every scan enable of revision B. In release
1.3 and the grade it must change at least 60 ps and 40 ps later, because
a few ``bus_out_data`` scan enables take it straight from the port buffer
(TBE specification, section 15.8).
The chip's clock tree is balanced with the insertion delay of revision B's
timing model. The targets and the sign-off figures are listed below against
release 1.3.

==========================  ===========  ====================  =================================
Figure                      Release 1.3  Revision B target     Revision B, run signoff-revb-1
==========================  ===========  ====================  =================================
Setup at SS with OCV        +40.6 ps     at least +25 ps       +40.3 ps
Hold at FF                  +9.2 ps      at least 0            +9.3 ps
Power at TT                 89.8 mW      within 0.2 mW         89.8 mW
Static IR drop, worst rail  1.78%        within 0.05 points    1.78% (VSS), 1.72% (VDD)
==========================  ===========  ====================  =================================

Within these limits the top grid's share of section 6 does not change.

11. Known limits
================

The limits below hold for every view.

- The kit's SRAM has a typical Liberty view only. Sign-off derates it by 10%
  at the slow and fast corners, so every figure that rests on it, including
  the SRAM paths of the timing models, is an estimate.
- The kit's SRAM simulation model ORs written data into the old word. A chip
  simulation must use the engine's own SRAM model, in which a write replaces
  the word.
- The rate of one record every three cycles holds only when every pipe returns
  each credit and each egress report in the cycle after its cause, and for
  epochs of at least the length given in TBE specification, section 3.4. A
  slower pipe lowers the rate as that section predicts.
- An uncorrectable SRAM error and an over-long epoch stop all commits until a
  pipe-domain reset and a reload of both table copies.
- IR drop is static only, with each SRAM at its Liberty power plus 5 mW.
