.. ------------------------------------------------------------------
.. release_3.rst    release run of three configurations, release 1.2
.. ------------------------------------------------------------------

=========================================
Run release-3: release 1.2 sign-off
=========================================

1. Purpose
==========

This was ``make -j3 signoff SIGNOFF_ARGS=--release`` from a clean checkout
of c51e3f9 with an empty build folder, four threads for each flow stage and
for each sign-off run. It rebuilt the baseline, both ECO rounds and the
1.25 GHz grade from the committed files, three stages at a time, signed off
``signoff/tbe.toml``, ``signoff/tbe_eco.toml`` and
``signoff/tbe_fast.toml`` side by side with the release bars, and then ran
the own checks on the three final netlists.

``make handoff`` was not run in this checkout. The grade's hand-off views
had been built by ``make handoff`` earlier, in the working build, from the
same layout (the grade's DEF with the SHA-256 listed below).

2. Results
==========

The rebuilt DEFs are the same files as those of release 1.1 and of run
signoff-fast-3 (same SHA-256).

=============================  ====================================================================
DEF                            SHA-256
=============================  ====================================================================
``build/flow/tbe_final.def``   ``7ba0b489fa99f05b0845fe267e92b0d5d6d255df2e251ad543a01f28824bd4b8``
``build/eco/tbe_eco.def``      ``f21e81ab15ea9468341a4fce07255f108b7debd44134d54066a6a612010d5389``
``build/eco2/tbe_eco.def``     ``f137bc4ce1211f43a5ad2a9934c9c8f1f6070d50cf4fe9e345c62a43fb7eb87a``
``build/fast/tbe_fast.def``    ``5c3a79c75c92583916ba7353791c3374235da1539940c04f6b97cbebedacd8a4``
=============================  ====================================================================

Every check passed and the target ended with exit 0. The lines below are
excerpts of the three sign-off logs and of the own checks; every other
check of each run passed as well.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 8691 s   (tbe)
   PASS  drc          3 of 3 items passed, 9409 s   (tbe)
   PASS  mutants      2 of 2 items passed, 9496 s   (tbe)
   PASS  record       21 of 21 items passed, 0 s   (tbe)
   SIGNOFF PASS tbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 620 s   (tbe-eco)
   PASS  gatesim      24 of 24 items passed, 8037 s   (tbe-eco)
   PASS  drc          3 of 3 items passed, 8880 s   (tbe-eco)
   PASS  mutants      2 of 2 items passed, 9110 s   (tbe-eco)
   PASS  record       21 of 21 items passed, 0 s   (tbe-eco)
   SIGNOFF PASS tbe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 493 s   (tbe-fast)
   PASS  gatesim      24 of 24 items passed, 9258 s   (tbe-fast)
   PASS  drc          3 of 3 items passed, 9362 s   (tbe-fast)
   PASS  mutants      2 of 2 items passed, 9571 s   (tbe-fast)
   PASS  record       21 of 21 items passed, 0 s   (tbe-fast)
   SIGNOFF PASS tbe-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 1356 cycles, 259952 flop contents     (all three netlists)
   RESET XCHECK PASS                                                 (all three netlists)
   SLVT PASS: 5.34 % of instances, limit 32.0 %                      (baseline)
   SLVT PASS: 4.50 % of instances, limit 32.0 %                      (post-ECO)
   SLVT PASS: 9.78 % of instances, limit 32.0 %                      (tbe-fast)
   BANNED PASS: no banned instance among 198830 in build/eco2/eco_final.netlist.v
   BANNED PASS: no banned instance among 193997 in build/fast/9_final.netlist.v
   FROZEN PASS: build/eco2/tbe_eco.def keeps ... of build/flow/tbe_final.def
   FROZEN PASS: build/eco2/tbe_eco.def keeps ... of build/eco/tbe_eco.def
   flow_check: 43 passed, 0 failed                                   (tbe-fast)
   floorplan_check: 130 passed, 0 failed                             (tbe-fast)
   HOLD CELLS REPORT: 1423 of 4638 HB cells on input-port paths      (tbe-fast)
   Verdict: EQUIVALENT (exit 0)   post-ECO netlist against the RTL
   Verdict: EQUIVALENT (exit 0)   grade's placed netlist against the RTL
   Verdict: EQUIVALENT (exit 0)   grade's final netlist against its placed one
   fast own checks: passed
   exit 0

The grade's equivalence bad case, a final netlist with one inverter turned
into a buffer, was rejected in the same run (INCONCLUSIVE, exit 2). The
record check found every figure of each level within its bound of
``runs/signoff.csv``, so the main figures are those of runs signoff-4,
signoff-eco-2 and signoff-fast-3 as the README lists them.

3. Time
=======

The whole target took 185 minutes: 16 for the rebuild of the four layouts
with three stages at a time (``make -j3``), about 160 for the three sign-off
runs side by side, and the own checks after them. With three runs and their
gate-level and mutant benches on 15 cores, each check took up to twice as
long as in run release-2; the mutant runs of ``tbe-fast`` were the last to
end.
