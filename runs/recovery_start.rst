.. ------------------------------------------------------------------
.. recovery_start.rst    power and cell area before the recovery round
.. ------------------------------------------------------------------

==============================================
Recovery round: starting power and cell area
==============================================

1. Purpose
==========

These runs give the figures that the recovery round starts from: power and
leakage at TT by class, and the standard-cell area by class, for the
baseline, for round 2 of the kit-update ECO (release 1.1) and for the
1.25 GHz grade. The round's targets are stated against them (TBE
specification, section 14.4).

2. Runs
=======

Each level was judged by the sign-off command's power check alone, with the
scripts and configurations of e70206e, on its own output folder, one level
after the other with four threads. The round 2 run was as below, and the
other two differ only in the configuration and the folder.

.. code-block:: text

   signoff run signoff/tbe_eco.toml --only power -j 4 --out build/figures/power_eco2

The runs are listed below. The DEFs are those of release 1.2, and each
run's ``report.json`` records the same SHA-256 for its DEF.

============  ========  ============================  ====================================================================  =========
Run           Level     DEF                           SHA-256                                                               Wall time
============  ========  ============================  ====================================================================  =========
power-base-0  tbe       ``build/flow/tbe_final.def``  ``7ba0b489fa99f05b0845fe267e92b0d5d6d255df2e251ad543a01f28824bd4b8``  404 s
power-eco2-0  tbe-eco   ``build/eco2/tbe_eco.def``    ``f137bc4ce1211f43a5ad2a9934c9c8f1f6070d50cf4fe9e345c62a43fb7eb87a``  294 s
power-fast-0  tbe-fast  ``build/fast/tbe_fast.def``   ``5c3a79c75c92583916ba7353791c3374235da1539940c04f6b97cbebedacd8a4``  289 s
============  ========  ============================  ====================================================================  =========

Every run passed its power check and ended partial, as ``--only`` runs do.
The round 2 log reads:

.. code-block:: text

   PASS  power        4 of 4 items passed, 292 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=90.591
   SIGNOFF PARTIAL tbe-eco (not signed off): 1 passed; not run: lock, design, ...

The workload annotated 100% of the pins at every level, with ``clk_pipe``
at 0.941 ns (0.8 ns for the grade) and ``clk_ring`` at 4 ns.

3. Power at TT
==============

The power of each level by class is listed below in mW. The class figures
are those of the report (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw`` and ``macro_power_mw``). The clock tree holds
every cell whose outputs drive only clock nets: the clock gates and the
tree's buffers and inverters, among them 15 HB cells in the baseline and
in round 2. Summing ``power/instances.tsv`` over the clock nets of the DEF
gives the same four class figures to 0.001 mW.

===============================  ==========  ==========  ==========
Class                            Baseline    Round 2     Grade
===============================  ==========  ==========  ==========
Clock tree                       3.94        4.04        7.59
Registers                        9.45        9.50        11.93
Combinational cells              11.10       12.72       15.32
Standard cells                   24.49       26.26       34.84
SRAMs, Liberty at the workload   24.31       24.33       28.44
SRAMs, 5 mW each by the limits   40.00       40.00       40.00
Total                            88.79       90.59       103.28
Recorded in ``signoff.csv``      88.8        90.6        103.3
===============================  ==========  ==========  ==========

The totals agree with the recorded ones. The SRAM power is the typical
Liberty view of the ``fakeram_256x128`` model at the workload's activity
plus the 5 mW for each macro that the limits add, so it is an estimate, and
so are the totals.

Of round 2's 1.80 mW over the baseline, 1.62 mW is in the combinational
cells. The AND, OR, AO, OA, AOI, OAI, NAND and NOR cells draw 2.03 mW in
round 2 against 1.11 mW in the baseline, and the HB cells 1.83 mW against
1.79 mW (0.58 mW in the grade).

The report splits the power by kind as below, in mW. This split leaves out
the 40 mW that the limits add for the SRAMs.

===========  ==========  ==========  ==========
Kind         Baseline    Round 2     Grade
===========  ==========  ==========  ==========
Internal     35.36       36.03       43.98
Switching    12.37       13.49       18.10
Leakage      1.07        1.08        1.20
===========  ==========  ==========  ==========

4. Leakage at TT
================

The report gives leakage only as a total (``leakage_power_mw``). The
leakage by class below, in uW, is summed from ``power/instances.tsv`` with
the same classes as section 3 by ``eco3/power_classes.py`` (for example
``python3 eco3/power_classes.py build/figures/power_eco2/power/instances.tsv
build/eco2/tbe_eco.def``), and the sums equal the report's totals.

=====================  ==========  ==========  ==========
Class                  Baseline    Round 2     Grade
=====================  ==========  ==========  ==========
Clock tree             0.5         0.5         9.0
Registers              5.3         5.3         59.5
Combinational cells    31.6        39.8        103.6
SRAMs, Liberty         1,031.2     1,031.2     1,031.2
Total                  1,068.6     1,076.9     1,203.3
=====================  ==========  ==========  ==========

The SRAM leakage is the model's 128.9 uW for each macro. The grade's
standard cells leak 172 uW, nearly four times the 46 uW of round 2, because
they are LVT by default.

5. Cell area by class
=====================

``eco3/cell_classes.py`` counts the components of a DEF by class and sizes
them from the kit's cell LEF files. Its total counts every standard cell but
tap, fill and decap cells, without the SRAMs, and equals the sign-off figure
``cell_area_um2`` of each level. The counts and areas are listed below,
with areas in um2.

====================================  ======  =========  ======  =========  ======  =========
Class                                 Baseline           Round 2            Grade
------------------------------------  -----------------  -----------------  -----------------
\                                     Cells   Area       Cells   Area       Cells   Area
====================================  ======  =========  ======  =========  ======  =========
AND, OR, AO, OA, AOI, OAI, NAND, NOR  20,896  2,278.1    40,593  4,068.2    24,193  2,520.6
A2O1A1I, O2A1O1I                      28      2.4        0       0.0        0       0.0
XOR, XNOR, MAJ, adders                5,672   798.2      5,672   798.2      5,794   821.3
Inverters                             13,944  701.1      13,962  701.7      14,490  733.2
BUF cells                             4,469   518.3      4,489   519.8      7,039   678.6
HB cells                              8,488   532.7      8,533   535.3      4,638   317.9
Registers                             16,247  5,922.1    16,247  5,922.1    16,247  5,922.1
Clock gates                           261     68.5       261     68.5       1,380   442.6
Tie cells                             1       0.0        1       0.0        1       0.0
Standard cells                        70,006  10,821.4   89,758  12,613.8   73,782  11,436.3
Tap cells                             7,664   223.5      7,664   223.5      7,664   223.5
Fill cells                            37,019  770.1      37,007  765.8      40,242  838.4
Decap cells                           72,428  16,997.9   64,393  15,209.8   72,301  16,314.7
SRAMs                                 8       11,235.8   8       11,235.8   8       11,235.8
====================================  ======  =========  ======  =========  ======  =========

The standard-cell totals equal the recorded ``cell_area_um2`` (10,821.4,
12,613.8 and 11,436.3 um2). The HB figures and the logic gates of round 2
and of the grade agree with the specification's table (section 14.1) after
rounding. The baseline's logic gates read 2,278.1 um2 against 2,279 um2
there, or 2,280.5 um2 with its 28 complex gates (A2O1A1I and O2A1O1I),
which round 2 replaced. The difference is below 2 um2 and changes no
budget.

6. Not covered
==============

Glitch power is left out, because the workload runs without cell delays.
Power was taken at TT alone. No power of a round 3 layout exists yet.
