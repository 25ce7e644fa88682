.. ------------------------------------------------------------------
.. release_3.rst    release run of three configurations, release 1.2
.. ------------------------------------------------------------------

=================================================
Run release-3: release 1.2 sign-off, not ended
=================================================

1. Purpose
==========

This was ``make -j3 signoff SIGNOFF_ARGS=--release`` from a clean checkout
of c51e3f9 with an empty build folder, four threads for each flow stage and
for each sign-off run. It rebuilt the baseline, both ECO rounds and the
1.25 GHz grade from the committed files, three stages at a time, signed off
``signoff/tbe.toml``, ``signoff/tbe_eco.toml`` and
``signoff/tbe_fast.toml`` side by side with the release bars, and then ran
the own checks on the three final netlists. ``make handoff`` followed in
the same checkout.

The run had not ended when this record was written, about 2 h 50 min
after the sign-off runs began. With three sign-off runs and their gate-level
and mutant benches on 15 cores, each check took about twice as long as in
run release-2. The checks that had ended are listed below; the rest had not
given a verdict, so release 1.2 is not signed off and not tagged.
``make handoff`` was not run.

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

Each check that had ended had passed. The table below lists the checks
that had ended by level, with the time since the run began.

.. code-block:: text

   tbe
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 89 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 575 s
   PASS  equiv        6 of 6 items passed, 1184 s
   PASS  electrical   13 of 13 items passed, 1222 s
   PASS  parasitics   3 of 3 items passed, 1222 s
   PASS  slack        36 of 36 items passed, 1226 s
   PASS  corners      11 of 11 items passed, 1227 s
   PASS  crossings    7 of 7 items passed, 1435 s
   PASS  macros       7 of 7 items passed, 2270 s
   PASS  rtl          7 of 7 items passed, 2887 s
   PASS  routing      5 of 5 items passed, 2905 s
   PASS  bench        16 of 16 items passed, 3174 s
   PASS  coverage     3 of 3 items passed, 3177 s
   PASS  power        4 of 4 items passed, 3433 s
   PASS  ir           2 of 2 items passed, 3822 s
   PASS  gatesim      24 of 24 items passed, 8691 s
   PASS  exceptions   3 of 3 items passed, 8773 s
   PASS  clocks       16 of 16 items passed, 8774 s
   PASS  constrained  19 of 19 items passed, 8774 s
   PASS  sdc          21 of 21 items passed, 8777 s

   tbe-eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 131 s
   PASS  size         2 of 2 items passed, 157 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  grid         7 of 7 items passed, 190 s
   PASS  structure    6 of 6 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 451 s
   PASS  macros       7 of 7 items passed, 524 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  frozen       7 of 7 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 790 s
   PASS  electrical   13 of 13 items passed, 1317 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   PASS  slack        36 of 36 items passed, 1327 s
   PASS  corners      14 of 14 items passed, 1327 s
   PASS  bench        16 of 16 items passed, 2149 s
   PASS  power        4 of 4 items passed, 2153 s
   PASS  coverage     3 of 3 items passed, 2602 s
   PASS  ir           2 of 2 items passed, 2932 s
   PASS  rtl          7 of 7 items passed, 2997 s
   PASS  routing      5 of 5 items passed, 3462 s
   PASS  gatesim      24 of 24 items passed, 8037 s
   PASS  drc          3 of 3 items passed, 8880 s

   tbe-fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 129 s
   PASS  size         2 of 2 items passed, 156 s
   PASS  design       14 of 14 items passed, 168 s
   PASS  structure    6 of 6 items passed, 187 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  frozen       7 of 7 items passed, 493 s
   PASS  lvs          7 of 7 items passed, 663 s
   PASS  macros       7 of 7 items passed, 823 s
   PASS  equiv        6 of 6 items passed, 841 s
   PASS  crossings    7 of 7 items passed, 870 s
   PASS  bench        16 of 16 items passed, 1851 s
   PASS  power        4 of 4 items passed, 2077 s
   PASS  coverage     3 of 3 items passed, 2082 s
   PASS  parasitics   3 of 3 items passed, 2364 s
   PASS  electrical   13 of 13 items passed, 2364 s
   PASS  corners      14 of 14 items passed, 2372 s
   PASS  slack        36 of 36 items passed, 2372 s
   PASS  ir           2 of 2 items passed, 2406 s
   PASS  rtl          7 of 7 items passed, 2577 s
   PASS  routing      5 of 5 items passed, 2986 s
   PASS  exceptions   3 of 3 items passed, 8798 s
   PASS  constrained  19 of 19 items passed, 8799 s
   PASS  clocks       16 of 16 items passed, 8799 s
   PASS  sdc          21 of 21 items passed, 8803 s


3. Time
=======

The rebuild of the four layouts took 16 minutes with three stages at a
time (``make -j3``). The sign-off runs then began together; by 8,880 s the
gate-level runs had ended for ``tbe`` and ``tbe-eco``, and DRC for
``tbe-eco``. Not ended: DRC of ``tbe`` and ``tbe-fast``, the gate-level
runs of ``tbe-fast``, the constraint checks of ``tbe-eco``, the mutant runs
of the release bars and the record check on all three, and after them the
own checks. The next release run should sign off one level at a time or
give each run more cores.
