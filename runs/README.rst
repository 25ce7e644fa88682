.. ------------------------------------------------------------------
.. README.rst    table of implementation runs
.. ------------------------------------------------------------------

==========
TBE runs
==========

1. Runs
=======

Every run that decided something is listed below, with the stage it reached.
Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Hold is at the fast corner. Area is standard
cells and SRAMs. A dash marks a figure that the stage does not give. The file
``signoff.csv`` holds the main figures written by the
sign-off command's ``--record``: those of the baseline from run signoff-5,
those of the ECO (name ``tbe-eco``) from run signoff-eco-3, after the
recovery round, and those of the 1.25 GHz grade (name ``tbe-fast``) from run
signoff-fast-3, with the rows of both that the shift constraints change
(hold slack, exceptions, endpoints) from run signoff-shift-2, and those of
revision B (name ``tbe-revb``) from run signoff-revb-4. ECO and grade figures are taken
with the raised M1 to M7 capacitance. The grade's flow figures are the
flow's own on the router's extraction, and its sign-off figures those of the
sign-off run.

==================  ========  =================  =========  =========  ========  ========  =========  ========  ================================
Run                 Commit    Stage reached      WNS (ps)   TNS (ps)   Hold      Overflow  DRC        Area um2  Record
==================  ========  =================  =========  =========  ========  ========  =========  ========  ================================
synth-epochs        f8355f7   synthesis          --         --         --        --        --         19,386    `Epoch count <synth_epochs.rst>`_
place-e8            3ebdbf5   detailed place     +41.2      0          --        0 (GR)    --         --        `First placement <place_e8.rst>`_
place-e16           ad6aa98   detailed place     +1.0       0          --        --        --         21,758    `Sixteen epochs <place_e16.rst>`_
place-regions       ecb713e   detailed place     +21.9      0          --        0 (GR)    --         --        `Lane regions <place_regions.rst>`_
signoff-1           c50938e   sign-off           +44.3      0          +6.3      0         104        22,627    `First sign-off <signoff_1.rst>`_
ir-grid             1314c50   GDS, ir and drc    +31.5      0          +10.0     66 (GR)   0          22,533    `Grid for IR drop <ir_grid.rst>`_
signoff-audit       04218ea   four checks        --         --         --        --        --         --        `Constraint checks <signoff_audit.rst>`_
signoff-2           62ebcfc   sign-off           +44.8      0          +8.3      0         0          22,309    `After the grid <signoff_2.rst>`_
signoff-3           c6181ff   sign-off           +44.8      0          +8.3      0         0          22,309    `Whole run <signoff_3.rst>`_
scan-order          a97171e   sign-off           +60.1      0          +12.4     0         0          22,281    `Scan order by clock gate <scan_order.rst>`_
flow-timing         cd3a47c   final timing       +58.7      0          +12.4     --        --         --        `Flow against sign-off <flow_timing.rst>`_
m6-band             a97171e   routed layout      --         --         --        --        --         --        `M6 in the bus band <m6_band.rst>`_
mutants             b06fd36   mutant check       --         --         --        --        --         --        `Mutant survivors <mutants.rst>`_
signoff-4           a97171e   sign-off           +60.1      0          +12.4     0         0          22,281    `Baseline sign-off <signoff_4.rst>`_
eco-1               6c5d9e1   ECO to GDS         +37.5      0          +12.5     0         0          22,349    `Kit update <eco_1.rst>`_
signoff-eco-1       6c5d9e1   sign-off           +37.5      0          +12.5     0         0          22,349    `ECO sign-off <signoff_eco_1.rst>`_
release-1           666a757   release sign-off   +60.1      0          +12.4     0         0          22,281    `Release 1.0 <release_1.rst>`_
eco-2               237b26a   ECO to GDS         +34.0      0          +12.7     0         0          24,073    `Second ECO round <eco_2.rst>`_
signoff-eco-2       237b26a   sign-off           +47.6      0          +12.5     0         0          24,073    `Round two sign-off <signoff_eco_2.rst>`_
release-2           d5df834   release sign-off   +47.6      0          +12.5     0         0          24,073    `Release 1.1 <release_2.rst>`_
fast-1              40db00b   GDS (grade)        -0.2       -0.3       +9.3      0         0          --        `First grade layout <fast_1.rst>`_
fast-2              e220b5e   GDS (grade)        +6.2       0          +10.0     0         0          22,918    `Grade clock gates <fast_2.rst>`_
signoff-fast-2      e220b5e   sign-off, ir fail  +16.1      0          +9.2      0         0          22,918    `Grade IR drop <fast_ir.rst>`_
fast-timing         e220b5e   final timing       +16.2      0          +9.1      --        --         --        `Grade flow timing <fast_timing.rst>`_
fast-ir             f36c78e   power and ir       +0.4       0          +10.0     0         0          22,896    `Grade IR drop <fast_ir.rst>`_
signoff-fast-3      f36c78e   sign-off           +11.7      0          +8.8      0         0          22,896    `Grade sign-off <signoff_fast_3.rst>`_
release-3           c51e3f9   release sign-off   +11.7      0          +8.8      0         0          22,896    `Release 1.2 <release_3.rst>`_
power-eco2-0        e70206e   power check        --         --         --        --        --         24,073    `Recovery start <recovery_start.rst>`_
eco-3               d73d63b   ECO to GDS         +32.1      0          +10.4     0         0          22,236    `Recovery round <eco_3.rst>`_
signoff-eco-3a      617c252   sign-off, equiv    +43.4      0          +8.6      0         0          22,234    `Recovery sign-off <signoff_eco_3.rst>`_
signoff-eco-3       d73d63b   sign-off           +40.6      0          +9.2      0         0          22,236    `Recovery sign-off <signoff_eco_3.rst>`_
release-4           81ee55d   release sign-off   +40.6      0          +9.2      0         0          22,236    `Release 1.3 <release_4.rst>`_
revb-1              b433739   patch, --only      +40.3      0          +9.3      0         0          22,236    `Revision B patch <revb_1.rst>`_
signoff-revb-1      5fe99d0   sign-off, record   +40.3      0          +9.3      0         0          22,236    `Revision B sign-off <signoff_revb_1.rst>`_
revb-2              6286056   patch, flow        +10.0      0          +9.5      0         0          22,236    `Revision B mends <revb_2.rst>`_
signoff-revb-2      3b78038   sign-off, partial  +10.0      0          +9.5      0         --         22,236    `Mends sign-off <signoff_revb_2.rst>`_
signoff-shift-1     3b78038   slack, partial     --         --         -38.7     --        --         --        `Mends sign-off <signoff_revb_2.rst>`_
signoff-5           d4747b7   sign-off, record   +60.1      0          +12.4     0         0          22,281    `Whole mends sign-off <signoff_revb_3.rst>`_
signoff-revb-3      d4747b7   sign-off, record   +10.0      0          +9.5      0         0          22,236    `Whole mends sign-off <signoff_revb_3.rst>`_
signoff-shift-2     d4747b7   slack, partial     --         --         -38.7     --        --         --        `Whole mends sign-off <signoff_revb_3.rst>`_
handoff-revb-2      d4747b7   hand-off views     --         --         --        --        --         --        `Whole mends sign-off <signoff_revb_3.rst>`_
revb-3              f26b7cc   patch, flow        +33.2      0          +9.5      0         0          22,236    `Revision B credit paths <revb_3.rst>`_
signoff-revb-4      f26b7cc   sign-off, record   +33.1      0          +9.5      0         0          22,236    `Credit paths sign-off <signoff_revb_4.rst>`_
handoff-revb-3      f26b7cc   hand-off views     --         --         --        --        --         --        `Credit paths sign-off <signoff_revb_4.rst>`_
==================  ========  =================  =========  =========  ========  ========  =========  ========  ================================
