.. ------------------------------------------------------------------
.. revb_3.rst    revision B's credit paths brought back to target
.. ------------------------------------------------------------------

==========================================
Revision B credit paths (run revb-3)
==========================================

1. Purpose
==========

Revision B's own target is at least +25 ps of setup at SS with OCV on the
raised extraction (TBE specification, section 15.10). The layout of run
revb-2 (build 6, ``runs/revb_2.rst``) gave +10.0 ps: the credit check
against writes older than the launch edge put two spare gates, some 20 um
away, on the credit path of every lane. Run revb-3 rebuilds the patch stage
on release 1.3's final database so that every lane's credit paths meet the
target again, with the function of both mends unchanged: the RTL patch is
that of 401833e, and every change is in the connection stage
(``eco/revb/connect.tcl``) and the spare list. Each build runs the stage
from connection to timing on the sign-off extractor's parasitics, four
threads, in about four minutes. The figures per lane come from ``make
revb-credit-paths`` (``eco/revb/credit_paths.tcl``), run on each build's
database; build 6's figures come from the same script on a kept copy of
that build.

2. Builds
=========

Timing is the flow's own on the sign-off extractor's parasitics, setup at
SS and hold at FF in the func mode.

=====  ================================================  ==========  ========  ===============================
Build  Change                                            Setup SS    Hold FF   Result
=====  ================================================  ==========  ========  ===============================
6      run revb-2, kept there                            +10.0 ps    +9.5 ps   lane 5's credit path; lane 1's
                                                                               ``shadow_done`` at +21.0 ps
8      lanes 1, 3, 5 and 7: the credit's NOR2 and        -5.5 ps     +9.5 ps   lane 5's older_outstanding path
       inverter from the group beside the credit
       flip-flop and its logic pin; the own group's
       acknowledgement made from the raw credit side
9      as 8; lane 5's older_outstanding on the branch    +32.7 ps    +9.5 ps   ``u_lane5.credit_q`` 26.9 ps
       net above its capture registers' leaves; every                          behind the mean clock arrival
       older_outstanding flip-flop after ``count[0]``
       in its chain
10     as 9; ``u_lane5.credit_q``, a port register, on   +33.2 ps    +9.5 ps   all checks of the stage pass,
       the free-running leaf of its neighbour                                  kept
       ``u_lane5.u_link.retire_order[3]``
=====  ================================================  ==========  ========  ===============================

In build 6 the credit flip-flop's QN drove the group's NOR2 over some 20 um
(7.2 fF, 139.5 ps, against 1.9 fF and 102.6 ps in release 1.3), and the
group's inverter drove the credit back to the logic pin:

.. code-block:: text

   139.5  606.9 v u_lane5.credit_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    48.3  655.1 ^ spare_5_2_nor0/Y (NOR2x1_ASAP7_75t_R)
    32.1  687.2 v spare_5_2_inv0/Y (INVx2_ASAP7_75t_R)
    52.4  739.6 v remap__18462_/Y (AO21x1_ASAP7_75t_L)
   ...
          10.0   slack (MET)

For lanes 1, 3, 5 and 7 another group lies nearer to both the credit
flip-flop and the logic pin: 15 to 20 um from the flip-flop to the NOR2
and on to the pin (Manhattan distance), against 28 to 47 um through the
own group. Build
8 takes the credit's NOR2 and inverter from that group (for lane 5 a NAND2
with its inputs joined, which lies beside the NOR2). The own group's NOR2
still makes the acknowledgement that the count logic reads, from its
inverter of the stray AND3's true credit, so the credit's QN carries no
wire to the own group. Lanes 0, 2, 4 and 6 have no nearer group and keep
build 6's cells.

In build 8 the credit paths gained 22 to 61 ps, but lane 5's
older_outstanding flip-flop now drove the NOR2 in group (5,3), 21 um from
its own group (5,2): its QN rose to 148.8 ps, and it is clocked from a leaf
of another branch than the tracker registers that capture the path, which
leaves 17 ps of reconvergence credit against about 50 on the credit
flip-flop's path:

.. code-block:: text

     3.5  432.9 ^ spare_5_2_flop/CLK (SDFHx1_ASAP7_75t_R)
   148.8  581.7 v spare_5_2_flop/QN (SDFHx1_ASAP7_75t_R)
    48.5  630.2 ^ spare_5_3_nor1/Y (NOR2x1_ASAP7_75t_R)
    39.0  669.1 v spare_5_3_nand1/Y (NAND2x1_ASAP7_75t_R)
    51.6  720.7 v remap__18462_/Y (AO21x1_ASAP7_75t_L)
   ...
          -5.5   slack (VIOLATED)

Build 9 clocks lane 5's older_outstanding flip-flop from
``clknet_leaf_38_clk_pipe_port13668``, the branch net that feeds the leaves
of its capture registers: it launches 24 ps earlier at SS (409.4 against
432.9 ps) and shares the capture's clock path up to that branch, for 51.1
ps of reconvergence credit. The
flip-flop is no port register, so the 25 ps bound on port-register arrival
does not bind it; at FF its hold paths to the stray flip-flop and the next
scan input keep the reconvergence credit of the shared branch.

Build 6 also held a second path under the target that no record had named:
lane 1's ``shadow_done`` at +21.0 ps, launched by ``head_slot[2]``, whose
QN had become the scan input of the older_outstanding flip-flop some 20 um
away (4.8 to 9.8 fF, 125.6 to 154.3 ps). In build 9 each older_outstanding
flip-flop follows ``count[0]`` in its chain, whose QN already runs to the
group, and ``count[0]``'s old successor takes the group's buffered
``older_n``. The path is back at release 1.3's +67.8 ps.

In build 9 the own port-register check failed at SS. The older_outstanding
flip-flop loads ``clknet_leaf_38``, and ``u_lane5.credit_q``, which was
already the last of the pipe input registers at +20.7 ps in build 6, came
26.9 ps behind the mean clock arrival (limit 25 ps, TBE specification,
section 15.11). Build 10 moves that flip-flop's clock pin to the
free-running leaf of ``u_lane5.u_link.retire_order[3]``, 4 um away, which
lies some 9 ps ahead of the mean on the other main branch of the tree. The
credit path gains in launch what it loses in reconvergence credit (+35.4
ps), and at FF the hold of the credit flip-flop's fanout keeps +25.2 ps to
the next scan input and +49.0 ps to the stray flip-flop, in both modes. The
last pipe input register is then ``u_lane5.egress_version_q``, 24.1 ps
behind the mean at SS (11.6 ps at FF), 0.9 ps inside the limit.

3. Results
==========

The kept layout is build 10 (DEF SHA-256 ``34dbd3c45c1a48ad...``). It uses
120 spare cells and reroutes 271 nets, with no routing or antenna fault and
no cell added, removed, resized or moved.

Worst setup slack at SS through each lane's credit flip-flop (credit) and
from its older_outstanding flip-flop (older), with release 1.3's credit
path, which had no check against older writes:

====  ===========  ================  ================  ================  ================
Lane  Release 1.3  Build 6, credit   Build 6, older    Build 10, credit  Build 10, older
====  ===========  ================  ================  ================  ================
0     +261.0 ps    +182.6 ps         +212.0 ps         +183.0 ps         +212.2 ps
1     +205.8 ps    +72.2 ps          +126.6 ps         +130.9 ps         +87.8 ps
2     +134.4 ps    +36.6 ps          +65.2 ps          +37.3 ps          +64.8 ps
3     +163.5 ps    +68.7 ps          +100.5 ps         +101.3 ps         +87.1 ps
4     +212.2 ps    +135.9 ps         +157.5 ps         +136.0 ps         +156.9 ps
5     +127.7 ps    +10.0 ps          +42.8 ps          +35.4 ps          +58.6 ps
6     +306.3 ps    +239.5 ps         +262.8 ps         +240.0 ps         +262.1 ps
7     +164.0 ps    +38.6 ps          +98.2 ps          +99.8 ps          +72.2 ps
====  ===========  ================  ================  ================  ================

Every lane's credit paths meet +25 ps. Lane 5's worst path now runs from
its credit flip-flop through group (5,3) into ``occupancy[8]`` (+35.4 ps).
The worst setup path of the layout, +33.2 ps, ends at the same register
from lane 5's ``count[0]`` (``u_lane5.u_link.outstanding[0]``) through the
AO21's other input: that QN drives the group's count logic 20 um away
(8.9 fF in build 6, +46.4 ps; 4.3 fF and +83.2 ps in release 1.3) and, in
build 10, also the scan input of the older_outstanding flip-flop beside it
(10.3 fF).
Lane 2's credit path (+37.3 ps) has no nearer group and was left as it is.
At FF, lane 5's older_outstanding flip-flop keeps +37.4 ps of hold to the
next scan input and +47.4 ps to the stray flip-flop, in both modes.

============================  ==============  ==============  ==============
Figure                        Release 1.3     Revision B      Revision B
                                              (revb-2, b. 6)  (revb-3, b.10)
============================  ==============  ==============  ==============
Setup WNS at SS, func         +40.6 ps        +10.0 ps        +33.2 ps
Hold WNS at FF, func          +9.3 ps         +9.5 ps         +9.5 ps
Hold WNS at SS, func          +20.4 ps        +19.9 ps        +19.8 ps
Fix nets                      --              262             271
Spare cells used              --              112             120
Worst slew on a fix net, SS   --              202.7 ps        202.7 ps
============================  ==============  ==============  ==============

The worst slew on a fix net is on ``_047839_``, lane 1's armed flip-flop
output with the keep NAND2 that revision B adds, in both builds, against
the limit of 227 ps.

``make revb-own-checks THREADS=4 CHECK_TIMEOUT=1800`` passed on build 10 in
18 minutes, beside a sign-off run: release 1.3's chain file, scan shift of
all 16 chains (5, 9 and 11 at 1,072, 1,073 and 1,069 flops), the reset
check on the RTL and the netlist, masks (M2 to M7 and V1 to V6 changed,
194,919 cell references identical), spare use (120 cells in 22 tiles, 92
groups complete), SLVT share (2.53%), banned cells (none), frozen against
the baseline and release 1.3, hold cells (1,298 on input ports, none
outside hold repair), port-register arrival (24.1 ps at SS, 11.6 ps at FF)
and equivalence (exit 0 against revision B's RTL in both jobs, exit 1
against revision A's, at an SRAM address pin). On build 9 the same run
failed the port-register check alone, at 26.9 ps.

4. Not covered here
===================

Sign-off of this layout is recorded with run signoff-revb-4. The scripts of build 6 are
kept as ``eco/revb/earlier/connect_revb2.tcl``, outside the build and CI;
they run as ``eco/revb/connect.tcl`` at 8f370fb.
