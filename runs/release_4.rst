.. ------------------------------------------------------------------
.. release_4.rst    release run of three configurations, release 1.3
.. ------------------------------------------------------------------

=========================================
Run release-4: release 1.3 sign-off
=========================================

1. Purpose
==========

This was ``make -j3 signoff SIGNOFF_ARGS=--release`` from a clean checkout
of 81ee55d with an empty build folder, four threads for each flow stage and
for each sign-off run, followed by ``make handoff`` in the same checkout and
build folder. The sign-off target rebuilt the baseline, the three rounds of
the kit-update ECO and the 1.25 GHz grade from the committed files, three
stages at a time, signed off ``signoff/tbe.toml``, ``signoff/tbe_eco.toml``
(the recovery round, ``build/eco3``) and ``signoff/tbe_fast.toml`` side by
side with the release bars, and then ran the own checks on the three final
netlists. ``make handoff`` then wrote the recovery round's views into
``build/handoff`` and the grade's into ``build/handoff_fast``.

2. Rebuilt layouts
==================

The four DEFs of release 1.2 rebuilt with the SHA-256 sums recorded for
them, and the recovery round's DEF with that of run eco-3, which run
signoff-eco-3 signed off.

=============================  ====================================================================
DEF                            SHA-256
=============================  ====================================================================
``build/flow/tbe_final.def``   ``7ba0b489fa99f05b0845fe267e92b0d5d6d255df2e251ad543a01f28824bd4b8``
``build/eco/tbe_eco.def``      ``f21e81ab15ea9468341a4fce07255f108b7debd44134d54066a6a612010d5389``
``build/eco2/tbe_eco.def``     ``f137bc4ce1211f43a5ad2a9934c9c8f1f6070d50cf4fe9e345c62a43fb7eb87a``
``build/fast/tbe_fast.def``    ``5c3a79c75c92583916ba7353791c3374235da1539940c04f6b97cbebedacd8a4``
``build/eco3/tbe_eco.def``     ``8feb7f2a1b46e60188dc9ebccf11628b255ce2ba7e7910107f01c64a9dbbbeb1``
=============================  ====================================================================

3. Sign-off
===========

Every check passed and the target ended with exit 0. The lines below are
excerpts of the three sign-off logs (``build/signoff/*.log``); every other
check of each run passed as well.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 458 s     (tbe)
   PASS  ir           2 of 2 items passed, 1635 s    (tbe)
   PASS  sdc          21 of 21 items passed, 3952 s  (tbe)
   PASS  drc          3 of 3 items passed, 4866 s    (tbe)
   PASS  mutants      2 of 2 items passed, 5120 s    (tbe)
   PASS  gatesim      24 of 24 items passed, 5653 s  (tbe)
   PASS  record       21 of 21 items passed, 0 s     (tbe)
   SIGNOFF PASS tbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 228 s     (tbe-eco)
   PASS  equiv        6 of 6 items passed, 396 s     (tbe-eco)
   PASS  ir           2 of 2 items passed, 1958 s    (tbe-eco)
   PASS  sdc          21 of 21 items passed, 4742 s  (tbe-eco)
   PASS  drc          3 of 3 items passed, 5224 s    (tbe-eco)
   PASS  mutants      2 of 2 items passed, 5398 s    (tbe-eco)
   PASS  gatesim      24 of 24 items passed, 5843 s  (tbe-eco)
   PASS  record       21 of 21 items passed, 0 s     (tbe-eco)
   SIGNOFF PASS tbe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 213 s     (tbe-fast)
   PASS  equiv        6 of 6 items passed, 281 s     (tbe-fast)
   PASS  ir           2 of 2 items passed, 1633 s    (tbe-fast)
   PASS  sdc          21 of 21 items passed, 3364 s  (tbe-fast)
   PASS  drc          3 of 3 items passed, 5306 s    (tbe-fast)
   PASS  mutants      2 of 2 items passed, 5476 s    (tbe-fast)
   PASS  gatesim      24 of 24 items passed, 5666 s  (tbe-fast)
   PASS  record       21 of 21 items passed, 0 s     (tbe-fast)
   SIGNOFF PASS tbe-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every figure of each level within its bound of
``runs/signoff.csv``. The figures of the three reports equal those of runs
signoff-4, signoff-eco-3 and signoff-fast-3, as listed below from each
run's ``report.json``.

======================================  ==============  ==============  ==============
Figure                                  ``tbe``         ``tbe-eco``     ``tbe-fast``
======================================  ==============  ==============  ==============
Setup slack at SS, func mode            +60.1 ps        +40.6 ps        +11.7 ps
Hold slack at FF, func mode             +12.4 ps        +9.2 ps         +8.8 ps
Power at TT, workload                   88.79 mW        89.79 mW        103.28 mW
Static IR drop, worst rail              1.69%           1.78%           2.30%
Standard-cell area                      10,821 um2      11,000 um2      11,436 um2
Placed cells                            70,006          74,561          73,782
DRC violations                          0               0               0
======================================  ==============  ==============  ==============

The recovery round's drop is 12.1 mV (1.72%) on VDD and 12.4 mV (1.78%) on
VSS (the ir check's logs of ``tbe-eco``).

4. Own checks
=============

The own checks, run by the same target after the three sign-off runs, all
passed. Excerpts:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 1356 cycles, 259952 flop contents     (all three netlists)
   RESET XCHECK PASS                                                 (all three netlists)
   SLVT PASS: 5.34 % of instances, limit 32.0 %                      (baseline)
   SLVT PASS: 2.53 % of instances, limit 32.0 %                      (recovery round)
   SLVT PASS: 9.78 % of instances, limit 32.0 %                      (tbe-fast)
   BANNED PASS: no banned instance among 194919 in build/eco3/eco_final.netlist.v
   BANNED PASS: no banned instance among 193997 in build/fast/9_final.netlist.v
   FROZEN PASS: build/eco3/tbe_eco.def keeps ... of build/flow/tbe_final.def
   FROZEN PASS: build/eco3/tbe_eco.def keeps ... of build/eco2/tbe_eco.def
   Verdict: EQUIVALENT (exit 0)   recovery round's final netlist against the RTL
   HOLD CELLS PASS: 1298 of 3673 HB cells on input-port paths ..., limit 1400
   HOLD CELLS PASS: 0 of 3673 HB cells outside hold repair ..., limit 0
   PORT CLOCKS slow PASS: 7 group lines, worst 20.2 ps at pipe* input, u_lane5.credit_q$_SDFF_PP0_, limit 25 ps
   PORT CLOCKS fast PASS: 7 group lines, worst 10.0 ps at bus_in_* input, u_bus.stage_data[353]$_DFF_P_, limit 25 ps
   SPARE PASS: 114 groups in 114 tiles that hold logic
   flow_check: 43 passed, 0 failed                                   (tbe-fast)
   floorplan_check: 130 passed, 0 failed                             (tbe-fast)
   HOLD CELLS REPORT: 1423 of 4638 HB cells on input-port paths      (tbe-fast)
   Verdict: EQUIVALENT (exit 0)   grade's placed netlist against the RTL
   Verdict: EQUIVALENT (exit 0)   grade's final netlist against its placed one
   Verdict: NOT-EQUIVALENT (exit 1)   grade's bad case, one inverter made a buffer
   fast own checks: passed
   exit 0

After ``make handoff``, the remapped cones' proofs were run in the same
checkout as well, outside the sign-off target, which does not run them:
``make eco3-cone-equiv`` (remapped netlist against round 2's, exit 0,
15 s), ``make eco3-cone-rtl-equiv`` (against the RTL, exit 0, 24 s) and
``make eco3-cone-equiv-bad`` (first remapped NAND2 made an AND2, rejected
with a counterexample, exit 1 as the target requires, 24 s).

The grade's hold-cell count is a report without a limit. It also gives 64
HB cells outside hold repair in the grade, which the grade's specification
does not limit; the limit of 0 belongs to the recovery round.

5. Hand-off views
=================

``make handoff`` ran in the same checkout after the sign-off target and
ended with exit 0 in 102 s. It wrote the views of the integration notes,
section 7, from the recovery round's final database into ``build/handoff``,
and the grade's into ``build/handoff_fast``. Each timing model was written
in a session with one corner loaded. The views in ``build/handoff`` have the
same SHA-256 as those that ``make handoff`` had built from the same DEF in
the working build before this run (netlist, abstract, the three timing
models, constraints and GDS compared).

Each model session reports its own worst slack, taken without the driving
cell on the clock port and inputs that the constraints give (the model
would count that cell into every arc). These are not sign-off figures.

=============  ===================  ===================
Session        Recovery round       ``tbe-fast``
=============  ===================  ===================
SS             +32.1 / +18.0 ps     +0.4 / +25.2 ps
TT             +215.7 / +9.8 ps     +102.8 / +15.6 ps
FF             +262.0 / +1.1 ps     +136.5 / +10.0 ps
=============  ===================  ===================

The two figures are setup and hold. ``make handoff-round2``, which builds
release 1.1's views, was not run in this checkout.

6. Time
=======

The whole sign-off target took 111 minutes: 10 for the rebuild of the five
layouts with three stages at a time (``make -j3``), 98 for the three
sign-off runs side by side, and 3 for the own checks after them. The gate-level
benches were the last sign-off checks to end. ``make handoff`` took 2
minutes more.
