.. ------------------------------------------------------------------
.. revb_2.rst    revision B mends on release 1.3's layout
.. ------------------------------------------------------------------

====================================
Revision B mends (run revb-2)
====================================

1. Purpose
==========

Run revb-2 rebuilds revision B's patch stage on release 1.3's final
database with three more changes (TBE specification, section 15.1): the
credit check of each lane against writes older than the launch edge, the
notice stage that lowers ``wr_ready`` one edge before the pipe domain takes
its reset, and a scan enable pin moved for the hold of ``scan_en``, which
the shift mode now times from its port. Every build runs the stage from
connection to timing on the sign-off extractor's parasitics, four threads,
in about four minutes. The scripts are those of 6286056, and the RTL patch
that of 401833e.

2. Builds
=========

The builds differ in how the credit term is made and where its cells sit.
Timing is the flow's own on the sign-off extractor's parasitics, setup at
SS and hold at FF in the func mode.

=====  ================================================  ==========  ========  ===============================
Build  Change                                            Setup SS    Hold FF   Result
=====  ================================================  ==========  ========  ===============================
1      credit replaced by credit and not (pipe_wr_valid  -145.4 ps   +9.4 ps   lane 2's occupancy missed
       and count = 1), all combinational
2      ``older_outstanding`` as a register, lane 1 in    --          --        3 routing faults (M2 end of
       group 4_5                                                               line) at the group's AOI22
3      lane 1 in group 4_4                               -5.5 ps     +9.5 ps   lane 5's spare QN at 146 ps
4      the spare's far loads behind the group's buffer   +18.3 ps    +9.5 ps   port-register arrival 25.2 ps
5      spare clock from the nearest register's leaf      +10.0 ps    +9.5 ps   all checks of the stage pass
6      notice flip-flop holding the notice itself        +10.0 ps    +9.5 ps   equivalence exit 0, kept
7      lanes 1 and 5: flip-flop and two gates from the   -73.0 ps    +9.5 ps   worse, reverted to build 6
       group beside the credit flip-flop
=====  ================================================  ==========  ========  ===============================

Build 1 took ``pipe_wr_valid``, which lies at the port up to 26 um from the
count, through three spare gates into the credit path, which runs into the
tracker's occupancy logic:

.. code-block:: text

   106.8  560.4 v u_lane2.u_link.pipe_wr_valid$_SDFF_PP0_/QN
   122.9  683.3 ^ _051744_/Y (INVx1_ASAP7_75t_R)
    57.9  741.2 v spare_6_5_nand1/Y (NAND2x1_ASAP7_75t_R)
    93.7  834.8 ^ spare_6_5_oai/Y (OAI22xp5_ASAP7_75t_R)
   ...
         -145.4   slack (VIOLATED)

A register set while a write older than the next launch is unacknowledged
takes every count bit and ``pipe_wr_valid`` off that path, and leaves the
credit two spare gates, a NOR2 and an inverter. In build 3 the spare
flip-flop's QN drove the stray AND3 and the next scan input as well, 146 ps
from its clock. In build 4 the spare's count leaf put
``u_lane5.egress_version_q`` 25.2 ps behind the mean clock arrival at SS,
over the own check's 25 ps. Build 6 mended the notice flip-flop, which in
build 5 held the inverse of its RTL register: the equivalence proof, which
pairs registers, ended undecided twice at its 1,200 s budget, and passed in
under two minutes once the flip-flop held the notice.

3. Results
==========

The kept layout is build 6 (DEF SHA-256 ``f7e45980bcb0f34c...``). It uses
112 spare cells in 21 groups and reroutes 262 nets, with no routing or
antenna fault and no cell added, removed, resized or moved.

============================  ==============  ==============  ==============
Figure                        Release 1.3     Revision B      Revision B
                                              (run revb-1)    (run revb-2)
============================  ==============  ==============  ==============
Setup WNS at SS, func         +40.6 ps        +40.4 ps        +10.0 ps
Hold WNS at FF, func          +9.3 ps         +9.4 ps         +9.5 ps
Hold WNS at SS, func          +20.4 ps        +19.9 ps        +19.9 ps
Fix nets                      --              84              262
Spare cells used              --              36              112
============================  ==============  ==============  ==============

The worst setup paths run from lane 5's credit flip-flop through its group
(5,2), some 20 um away and back, into the tracker's occupancy and lane-full
logic: +10.0 ps at ``occupancy[8]``, +10.3 ps at ``lane_full``. Revision
B's own target of +25 ps is missed by 15 ps. Build 7 moved the flip-flop
and both gates of lanes 1 and 5 to the groups beside their credit
flip-flops, but those groups lack the other cells, and the wires from the
acknowledgement to them made it worse.

4. Not covered here
===================

Sign-off and the own checks of this layout are recorded with run
signoff-revb-2. The shift-mode timing below comes from the same flow
session with the shift constraints.

============================  ==============  ==============
Shift mode, ``scan_en`` free  SS              FF
============================  ==============  ==============
Setup WNS                     +589.2 ps       +776.8 ps
Hold WNS                      +19.9 ps        +9.5 ps
Worst hold at a scan enable   +69.0 ps        +21.9 ps
============================  ==============  ==============

The worst scan enable is that of ``u_bus.bus_out_data[15]`` at both
corners. In release 1.3's layout the same constraints give -59.0 ps at SS and
-38.7 ps at FF at the scan enable of ``u_bus.bus_out_data[0]``, which
takes ``scan_en`` straight from the port buffer (sign-off slack runs with
``--only``, recorded in run signoff-revb-2).
