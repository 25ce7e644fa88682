.. ------------------------------------------------------------------
.. protocol_models.rst    model checking of the update protocol
.. ------------------------------------------------------------------

==================================================
TBE table-update broadcast engine: protocol models
==================================================

1. Design
=========

The update protocol of the engine is checked by two explicit-state models
before its RTL is trusted. The message model (``model/messages.m``) holds the
protocol as messages between the engine and two pipes: records, shadow and
retired writes, credits, markers and egress reports, with the two table
copies of every pipe. The lane pipeline model (``model/lane_pipeline.m``)
holds one staging lane cycle by cycle, with its staging pointers, epoch
tracker, read path, link sender and the fixed commit stages. A cut-down copy
of the message model (``model/messages_small.m``) has no table contents and
is used for the liveness check, which does not finish on the full model.

The models are in the Murphi language and are run by ``make model``, which
is not part of CI. Each model is checked at the smallest size at which
requests collide on a lane, an epoch slot and a credit.

2. Properties
=============

The properties below are checked. A message that a state does not expect
stops the run with an error.

=========================  =====================================================  ===========
Property                   Check                                                  Model
=========================  =====================================================  ===========
ownership                  no write reaches a copy while packets ahead of the     messages
                           marker still read it
order                      the active copy of every pipe equals the tables of     messages
                           the last committed epoch, so no packet sees mixed
                           versions
data                       both copies are equal once the retired writes of an    messages
                           epoch are applied, and after an epoch with no records
credits                    the engine counts exactly the writes that the pipe     both
                           holds, and the counter never exceeds ``LINK_CREDITS``
link order                 S(N), R(N), S(N+1) on the link, and no write after     lane
                           S(N) before the egress report of marker N
freeing                    a staged word is freed only by the credit of its own   lane
                           retired write
markers                    at most one marker outstanding on a pipe               lane
deadlock                   no reachable state without a way forward               all
liveness                   from every reachable state, every epoch accepted so    messages
                           far can still be committed and retired in every        (small),
                           pipe                                                   lane
=========================  =====================================================  ===========

The message model checks deadlock as a state with no enabled rule, or only
rules that leave it unchanged. An uncorrectable word or a full lane blocks the
engine by specification, so in those states the model allows a pipe-domain
reset as the recovery. The lane model checks that from every reachable state a
state with no epoch staged can still be reached, unless the lane is full of
its open epoch. The small message model checks that from every reachable
state the engine can still reach a state in which it is out of reset, no
epoch is open and no epoch slot is in use in any pipe. That rules out a
livelock, a cycle of writes, credits or markers that never lets an epoch
retire, which the deadlock check does not see.

3. Sizes and results
====================

The sizes of the models are listed below. The lane and read-ahead depths
are cut down from 256 and ``READ_AHEAD`` = 8 to keep each run under five
minutes.

=======================  =============================  ===========================  =====================
Size                     Messages                       Messages, small              Lane pipeline
=======================  =============================  ===========================  =====================
pipes                    2                              2                            1, others as one flag
table addresses          2                              none                         none
epoch slots              3                              3                            3
link credits             2                              2                            2
staged records per lane  2                              2                            3
read-ahead buffer        none                           none                         2
pipe-domain resets       one, and one after each error  one                          none
uncorrectable words      one between resets             one, before the reset        none
=======================  =============================  ===========================  =====================

The results below come from ``make model`` with ``THREADS`` = 4 on the
project machine (15 cores). The verifier is compiled with ``-O2 -mcx16``. The
whole target, the deliberate bugs included, takes about 3.5 minutes. Rumur
decides a liveness property in a pass on one thread after the search. With the
same property, the full message model finished its search in 155 s, and its
liveness pass had settled about 1.2 million of the 6.8 million states when the
300 s limit stopped it.

================  =========  ===========  ==========  ===================================
Model             States     Rules fired  Run time    Result
================  =========  ===========  ==========  ===================================
messages          6,809,288  53,797,486   152-172 s   no error
messages, small   71,832     430,110      3-4 s       no error, liveness proved
lane pipeline     220,690    613,384      6-7 s       no error, liveness proved
================  =========  ===========  ==========  ===================================

The cases below were reached in those runs, counted as the states in which
each was seen.

==========================================================  ========  =======
Case                                                        Model     States
==========================================================  ========  =======
stray credit dropped                                        messages  704,952
stray egress report dropped                                 messages  153,418
shadow write leaves with the previous epoch unacknowledged  lane      9,684
read held by a full read-ahead buffer                       lane      183,192
record waits on a lane full of its open epoch               lane      10,392
epoch with no records commits                               lane      31,680
==========================================================  ========  =======

Each file ``tests/cases/model_*.patch`` holds one deliberate bug. ``make
model`` applies each to a copy of the models and fails unless the patched
model stops with an error trace. The runs below were seen to fail.

========================  =============  ========================================================
Patch                     Model          Error reported
========================  =============  ========================================================
model_empty_epoch         messages       write to a copy that packets ahead of the marker still read
model_stale_pulse         messages       credit count matches the writes held by the pipe (fails)
model_retire_replay       messages,      liveness property "every epoch can commit and retire" violated
                          small
model_commit_flag         lane pipeline  second marker while one is outstanding
model_read_wrap           lane pipeline  read of a word that was already freed, or a shadow write
                                         before the egress report of the previous marker, as the
                                         threads of the search happen to reach them
========================  =============  ========================================================

4. Findings
===========

Each finding below has a trace of port events in ``tests/cases/``, written
for a directed test. The last column names the testbench run that plays the
trace and checks its expected outcome against TBE ports and registers.

==========================  ===========================================================  ==============
Trace                       Finding                                                      Run
==========================  ===========================================================  ==============
model_empty_epoch.txt       A pipe with no records in epoch N must still wait for its    ``sparse``
                            egress report of marker N before S(N+1). Without the wait
                            the next epoch's shadow writes land in the copy that
                            marker N activates.
model_stale_credit.txt      A credit already on the wire when ``rst_pipe_n`` falls can   ``pipe_reset``
                            arrive after the first write that follows the reset and is
                            then taken as its acknowledgement. Dropping credits with
                            nothing outstanding does not cover this case.
model_stale_report.txt      An egress report on the wire at the reset can match the      ``pipe_reset``
                            version of the first marker after it, which releases
                            retired writes too early.
model_commit_flag.txt       The shadow-done flag that the commit decision samples must   ``sparse``
                            be cleared in the commit edge, or it causes a second marker
                            one cycle later.
model_read_wrap.txt         After a run of empty epochs the read sequencer can step      ``stress``
                            into a slot that was reused by an older epoch and re-send
                            its records.
model_full_lane.txt         A lane full of closed epochs waits and recovers, and a lane  ``long_epoch``
                            full of its open epoch sets its error bit and blocks until
                            a reset. No error was found.
==========================  ===========================================================  ==============

The two stale-pulse traces hold in the models only if no pulse from before a
reset arrives after the first write or marker that follows it. The engine
drives no write or marker in the first eight cycles after ``rst_pipe_n``
rises, because ``wr_ready`` is low for two of them and the first record takes
at least five more to become a marker and seven to become a write. Revision
B leaves reset one cycle later, so its figures are nine cycles and three of
them with ``wr_ready`` low. The pipes
must therefore drive ``pipeN_credit`` and ``pipeN_egress_valid`` low from the
cycle after ``rst_pipe_n`` rises. The testbench plays both traces with the
pulse on the wire when the reset falls and a record offered in the first
cycle after it, and checks the engine's side of the rule after every rise of
``rst_pipe_n`` in every run. The first marker was seen in cycle 10 after the
rise and the first write in cycle 12, and in revision B in cycles 11 and 13.
In revision B a write or marker launched at the third edge after the fall
reaches the pipe one edge later, so its ``rst_pipe_n`` must be held low for
four cycles to keep that edge before the rise (TBE ports and registers,
section 8.1).

5. Decisions
============

The models had to fix the points below, which the protocol did not settle.
The RTL follows them.

==================================  ===========================================================
Point                               Decision
==================================  ===========================================================
epoch with no records at all        An end-of-epoch record with an empty mask allocates and
                                    closes a slot in every tracker in its write slot. The epoch
                                    commits like any other, once every pipe has reported the
                                    previous marker and acknowledged its retired writes.
empty mask with ``wr_eoe`` low      No effect on any tracker, and it opens no epoch.
credit after a reset                The pipes are reset with the engine. A credit that arrives
                                    while the engine is in reset is ignored. After the reset a
                                    credit with nothing outstanding is dropped and counted in
                                    ``STRAY``. Pulses from before the reset must have arrived
                                    by the first write (section 4).
egress report after a reset         Handled as the credit. A report with no marker outstanding
                                    or the other version is dropped and counted.
credit order                        Each credit acknowledges the oldest outstanding write. The
                                    last writes of R(N) and the first of S(N+1) can be
                                    outstanding together.
record freeing                      A record is freed when the credit of its retired write is
                                    taken. An epoch slot of a pipe is freed when its last
                                    retired write is acknowledged, or at its egress report when
                                    the pipe had no records in it.
uncorrectable word                  The lane stops before the word and sends nothing further.
                                    The other lanes go on with the writes that they may still
                                    send, and no marker is injected until a reset.
full lane                           The error bit is set only when the waiting record needs a
                                    lane that holds all its words in the open epoch. A lane full
                                    of closed epochs makes the record wait.
commit flag                         The commit edge clears every shadow-done flag, so that a
                                    flag computed before the commit is never used.
read sequencer                      It reads S(N), then R(N), then moves to the next slot. It
                                    moves only to the slot allocated after its own, and treats a
                                    slot freed under it as finished. A move takes a cycle of its
                                    own in which it reads nothing.
read ahead                          R(N) may be read into the buffer before commit. The link
                                    sender holds it until the drained bit of epoch N is set.
                                    A read is started only if the buffer has room for it and for
                                    the reads already in flight.
ingress ready                       The model takes it from the state at the accept edge. The
                                    RTL decides one cycle after the accept cycle from full flags
                                    registered at the lanes and registers ``wr_ready``, so space
                                    freed by a credit sampled at edge k lets a waiting record go
                                    at the first accept edge from k + 4 on, and an epoch slot
                                    freed at edge k at the first from k + 5 on. The RTL can only
                                    hold a record longer than the model.
slot allocation                     A slot freed in a write slot is allocated at the next one.
==================================  ===========================================================

6. Limits of the models
=======================

The models leave the points below out. Each is covered by the testbench or by
the other model where stated.

* Packets are kept only as their worst case, one packet that entered just
  ahead of a marker and reads the old copy until the marker reaches egress.
* Every record of the message model writes the parity of its epoch. A wrong
  order of two records to one address within an epoch is therefore not seen.
  Both models stage records in order, and the bench checks the values.
* In the message model a credit and an egress report reach the engine in the
  step in which the pipe makes them, except pulses caught by a reset. The lane
  model has the real register stages.
* The lane model has one lane. The other seven lanes are reduced to their
  shadow-done flag, which may be low in any cycle, and their effect on
  ``wr_ready`` is left out.
* The lane model has no reset and no uncorrectable word. Both are in the
  message model.
* Opcodes, entry values, SEC-DED correction, error injection and the ring are
  left out.
* Throughput and commit latency are not measured. The bench measures both.
* The full message model checks for states with no way forward but not for
  cycles that avoid progress. The small model checks for those, and leaves
  out every table address and value, the table copies, and with them the
  order and data properties. In the full model no rule guard and no control
  variable depends on an address or a value, which are only written to the
  copies and checked there. Apart from the error and reset rules below, both
  models therefore have the same control states and steps, and the liveness
  result holds for the full model in operation between errors.
* In the small model the uncorrectable word can be read only before the one
  pipe-domain reset, and the reset is not offered again for an error or a
  full lane. Either would let every state reach an idle one through a reset
  and would hide a livelock. The liveness property asks for an idle state
  after the reset, so it is decided in the states after it. These include
  the start state again (a reset with nothing on the wires) and so every
  sequence of normal operation, as well as the pulses that a reset leaves on
  the wires.

7. Running
==========

``make model`` builds each verifier into ``build/model/`` and runs it with a
limit of 300 s. A model fails on an error trace, a time-out or a crash, and a
model with a liveness property also fails when the log does not show its
final liveness pass. A liveness property that is not proved in every state
is reported as violated, with a trace to such a state. The target fails
unless every model passes and every deliberate bug is caught. The log of
each run is ``build/model/NAME.log``, with the trace at its end when an
error is found.
