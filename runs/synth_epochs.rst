.. ------------------------------------------------------------------
.. synth_epochs.rst    epoch count against the planned size
.. ------------------------------------------------------------------

==============================
Run synth-epochs: epoch count
==============================

1. Purpose
==========

The planned size is about 50,000 instances, and the outstanding epochs per
pipe (``OUTSTANDING_EPOCHS``) is the one size lever, accepted from 4 to 16.
The first full synthesis counted the cells at three settings of it.

2. Results
==========

The counts below come from the synthesis script at the slow corner with
941 ps, at the commit before f8355f7, with the parameter set for each run
alone. Buffers and ties are counted apart.

=====  =========  ==========================  ======  ==========================  =====
E      Instances  Without buffers and ties    Flops   Area, cells and SRAMs um2   SLVT
=====  =========  ==========================  ======  ==========================  =====
4      41,587     41,570                      14,870  18,243                      1.4%
8      44,477     44,460                      15,366  18,631                      3.3%
16     50,228     50,147                      16,246  19,386                      2.6%
=====  =========  ==========================  ======  ==========================  =====

Each tracker entry costs about 90 cells in each of the eight lanes, so the
count moves by about 720 cells for each epoch slot. Sixteen slots come nearest
to 50,000 and were set in f8355f7. No logic was added or taken out to reach
the figure.

3. Notes
========

The lanes are about 18% over the plan's 4,300 cells each at E = 8. Error
injection alone costs about 790 cells a lane, for two XOR banks and the bit
decoder. The cell bus is 2,176 cells against the plan's 1,100, because the
kit's flip-flop has only an inverted output and synthesis keeps register
polarity, which adds an inverter to each bus flop. Fractional-drive cells
(``xp33`` and the like) are kept out of synthesis, as in the kit's own flow.
