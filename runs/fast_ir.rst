.. ------------------------------------------------------------------
.. fast_ir.rst    static IR drop of the 1.25 GHz grade
.. ------------------------------------------------------------------

=============================================
Run fast-ir: static IR drop of the grade
=============================================

1. Purpose
==========

The whole sign-off run of the layout of run fast-2 (run signoff-fast-2,
scripts of e220b5e) passed every check but one, ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1510 s
           fail drop/VSS: 3.1233 % (at most 2.5), 21.9 mV at load_slew32758 (189.351, 89.1)

VDD read 17.0 mV (2.43%). The specification's estimate had been about
2.0% (TBE specification, section 13.7). This run found the cause and tried
four fixes, each built from placement on and judged by ``signoff run
--only power,ir`` on its own build folder.

2. Diagnosis
============

The worst points lie where the released layout had its own, only higher.
In 10 um bins the VSS drop rose from 11.9 to 21.9 mV beside lane 3's SRAM
at the interleave band, from 7.2 to 17.8 mV beside lane 7's, and from 10.4
to 15.1 mV at the east bus column. The standard cells draw 35.0 mW against
26.3 mW in the released layout after the kit update (run signoff-eco-2):
the clock of 800 ps, LVT in place of RVT, 1,364 clock gates with 2.3 mW
between them, and more repair buffers (6.6 against 4.2 mW).

The rows of a lane strip end at the halo of the lane's SRAM. The M5 strap
pair that runs in that halo meets no rail, so the last microns of the strip
are fed along the 18 nm rails from the last strap inside the strip: 7.1 um
in lane 3, 6.1 um in lane 7, 8.0 um in lane 6 and 7.4 um in lane 2. Beside
the band those straps also have a single M8 crossing (run ir-grid). In the
grade's layout that strip end beside lane 3's SRAM held 943 cells, among
them an SLVT ``BUFx12f`` clock leaf (52 uW) and a column of LVT slew
buffers, on the row where the drop peaked.

3. Attempts
===========

The attempts below were each built from placement to GDS with the same
netlist and timed by sign-off's power and ir checks.

===  ====================================================  ============  ============  ========
Try  Change                                                VSS           VDD           Setup
===  ====================================================  ============  ============  ========
--   run fast-2, as signed off                             21.9 mV fail  17.0 mV       +6.2 ps
1    RVT allowed in synthesis and layout                   19.3 mV fail  18.0 mV fail  +2.4 ps
2    strip ends kept free by soft blockages, BUFx2 port    16.9 mV       17.0 mV       +8.7 ps
     buffers
3    as 2 with hard blockages between the tap columns,     17.3 mV       16.4 mV       +25.4 ps
     SRAM clock buffer 6 um from its pin
4    as 2 with the SRAM clock buffer 6 um from its pin     14.9 mV       16.1 mV       +0.4 ps
===  ====================================================  ============  ============  ========

The setup figure is the flow's own after fill, on the router's extraction,
which reads about 10 ps under sign-off (run fast-timing). With RVT allowed (try 1)
synthesis took RVT for most cells, but the standard cells drew no less
(35.6 against 35.0 mW), so the flavour plan of LVT by default stayed. With the soft blockages placement kept
the logic out of the strip ends, and the repair buffers that came later put
236 cells back in lane 3's. Hard blockages (try 3) emptied the strip ends
but moved the slew buffers to the rows above lane 6's SRAM, where the drop
then peaked (17.3 mV at x = 170 um). In try 2 the worst VSS point was the SRAM
clock buffer of lane 3, 2 um west of its pin, inside the strip end. Try 4
stands that buffer 6 um west of the pin and keeps the soft blockages.

4. Result
=========

Try 4 went into the grade's scripts (f36c78e). Its layout reads 14.9 mV
(2.13%) on VSS and 16.1 mV (2.30%) on VDD at 103.3 mW, with the VDD worst
point at the west edge among the bus input buffers. The SRAM clock pins now
lead their lanes by 33 to 46 ps at SS instead of about 50 ps, because the
buffer's longer wire moves the tap that the search picks; the SRAM paths
still close. The drop margin on VDD is 1.4 mV, and that point was not
addressed.
