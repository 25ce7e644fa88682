.. ------------------------------------------------------------------
.. signoff_revb_4.rst    sign-off of revision B's credit paths
.. ------------------------------------------------------------------

================================================================
Revision B credit paths, whole sign-off (run signoff-revb-4)
================================================================

1. Purpose
==========

Run signoff-revb-4 signs off the layout of run revb-3 (build 10,
``runs/revb_3.rst``, DEF SHA-256 ``34dbd3c45c1a48ad...``) with
``signoff run signoff/tbe_revb.toml -j 4 --record``. Its inputs are those
of f26b7cc: the RTL patches, bench, constraints and sign-off configuration
are those of 8f370fb, and only the layout changed. A first start of the
run on build 9 was stopped after the frozen check, once the own
port-register check failed on that build. Run handoff-revb-3 (``make
handoff-revb CHECK_TIMEOUT=1800 THREADS=2``) rebuilt revision B's hand-off
views from the same layout beside it. The whole run took 3 hours 9
minutes on 15 cores, beside the own checks, the hand-off build and a CI
run of 6fccfd7 from a clean clone (passed, 1,134 s).

2. Results
==========

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  equiv        6 of 6 items passed, 1660 s
   PASS  crossings    11 of 11 items passed, 1810 s
   PASS  electrical   13 of 13 items passed, 2072 s
   PASS  slack        36 of 36 items passed, 2079 s
   PASS  bench        16 of 16 items passed, 2784 s
   PASS  power        4 of 4 items passed, 3179 s
   PASS  rtl          7 of 7 items passed, 3473 s
   PASS  coverage     3 of 3 items passed, 3657 s
   PASS  ir           2 of 2 items passed, 3717 s
   PASS  gatesim      24 of 24 items passed, 10660 s
   PASS  exceptions   3 of 3 items passed, 10744 s
   PASS  clocks       16 of 16 items passed, 10746 s
   PASS  constrained  19 of 19 items passed, 10747 s
   PASS  sdc          21 of 21 items passed, 10752 s
   PASS  drc          3 of 3 items passed, 11121 s
   PASS  mutants      2 of 2 items passed, 11360 s
   SIGNOFF PASS tbe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``--record`` changed four rows of ``tbe-revb`` in ``runs/signoff.csv``:
``setup_slack_ns`` (0.010022 to 0.033108), ``hold_slack_ns`` (0.009487 to
0.009467), ``power_mw`` (89.8292 to 89.8337) and ``wire_length_um``
(768151 to 768154). The one surviving mutant is the ring handshake's guard
of ``runs/mutants.rst`` (number 15, ``pipe_ack`` stuck at 0 in the logic of
``pipe_reset_seen``), as in run signoff-revb-3.

3. Figures
==========

=======================================  ===================  ===================
Figure                                   signoff-revb-3       signoff-revb-4
                                         (run revb-2 layout)  (run revb-3 layout)
=======================================  ===================  ===================
Setup slack, functional, SS / TT / FF    +10.0 / +207.9       +33.1 / +208.3
                                         / +259.9 ps          / +260.3 ps
Hold slack, functional, SS / TT / FF     +19.7 / +17.3        +19.7 / +17.3
                                         / +9.5 ps            / +9.5 ps
Setup slack, shift, SS / TT / FF         +589.2 / +712.4      +589.2 / +712.4
                                         / +776.8 ps          / +776.8 ps
Hold slack, shift, SS / TT / FF          +19.7 / +17.3        +19.7 / +17.3
                                         / +9.5 ps            / +9.5 ps
Timed endpoints, exceptions              87,437, 11           87,437, 11
Endpoints under exceptions               49,841               49,841
Power at TT, workload                    89.83 mW             89.83 mW
Static IR drop, worst rail               1.78% (12.5 mV)      1.78% (12.5 mV)
Clock skew, port skew, clock slew        56.1, 33.6, 43.0 ps  69.9, 33.7, 43.0 ps
Gate-level bench                         24 of 24             24 of 24
Mutants, all and control                 96.7%, 100%          96.7%, 100%
DRC violations                           0                    0
=======================================  ===================  ===================

The worst setup path at SS runs from lane 5's ``count[0]``
(``u_lane5.u_link.outstanding[0]``) into ``u_lane5.u_tracker.occupancy[8]``,
+33.1 ps, and the next from lane 2's credit flip-flop into its
``occupancy[7]``, +37.3 ps, as the flow's own timing of run revb-3 gives
them within 0.1 ps. The clock skew rose from 56.1 to 69.9 ps, since lane
5's older_outstanding flip-flop is clocked from a branch net above the
leaves.

4. Hand-off views (run handoff-revb-3)
======================================

.. code-block:: text

   CHAINS PASS: 16 chains, 16258 flops, written to build/revb/scan_chains.txt
   MASKS PASS: 12 layers changed, each one of M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; cell references identical
   LEF PASS: 2331 pins and every other line equal, pin order aside
   eco note: 120 nets added, 150 changed, 120 spare cells, written to build/handoff_revb/eco_note.rst

Each corner's timing view was written in a session of its own, from
constraints without the driving cell of the clock port. The run took 12
minutes.

5. Not done
===========

- A release run (release 1.4) from a clean checkout with the release bars;
  those bars fail while ``signoff/pending`` holds the rows of release 1.3
  and the grade.
- The other levels were not run again: no input of theirs changed since
  runs signoff-5 and signoff-shift-2.
