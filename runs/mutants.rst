.. ------------------------------------------------------------------
.. mutants.rst    mutant survivors and the tests that answer them
.. ------------------------------------------------------------------

=====================================
Run mutants: survivors of the draws
=====================================

1. Purpose
==========

The sign-off command's mutant check (``--only mutants``, four threads) was run
on the RTL in three draws, the default one and those of ``--seed 2`` and
``--seed 3``, once with the testbench before the changes below and once after.
A run is named ``mutants``, with ``-before`` for the first bench and ``-s2`` or
``-s3`` for the draw of that seed.

2. Results
==========

The survivors of each run are listed below, with the score of the draw over
all modules and in control logic.

==================  ==========  ======================  ===================  ======
Run                 Survivors   All modules             Control logic        Time
==================  ==========  ======================  ===================  ======
mutants-before      14, 21      28 of 30 (93.3%)        20 of 20 (100%)      247 s
mutants             14          29 of 30 (96.7%)        20 of 20 (100%)      339 s
mutants-before-s2   90          30 of 30 (100%)         19 of 20 (95%)       364 s
mutants-s2          none        30 of 30 (100%)         20 of 20 (100%)      371 s
mutants-before-s3   93, 100     30 of 30 (100%)         18 of 20 (90%)       391 s
mutants-s3          93, 100     30 of 30 (100%)         18 of 20 (90%)       392 s
==================  ==========  ======================  ===================  ======

The report lines of the three runs after the change are:

.. code-block:: text

   mutants     survivor 14 (all): rtl/tbe_ring_access.sv:68: u_ring.u_access.pipe_ack stuck at 0
               in '~pipe_ack', in the logic of u_ring.u_access.pipe_reset_seen
   mutants-s2  90,control,caught,"test=ecc,seed=9","rtl/tbe_event_counter.sv:21: '~full' stuck at 1,
               in the logic of u_status.gen_lane[4].u_corrected.u_gate.enable"
   mutants-s3  survivor 93 (control): rtl/tbe_ring_node.sv:179: '~reset_ack' stuck at 1, in the
               logic of u_ring.start_request
               survivor 100 (control): rtl/tbe_ring_node.sv:213: u_ring.request stuck at 0 in
               '~request', in the logic of u_ring.reset_ack

3. Counter saturation and decoder positions
===========================================

Mutant 90 lets the ``CORRECTED`` counter of lane 4 wrap from 0xFFFF to 0
instead of holding, and the most that a run made in one lane was about 150
corrections.
Writing ``INJECT`` arms exactly one injection, for one lane, and a write
injection is taken by the lane's next record and corrected on both of its
reads (TBE ports and registers, section 7.2). Two corrections for each ring
write is therefore the fastest legal rate, and the counter needs 32,768 ring
writes to pass its top. Each write takes 10 ring cycles: the two request words,
the reply 6 cycles after the data word, its data word and the next command.

The ``ecc`` run now drives lane 4 to 0xFFFE and checks it exactly, then makes
four more injections and checks 0xFFFF after each, and ends with every register
against the model. The link checks of the pipe models see every corrected
record on both writes. With the mutant the register reads 0 after the 32,768th
write::

   ERROR edge 1454370: register 0000000c reads 00000000, expected 0000ffff (bits 0000ffff)

Mutant 21 inverts one bit of the position constant for one data bit in the
decoder of lane 6, so that a single error in that bit, or in the one whose
position it now names, is miscorrected. The injections drew their bit
positions at random and missed both. The ``ecc`` run now injects every one of
the 128 bit positions once in every lane, and the pipe model rejects the
miscorrected write.

The cost is in the ``ecc`` run alone, which now simulates 1,456,020 pipe
cycles. The figures below come from the command's bench, coverage and mutant
checks, each run alone with four threads, before and after the change, on the
same machine under load from other jobs. The processor time of the twelve
runs is the command's figure ``rtl_simulation_s``, which it aims to keep
under 40 s.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
``ecc`` simulated time                      15 us           1.37 ms
``ecc`` wall time                           0.7 s           24.1 s
twelve runs, processor time                 6.0 s           28.7 s
bench check, build included                 108 s           106 s
coverage check                              90 s            949 s
mutant check, default draw                  247 s           339 s
==========================================  ==============  ==============

Coverage stays at 517 of 517 lines and 188 of 188 branches. The coverage
check takes ten times as long, and the growth is the ``ecc`` run, the only
run that changed. Both the coverage and the mutant check are part of every
CI landing.

The gate-level runs were not repeated. At the speed measured for ``ecc`` on
the final netlist in run signoff-2 (0.84 to 0.90 us of simulated time per
second), each of its four starts on that netlist would take 25 to 27 minutes
instead of 18 s, and at 5.5 to 9.0 us per second each start on the
synthesized netlist would take 2.5 to 4 minutes instead of 2 to 3 s. These
are estimates.

4. Ring handshake survivors
===========================

Mutant 14 of the default draw and mutants 93 and 100 of the third are guards in
the register handshake between the ring node and the pipe side. The only reply
time that TBE ports and registers fixes exactly is that of a ring-domain
register, two ring cycles after the data word, and the bench checks it on
every such access. For a pipe-domain register it gives only a bound, 16 ring
cycles while the pipe domain is out of reset, because the handshake crosses
two-flop synchronizers in both directions, whose delay in silicon moves by a
cycle with the phase of the two clocks. None of the three mutants gives a reply
later than the bound, so the bench cannot tell them from the design without
checking a figure that the specification leaves free.

The bench now prints, for every run, how many pipe-register replies left a
given number of ring cycles after the data word. Each mutant was run on all
twelve runs with the build of its draw after the change (runs mutants and
mutants-s3), against the same build with no mutant on. Every run passed. The
table gives the number of replies for each reply time, in ring cycles, for the
runs with a reply time other than 6. The other nine runs were the same in all
four columns.

==============  ===================  ===================  ===================  ===================
Run             No mutant            Mutant 14            Mutant 93            Mutant 100
==============  ===================  ===================  ===================  ===================
``pipe_reset``  6: 163, 7: 7, 8: 2   6: 163, 7: 7, 8: 2   6: 168, 7: 4         6: 163, 7: 7, 8: 2
``ring_reset``  6: 61, 8: 16         6: 61, 8: 16         6: 61, 8: 16         6: 61, 8: 16
``long_epoch``  6: 40, 8: 1          6: 40, 8: 1          6: 40, 7: 1          6: 40, 8: 1
==============  ===================  ===================  ===================  ===================

Mutant 14 lets the pipe side report that it has seen a ring reset while its
own acknowledge is still high. The acknowledge falls within a few pipe cycles
of the ring reset clearing the request, while the ring side's synchronizer of
that report is itself held in reset for at least three ring cycles (TBE ports
and registers, section 8.1). The report therefore reaches the ring side at the
same edge either way, and no reply time changed. The guard matters only for a
ring reset shorter than the pipe side's acknowledge, which the specification
excludes.

Mutant 93 lets a waiting request start while the answer to a pipe reset notice
is still high, one ring cycle before the design starts it. In ``pipe_reset``
the replies that took 7 or 8 cycles after a pipe reset came earlier, and in
``long_epoch`` one reply came at 7 cycles instead of 8. All are inside the
bound, and the specification says only that such a request waits until both
domains have seen the reset.

Mutant 100 raises the answer to a pipe reset notice in the cycle in which the
request falls instead of one cycle later. In the RTL and in gate-level
simulation, which has no delays, the request and the answer cross in one
synchronizer and arrive in the same pipe cycle, so the order that the guard
keeps cannot be lost there. Its only effect would be a reply one cycle earlier
for a request that arrives within about a ring cycle of a lost reply, and no
reply time changed in any run.

5. Not run
==========

The gate-level runs of the new ``ecc`` run were not made, and their time in
section 3 is an estimate. The default draw keeps mutant 14 and the third draw
keeps mutants 93 and 100, for the reasons in section 4.
