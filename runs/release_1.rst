.. ------------------------------------------------------------------
.. release_1.rst    release run of both configurations
.. ------------------------------------------------------------------

=========================================
Run release-1: release 1.0 sign-off
=========================================

1. Purpose
==========

This was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
666a757 with an empty build folder, four threads for the flow and four for
each sign-off run. It rebuilt the baseline and the ECO from the committed
files, signed off ``signoff/tbe.toml`` and ``signoff/tbe_eco.toml`` side by
side with the release bars, and then ran the own checks on both final
netlists. ``make handoff`` followed in the same checkout.

2. Results
==========

The rebuilt layouts are the same files as those of runs signoff-4 and
eco-1 (same DEF content). The verdicts and own checks were as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          21 of 21 items passed, 4126 s
   PASS  drc          3 of 3 items passed, 4592 s
   PASS  gatesim      24 of 24 items passed, 5287 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tbe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 1356 cycles, 259952 flop contents     (both netlists)
   RESET XCHECK PASS                                                 (both netlists)
   SLVT PASS: 5.34 % of instances, limit 32.0 %                      (baseline)
   SLVT PASS: 5.37 % of instances, limit 32.0 %                      (post-ECO)
   BANNED PASS: no banned instance among 187539 in build/eco/eco_final.netlist.v
   FROZEN PASS: build/eco/tbe_eco.def keeps the outline, ports, SRAMs, bus flops and QN inverters of build/flow/tbe_final.def
   post-ECO netlist equivalent to the RTL, exit 0

The main figures are those of runs signoff-4 and signoff-eco-1, listed below,
and the record check found every figure within its bound of
``runs/signoff.csv``.

============================  ===============  ===============
Figure                        Baseline         After the ECO
============================  ===============  ===============
Setup at SS, functional mode  +60.1 ps         +37.5 ps
Hold at FF                    +12.4 ps         +12.5 ps
Static IR drop, worst rail    11.8 mV (1.69%)  12.1 mV (1.73%)
Power at TT                   88.8 mW          89.6 mW
Gate-level runs               24 of 24         24 of 24
============================  ===============  ===============

3. Time
=======

The whole target took 95 minutes: 10 for the rebuild and 85 for the two
sign-off runs side by side and the own checks. The gate-level runs of the
bench were the last to end, at 88 minutes, because the ``ecc`` run now drives
a counter to saturation. ``make handoff`` then took one minute and wrote every
view of TBE integration notes, section 7.
