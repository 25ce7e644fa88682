.. ------------------------------------------------------------------
.. interface.rst    ports, link protocol and ring registers of TBE
.. ------------------------------------------------------------------

=========================
TBE ports and registers
=========================

1. Overview
===========

The engine (top module ``tbe``) has six port groups: the write ingress from
the control-plane DMA, one write link and one marker pair for each of the eight
packet pipes, the traffic manager's cell bus, the configuration ring, clocks and
resets, and scan. Every output comes straight from a flip-flop. Every input is
registered in a flip-flop at its edge, except the cell bus, which goes straight
into its first stage. All transfers are sampled on the rising edge of their
clock.

This document is the reference for verification. It states what is seen at the
ports and registers, and the outcome wherever two requests can meet on one
address or resource.

2. Ports
========

2.1 Port list
-------------

The ports are listed below. N is 0 to 7.

=============================  =====  =====  ==========  =========================================
Port                           Dir    Width  Clock       Function
=============================  =====  =====  ==========  =========================================
``clk_pipe``                   in     1                  pipe clock, 941 ps
``clk_ring``                   in     1                  ring clock, 4 ns, asynchronous to clk_pipe
``rst_pipe_n``                 in     1      async       pipe-domain reset, active low
``rst_ring_n``                 in     1      async       ring-domain reset, active low
``wr_valid``                   in     1      clk_pipe    ingress record valid
``wr_ready``                   out    1      clk_pipe    ingress ready
``wr_entry``                   in     96     clk_pipe    table entry word
``wr_addr``                    in     16     clk_pipe    table address
``wr_mask``                    in     8      clk_pipe    pipes that take the record, bit N for pipe N
``wr_opcode``                  in     7      clk_pipe    opcode, passed to the pipe unchanged
``wr_eoe``                     in     1      clk_pipe    end of epoch
``pipeN_wr_valid``             out    1      clk_pipe    table write valid
``pipeN_wr_retire``            out    1      clk_pipe    0 for a shadow write, 1 for a retired write
``pipeN_wr_addr``              out    16     clk_pipe    table address
``pipeN_wr_entry``             out    96     clk_pipe    table entry word
``pipeN_wr_opcode``            out    7      clk_pipe    opcode
``pipeN_credit``               in     1      clk_pipe    one write applied by the pipe
``pipeN_marker_valid``         out    1      clk_pipe    epoch marker injected
``pipeN_marker_version``       out    1      clk_pipe    table copy that the marker makes active
``pipeN_egress_valid``         in     1      clk_pipe    marker reported at egress
``pipeN_egress_version``       in     1      clk_pipe    version of the reported marker
``bus_in_data``                in     512    clk_pipe    cell bus data, west
``bus_in_ctrl``                in     32     clk_pipe    cell bus control, west
``bus_out_data``               out    512    clk_pipe    cell bus data, east
``bus_out_ctrl``               out    32     clk_pipe    cell bus control, east
``ring_in_valid``              in     1      clk_ring    ring word valid, from the previous node
``ring_in_data``               in     32     clk_ring    ring word
``ring_out_valid``             out    1      clk_ring    ring word valid, to the next node
``ring_out_data``              out    32     clk_ring    ring word
``scan_en``                    in     1      both        scan shift enable
``scan_in``                    in     16     both        scan chain inputs, chain 15 on clk_ring
``scan_out``                   out    16     both        scan chain outputs
=============================  =====  =====  ==========  =========================================

2.2 Parameters
--------------

The parameters below set the size. Only ``OUTSTANDING_EPOCHS`` is a size lever;
the others are fixed by the pipes and the SRAM.

======================  =======  =============================================
Parameter               Value    Meaning
======================  =======  =============================================
``OUTSTANDING_EPOCHS``  16       epoch slots per pipe (E), 4 to 16
``LINK_CREDITS``        8        depth of the pipe's table-port buffer
``READ_AHEAD``          8        decoded records buffered in each lane
``RING_NODE_ID``        0x10     this node's address on the ring
======================  =======  =============================================

3. Write ingress
================

3.1 Transfers
-------------

A record is transferred at a rising edge of ``clk_pipe`` at which ``wr_valid``
and ``wr_ready`` are both high. ``wr_valid`` must stay high, with the record
unchanged, until the transfer. ``wr_ready`` may fall while ``wr_valid`` is
high, and never depends on ``wr_valid`` in the same cycle.

The record is 128 bits. The engine protects the 120 bits other than the mask
with a SEC-DED code and writes the encoded word into the staging SRAM of every
pipe whose mask bit is set, in the same write slot. The word layout is fixed,
because error injection names its bits.

=========  ==============================
Bits       Contents
=========  ==============================
[95:0]     ``wr_entry``
[111:96]   ``wr_addr``
[118:112]  ``wr_opcode``
[119]      ``wr_eoe``
[127:120]  check bits (Hamming, with overall parity in bit 127)
=========  ==============================

3.2 Epochs
----------

Records belong to the epoch that is open when they are accepted. The first
record accepted after reset, or after an end-of-epoch record, opens a new
epoch. A record with ``wr_eoe`` high is the last record of its epoch and closes
it. A record with an empty mask writes no lane. With ``wr_eoe`` high it still
closes the epoch, and it opens one first if none is open, so an epoch can have
no records at all. A record with an empty mask and ``wr_eoe`` low opens no
epoch and has no effect beyond the record count.

Every epoch is committed in all eight pipes, whether or not it has records for
them. Epochs are committed in the order in which they were opened.

3.3 Ready
---------

After reset ``wr_ready`` can be high in only one cycle of every three, the
accept cycle, at a fixed phase of the engine's three-slot schedule (one write
slot and two read slots). The ingress holds at most one record. A record
transferred in an accept cycle at edge t is written into its lanes at edge
t + 3, unless it waits. It waits while a lane in its mask holds 256 records,
or while it opens an epoch and one of the eight pipes has all
``OUTSTANDING_EPOCHS`` slots in use. The ingress decides one cycle after the
accept cycle from full flags registered at the lanes, and ``wr_ready`` is a
register. Lane space freed by a credit sampled at edge k therefore lets the
waiting record go, with ``wr_ready`` high and the record written, at the first
accept edge from k + 4 on. An epoch slot freed by a credit or an egress report
sampled at edge k lets it go at the first accept edge from k + 5 on. While it
waits, ``wr_ready`` stays low in every accept cycle, and the record is written
at edge t + 3 + 3k, where k is the number of accept cycles after t with
``wr_ready`` low. No record passes another.

``wr_ready`` is also low while the pipe domain is in reset and in the cycles
after ``rst_pipe_n`` rises until the domain leaves reset, two cycles in
revision A and three in revision B (section 8.1).

3.4 Rate
--------

The ingress takes one record every three cycles when every pipe returns a
credit in the cycle after each write and reports each marker at egress in the
cycle after it is injected, for epochs of at least seven records for each
pipe. The specification gives the rate for other epochs and pipes.

4. Pipe links
=============

4.1 Writes and credits
----------------------

Each write is one cycle of ``pipeN_wr_valid`` high with its address, entry and
opcode. ``pipeN_wr_retire`` is low for a shadow write, made before the epoch
commits, and high for a retired write, made after the pipe has reported the
epoch's marker at egress. Both go to the copy of the tables that packets
entering the pipe do not use at that time.

The pipe returns exactly one ``pipeN_credit`` pulse for each write that it has
applied, in write order. The engine starts with ``LINK_CREDITS`` credits after
reset, spends one on each write and never has more than ``LINK_CREDITS``
writes unacknowledged. A write is launched at edge j when ``pipeN_wr_valid`` is
high from edge j to edge j + 1. A credit sampled at edge k acknowledges the
oldest unacknowledged write launched at edge k - 1 or earlier, because the pipe
cannot have seen the write launched at edge k. A credit that arrives with no
such write outstanding is dropped and counted in the pipe's ``STRAY``
register. It is never taken as an acknowledgement.

4.2 Write order
---------------

On each link the writes of epoch N go out in this order: every shadow write
S(N), then every retired write R(N), then S(N+1). Within S(N) and within R(N)
the records keep their ingress order. No write after S(N), whether R(N) or
S(N+1), goes out before the pipe has reported marker N at egress, even when the
pipe has no records in epoch N. A record is freed from staging once its retired
write is acknowledged.

4.3 Markers and egress reports
------------------------------

Epoch N commits when all of the following hold in every pipe:

- the epoch is closed;
- every shadow write S(N) and every retired write R(N-1) is acknowledged;
- marker N-1 has been reported at egress;
- no uncorrectable SRAM error has been seen since reset.

At commit, ``pipeN_marker_valid`` is high for one cycle on all eight pipes in
the same cycle, with ``pipeN_marker_version`` equal to the copy that becomes
active. The version is 0 after reset, so the first marker carries 1 and the
versions alternate. At most one marker is outstanding on each pipe.

The pipe reports each marker once at egress with ``pipeN_egress_valid`` and the
marker's version. A marker is launched at edge j when ``pipeN_marker_valid`` is
high from edge j to edge j + 1. A report sampled at edge k reports a marker
launched at edge k - 1 or earlier, as for credits (section 4.1), so a report
sampled at the marker's own launch edge finds no marker outstanding. A report
with no marker outstanding, or with the other version, is dropped and counted
in the pipe's ``STRAY`` register.

4.4 Commit latency
------------------

The commit latency is counted in ``clk_pipe`` edges, from the edge of the last
of the three events below to the first edge at which the pipe samples the
markers:

- the edge that samples the credit acknowledging the last write of S(N) or
  R(N-1) at ``pipeN_credit``;
- the edge that samples the egress report of marker N-1 at
  ``pipeN_egress_valid``;
- the write edge of the end-of-epoch record (section 3.3).

The latency is 4 from a credit or an egress report and at most 4 from the write
edge. The limit is 5.

4.5 Meetings on a link
----------------------

The cases below have a defined outcome.

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
credit and write in the same cycle, with an        both count; the counter is unchanged
older write unacknowledged
credit in the launch cycle of a write, with no     the credit is dropped and counted in
older write unacknowledged                         ``STRAY``, and the write spends a credit
                                                   (revision A: section 9)
credit with no write launched before its edge      dropped, counted in ``STRAY``
outstanding
egress report with no marker outstanding           dropped, counted in ``STRAY``
egress report with the wrong version               dropped, counted in ``STRAY``
egress report in the cycle of the next commit      impossible, commit waits for the report
=================================================  ==========================================

5. Cell bus
===========

``bus_out_data`` and ``bus_out_ctrl`` equal ``bus_in_data`` and
``bus_in_ctrl`` two ``clk_pipe`` cycles earlier, in every cycle, with no
enable, reset or logic. The bus keeps passing data through a reset of either
domain.

6. Configuration ring
=====================

6.1 Frames
----------

The ring carries 32-bit words, one per ``clk_ring`` cycle, marked by
``ring_in_valid``. A frame is two words in consecutive cycles: a command word,
then a data word. Frames are separated by at least one idle cycle. After a ring
reset the node ignores words until it has seen an idle cycle, and counts
them as dropped in ``RING_STATUS``.

The command word is laid out as below.

=========  =======  ===============================================
Bits       Name     Meaning
=========  =======  ===============================================
[31]       reply    0 in a request, 1 in a reply
[30]       write    1 for a write, 0 for a read
[29]       error    reply only: no such register, or a write to a read-only one
[28]       lost     reply only: a pipe-domain reset cut the access short
[27:24]             0
[23:16]    node     node address
[15:8]              0
[7:0]      reg      register address, in words
=========  =======  ===============================================

The data word of a write request holds the value to write. The data word of a
read request is ignored.

6.2 Node behaviour
------------------

Every word that the node does not take is passed to ``ring_out`` two cycles
after it arrives, unchanged. The node takes a request frame whose node field
equals ``RING_NODE_ID`` and passes nothing of it on. When the access is done it
sends one reply frame: the command word with reply set and error and lost as
the access ended, then a data word holding the register's value (for a read) or
the written value (for a write). Replies, and requests for other nodes, are
passed on.

6.3 Ring master rule
--------------------

The master keeps at most one request on the ring. It sends the next request
only after the reply, or its own request returned unanswered, has reached it.
Under this rule no word is lost.

If the rule is broken, the outcomes below apply.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
a word to pass on in a cycle that the node       the reply word is sent, the passing word is
uses for its reply                               dropped and counted in ``RING_STATUS``
a request for this node while one is in          dropped, and both of its words counted in
progress, that is, with its command word         ``RING_STATUS``. A request whose command word
arriving before the cycle in which the reply's   arrives in that cycle or later is taken and
command word of the earlier request leaves       answered
a lone word, not followed by a second one        a request for this node with no data word
                                                 after it is dropped and counted in
                                                 ``RING_STATUS``. Any other lone word is passed
                                                 on and not counted
===============================================  ===============================================

6.4 Access time
---------------

Registers of the ring domain answer at once: the reply's command word leaves
two ``clk_ring`` cycles after the request's data word arrived. Registers of the
pipe domain are read or written through a request and acknowledge handshake
with two-flop synchronizers in both directions. The reply's command word
then leaves at most 16 ``clk_ring`` cycles after the request's data word
arrived, while the pipe domain is out of reset, and later while it is in
reset.

7. Registers
============

7.1 Register map
----------------

The registers are listed below. Addresses not listed answer with the error bit
set and data 0. A write to a read-only register answers with the error bit set
and changes nothing.

Two revisions of the block exist. Revision A is the block of releases 1.0 to
1.3, and revision B is the same layout changed in its metal layers. Their
registers differ only in ``ID`` and in bit 6 of ``INJECT``, as the tables
below state. Revision B also mends the two faults of revision A that section
9 lists, in the credit check of each link and in ``wr_ready`` at a pipe
reset. With ``INJECT`` bit 6 clear, revision B behaves as revision A in every
other respect.

=============  ===============  ======  ======  ==========================================
Address        Name             Access  Domain  Contents
=============  ===============  ======  ======  ==========================================
0x00           ``ID``           RO      ring    0x7BE0_0100 in revision A, 0x7BE0_0101 in
                                                revision B
0x01           ``SCRATCH``      RW      ring    32 bits, reset 0
0x02           ``RING_STATUS``  RO      ring    dropped words and lost accesses
0x03           ``ERROR``        RO      pipe    sticky error bits
0x04           ``INJECT``       RW      pipe    SEC-DED error injection, reset 0
0x05           ``VERSION``      RO      pipe    versions and markers outstanding
0x06           ``RECORDS``      RO      pipe    records accepted, 32 bits, wraps
0x07           ``COMMITS``      RO      pipe    epochs committed, 32 bits, wraps
0x08 to 0x0F   ``CORRECTED``    RO      pipe    corrected errors of lane 0 to 7
0x10 to 0x17   ``STRAY``        RO      pipe    stray credits and reports of pipe 0 to 7
0x18 to 0x1F   ``LANE``         RO      pipe    staging state of lane 0 to 7
=============  ===============  ======  ======  ==========================================

Every counter saturates at its largest value, except ``RECORDS`` and
``COMMITS``, which wrap. A register of the pipe domain is read as a snapshot
taken in one ``clk_pipe`` cycle, so a value that changes during the access is
never read half old and half new.

7.2 Fields
----------

The fields of each register are listed below.

=================  =========  ===================================================
Register           Bits       Field
=================  =========  ===================================================
``ID``             [7:0]      metal revision: 0x00 in revision A, 0x01 in
                              revision B
``ID``             [31:8]     0x7BE001 in both revisions
``RING_STATUS``    [15:0]     words dropped at this node since ring reset
``RING_STATUS``    [23:16]    accesses reported lost since ring reset
``ERROR``          [7:0]      lane full: lane N holds 256 records of the open epoch
                              and a waiting record needs lane N
``ERROR``          [15:8]     uncorrectable: lane N read a word with two bit errors
``ERROR``          [16]       commits blocked, the OR of bits [15:8]
``INJECT``         [2:0]      lane
``INJECT``         [3]        armed; reads 1 while the injection is armed
``INJECT``         [4]        double: invert bits A and B (one bit if A equals
                              B, a single error that is corrected and counted),
                              else bit A alone
``INJECT``         [5]        on retire: invert bits of the next retired read of
                              the lane, else of the next word written to the lane
``INJECT``         [6]        revision A: reserved, reads 0, writes ignored
``INJECT``         [6]        revision B: repeat, the injection stays armed after
                              each injection
``INJECT``         [14:8]     bit A, 0 to 127
``INJECT``         [22:16]    bit B, 0 to 127
``VERSION``        [7:0]      version of the last marker sent to pipe N, taken
                              at the edge at which the pipe samples the marker
``VERSION``        [15:8]     marker outstanding on pipe N
``VERSION``        [20:16]    epochs allocated and not yet freed, largest over the lanes
``CORRECTED``      [15:0]     single-bit errors corrected in lane N, one per read
``STRAY``          [15:0]     stray credits of pipe N
``STRAY``          [31:16]    stray egress reports of pipe N
``LANE``           [8:0]      records staged in lane N
``LANE``           [19:16]    unacknowledged writes on link N
=================  =========  ===================================================

``ERROR`` is cleared only by a pipe-domain reset. Writing ``INJECT`` with bit 3
set arms one injection and replaces any that is still armed. Writing it with bit
3 clear disarms it. Every write of ``INJECT`` loads all of its fields, bit 6
included in revision B, and a pipe-domain reset clears them all.

With bit 6 clear, an armed injection is made once and then disarms, so bit 3
reads 0 after the first word written to the lane (or, with bit 5 set, after its
first retired read). With bit 6 set, revision B leaves the injection armed
after each injection, so every word written to the lane, or with bit 5 every
retired read of it, is inverted at bits A and B. It stays armed, and bit 3
reads 1, until ``INJECT`` is written with bit 3 clear, another lane is armed,
or the pipe domain is reset. A repeated single-bit error is corrected and
counted in ``CORRECTED`` on each read. A repeated double-bit error stops the
lane at its first word, as section 7.3 describes.

7.3 Error handling
------------------

A single-bit error is corrected on every read, and each correction counts once
in ``CORRECTED``. A word with two bit errors is never sent. The lane that read
it stops sending at that word, sets its ``ERROR`` bit, and no marker is injected
on any pipe until a pipe-domain reset. The other lanes keep sending the writes
that the link order still allows. Software then reloads both table copies.

A lane that holds 256 records of the open epoch cannot take another record of
it. When the waiting record needs that lane, the lane's ``ERROR`` bit is set
and the ingress stays blocked. The recovery is a pipe-domain reset and a reload
of both table copies. A full lane whose records belong to closed epochs is not
an error, and the ingress waits for retired writes to free space.

8. Clocks and resets
====================

8.1 Resets
----------

Each reset port may fall and rise at any time. Both edges pass a two-flop
synchronizer of its own domain, so the logic is reset two cycles after the port
falls and leaves reset two cycles after it rises. The port must be held low for
at least three cycles of its own clock.

In revision B the pipe domain takes the synchronizer's output one edge later,
and ``wr_ready`` falls one edge before the domain's registers take the reset,
so that no record is transferred at an edge that resets the ingress. A write
or marker can then still be launched at E3 and reach the pipe at E4, so in
revision B ``rst_pipe_n`` must be held low for at least four cycles of
``clk_pipe``, and E4 comes before the rise. The edges are counted below from
a fall of ``rst_pipe_n`` between edges E0 and E1 and a rise between D0 and
D1.

=================================  ====================  ====================
Event                              Revision A            Revision B
=================================  ====================  ====================
``wr_ready`` low at every edge     E4                    E4
from
pipe domain's registers take the   E3                    E4
reset from
a transfer is staged and later     E1, E2                E1, E2, E3
dropped at
last launch of a write or marker   E2                    E3
shortest ``rst_pipe_n`` pulse      3 cycles              4 cycles
last edge in reset                 D2                    D3
first transfer after the rise      D4                    D5
=================================  ====================  ====================

In revision A ``wr_ready``, a register, is still high from E2 to E3, so when E3
is an accept edge a record is transferred at the edge at which the input
register takes the reset instead of the record (section 9).

At power-up both reset ports must be low together, and ``rst_pipe_n`` must
rise no earlier than ``rst_ring_n``. The pipe side of the register crossing
samples the ring domain's levels as soon as it leaves reset, and before its
first reset the ring domain holds arbitrary values that could start an
access. After power-up either reset may be asserted alone.

A reset of one domain alone leaves the other running. The outcomes are listed
below.

=========================  ===========================================================
Event                      Outcome
=========================  ===========================================================
pipe reset                 staged records and epochs dropped, credits back to
                           ``LINK_CREDITS``, versions to 0, sticky errors and counters
                           cleared, ``INJECT`` disarmed, ``wr_ready`` and every link and
                           marker output low
credit or egress report    ignored and not counted
while the pipe domain is
in reset
pipe reset, ring access    the reply is sent with the lost bit set, and the access
to a pipe register in      counts in ``RING_STATUS``. It may or may not have taken
flight                     effect, and it is never done twice
pipe reset, ring idle      ring-domain registers and pass-through unchanged
ring reset                 ring words dropped, ``SCRATCH`` and ``RING_STATUS`` cleared,
                           a request in flight lost with no reply; the pipe domain and
                           an injection already armed are unchanged
ring reset during a pipe   the pipe side finishes or drops the access, and takes no
register access            further request until the ring side is out of reset
reset of either domain     the cell bus keeps passing data
=========================  ===========================================================

The pipes' table ports and version logic must be reset by the same reset as
the engine's pipe domain. They must drive ``pipeN_credit`` and
``pipeN_egress_valid`` low from the cycle after ``rst_pipe_n`` rises. The
engine sends no write and no marker in the first eight cycles after the rise
(nine in revision B),
so a credit or report already on the wire when the reset fell can never be
taken for the acknowledgement of a new write or marker. Writes and markers in flight would otherwise return
credits and reports that the engine no longer expects.

After either reset, the first access in the first cycle after the reset ends is
accepted normally: a record waits for ``wr_ready``, and a ring request for a
pipe register waits inside the node until both domains have seen the reset.

8.2 Scan
--------

``scan_en`` high selects shift in every scan flip-flop and enables every clock
gate. Chains 0 to 14 are clocked by ``clk_pipe`` and chain 15 by ``clk_ring``.
``scan_en`` must be low in functional operation.

9. Revision A errata
====================

Revision A, the block of releases 1.0 to 1.3, breaks the rules of this document
in the two cases listed below. Revision B behaves as the rules state.

=====================================  =============================================  ==========================
Case                                   Revision A                                     Rule
=====================================  =============================================  ==========================
a credit sampled at the edge that      taken as that write's acknowledgement,         dropped and counted in
launches a write, with no older write  ``STRAY`` unchanged. The pipe's real credit    ``STRAY`` (section 4.1)
unacknowledged                         then acknowledges the next write, markers can
                                       come before the pipe has applied its shadow
                                       writes, and the link can hold
                                       ``LINK_CREDITS`` + 1 writes unacknowledged
``rst_pipe_n`` falling so that E3 is   the record offered at E3 is transferred while  no transfer at an edge at
an accept edge (one phase in three)    the input register takes the reset, so it is   which the ingress takes
                                       lost without a trace                           the reset (section 8.1)
=====================================  =============================================  ==========================
