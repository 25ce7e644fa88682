.. ------------------------------------------------------------------
.. signoff_revb_3.rst    sign-off of revision B's mends, whole runs
.. ------------------------------------------------------------------

==================================================================
Revision B mends, whole sign-off (runs signoff-revb-3, signoff-5)
==================================================================

1. Purpose
==========

Run signoff-revb-2 (``runs/signoff_revb_2.rst``) did not end. These runs
repeat it and the baseline's whole run at d4747b7, on the same layouts and
with the same constraints, RTL patches and bench as 3b78038 (the commits
between change documents and records only):

- signoff-revb-3: ``signoff run signoff/tbe_revb.toml -j 4 --record``, the
  layout of run revb-2;
- signoff-5: ``signoff run signoff/tbe.toml -j 4 --record``, the baseline
  layout, whose shift constraints changed at 3b78038;
- signoff-shift-2: ``signoff run signoff/tbe_eco.toml`` and
  ``signoff/tbe_fast.toml`` with ``--only slack,clocks,electrical,sdc,
  constrained,exceptions,crossings -j 2 --record``, the checks that read
  the shift constraints, on the frozen layouts of release 1.3 and the
  grade;
- handoff-revb-2: ``make handoff-revb CHECK_TIMEOUT=1800 THREADS=2``,
  revision B's hand-off views, started once the whole runs had passed
  their parallel stage.

All four sign-off runs ran side by side on 15 cores and 47 GB. The timing
audits (``clocks``, ``constrained``, ``exceptions``, ``sdc``) ran 90 to 100
minutes a mode on one core each, since the shift mode now times every
functional path with ``scan_en`` free; the whole runs took 3 hours 3
minutes (revision B) and 3 hours 11 minutes (baseline).

2. Results
==========

Revision B (run signoff-revb-3):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 497 s
   PASS  crossings    11 of 11 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  electrical   13 of 13 items passed, 1188 s
   PASS  slack        36 of 36 items passed, 1216 s
   PASS  equiv        6 of 6 items passed, 2230 s
   PASS  bench        16 of 16 items passed, 4162 s
   PASS  coverage     3 of 3 items passed, 4183 s
   PASS  rtl          7 of 7 items passed, 4284 s
   PASS  ir           2 of 2 items passed, 4902 s
   PASS  exceptions   3 of 3 items passed, 9249 s
   PASS  clocks       16 of 16 items passed, 9251 s
   PASS  constrained  19 of 19 items passed, 9252 s
   PASS  sdc          21 of 21 items passed, 9256 s
   PASS  drc          3 of 3 items passed, 10324 s
   PASS  mutants      2 of 2 items passed, 10618 s
   PASS  gatesim      24 of 24 items passed, 10959 s
   SIGNOFF PASS tbe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Baseline (run signoff-5):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2075 s
   PASS  exceptions   3 of 3 items passed, 8489 s
   PASS  clocks       16 of 16 items passed, 8491 s
   PASS  constrained  19 of 19 items passed, 8492 s
   PASS  sdc          21 of 21 items passed, 8503 s
   PASS  drc          3 of 3 items passed, 9743 s
   PASS  mutants      2 of 2 items passed, 10256 s
   PASS  gatesim      24 of 24 items passed, 11486 s
   SIGNOFF PASS tbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 and the grade (run signoff-shift-2):

.. code-block:: text

   tbe-eco   PASS crossings, electrical
             OPEN slack 33 of 36: hold/shift at SS, TT, FF -0.059029, -0.044862,
                  -0.038732 ns, scan_en to u_bus.bus_out_data[0]$_DFF_P_/SE,
                  1 of 50336 endpoints
   tbe-fast  PASS crossings, electrical
             OPEN slack 33 of 36: hold/shift at SS, TT, FF -0.037137, -0.030194,
                  -0.027897 ns, scan_en to u_bus.bus_out_data[10]$_DFF_P_/SE,
                  4 of 52574 endpoints

Both slack misses are the rows of ``signoff/pending``; the same figures as
run signoff-shift-1. The timing audits passed on both levels:

.. code-block:: text

   tbe-fast  PASS exceptions, clocks, constrained, sdc (12401 s)
             SIGNOFF PARTIAL tbe-fast (not signed off): 6 passed; open: slack
   tbe-eco   PASS exceptions, clocks, constrained, sdc (15343 s)
             SIGNOFF PARTIAL tbe-eco (not signed off): 6 passed; open: slack

Their ``--record`` wrote seven rows of each level, five of them changed, in
``runs/signoff.csv``: ``hold_slack_ns`` is now the shift-mode miss (-0.059029
and -0.037137 ns), and the exception and endpoint counts include the bound
on ``scan_en``.

The one surviving mutant of each whole run is the ring handshake's guard
of ``runs/mutants.rst`` (``pipe_ack`` stuck at 0 in the logic of
``pipe_reset_seen``), number 14 in the baseline's draw and 15 in revision
B's, whose RTL has more lines.

3. Figures
==========

The figures below are read from the runs' reports; the rows of
``runs/signoff.csv`` for ``tbe`` and ``tbe-revb`` are those of these runs.

=======================================  ===============  ===============  ===============
Figure                                   signoff-5        signoff-revb-2   signoff-revb-3
                                         (baseline)       (partial)        (revision B)
=======================================  ===============  ===============  ===============
Setup slack, functional, SS / TT / FF    +60.1 / +180.1   +10.0 at SS      +10.0 / +207.9
                                         / +239.6 ps                       / +259.9 ps
Hold slack, functional, SS / TT / FF     +30.8 / +21.5    +19.7 at SS,     +19.7 / +17.3
                                         / +12.4 ps       +9.5 at FF       / +9.5 ps
Setup slack, shift, SS / TT / FF         +659.5 / +755.8  +589.2 at SS,    +589.2 / +712.4
                                         / +808.9 ps      +776.8 at FF     / +776.8 ps
Hold slack, shift, SS / TT / FF          +30.8 / +21.5    +19.7 at SS,     +19.7 / +17.3
                                         / +12.4 ps       +9.5 at FF       / +9.5 ps
Timed endpoints, exceptions              87,382, 11       --               87,437, 11
Endpoints under exceptions               49,804           --               49,841
Power at TT, workload                    88.79 mW         89.8 mW          89.83 mW
Static IR drop, worst rail               1.69%            1.78%            1.78% (12.5 mV)
Clock skew, port skew, clock slew        50.1, 30.2,      --               56.1, 33.6,
                                         38.3 ps                           43.0 ps
Gate-level bench                         24 of 24         not ended        24 of 24
Mutants, all and control                 96.7%, 100%      not ended        96.7%, 100%
DRC violations                           0                not ended        0
=======================================  ===============  ===============  ===============

The endpoints under exceptions rose from about 280 to about 49,800 because
the bound of one shift period from ``scan_en`` to either clock reaches
every scan enable and clock-gate test enable. The worst hold path of the
shift mode is a functional path in both layouts, the same as in the
functional mode.

4. Hand-off views (run handoff-revb-2)
======================================

``make handoff-revb`` passed on the layout of run revb-2:

.. code-block:: text

   CHAINS PASS: 16 chains, 16258 flops, written to build/revb/scan_chains.txt
   MASKS PASS: 12 layers changed, each one of M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; cell references identical
   LEF PASS: 2331 pins and every other line equal, pin order aside
   eco note: 112 nets added, 149 changed, 112 spare cells, written to build/handoff_revb/eco_note.rst

Each corner's timing view was written in a session of its own. The ECO
note names revision B's mends from 19044ba on; the views of this run were
written at d4747b7 and the note rebuilt from the same inputs at 19044ba.

5. Not done
===========

- The checks of release 1.3 and the grade that do not read the shift
  constraints were not run again; their whole runs can be at best
  ``SIGNOFF OPEN``, since the slack misses stand in ``signoff/pending``.
- Releases 1.0 and 1.1 were not timed with the new shift constraints.
- A release run (release 1.4) from a clean checkout with the release bars;
  those bars fail while ``signoff/pending`` holds rows.
