.. ------------------------------------------------------------------
.. signoff_fast_3.rst    whole sign-off run of the 1.25 GHz grade
.. ------------------------------------------------------------------

================================================
Run signoff-fast-3: whole run of the grade
================================================

1. Purpose
==========

This was the whole sign-off run of ``signoff/tbe_fast.toml`` on the grade's
layout built with the scripts of f36c78e, with four threads, ``patience =
6`` and ``--record``. The run read the layout of run fast-ir's fourth try;
a clean build of the committed files (``make fast-gds``) gave the same DEF,
SHA-256 ``5c3a79c7...acd8a4``. Every corner was extracted with the raised
rules of the kit update, and the frozen start was the released baseline's
final DEF.

2. Results
==========

The run ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 237 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  slack        36 of 36 items passed, 605 s
   PASS  clocks       16 of 16 items passed, 3745 s
   PASS  sdc          21 of 21 items passed, 3748 s
   PASS  drc          3 of 3 items passed, 5074 s
   PASS  gatesim      24 of 24 items passed, 6398 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbe-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below, with those of the released layout after
the kit update (run signoff-eco-2) beside them.

=================================  ==================  ==================
Figure                             Release 1.1         ``tbe-fast``
=================================  ==================  ==================
Pipe clock                         941 ps              800 ps
Setup at SS, functional mode       +47.6 ps            +11.7 ps
Hold at FF                         +12.5 ps            +8.8 ps
Static IR drop, VDD                12.1 mV (1.73%)     16.1 mV (2.30%)
Static IR drop, VSS                11.9 mV (1.70%)     14.9 mV (2.13%)
Power at TT                        90.6 mW             103.3 mW
Synthesized cells                  50,067              53,570
Placed cells, utilization          89,758, 57.6%       73,790, 55%
Wire length                        815 mm              920 mm
Gate-level runs                    24 of 24            24 of 24
=================================  ==================  ==================

The frozen check found the ports, pins, pin order, outline and the M8, V8
and M9 layers as in the released baseline. The own checks passed on the
same layout (``make fast-own-checks``): scan shift through all 16 chains,
the reset check, SLVT at 9.78% of instances, no banned cell under the wider
reading, the floorplan and flow checks, and the final netlist equal to the
RTL in two steps (exit 0 for both).

3. Port paths and clock gates
=============================

The port paths that the review of the grade's plan named are listed below,
timed on the sign-off extractor's parasitics one corner to a session
(``make fast-final-timing``). At 800 ps the released paths would have missed
setup by about 75, 79 and 22 ps.

======================  =============  ===========  =============================
Path                    Setup at SS    Hold at FF   Released at 941 ps
======================  =============  ===========  =============================
``bus_in_data[282]``    +86.0 ps       +27.4 ps     +65.9 ps setup, +63.6 ps hold
``wr_entry[4]``         +46.1 ps       +22.9 ps     +61.8 ps setup
``pipe4_marker_valid``  +99.3 ps       +98.0 ps     +119 ps setup
======================  =============  ===========  =============================

The marker path now runs through four repeaters, ``BUFx2``, ``INVx3``,
``BUFx3`` and the ``BUFx2`` output buffer, and no hold cell. The port
registers stand within 21 ps of the mean arrival at both corners. Of the
1,380 clock gates, 7 lead their enable's register by 65.0 to 66.8 ps and the
rest by less.

4. Hold cells
=============

The hold-repair cells of the final netlist are listed below by the kind of
path they sit on, beside those of the released baseline (run signoff-4),
from ``make hold-cells``.

============  ===================  ===================
Kind          Baseline, repair     ``tbe-fast``, repair
============  ===================  ===================
Input port    2,190                1,386
Scan hop      1,308                2,761
SRAM input    818                  456
Other         204                  159
Total         4,520                4,762
============  ===================  ===================

The grade's 4,762 are 4,574 HB and 188 BUF cells, and hold repair also
resized 64 port and slew buffers into HB cells. No HB cell stands anywhere
else. The baseline has a further 3,969 HB cells outside hold repair.

5. Time
=======

The run took 107 minutes. The gate-level runs ended last, as in the
released runs. The power includes 68.4 mW for the eight SRAMs, each its
Liberty power at the workload's activity at 800 ps plus the 5 mW that the
limits add.
