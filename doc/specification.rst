.. ------------------------------------------------------------------
.. specification.rst    datasheet of the table-update broadcast engine
.. ------------------------------------------------------------------

=================
TBE specification
=================

1. Design overview
==================

TBE is the table-update broadcast engine of an eight-pipe switch ASIC. It
takes table-update records from the control-plane DMA, stages them in eight
lanes, one for each packet pipe, and writes every record twice into its pipe's
table port: into the shadow copy before the record's epoch commits, and into
the retired copy after the pipe has drained. Once every pipe holds an epoch's
shadow writes, the commit controller injects an epoch marker into all eight
pipes in the same cycle, so that no packet ever sees a mix of old and new
tables.

The block also carries the traffic manager's 544-bit cell bus west to east
through two flop stages, and one node of the 32-bit configuration ring. It is
one flat level (top module ``tbe``) in ASAP7, about 50,000 instances with eight
``fakeram_256x128`` SRAMs, clocked at 1.0625 GHz. A second speed grade at
1.25 GHz takes the same slot of the chip (section 13). Revision B, release
1.4, changes two register fields in the metal layers alone (section 15).

The ports, the link protocol as seen at the pins, the ring frame, the register
map, error reporting and the outcome of each reset are specified in TBE ports
and registers. This document gives the structure behind them, the reasons for
the rules, and the floorplan, clocking and budgets.

2. Units and pipeline
=====================

2.1 Units
---------

The RTL has the units below, one module per file. Instance counts are first
estimates after synthesis.

=====================  =====================  ===========  ===================================================
Unit                   Module                 Instances    Contents
=====================  =====================  ===========  ===================================================
Write ingress          ``tbe_ingress``        3,000        skid buffer, SEC-DED encoder, record register, slot
                                                           phase, broadcast register of each lane
Staging lane (x8)      ``tbe_lane``           3,600 each   SRAM port scheduler, write and read pointers, read
                                                           register, SEC-DED decoder
Read-ahead buffer      ``tbe_read_buffer``    in the lane  ``READ_AHEAD`` decoded records in link order
Write link (x8)        ``tbe_link_tx``        in the lane  credit counter, link output register, acknowledgement
                                                           count
Epoch tracker (x8)     ``tbe_epoch_tracker``  700 each     per epoch slot: start pointer, record count, retired
                                                           count, closed, shadow-done, drained, valid
Commit controller      ``tbe_commit``         500          AND of the eight shadow-done flags, eight marker
                                                           registers
Cell bus               ``tbe_bus_pipe``       1,100        two stages of 544 flip-flops, no enable, reset or logic
Ring node              ``tbe_ring_node``      2,000        framing, ring-domain registers, ring side of the
                                                           register crossing
Ring access            ``tbe_ring_access``    in the node  pipe side of the register crossing
Status                 ``tbe_status``,        in the node  pipe-domain counters, error bits, injection register,
                       ``tbe_event_counter``               read snapshot
Wrappers               ``tbe_sram``,                       SRAM, ICG cell, two-flop synchronizer, reset
                       ``tbe_clock_gate``,                 synchronizer
                       ``tbe_sync``,
                       ``tbe_reset_sync``
=====================  =====================  ===========  ===================================================

The tracker count is for ``OUTSTANDING_EPOCHS`` = 8 and grows in proportion to
it. An epoch slot is allocated in all eight trackers by the epoch's first
record.

2.2 Slot schedule
-----------------

Each record costs three accesses in every lane that it masks: one write from
the ingress and two reads, one for the shadow write and one for the retired
write. The SRAM has a single port, so the ingress and all eight lanes follow one
global schedule of three slots (write, read, read), kept by a slot counter in
the ingress that restarts with the pipe-domain reset. This schedule is the
origin of the rate of one record every three cycles.

The ingress owns the port of every masked lane in the write slot. In every
other cycle, including a write slot that carries no record for it, a lane may
read the next record in link order into its read-ahead buffer of
``READ_AHEAD`` decoded records. A buffer entry that leaves in the same cycle
makes room for the read. A read slot that finds the buffer full, or nothing to
read, is lost.

2.3 Record pipeline
-------------------

The path of one record is shown below, counted in ``clk_pipe`` edges from the
ingress transfer at edge t and from a read slot at edge r.

==========  ==============================================================  ===============
Edge        Action                                                          Place
==========  ==============================================================  ===============
t           transfer taken into the ingress register (accept cycle)         west strip
t + 1       record encoded to 128 bits and held in the record register      west strip
t + 2       broadcast register of each masked lane loaded                   beside the SRAM
t + 3       write slot: every masked lane writes the word, and an           lane
            end-of-epoch record sets the closed bit in all eight trackers
r           read slot: the SRAM samples address and chip select             lane
r + 1       read register takes the SRAM output                             lane
r + 2       corrected record enters the read-ahead buffer                   lane
r + 3       earliest load of the link output register                       lane edge
==========  ==============================================================  ===============

The record register to broadcast register stage is a full cycle of wire
(section 11.1), because the same word goes to SRAMs on both long edges.

3. Update protocol
==================

3.1 Two copies
--------------

Every pipe keeps two copies of its tables. Epoch N is written into the copy
that packets do not use (shadow writes). Marker N makes that copy active for
every packet behind it. When the pipe reports marker N at egress, no packet
uses the old copy any more, and the engine writes epoch N's records into it
(retired writes). The old copy then equals the active one and becomes the
shadow copy of epoch N+1.

3.2 Rules
---------

The rules of the protocol and the reason for each are listed below. Their
outcome at the ports is specified in TBE ports and registers, sections 3.2 and
4.

====  =========================================  =================================================
No.   Rule                                       Reason
====  =========================================  =================================================
1     On each link the order is S(N), R(N),      R(N) and S(N+1) write the same copy, and the
      S(N+1), R(N+1).                            later value must win.
2     No write after S(N) leaves before the      The old copy is in use until that report, and it
      pipe's egress report for marker N, even    becomes the shadow copy of N+1 only then.
      when the pipe has no records in epoch N.
3     Epoch N commits only when every pipe has   A pipe with no records in epoch N still needs
      acknowledged S(N) and R(N-1), has          R(N-1) in place before it switches copies.
      reported marker N-1, and the epoch is
      closed.
4     An end-of-epoch record closes its epoch    A record that writes no lane must still close
      even with an empty mask, by setting the    the epoch, or the commit waits for ever.
      closed bit in all eight trackers in its
      write slot.
5     Commits are in epoch order, with one       The marker carries only the new version bit.
      marker outstanding on each pipe.
6     A record is freed only when its retired    It may have to be read again until then.
      write is acknowledged.
7     An epoch holds at most 256 records for     Its records stay staged until R(N), and the lane
      one pipe.                                  holds 256 (section 6.4).
====  =========================================  =================================================

3.3 Link credits
----------------

Each write link follows the credit return between router stages in
"High-speed VLSI router architecture with intelligent buffering for NoC
efficiency" (section IV.C, and the credit counter of section V). The counter
starts at ``LINK_CREDITS``, the depth of the pipe's table-port buffer, and one
credit is spent on each write. The pipe returns credits in write order, so each
credit is also the acknowledgement of the oldest unacknowledged write. The
counter never exceeds ``LINK_CREDITS``, and a credit with no write outstanding
is dropped and counted (TBE ports and registers, section 4.1). A credit
registered at the edge that launches a write cannot be that write's, because
the pipe has not seen it, so the link counts the write launched at that edge
apart. Revision B keeps that apart as a register per lane,
``older_outstanding``, set while a write older than the next launch is
unacknowledged (section 15.1). Revision A compares the credit with the whole
count and takes a stray in a write's launch edge as its acknowledgement.

3.4 Throughput
--------------

Each link is idle for part of every epoch, between the last write of S(N) and
the first write of R(N). The distance G from the one to the other, in cycles, is
G = 6 + a + D, where a is the pipe's latency from a write to its credit and D
its latency from a marker to its egress report. The engine's own 6 cycles are
the commit latency of 4 (section 4), one cycle to register the egress report at
the port, and one to load the first retired write into the link output
register. An epoch of n records for each pipe therefore keeps the link busy for
2n + G - 1 cycles.

At full rate the SRAM has no spare slot, so every read lost during the gap must
be made up later at two reads in three cycles, 1.5 cycles each. About
2(G + 1)/3 read slots fall in the gap, so the read-ahead buffer must hold that
many records to lose none. With ``READ_AHEAD`` = 8 this covers G up to 11, that
is a + D up to 5. The long-run rate, in records per cycle, is

   n / max(3n + 1.5 x max(0, 2(G + 1)/3 - READ_AHEAD), 2n + G - 1)

with n and G taken for the slowest pipe. Staging absorbs bursts above this
rate. The formula counts only two read slots in every three. A lane also reads
in a write slot that carries no record for it, so below full rate the cycles
per record can be fewer than the formula gives, down to the bound
max(3n, 2n + G - 1) / n. Full rate needs 3n of at least 2n + G - 1, that is n
of at least G - 1. No larger buffer changes that, because the bound comes from
the two-write protocol itself.

The throughput target is read as the engine's own rate when the pipes hold
nothing back. Every pipe then returns each credit in the cycle after the write
(a = 1) and reports each marker in the cycle after it arrives (D = 1), so G is
8, the buffer needs 2 x 9 / 3 = 6 records, and full rate needs epochs of at
least 7 records. The workload run measures this case with epochs of 32
full-broadcast records and prints it as FIGURE ``cycles_per_record``. The
predictions for it and for short epochs are listed below.

======  =====================  =====================  =====================
n       SRAM, 3n               link, 2n + G - 1       cycles per record
======  =====================  =====================  =====================
1       3                      9                      9.0
2       6                      11                     5.5
4       12                     15                     3.75
7       21                     21                     3.0
32      96                     71                     3.0
======  =====================  =====================  =====================

A slow drain lengthens the gap. The predictions for epochs of 32 records with
a = 1 are listed below. The short-epoch run must match the table above, and the
slow-drain run must fall between the bound and the formula.

====  ====  =============  ==============  =====================  ====  ===========  =========
D     G     read slots in  lost reads,     SRAM, 3n + 1.5 x lost  link  cycles per   bound
            gap            less 8                                       record
====  ====  =============  ==============  =====================  ====  ===========  =========
1     8     6.0            0               96                     71    3.0          3.0
10    17    12.0           4.0             102                    80    3.19         3.0
30    37    25.3           17.3            122                    100   3.81         3.13
====  ====  =============  ==============  =====================  ====  ===========  =========

4. Commit latency
=================

The commit path has a fixed number of stages, shown below for the credit that
acknowledges the last shadow write, which is at ``pipeN_credit`` in cycle
k - 1.

======  ==================================================================
Edge    Action
======  ==================================================================
k       credit registered at the port
k + 1   lane acknowledgement count updated
k + 2   shadow-done flag of the pipe registered
k + 3   commit controller ANDs the eight flags and loads all eight marker
        registers
k + 4   every pipe samples its marker
======  ==================================================================

An egress report enters at the same stage as a credit. The closed bit of an
end-of-epoch record is set at its write edge, in the same stage as the
acknowledgement count, so it is never the slower path. The commit therefore
follows the last of the three events within the latency, with the reference
points and the limit given in TBE ports and registers, section 4.4. The margin
against the limit is one cycle. No stage may be added to the flag or decision
path, because the pipes' version logic fixes the same marker latency for every
pipe and no pipe can take an extra stage. Every bench run prints its worst case
as FIGURE ``commit_latency_cycles``.

The single-cycle decision at edge k + 3 is the longest wire path of the design.
The flags come from both long edges and the markers return to both, so the
commit controller sits in a region of its own near the middle (section 10.1).

5. Memories
===========

Each lane has one ``fakeram_256x128`` of the kit: 256 words of 128 bits, one
read-write port, 16.72 x 84.00 um, with obstructions on M1 to M4. Its pins are
on M4 along one long edge. Read data takes the first 37 um of that edge, write
data the next 37 um, and address, write enable, chip select and clock the last
6 um. The SRAM sits behind ``tbe_sram``, which holds the chip select, write
enable and address selection of the slot schedule.

The kit's Liberty view is typical only, with a clock to output of 218 ps and
setup and hold of 50 ps. The budgets take it 10% worse (240 ps and 55 ps), the
constraints derate its delays by 10% at the slow and fast corners, and every
figure that rests on it is marked as an estimate. The kit's simulation model
ORs written data into the old word, so the project keeps its own model, in
which a write replaces the word, and names it under the macro's entry in the
sign-off configuration.

6. SEC-DED and error handling
=============================

6.1 Code
--------

The 120 bits of a record other than its mask are encoded with a Hamming code of
7 check bits and an overall parity bit, exactly one 128-bit SRAM word. The bit
layout is given in TBE ports and registers, section 3.1, because error injection
names its bits. The encoder sits in the ingress before the record register. Each
lane has one decoder between its read register and its read-ahead buffer, so
that both the shadow and the retired read are checked.

6.2 Single errors and injection
-------------------------------

A single-bit error is corrected on every read and counted once for each read.
The count is kept in the pipe domain and read over the ring as a snapshot
(section 7.4), because a stuck bit is corrected several times in each ring
cycle.

Error injection is a pipe-domain register written over the ring. It inverts one
bit, or two, either in the next word written to the chosen lane or in the next
retired read of that lane, so that correction and detection can be tested from
the ports on both reads. A single-bit error injected on the write is corrected,
and counted, on the shadow read and again on the retired read.

6.3 Uncorrectable errors
------------------------

A word with two bit errors is never sent. Sending it would corrupt the copy that
it writes, dropping it would leave a credit that never returns and hang every
later commit, and counting it as done would leave the two copies different. The
lane that read the word therefore stops at it, its ``ERROR`` bit is set, and no
later marker is injected on any pipe. Only a pipe-domain reset clears this,
after which software reloads both table copies. The register fields are given
in TBE ports and registers, section 7.

6.4 Full lane and the over-long epoch
-------------------------------------

A lane holds 256 records. A lane that is full of records of closed epochs frees
space as their retired writes are acknowledged, so the ingress waits and no
error is flagged. A lane that holds 256 records of the still-open epoch can
free nothing, because R(N) waits for the commit, the commit waits for the
end-of-epoch record, and that record cannot pass the one that is waiting. The
lane's ``ERROR`` bit is therefore set only when the waiting record masks a lane
that holds 256 records of the open epoch. A legal epoch of 256 records for one
pipe, closed by an end-of-epoch record with an empty mask, sets nothing. The
recovery from an over-long epoch is a pipe-domain reset and a reload of both
table copies.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The clocks and modes are listed below. The two clocks are asynchronous to each
other.

==============  =============  =================================  =============================
Clock or mode   Port           Period                             Use
==============  =============  =================================  =============================
``clk_pipe``    ``clk_pipe``   941 ps in func, 10 ns in shift     everything but the ring node
``clk_ring``    ``clk_ring``   4 ns in func, 10 ns in shift       ring node and chain 15
``func``                                                          ``scan_en`` = 0 by case analysis
``shift``                                                         scan test at 10 ns, ``scan_en``
                                                                  timed from its port (section 9)
==============  =============  =================================  =============================

7.2 Resets of one domain
------------------------

Each domain has its own active-low reset port, taken through a two-flop
synchronizer of that domain on both edges. In revision B the pipe domain
takes the synchronizer's output one edge later through a notice register,
and ``wr_ready`` falls on the notice, so that no record is transferred at an
edge at which the ingress takes the reset (section 15.1). Every flip-flop has a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one, and every clock
gate's enable includes its domain's synchronized reset, so that gated registers
take the reset too. The minimum pulse and the outcome of each reset are given in
TBE ports and registers, section 8.1.

A pipe-domain reset drops every staged record and epoch and restarts each link
at full credit and version 0. Writes and markers still in flight at a pipe
would return credits and egress reports that the engine no longer expects, so
the pipes' table ports and version logic must take the same reset (TBE
integration notes, section 2). A stray credit or report is still dropped and
counted, and never taken as an acknowledgement. A ring-domain reset clears the
ring node and leaves the pipe domain running. The cell bus stages have no reset
and pass data through both.

7.3 Reset-pending handshake
---------------------------

The shortest legal pipe-domain reset lasts three pipe cycles (2.8 ns), which is
shorter than one ring cycle, so the ring domain could miss it if it sampled the
reset alone. A pipe-domain reset therefore sets a reset-pending flag in the pipe
domain. The flag stays set after the reset ends, until the ring domain has seen
it through its synchronizer and returned an acknowledge level, and the pipe
side of the crossing takes no request until then. The ring side, on seeing the
flag, answers a pipe-register access in flight with the lost bit, and raises
its acknowledge only after its own request has fallen, so the pipe side never
takes a request level left over from before its reset. An access cut short is
therefore never done twice.

A ring-domain reset sets a matching flag in the ring domain, which stays set
until the pipe side has seen the reset and has no access in progress. A new
request waits inside the node until both flags are clear and the last
acknowledge has fallen.

7.4 Crossings and status snapshots
----------------------------------

Every crossing between the domains carries a request level and an acknowledge
level through ``tbe_sync``, with the data held steady and qualified by them.
Each domain's reset state is synchronized into the other, and a receiver never
takes an edge that a reset caused: a request that falls because its sender was
reset is not a new request, and a request that stays high across the
receiver's own reset is not taken again. Each crossing is bounded in the
constraints by one pipe-clock period.

Status counts are kept in the pipe domain. A ring read of one of them takes a
snapshot in one ``clk_pipe`` cycle when the request arrives and holds it for the
acknowledge, so a count that changes during the access is never read half old
and half new.

8. Configuration ring
=====================

The node passes every word that it does not take, and answers each request
addressed to it with one reply frame. The frame, node behaviour, access times
and registers are given in TBE ports and registers, sections 6 and 7.

The ring has no flow control, so the node cannot stop its input, and a reply
from a pipe-domain register takes several ring cycles to come back through the
crossing. Were a second request, or a passing word, to arrive while the node
sends its reply, one of them would have nowhere to go. The ring master therefore
keeps at most one request on the ring, and sends the next only after the reply,
or its own request returned unanswered, has reached it. Under this rule no other
word is on the ring while the node holds a request, so its reply always finds
the output free. When the rule is broken, each word that cannot be carried is
dropped and counted in ``RING_STATUS`` (TBE ports and registers, section 6.3),
so the master can see that it happened.

9. Scan and clock gating
========================

Full scan uses 16 chains: chains 0 to 14 on ``clk_pipe`` and chain 15 on
``clk_ring``, so that no chain mixes clocks and no lock-up latch is needed. The
chains are stitched by location after the first global placement, with their
ports on the east edge. Within a chain, the flip-flops of one clock gate are
visited in one run, because a hop between two gated branches of the tree needs
hold buffers where a hop under one gate needs none. Each pipe-clock chain holds
1,067 or 1,068 flip-flops and the ring chain 233. ``scan_en`` reaches every scan flip-flop and clock gate
through a buffer tree.

The shift mode leaves ``scan_en`` free, so it is timed from its port with the
budget of every scan port, 40% of the 10 ns shift period, against the mean
clock arrival of each domain. Setup and hold are checked at every scan enable
and clock-gate test enable at SS and FF, for its rise before the first shift
edge and its fall before the capture edge. The functional paths are timed in
the same mode at the shift period. The tester moves ``scan_en`` against
both shift clocks, so ``scan_en`` takes the budget against each clock, and
its paths are bounded by one shift period from the port, ignoring clock
latency, in place of the one pipe period that bounds a crossing between the
clocks. Hold is checked against each domain's own clock.

Clock gating uses ``tbe_clock_gate`` around the kit's ``ICGx*`` cells, on every
register group with a common enable. The gate's test enable is ``scan_en``, and
every gate's enable includes its domain's synchronized reset (section 7.2).

10. Floorplan and clocking
==========================

10.1 Outline and regions
------------------------

The core is a rectangle of 1.5:1 with its long side west to east, sized for
50% utilization by standard cells and SRAMs together. The first estimate was
242 x 161 um. At RTL freeze the outline was set from the synthesized netlist
to a core of 249.750 x 167.400 um in a die of 254.070 x 171.720 um (section
11.2). The regions are listed below from west to east.

=============  ========  =================================================================
Region         Width     Contents
=============  ========  =================================================================
West strip     25 um     ingress and encoder, record register, bus stage 1, ring node, reset
                         synchronizers
Lane field     207.8 um  eight SRAMs with their lane strips, and the commit controller in a
                         region between lanes 1 and 2 just north of the interleave band
East strip     17 um     bus stage 2, ring output register, scan ports
=============  ========  =================================================================

10.2 SRAM rows
--------------

The SRAMs stand upright against the long edges, next to the pipes that they
serve. Lanes 0 to 3 form a row along the north edge and lanes 4 to 7 a row
along the south edge, both flush with the core edge so that no short row beside
a macro loses its tap cells. Each lane's logic is a strip 25 um wide on the pin
side (west) of its SRAM, with its link and marker registers at the core edge.
A lane is therefore 25 + 16.72 = 41.7 um wide. The lane pitch is the lane field
divided by 4.5, so that four lanes and the half-pitch offset of the south row
fill it, which gives (249.750 - 25 - 17) / 4.5 = 46.2 um at the frozen outline
and a 4.4 um gap to the next lane. Each lane's logic, with the drivers of its
own pipe's ports, is placed in a region of that strip, and the regions are
released after placement so that the clock tree and repair buffers can go
anywhere.

The north row is mirrored (MX), so that its read-data pins face the north ports
and its write-data pins face the centre. The south row is unmirrored for the
same reason. Two rows of 84 um SRAMs overlap by 2 x 84 - 167.4 = 0.6 um in
the frozen core, so the south row is offset half a pitch (23.1 um) east, and
each south SRAM stands in the gap between two north SRAMs. No logic fits in
this interleave band. The placements, in core
coordinates with lane pitch p, are listed below.

=======  =====  ===========  ==========================  ==================
Lanes    Row    Orientation  SRAM x, lane i              SRAM y
=======  =====  ===========  ==========================  ==================
0 to 3   north  MX           25 + 25 + p i               core height - 84
4 to 7   south  R0           25 + 25 + p (i - 3.5)       0
=======  =====  ===========  ==========================  ==================

Lane 7's SRAM then ends at x = 25 + 25 + 46.2 x 3.5 + 16.7 = 228.4 um, inside
the lane field, which ends at 232.8 um.

The 544 stage-1 flip-flops of the cell bus are fixed in columns at the west
edge, each in the row nearest its own input pin, and the 544 stage-2
flip-flops likewise at the east edge, each with the inverter on its output.
They are placed by script after the scan swap and never move afterwards, which
the kit update also requires.

10.3 Routing bands and layers
-----------------------------

Signals use M1 to M7, and M8 and M9 carry power only. One SRAM row or the other
stands at every height of the lane field, so every west-to-east wire crosses a
macro, and M6 is the only horizontal layer across it. The cell bus runs
straight on M6 from its west pins to the same heights on the east edge, with
buffers only in the gaps between lanes, in a band about 40 um high across the
middle of the core (section 11.3). The broadcast trunk crosses on M6 in a band
just north of the bus band. The broadcast taps and the commit wires run north
and south on M5 and M7.

10.4 Pins
---------

Pipes 0 to 3 are on the north edge and pipes 4 to 7 on the south edge, in lane
order, with each pipe's pins above or below its own lane strip. On the west
edge the ring input is at the north end, the ingress just above the broadcast
band, the bus in the middle band that it keeps across the core, and the clocks
and resets just below the bus. The bus output leaves the east edge at the same
heights, with the ring output at the north end and the scan ports below the
bus. The pin counts and budgets of each side are given in TBE integration
notes, section 4.

10.5 Power grid
---------------

The power grid is a mesh of M8 and M9 straps, joined to the M1 and M2 rails
through the fewest intermediate straps on M5 to M7 that the IR limit allows, so
that the bus keeps its M6 tracks. Each SRAM gets M5 straps at least 0.5 um wide
over its M4 supply pins, tied up to M8. The part of an SRAM under the bus band
is fed along those M5 straps from outside the band. The block's supply pins are
its M9 straps.

10.6 Clock trees
----------------

Each clock enters at the west edge and has its own tree. The ``clk_pipe`` tree
has one branch for each lane, and within each lane the SRAM clock pin is taken
from the branch about 50 ps ahead of the lane registers. This useful skew
covers most of the SRAM input hold and gives the read path the same time
(section 11.1). The ``clk_ring`` tree serves the ring node in the west strip,
the ring output register in the east strip and chain 15.

11. Derived budgets
===================

11.1 Timing
-----------

The setup budgets at the slow corner follow from the 941 ps period, the 28 ps
setup uncertainty and the port delays. Hold at the fast corner uses the 8 ps
hold uncertainty. OCV of 5% comes on top of every figure. The budgets are
listed below.

======================================  =============================  ========  =====================================
Path                                    Arithmetic                     Budget    Note
======================================  =============================  ========  =====================================
Register to register                    941 - 28                       913 ps    about 20 gate levels at SS, 0.63 V
Pipe port to or from its register       941 - 380 - 28                 533 ps    register at the edge
Ingress port to or from its register    941 - 520 - 28                 393 ps    so ``wr_ready`` is registered
Bus port to or from its stage           941 - 470 - 28                 443 ps
Bus stage 1 to stage 2                  941 - 28                       913 ps    about 220 um of wire
Record register to broadcast register   941 - 28                       913 ps    up to about 240 um of wire (lane 7)
Shadow-done flags to marker registers   941 - 28                       913 ps    about 600 ps estimated with the
                                                                                 commit region placed
SRAM output to read register            941 - 28 - 240 + 50            723 ps    clock to output 218 ps plus 10%,
                                                                                 SRAM clock 50 ps early
Register to SRAM input                  941 - 28 - 55 - 50             808 ps    setup 50 ps plus 10%
SRAM input hold, FF                     55 + 8 - 50                    13 ps     instead of 63 ps without the skew
Ring port to or from its register       4,000 - 1,800 - 28             2,172 ps
Scan port in shift                      10,000 - 4,000 - 28            5,972 ps  port delay 40% of the period
Crossing between the domains            one pipe period                941 ps    maximum delay, data path only
======================================  =============================  ========  =====================================

Without the early SRAM clock, the 63 ps of hold would take about five hold
buffers on each of the 8 x 138 = 1,104 SRAM input pins.

11.2 Area
---------

The area estimate below sets the first outline. The flip-flop area is the kit's
smallest scan flip-flop (``SDFHx1``, 0.3645 um2), and the other cells average
about 0.104 um2.

====================  ===============================  =============
Item                  Arithmetic                       Area
====================  ===============================  =============
SRAMs                 8 x 16.72 x 84.00                11,236 um2
Scan flip-flops       15,000 x 0.3645                  5,468 um2
Other cells           27,000 x 0.104                   2,808 um2
Cells and SRAMs                                        19,512 um2
Core at 50%           19,512 / 0.50                    39,024 um2
====================  ===============================  =============

At 1.5:1 the width is the square root of 1.5 x 39,024, which is 241.9 um, and
the height 241.9 / 1.5 = 161.3 um, so the core is 242 x 161 um (38,962 um2).
Standard cells then fill 8,276 / (38,962 - 11,236) = 30% of the area outside
the SRAMs, which leaves room for the larger cells of the kit update (section
12). The west strip holds about 950 um2 of cells in 25 x 161 = 4,025 um2. The
layout adds buffers, the clock trees and tap cells to about 42,000 synthesized
cells.

At RTL freeze (f8355f7, 16 outstanding epochs) the synthesized netlist holds
50,075 cells. With every flip-flop counted at its scan size they cover
9,557.1 um2, and with the SRAMs 20,792.9 um2. At 50% the core needs
41,585.8 um2. The width is the square root of 1.5 x 41,585.8, which is
249.76 um, snapped to 249.750 um on the site grid, and the height is 620 rows
of 0.27 um, 167.400 um (41,808 um2, aspect 1.49:1), the row count being kept at
4 modulo 8 so that the north SRAMs sit on their pin tracks. A margin of
2.16 um on each side gives the die of 254.070 x 171.720 um.

11.3 Tracks
-----------

The bus needs 544 x 0.064 = 34.8 um of M6. The M5-to-M8 via stacks of the SRAM
grid block the M6 tracks under each M8 strap, so the band also needs the width
of every M8 strap that crosses above it. A band of about 40 um leaves about 5.2
um for those straps, and the grid must keep within it. The planned grid has
pairs of 1.0 um M8 straps on a 20 um pitch, so two pairs cross the band and
take 4 x (1.0 + 0.2) = 4.8 um with a clearance of 0.1 um on each side. The
broadcast trunk of about 140 wires needs 140 x 0.064 = 9.0 um of M6 in its own
band, plus its share of strap width. Together the two bands take 684 of the 161
/ 0.064 = 2,515 M6 tracks across the core height (27%).

Going north and south, the broadcast taps of one lane need 140 x 0.048 = 6.7 um
of M5 in its 25 um strip, and each pipe's 126 pins need 126 x 0.048 = 6.0 um of
edge at M5 pitch.

11.4 IR drop
------------

Static IR drop is held to 2.5% of 0.7 V, 17.5 mV on each rail, at the typical
corner. The drop is taken at the power of the workload run: the standard cells
at its activity, and each SRAM at the power of its Liberty view at that
activity plus the 5 mW that the sign-off limits add to every SRAM instance.
The Liberty view gives about 3.0 mW an SRAM, so each is taken at about 8.0 mW
(11.5 mA at 0.7 V), and the eight at 64.3 mW, of which 40 mW is the addition
(runs signoff-4 and signoff-eco-1). The limit is measured from the block's own
M9 supply pins. In a hierarchy the drops of the levels add, so the chip's
limit is shared between its top level and this block (TBE integration notes,
section 6).

The M5 straps set the drop. In each lane strip they stop at the halo of the
other row's SRAM, so the last 18 um of a strap beside the interleave band has
an M8 crossing at one end only, and its rails are fed over the distance to the
next strap of the same net. With 12 um between those straps the drop reached
25 mV. The core grid therefore lays its M5 straps in VSS and VDD pairs, 0.504
um wide and 1.0 um apart, on an 8 um pitch, which gives both nets a strap at
the same distance from every row end and blocks about 14% of the M5 tracks.
The 31 pairs are centred in the core, about 4 um in from the west and east
edges.

12. Kit update
==============

A kit update is expected after the first sign-off. It bans every xp33 cell and
every AOI or OAI cell with a three-device stack, and raises M1 to M7
capacitance by 10%. It is taken as an ECO on the signed-off database, with the
banned list computed by script from the installed Liberty functions and the
raised extraction rules written by script from the installed ones. The design
keeps room for it from the start: the bus flip-flops, SRAMs and ports are
placed by script and fixed, the baseline closes with setup margin for the added
capacitance, and the placement density leaves space for larger replacement
cells. The ECO has its own sign-off configuration with the same limits, and the
pre-update result stays as the baseline.

The ECO is taken in two rounds (section 12.4). The first applies the ban as
worded. The second also bans the AO and OA cells whose first stage holds a
banned stack, because a stage that the foundry bans as a cell is not accepted
inside another cell either.

The update is applied by script to copies of the installed kit files, which
``make eco-kit`` writes to ``build/eco/kit``. No kit file is committed. The
views are listed below.

==========================  ================================  ===================================
View                        Made from                         Change
==========================  ================================  ===================================
``banned_cells.txt``        Liberty of the flow's libraries   banned cells as worded, one a line
``banned_cells_wide.txt``   Liberty and the kit's CDL         banned cells of the wider reading
``rcx_raised.rules``        the kit's extraction rules        wire capacitance of M1 to M7 x 1.10
``set_rc_raised.tcl``       the kit's layer RC estimates      capacitance of M1 to M7 x 1.10
==========================  ================================  ===================================

12.1 Banned cells
-----------------

The foundry bans every xp33 (one-third drive) cell, and every AOI or OAI cell
that needs three or more devices in series in its pull-up or pull-down network.
The kit states a cell's drive only in its name, so the xp33 cells are found by
the drive field of the name. The stack rule is derived from the ``function`` of
every cell in each library that the flow reads (R, L and SL flavours, SS, TT
and FF corners), as follows.

1. A cell is one complementary stage when its single output is negative unate
   in every input that it depends on. Its pull-down network conducts when the
   output is 0. Its pull-up network conducts when the output is 1, read with
   the inputs inverted.
2. The longest series stack of a network is the size of the largest prime
   implicant of its conduction function. Every network that realizes the
   function has a conducting path through all the devices of each prime
   implicant, so no network for the function has a shorter longest stack,
   and the series-parallel network of an AOI or OAI gate has exactly this
   length.
3. A cell is an AOI or OAI cell when its pull-down function has a read-once
   form that uses both AND and OR, that is, when its networks mix series and
   parallel devices. The multi-level gates ``A2O1A1I``, ``A2O1A1O1I`` and
   ``O2A1O1I`` are included.
4. An AOI or OAI cell is banned when either stack is 3 or more.

Plain NAND and NOR cells, NAND3 and NOR3 included, are one series stack and
one parallel network and so are not AOI or OAI cells. The script keeps them,
as the rule is issued, although a NAND3 has three devices in its pull-down.
The non-inverting AO and OA cells, like AND and OR, are positive unate, and
the Liberty function does not describe how they are built, so the rule as
worded keeps them too. Release 1.0 and the first round of the ECO apply the
rule as worded (``banned_cells.txt`` and ``banned_kinds.txt``). The majority
gate ``MAJIxp5`` (negative unate but not read-once), XOR and XNOR (binate)
and the adder cells (two outputs) are outside the rule. A check that the
flavours agree makes the script fail if any cell differs in function, first
stage or verdict between R, L and SL.

The second round of the ECO applies a wider reading, which the script
writes to ``banned_cells_wide.txt`` and ``banned_kinds_wide.txt`` (kind
``stage``). It keeps every cell that the worded rule bans, and it also bans
a combinational cell that the kit builds as an AOI or OAI stage followed by
an output inverter, when that first stage has three or more devices in
series in either network. The stage is read from the kit's transistor
netlist (CDL) of each flavour, as follows.

1. The output inverter is the set of devices whose drain or source is the
   output pin and whose other end is the rail of their type, all with the
   same internal node on their gates. That node is the stage output, and a
   cell without such devices has no output inverter.
2. The stage is every device whose drain or source touches that node,
   followed through internal series nodes to VSS and VDD.
3. The pull-down and pull-up functions are enumerated over the gates of the
   stage, each as a path of conducting devices from the node to its rail.
   The longest stack is the largest number of devices on one path from the
   node to a rail.
4. The stage is an AOI or OAI stage when its gates are inputs of the cell
   and the read-once form of its pull-down function uses both AND and OR,
   the same test as for an AOI or OAI cell.

Every stage found is checked against the Liberty function: over every input
value, the stage output must equal the complement of the cell's function.
For every AO and OA cell the netlist must hold an AOI or OAI stage with the
stacks derived from that complement as for an AOI or OAI cell. The script
fails on any difference, on a combinational cell in the libraries that the
netlists lack, and on a netlist line that it cannot read. The AO and OA
cells are the only cells that the kit builds this way, and all of them
agree with their Liberty functions in the three flavours.

The cells below stay outside the wider reading, for the reasons given.

* Flip-flops, latches and clock gates hold state and are not one
  combinational stage.
* The full and half adders (FA, HA) have two outputs and are mirror adders,
  whose carry stage drives the gates of the sum stage.
* The majority cells ``MAJx2`` and ``MAJx3`` are a MAJI stage and an
  inverter. That stage is A in series with B and C in parallel, beside B and
  C in series, so B and C each drive two devices and the pull-down function
  is not read-once. Its stacks are two.
* XOR and XNOR are binate. ``XOR2x2`` and ``XNOR2x2`` end in an inverter,
  but their stage has an internal NAND or NOR of A and B on its gates, and
  its stacks are two.
* AND, OR, BUF and the hold buffers (HB) are a NAND, NOR or inverter stage
  and an inverter, so AND3 and OR3 stay allowed, as NAND3 and NOR3 do. The
  first stage of ``HB3xp67`` and ``HB4xp67`` is an inverter with three and
  four devices in series, which sets the hold delay.

The tables below are written by ``eco/banned_cells.py`` from the installed
kit. The second gives the AO and OA cells with their first stages, and the
third the cells that keep a stack of three or more outside both readings.
``make eco-kit-doc`` rewrites the committed copy, and
``make eco-kit-doc-check`` fails when the copy differs from the script's
output.

.. include:: kit_update_cells.rst

12.2 Raised capacitance
-----------------------

The extraction rules are in OpenRCX format. Each table belongs to the wire
named by its ``Metal N`` header, where N counts the routing layers of the
technology LEF (``Metal 1`` is M1, ``Metal 9`` is M9 and ``Metal 10`` is the
pad layer). The columns of the capacitance tables (``OVER``, ``UNDER``,
``DIAGUNDER`` and ``OVER`` with ``UNDER``) are listed below, with their
treatment.

======  ====================================================  ==============
Column  Content, per unit length of the table's wire          Raised
======  ====================================================  ==============
1       spacing to the neighbour                              no
2       coupling to the neighbour on the same layer, or to    x 1.10 on M1
        the diagonal neighbour above in ``DIAGUNDER``         to M7
3       fringe, including area, to the layers or wires        x 1.10 on M1
        above and below                                       to M7
4       resistance                                            no
======  ====================================================  ==============

``RESOVER`` rows hold two distances and a resistance and are not changed.
The capacitance between two layers stands in the table of the wire whose
length it is counted on, for example ``Metal 3 OVER 2 UNDER 4``. It is raised
whenever that wire is on M1 to M7, whatever the other layer, so ``Metal 7
UNDER 8`` is raised. The tables of wires on M8, M9 and the pad layer stay as
installed, including their capacitance down to M7, because the update names
the wires of M1 to M7. M8 and M9 carry power only, so this choice changes no
signal net.

The layer RC estimates for placement, global routing and repair take the
kit's values with the capacitance of M1 to M7 and the layer-free signal and
clock values (``set_wire_rc``) raised by 10%. Resistances and vias are
unchanged, and the M8 and M9 resistance that the flow adds is appended. The
kit's M1 capacitance is a placeholder of 1e-10 pF/um and stays negligible,
which does not matter because signals are routed on M2 to M7.

12.3 Checks
-----------

The update's own checks are listed below. Each fails on a missing input, and
each has been seen to fail on the bad case given, which its target with
``-bad`` added runs.

=====================  ==========================================  =======================================
Target                 Limit                                       Bad case (must fail)
=====================  ==========================================  =======================================
``banned-count``       no banned instance in ``BANNED_NETLIST``,   ``banned_cells_one.v``, one OAI211xp5
                       which is the final netlist unless given,    among kept cells, which must pass with
                       counted by cell, kind and flavour           an OAI21xp5 in its place
``banned-count-wide``  no instance of a cell that the wider        ``banned_cells_wide_one.v``, one
                       reading bans, counted as above              OA332x1 among kept cells, which must
                                                                   pass the worded count, and pass with
                                                                   the OA332x1 deleted
``rc-check``           extracted capacitance of each chosen net    the installed rules given as raised,
                       x 1.100 +/- 0.001 from the installed to     and raised rules with M6 taken back
                       the raised rules                            (``rcx_m6_unraised.awk``)
``eco-kit-doc-check``  committed table equal to the script's       the table with one function and one
                       output                                      verdict changed
                                                                   (``kit_update_cells_stale.sed``)
=====================  ==========================================  =======================================

The capacitance check extracts the routed baseline twice and compares each
chosen net's extracted capacitance (ground and coupling of its wires, as the
timer sees it). The nets are found by query: the longest net with at least 80%
of its wire on each of M2 to M7, and the median net routed on M2 alone.
Extraction takes every wire term from the rules and adds no via or pin
capacitance to the net, so the ratio is 1.10 to within the six-digit rounding
of the rules (1.1000 on every chosen net of the signoff-2 layout). The
tolerance of 0.001 follows from that, and it still fails a net with more than
1% of its capacitance on a layer that was not raised. The load with the pin
capacitance is reported but not judged, because pin capacitance does not
scale and its ratio falls below 1.10 by the pins' share.


12.4 ECO rounds
---------------

Both rounds are scripts on a routed database (``make eco``). The first starts
from the baseline's final database and writes ``build/eco``, whose final
database is the layout of release 1.0 and stays an intermediate that make
builds. The second starts from it and writes ``build/eco2``. Each round reads
its banned list, and bars the listed cells from every repair. SRAMs, bus
flip-flops and their QN inverters are held with dont_touch in both rounds.

An AO cell is a sum of products and an OA cell a product of sums. The second
round rebuilds each banned one from AND2, AND3, OR2, OR3, AO21, AO22, OA21 and
OA22 (first stages of at most two devices in series), or from two levels of
NAND or NOR gates. For each instance the candidate forms are the one with each
of its three latest-arriving inputs alone on the output cell, and the
two-level form. The form with the best estimated setup slack over all inputs
is taken (pin slack less a fixed delay for each cell on the way to the output),
and the narrowest form where every input has 150 ps of slack. The output cell
takes the next drive up where the old cell had drive 2 or more, the output had
under 30 ps of slack, or it fans out to more than four pins. Every form is
checked on all input values against the cell's function before any edit.

The steps of the second round are listed below. Each writes a database.

=================  ==============================================================
Step               Work
=================  ==============================================================
``1_replace``      timing on raised wires, replacement, legalization of the new
                   cells with every other cell locked, density map in 10 um bins,
                   incremental global route with its congestion report
``2_route``        detailed route of the new and changed nets
``3_repair``       setup repair on extracted wires aimed at 30 ps, then slew,
                   capacitance and hold repair aimed at 10 ps, as in the first
                   round
``eco_final``      fillers, routing check, banned count, final DEF
=================  ==============================================================

Setup is repaired with ``scan_en`` held low as in the func mode. With it free,
the shift paths would be timed as func paths and hide the real misses. The
aim of 30 ps is the margin that the first round left in the flow's own timing.
The own frozen check compares the second round's DEF with the baseline's and
with the first round's, and the ECO's sign-off configuration keeps the
baseline's final DEF as its frozen start, so that its figures count the whole
update.

13. Speed grade 1.25 GHz
========================

13.1 Grade
----------

A second speed grade of the block, level ``tbe-fast``, runs ``clk_pipe`` at
1.25 GHz (800 ps). It takes the same slot of the chip as the released block, so
its outline, pins, pin order and M9 supply straps are the released ones. The
ring clock, scan shift, the clock uncertainty, the port budgets in absolute
time, the SLVT limit, the IR-drop limit, the routing layers and the cycle
figures of sections 3.4 and 4 are all unchanged. The grade differs from the
released block in the items below.

=========================  ==============================  ========================
Item                       Released, ``tbe`` and           ``tbe-fast``
                           ``tbe-eco``
=========================  ==============================  ========================
Pipe clock                 941 ps, 1.0625 GHz              800 ps, 1.25 GHz
Crossing and reset bounds  941 ps                          800 ps
Kit                        installed, update by ECO        updated from synthesis
Lane strip                 25 um                           up to 27.29 um
Constraints                ``constraints/``                ``fast/constraints/``
Build folder               ``build/flow``, ``build/eco``,  ``build/fast``
                           ``build/eco2``
Hand-off folder            ``build/handoff``               ``build/handoff_fast``
=========================  ==============================  ========================

13.2 Inputs and slot
--------------------

The grade is a new implementation, not an ECO. Its inputs are kept apart from
those of the released levels, because the period and the lane strips stand in
the constraints, the crossing bounds, the design file and the flow settings,
which every released stage hashes. The grade therefore has its own
constraints in ``fast/constraints/`` (``func.sdc`` with ``clk_pipe`` at 800
ps, ``shift.sdc``, and ``tbe_common.tcl`` with the crossing and reset bounds at
one pipe period, 800 ps), its own design file ``fast/design.json``, settings in
``fast/settings.tcl`` that are read after the released settings, a synthesis
script of its own with the grade's exclusions, and the build folder
``build/fast``. No input of a released stage changes, so a release run
rebuilds the released DEFs with the SHA-256 of run release-2.

The outline, the SRAM places, the pins and pin order and the power grid are
made by the released floorplan, pin and grid scripts, unchanged, so the slot is
the released one by construction. The sign-off configuration of the grade
(``signoff/tbe_fast.toml``) also holds a ``[frozen]`` table against the final
DEF of the released baseline. It keeps the ports, pins, pin order and outline,
and the layers M8, V8 and M9, so a die of the right area but another shape
fails sign-off.

13.3 Cells
----------

The grade uses the updated kit from synthesis on. The banned cells of the wider
reading (201 names, section 12.1) and every xp33 cell are barred in synthesis
and in every layout step. Synthesis and the flow's estimates use the raised
layer RC of section 12.2, and sign-off extracts with the raised rules at every
corner. The other cell rules of the grade are listed below.

======================  =============================================================
Cells                   Rule
======================  =============================================================
LVT                     default flavour
SLVT                    only where a path needs it, at most 32% of instances, with
                        the leakage reported
RVT                     barred; synthesis keeps the clock gate ``ICGx1``
                        that ``tbe_clock_gate`` instantiates, and the tree
                        stage makes every gate an LVT ``ICGx5``
BUF                     data port buffers (``BUFx2``, LVT), other port
                        buffers (``BUFx4f``, LVT), clock port buffers
                        (``BUFx12f``, LVT) and repeaters
HB1xp67 to HB4xp67      hold repair only, barred in every other step
======================  =============================================================

The hold buffers are barred outside hold repair because the released repair
also used HB1xp67 as a repeater, where it is slow. Three of the six repeaters
between the marker register and ``pipe4_marker_valid`` in the released layout
are HB1xp67.

13.4 Budgets
------------

The setup budgets at the slow corner follow from the 800 ps period as in
section 11.1, with OCV of 5% on top. Every one is 141 ps shorter than at the
released grade, except the ring port, whose clock is unchanged. Hold budgets do
not depend on the period and stay as in section 11.1. The budgets are listed
below.

======================================  ===========================  ========  ==========================
Path                                    Arithmetic                   Budget    Note
======================================  ===========================  ========  ==========================
Register to register                    800 - 28                     772 ps
Pipe port to or from its register       800 - 380 - 28               392 ps    register at the edge
Ingress port to or from its register    800 - 520 - 28               252 ps
Bus port to or from its stage           800 - 470 - 28               302 ps
Bus stage 1 to stage 2                  800 - 28                     772 ps    about 220 um of wire
Record register to broadcast register   800 - 28                     772 ps
Shadow-done flags to marker registers   800 - 28                     772 ps
SRAM output to read register            800 - 28 - 240 + 50          582 ps    SRAM clock 50 ps early
Register to SRAM input                  800 - 28 - 55 - 50           667 ps
Ring port to or from its register       4,000 - 1,800 - 28           2,172 ps  unchanged
Crossing between the domains            one pipe period              800 ps    maximum delay
======================================  ===========================  ========  ==========================

The slacks of the released layout after the kit update show what each path
must gain. They are listed below for the worst path of each group, at SS in
sign-off's timing (run signoff-eco-2), with the same slack less 141 ps as it
would stand at 800 ps with nothing changed.

=====================  ========  ===========  ==========================================================
Path                   Slack     Less 141 ps  Cause
=====================  ========  ===========  ==========================================================
Register to register   +47.6 ps  -93.4 ps     tracker count paths
Pipe port, output      +119 ps   -22 ps       marker register to ``pipe4_marker_valid`` through six
                                              repeaters
Pipe port, input       +187 ps   +46 ps
Ingress port, input    +61.8 ps  -79.2 ps     ``wr_entry`` through about 200 ps of hold buffers
Bus port, input        +65.9 ps  -75.1 ps     ``bus_in_data`` through about 260 ps of hold buffers
Bus port, output       +164 ps   +23 ps
=====================  ========  ===========  ==========================================================

The worst register path must therefore gain about 93 ps by sign-off's timing.
Every endpoint with less than 141 ps of slack in the released layout fails at
800 ps unless it gains as well, so each of them is a path to close, not only
the worst. Synthesis runs at the 800 ps clock, so that the tracker's counters
and comparators are built for it rather than repaired after placement. The
port paths gain nothing from that, and they are closed by the buffering of
section 13.3 and the clock structure of section 13.5.

13.5 Clock structure
--------------------

The ``clk_pipe`` tree keeps the structure of section 10.6, with the clock pin
of each SRAM ahead of its lane. The SRAM clock buffer stands 6 um west of the
clock pin, clear of the strip end of section 13.7, and the tap search then
puts the pin 33 to 46 ps ahead at SS (run fast-ir). The grade adds the two
rules below.
Useful skew elsewhere is used only where a timing report shows that it pays.

The branches of the port registers are placed at the mean register arrival at
both SS and FF, so that the input ports need no hold chains. In the released
layout the capture register of ``bus_in_data[282]`` is clocked 62 ps early at
SS and 38 ps late at FF. Its input carries about 260 ps of hold buffers, and
the path keeps +63.6 ps of hold slack at FF that it does not need.

Clock gates are placed, and cloned where needed, so that the clock of a gate
leads the register that launches its enable by at most about 65 ps. The lead
is taken from the enable path. In the released layout the gates of the lane
buffers have a tree of three buffer levels behind them and lead by about
110 to 165 ps. Before the tree is built, the loads of each gate are split in
halves along their wider spread until each group holds at most 12 loads
within 15 um, each further group gets a copy of the gate on the same enable,
and every gate is placed at the middle of its loads. Every gate is an LVT
``ICGx5``, which drives its group directly with a clock slew under 48 ps at
SS. The tree builder then builds the trees from the nets behind the clock
port buffers only and balances the gated groups against the rest, so a gate
leads its registers by its own delay alone, about 45 to 67 ps after routing.
The 261 gates of the netlist become 1,380 in the layout of f36c78e.

13.6 Lane strips
----------------

The SRAMs keep their released places, and the pins fix the lane pitch at
207.75 / 4.5 = 46.17 um. A lane strip can therefore reach west from its SRAM to
the halo of the next SRAM in its row, 27.29 um instead of the released 25 um.
The strip stops at the 1.08 um halo of its own SRAM, so 26.21 um of that width
holds cells. North strips run from 87.24 to 169.56 um and south strips from
2.16 to 84.48 um (die coordinates). Lane 2's strip starts higher, above the
commit region.

A lane's synthesized cell area, with every flip-flop at its scan size, may take
at most 60% of its widened strip. Placement spreads the cells to 60% density,
and repair and the clock tree then add as much as a quarter to their area. The
placement stage checks every lane against its ceiling before it places any
cell, and stops when a lane is over. The ceiling of a full strip is derived
below.

======================  ==============================  ============
Item                    Arithmetic                      Value
======================  ==============================  ============
Lane pitch              (249.750 - 25 - 17) / 4.5       46.17 um
Strip reach             46.17 - 16.72 - 2 x 1.08        27.29 um
Width holding cells     27.29 - 1.08                    26.21 um
Strip height            169.56 - 87.24, 84.48 - 2.16    82.32 um
Ceiling                 26.21 x 82.32 x 0.60            1,294.6 um2
======================  ==============================  ============

The synthesized lanes of the released netlist are about 1,018 um2 each, 79% of
that ceiling. Lane 2's ceiling is lower, and the placement stage computes each
ceiling from its own strip. The synthesized lanes of the grade are listed below
against their ceilings (run fast-1).

=======  ==================  ===========  ==============
Lane     Strip (x, um)       Cells um2    Ceiling um2
=======  ==================  ===========  ==============
0        24.87 to 51.08      1,058.3      1,294.6
1        71.04 to 97.25      1,058.6      1,294.6
2        117.21 to 143.42    1,059.7      1,243.6
3        163.38 to 189.59    1,059.6      1,294.6
4        47.93 to 74.14      1,059.8      1,294.6
5        94.10 to 120.31     1,059.6      1,294.6
6        140.27 to 166.48    1,059.4      1,294.6
7        186.44 to 212.65    1,059.0      1,294.6
=======  ==================  ===========  ==============

13.7 Power and IR drop
----------------------

The power rises with the clock. Scaled from the released figures of run
signoff-eco-2, the plan expected about 12 mW more at TT and a drop of about
2.0% at the worst VDD point. The measured standard-cell power is 35 mW
against 26 mW released, because LVT replaces RVT, the 1,380 clock gates
draw about 2.3 mW, and more repair buffers switch at the higher clock. The
first layout failed the limit on VSS with 21.9 mV (3.12%), beside lane 3's
SRAM at the interleave band.

The rows of a lane strip end at the halo of the lane's SRAM, and the M5
strap pair in that halo meets no rail. Where the last strap inside the strip
stands more than 3.5 um from its end (lanes 0, 2, 3, 4, 6 and 7), the rest of
the strip end is kept free by a soft placement blockage, so the logic is
placed within 3.5 um of a strap. The figures of the grade are listed below
(run fast-ir, layout of f36c78e).

=====================  ================  ======================  ========================
Figure                 Released          Grade, estimate         Grade, measured
=====================  ================  ======================  ========================
Power at TT            90.6 mW           about 103 mW            103.3 mW
Static IR drop, VDD    12.1 mV (1.73%)   about 14.2 mV (2.0%)    16.1 mV (2.30%)
Static IR drop, VSS    11.9 mV (1.70%)   --                      14.9 mV (2.13%)
=====================  ================  ======================  ========================

13.8 RTL and testbench
----------------------

The grade starts from the frozen RTL with ``OUTSTANDING_EPOCHS`` = 16, and the
testbench is the released one, unchanged. The cycle figures therefore hold as
released: 3.0 cycles per record, markers aligned, and a commit latency of 4
cycles against the limit of 5.

The RTL is changed only for a path that a placed or routed report shows cannot
close in layout. Such a change keeps the cycle behaviour of every port, so the
unchanged testbench passes. It is a patch that make applies to a copy of the
RTL for the grade alone, and the released levels keep their netlists.

13.9 Checks
-----------

The grade is signed off by its own configuration, ``signoff/tbe_fast.toml``,
with the limits of the grade and the raised rules at every corner. The
project's own checks run on its final netlist and layout as on the released
levels, and each has a bad case that it must reject. They are listed below.

==========================  ===========================  =============================================
Check                       Target                       Passes when
==========================  ===========================  =============================================
Lane areas                  ``make fast-lane-area``      every lane within 60% of its widened strip
Scan shift, reset, SLVT     ``make fast-own-checks``     16 chains shift, no unknown control output
                                                         after reset, SLVT at most 32%
Banned cells                ``make fast-own-checks``     no cell of the wider list
Floorplan and flow          ``make fast-own-checks``     as for the released levels
Hold cells                  ``make hold-cells``          reported by kind of path, not judged
Equivalence                 ``make fast-own-checks``     placed netlist equal to the RTL, and final
                                                         netlist equal to the placed one
==========================  ===========================  =============================================

The tree stage copies clock gates, and the equivalence checker finds no
relation between the registers of the final netlist and the RTL once the
gates are copied. The final netlist is therefore proved against the placed
netlist, register by register, with the copies of a gate taken to power up
alike, and the placed netlist is proved against the RTL.


14. Recovery round and spare cells
==================================

14.1 Purpose and starting point
-------------------------------

The second round of the kit-update ECO rebuilt 8,806 AO and OA instances
from two-stack cells one at a time (section 12.4). The released post-ECO
block therefore carries 12,613.8 um2 of standard cells against the
baseline's 10,821.4 um2, and 26.3 mW of its 90.6 mW at TT is standard-cell
power, the eight SRAMs taking 64.3 mW (run signoff-eco-2). A third round,
the recovery round, is taken on round 2's final database. It maps the
rebuilt logic again as whole cones, gives the released block the buffering
and port-register clocking of the 1.25 GHz grade, recovers area and power
on the slack that is left, and adds spare cells for later fixes in the
routing layers alone. Its layout becomes the hand-off layout of level
``tbe-eco`` at release 1.3.

The cell area by class is listed below in um2, counted from the final
netlists of the baseline and of round 2, and from the same logic
synthesized afresh on the updated kit at 800 ps for the grade. The last
column shows what a mapping of whole cones can reach.

====================================  ===============  ===============  ===============
Class                                 Baseline         Round 2          Fresh mapping,
                                                                        800 ps
====================================  ===============  ===============  ===============
OA, OR, AND, AO, OAI, AOI, NAND, NOR  2,279            4,068            2,521
HB cells                              533 (8,488       535 (8,533       318 (4,638
                                      cells)           cells)           cells)
All standard cells                    10,821           12,614           11,436
====================================  ===============  ===============  ===============

The HB count includes the hold buffers and the buffers that other steps of
the released flow placed from the same cells.

14.2 Rules kept
---------------

The round keeps the slot and the rules of the kit-update ECO, which are
listed below.

- No SRAM, port or bus flip-flop moves, and every register keeps its
  instance name.
- Legalization moves other cells by small steps only.
- The outline, pins, pin order and the layers M8, V8 and M9 stay as
  released, and signals stay on M1 to M7.
- No cell that the wider reading bans (section 12.1) and no xp33 cell is
  placed in any step.
- The RTL stays frozen, and the locked testbench runs unchanged.

Round 2's database stays a make target that rebuilds with the SHA-256 of
its DEF recorded in run release-3, as round 1's database stayed after
release 1.1, and its figures stay in the records. No input of the baseline,
of round 1, of round 2 or of the grade changes. The round writes its
databases into ``build/eco3``.

14.3 Steps
----------

The round is a sequence of scripts. Each step reads the database that the
previous one saved and saves its own in ``build/eco3``. The steps are
listed below in order.

========================  =================  ============================================
Step                      Database           Work
========================  =================  ============================================
Cone remapping            ``1_cones.odb``    cones that hold round 2's rebuilt cells
                                             synthesized again and swapped in
Buffering                 ``2_buffers.odb``  HB cells outside hold repair replaced, tree
                                             cells first
Port-register clocking    ``3_clocks.odb``   port-register arrivals measured, hold
                                             cells on input ports that lost their
                                             purpose removed
Recovery                  ``4_recover.odb``  downsizing, and SLVT and LVT cells swapped
                                             back to RVT, with setup at SS kept at
                                             +25 ps or more
Spare cells               ``5_spares.odb``   one spare group in each tile that holds
                                             logic (section 14.5)
Routing                   ``6_route.odb``    legalization by small moves, incremental
                                             detailed routing
Repair                    ``7_repair.odb``   setup and hold repair on the raised
                                             extraction, HB cells in hold repair only
Finish                    ``eco_final.odb``  fill, ``tbe_eco.def`` and ``tbe_eco.gds``
========================  =================  ============================================

A cone is the combinational logic between fixed ends, which are the
registers, SRAMs, clock gates, ports and bus flip-flops. The hold-repair
cells, port buffers, clock-tree cells, reset gates and XOR, XNOR, majority
and adder cells are left as they are in this step.

Each cone that holds a cell rebuilt by round 2 is synthesized again,
register to register, on the updated kit with the banned cells of the
wider reading and the xp33 cells barred, mapped to RVT cells. The cones
are the fan-in of every end that a rebuilt cell reaches, 39,551 cells in
round 2. Buffers stay out of the cones, since the next step replaces
them, and so do the 3,086 reset gates, the cells that read the output of
a reset synchronizer through its buffers. A cone remapped with its reset
gate can read a register's own input twice around the reset, which is
equal in two states but leaves the register unknown after reset in the
four-state reset check. The XOR, XNOR, majority and adder cells stay too.
The kit update did not grow them, and a remapped XOR tree of the ECC
shares no internal point with the synthesized one, which leaves sign-off's
comparison of the final netlist with the synthesized netlist undecided. The budget of each cone is its timing in round 2 at SS on the raised
extraction: each input arrives as it did, and each output may arrive later
than it did by the setup slack that it had above 40 ps. The new cells take
the place of the old ones in the database, are placed into the room that
the old ones left with every other cell locked, and are repaired for
slew, capacitance and setup on the global route with BUF cells. The remapped netlist is proved
equal to round 2's netlist and to the RTL, and a netlist with one remapped
gate changed must not pass.

Every HB cell that a step other than hold repair placed is replaced by a
BUF cell or a pair of inverters sized for its load. Round 2 holds 3,968
such cells: port buffers, repeaters, slew buffers and 15 clock-tree cells.
Twelve of the tree cells are on ``clk_ring``, in series chains that balance
that tree (``HB3xp67`` followed by ``HB2xp67``, for example), and three sit
at gated ``clk_pipe`` leaves. The tree cells are replaced first, because
their delay sets the arrivals that the next step aligns. From this step on,
HB cells are placed by hold repair alone, as in the grade (section 13.3).

The capture and launch registers of every port group (``bus_in_*``,
``wr_*``, ``pipe*`` and ``ring_*``) are clocked within 25 ps of the mean
register arrival of their clock at both SS and FF. The ``ring_*``
registers are included because sign-off holds them to the same skew bar.
The arrival of a register is the mean of its early and late arrival, and
the mean is taken over every register of the clock, as sign-off's check
``clocks`` takes it. Measured so on round 2's final layout with the
sign-off extractor's parasitics, the port registers lie within 18.4 ps of
the mean at SS and 10.0 ps at FF (``make port-clocks``), so no branch has
to be rebuilt. The figures of 62 ps early at SS and 38 ps late at FF for
the capture register of ``bus_in_data[282]``, on which this step was
planned, are the difference between the launch reference of the port
budget and the capture register on opposite sides of the 5% OCV, not the
register's distance from the mean. No clock branch can change that
difference, since the input delay has no common clock path to credit.
The step therefore measures the arrivals after the buffering step, which
must keep the tree cells' arrivals, and rebuilds no branch while every
group is within the limit.

The hold chains on the input ports were sized in the baseline and kept
through both ECO rounds, and many are longer than the hold check at FF
needs. Each hold cell on an input-port path is taken out on trial, by its
name, and the hold slack at FF of the pins that it drove is read again.
The removal stands where that slack keeps 17 ps on placed wires, which
are the 10 ps that hold repair aims for and 7 ps that 1% of these paths
lose from the placed to the routed layout. Otherwise the next hold cell of
the chain becomes an HB4 cell on trial, so that one cell does the work of
two, and otherwise the cell is put back with its name. A name that matches
no hold cell of the layout stops the step, and the names removed are
written to a list. Hold repair after the route puts back what the routed
wires need.

14.4 Targets
------------

The targets of the round are listed below against round 2 (run
signoff-eco-2). Every other target holds as at release 1.1.

============================================  ============  ==============================
Figure                                        Round 2       Round 3 target
============================================  ============  ==============================
Standard-cell area, spare cells included      12,613.8 um2  at most 11,900 um2
Power at TT, workload, SRAMs included         90.6 mW       at most 89.9 mW
Setup at SS with OCV, raised extraction       +47.6 ps      at least +25 ps
Hold at FF                                    +12.5 ps      at least 0
Hold cells on input-port paths                2,179         at most 1,400
HB cells outside hold repair                  3,968         0
Port-register clock arrival against the       18.4 ps       within 25 ps
mean, SS and FF
Spare groups                                  none          one in every 20 x 20 um tile
                                                            that holds logic
============================================  ============  ==============================

The grade holds 1,386 hold cells on input-port paths with the same
clocking of its port registers, so the limit of 1,400 is a count that has
been reached.

The area target takes back 40% of the growth that the kit update caused.
The budget behind it is derived below.

==================================  ==============================  ==============
Item                                Arithmetic                      Area
==================================  ==============================  ==============
Growth of the kit update            12,613.8 - 10,821.4             1,792 um2
Recovery at the target              12,613.8 - 11,900               714 um2 (40%)
Remapping of the rebuilt cones      at least                        -1,000 um2
HB cells replaced by BUF cells                                      +60 um2
Spare groups                        114 x 1.123                     +128 um2
Expected area                       12,613.8 - 1,000 + 60 + 128     11,802 um2
==================================  ==============================  ==============

Remapping is expected to give 1,000 um2 or more, because the fresh mapping
of the same logic is 1,547 um2 smaller in the classes of the rebuilt cells
(4,068 - 2,521). The expected area leaves about 100 um2 under the target.

The power target rests on the records of the released levels, which are
listed below.

==============  ======================================================  ===========
Run             Layout                                                  Power at TT
==============  ======================================================  ===========
signoff-4       baseline                                                88.8 mW
signoff-eco-1   round 1, raised capacitance, nearly the baseline logic  89.6 mW
signoff-eco-2   round 2                                                 90.6 mW
==============  ======================================================  ===========

Round 2 added 1.0 mW to round 1, and remapping the rebuilt cones can take
back most of it, but not the raised capacitance that round 1 already
carries. The removed hold chains give about 0.1 mW more. The 1,602 hold
cells on ``bus_in_data`` draw about 0.19 mW in all, at about 0.22 fJ a
transition, so removing about 780 hold cells from input-port paths (2,179
down to 1,400) saves about 0.1 mW. The target is therefore 89.9 mW, and
not lower.

Power and leakage at TT are reported by class (clock tree, registers,
combinational cells, SRAMs) for every level, before and after the round.
The SRAM share rests on its typical view, so these figures are estimates
(section 5).

14.5 Spare groups
-----------------

A spare group is a set of unused cells in the layout, so that a later fix
can change the logic in the routing layers alone. The cells of a group are
listed below, all RVT. The role is the last field of each cell's name.

==============  ============  =====  ==============================================
Role            Cell          Count  Use in a fix
==============  ============  =====  ==============================================
``inv0``,       ``INVx2``     2      inverter
``inv1``
``nand0``,      ``NAND2x1``   2      two-input gate
``nand1``
``nor0``,       ``NOR2x1``    2      two-input gate of the other polarity
``nor1``
``aoi``         ``AOI22xp5``  1      small function of up to four inputs
``oai``         ``OAI22xp5``  1      small function of up to four inputs
``buf``         ``BUFx2``     1      repeater
``flop``        ``SDFHx1``    1      one register
``tie``         ``TIELOx1``   1      low level for the inputs of the group
==============  ============  =====  ==============================================

A group takes 1.123 um2 by the kit's LEF, so 114 groups take about
128 um2, 1.0% of round 2's cell area.

The core is divided into tiles of 20 x 20 um from its lower-left corner,
13 columns by 9 rows. The last column is 9.75 um wide and the last row
7.4 um high (249.750 = 12 x 20 + 9.75, 167.400 = 8 x 20 + 7.4). A tile
holds logic when the centre of a placed standard cell lies in it, not
counting tap, fill, decap, tie and spare cells. Each tile that holds logic
gets one group, placed in that tile. The tiles are counted on the database
of the recovery step, where 114 of the 117 tiles hold logic, as in round 2
(113 with the tiles counted from the die's corner). Where an SRAM covers
most of a tile, its rows may be narrower than a flip-flop, and there only
the centre of each spare cell lies in the tile, as the rule asks. Where a
tile has too little free room, the group is laid over other cells, which
the legalizer moves aside by at most 5 um.

The cells are named ``spare_<column>_<row>_<role>``, with columns 0 to 12
from west to east and rows 0 to 8 from south to north (for example
``spare_4_2_nand1``). Every logic input of a group is tied low to the
group's own ``TIELOx1``, and the outputs are left open. Every cell of the
group is dont_touch, so that repair and fill leave it as placed. The
flip-flop's clock pin is connected to the nearest leaf net of the
``clk_pipe`` tree, because a flip-flop with a tied clock is an unclocked
register in sign-off's check ``constrained``. That leaf is often below a
clock gate. Of the 114 spare flip-flops, 90 hang on leaves of 63 clock gates
and only 24 on free-running leaves of ``clk_pipe`` (section 14.7). The
flip-flop's data, scan input and scan enable are tied low like the other
inputs, and it is on no scan chain. With every
input low, each spare output holds a constant, which the rules of
sign-off's check ``structure`` on constant outputs can meet. Section 14.6
says what the configuration needs for them.

A later fix uses a spare without a change to the base layers. The spare's
inputs are cut off the tie net and wired, with its output, in the routing
layers M1 to M7. A spare flip-flop gets a clock edge only while the gate
above its leaf is enabled, so it can stand for a register only on a leaf of
that register's own gate, or of the free-running tree where the register is
not gated. For example, ``spare_5_5_flop`` hangs on a leaf of the
``RECORDS`` counter's gate, which passes an edge only when a record is
accepted or the pipe domain is in reset. Where the leaf is the wrong one,
the flip-flop's clock pin is cut from it and wired in metal to a leaf of the
right gate, and both clock nets are then nets of the fix.

14.6 Checks
-----------

The own checks of the round run on its final netlist and layout. They are
listed below. The spare check (``make spare-check``) has a bad case that
it must reject.

============================  ==================================================
Check                         Passes when
============================  ==================================================
Scan shift                    all 16 chains shift their lengths
Reset                         no control output or reset register unknown after
                              reset
SLVT share                    at most 32% of instances
Banned cells                  no instance of a cell that the wider reading bans,
                              xp33 cells included
Frozen                        SRAMs, ports and bus flip-flops as in the baseline
                              and as in round 2
Equivalence                   final netlist equal to the RTL
Hold cells                    counted by kind of path (``make hold-cells``), at
                              most 1,400 on input-port paths
HB cells outside hold repair  none, by the name roles of the same count
Port-register arrival         within 25 ps of the mean at SS and at FF
                              (``make port-clocks``)
Spare groups                  one complete group, its eleven cells placed in the
                              tile, in every tile that holds logic
============================  ==================================================

The round is signed off as level ``tbe-eco``. Its configuration,
``signoff/tbe_eco.toml``, reads round 3, and its ``[frozen]`` table against
the baseline's final DEF stays as it is, so its figures count the whole
update. ``make signoff`` signs off ``tbe``, ``tbe-eco`` and ``tbe-fast``.
``make handoff`` builds the views of round 3, and round 2's views stay
buildable by a target of their own.

The spare groups are signed off as ordinary cells of the layout. They need
no entry of the configuration: sign-off's checks ``structure`` and
``constrained`` pass with them, open outputs and clocked spare flip-flops
included.

14.7 Clock leaves of the spare flip-flops
-----------------------------------------

The clock of each spare flip-flop was traced in release 1.3's final layout
from its clock pin up through the clock buffers to the first ``ICGx1`` cell,
or to the ``clk_pipe`` port where no gate is met. The spare flip-flops are
counted below by the gate above their leaf. N stands for a lane or an index.

================================================  ================================  ==========
Gate above the leaf                               Enable in the RTL                 Spare
                                                                                    flip-flops
================================================  ================================  ==========
none, free-running ``clk_pipe``                   --                                24
``u_laneN.u_buffer.g_entry[N].u_gate``            a push into the entry, or reset   23
``u_laneN.u_tracker.g_slot[N].u_gate``            the slot allocated, appended,     14
                                                  drained or freed, or reset
``u_laneN.u_link.u_output_gate``                  ``send | reset``                  14
``u_laneN.u_write_gate``                          a record for the lane, or reset   12
``u_laneN.u_read_gate``                           ``issue_valid | reset``           7
``u_status.gen_lane[N].u_stray_egress.u_gate``    counter ``enable``                5
``u_status.gen_lane[N].u_stray_credit.u_gate``    counter ``enable``                5
``u_status.u_records.u_gate``                     counter ``enable``                4
``u_laneN.u_inject_gate``                         ``inject_arm | reset``            2
``u_status.gen_lane[N].u_corrected.u_gate``       counter ``enable``                1
``u_ring.u_access.u_capture_gate``                ``start``                         1
``u_ingress.u_record_gate``                       ``issue``                         1
``u_ingress.u_input_gate``                        ``input_enable``                  1
================================================  ================================  ==========

The 90 gated spare flip-flops sit below 63 different gates. The enable of an
event counter's gate is the counter's own ``enable``, which is ``reset |
(increment & ~full)``, so the ``RECORDS`` counter's leaves pass an edge only
when a record is accepted or the pipe domain is in reset. No spare flip-flop
hangs on a leaf of the ``INJECT`` register's gate (``u_status.u_inject_gate``).
One hangs on a leaf of the ring access's capture gate. It is
``spare_7_7_flop``, on the leaf that also clocks the capture registers of
``access_write``, ``access_address[6]`` and ``access_write_data[1]``,
``[2]``, ``[3]``, ``[5]``, ``[8]``, ``[10]`` and ``[16]`` to ``[22]``.

Every spare flip-flop is listed below with its tile, the place of its lower
left corner, its leaf net, the cell that drives that leaf, the gate above
it and that gate's ``enable`` connection as written in the RTL. The table is
generated from the layout (``make spare-clock-table``), and ``make
spare-clock-table-check`` fails when the committed copy differs from it.

.. include:: spare_clocks.rst


15. Revision B by a metal-only ECO
==================================

15.1 Function
-------------

Revision B is the first change of the block made in the metal layers alone.
It is taken on release 1.3's final layout, the recovery round's (section
14), with the spare cells of section 14.5, and no cell is added, removed,
resized or moved. It is signed off as level ``tbe-revb`` beside ``tbe``,
``tbe-eco`` and ``tbe-fast``, and makes release 1.4. The released levels
keep their RTL, testbench, databases, SHA-256 sums and figures.

Revision B changes the two register fields listed below and mends the two
faults of revision A listed after them. Their behaviour is specified in TBE
ports and registers, sections 4.1, 7, 8.1 and 9.

========================  ==================================  ========================================
Field                     Revision A                          Revision B
========================  ==================================  ========================================
``ID`` (0x00)             0x7BE0_0100                         0x7BE0_0101
``INJECT`` (0x04) bit 6   reserved, reads 0, writes ignored   ``repeat``, read and write, reset 0 by a
                                                              pipe-domain reset
========================  ==================================  ========================================

While ``repeat`` is set, an armed injection stays armed after each
injection, so that every word written to the chosen lane, or with bit 5
every retired read of it, is inverted at bits A and B. It stays armed until
``INJECT`` is written with bit 3 clear, another lane is armed, or the pipe
domain is reset. A repeated single-bit error is corrected and counted on
each read, and a repeated double-bit error stops the lane at its first word,
as in revision A (section 6.3).

The two faults are listed below.

================================  ==========================================  ==========================================
Fault of revision A               Case                                        Revision B
================================  ==========================================  ==========================================
credit taken for a write that     a stray credit sampled at the edge that     dropped and counted in ``STRAY``. Each
the pipe has not seen             launches a write, with no older write       lane keeps ``older_outstanding``, set
                                  unacknowledged, acknowledges that write,    while a write older than the next launch
                                  so later credits acknowledge later writes   is unacknowledged, and a credit
                                  and a marker can come before the pipe has   acknowledges only while it is set
                                  applied its shadow writes
``wr_ready`` high at the edge at  ``rst_pipe_n`` falls so that the third      the pipe domain takes the synchronizer's
which the ingress takes a pipe    edge after the fall is an accept edge.      output one edge later through
reset                             The record is transferred while the input   ``reset_notice``, which clears
                                  register takes the reset                    ``wr_ready`` an edge ahead of the domain
================================  ==========================================  ==========================================

With bit 6 clear, revision B behaves as revision A in every respect but
``ID`` and these two cases. The layout of revision B also moves one scan
enable pin to meet hold on ``scan_en``, which the shift mode times from its
port (section 9).

15.2 Reason for the change
--------------------------

Revision B is a change of function requested for the block's second
revision, not the repair of a fault. Field tests of the ECC path need a
stream of errors on one lane. In revision A an injection is made once, and
the next one must be armed again over the ring. A ring access to a pipe
register takes up to 16 ring cycles (64 ns, 68 pipe cycles), in which a
lane at full rate takes about 22 records, so at most one word in about 22
can carry an injected error. With ``repeat`` set, every word of the lane
carries it until software disarms the injection.

The low byte of ``ID`` counts metal revisions, 0x00 for revision A and 0x01
for revision B, so that software can tell which revision it is talking to
before it uses ``INJECT`` bit 6. Revision A is released and its RTL is
frozen, so the change is made on a copy of the RTL (section 15.4) and in
metal on release 1.3's layout, which makes only the metal and via masks
new.

15.3 Rules kept
---------------

The items below stay as they are at release 1.3.

- The frozen RTL, the locked testbench and every script, setting and input
  of the released levels. The release run rebuilds their five final DEFs
  with the SHA-256 sums recorded in run release-4. The one exception is the
  shift-mode constraints, which every level shares: they time ``scan_en``
  from its port (section 9), so the released levels are signed off against
  them too, with their frozen layouts.
- Every cell of release 1.3's final DEF with its master, place and
  orientation, fill cells included, so that no base layer changes.
- The outline, pins, pin order and the layers M8, V8 and M9. Signals stay
  on M1 to M7.
- The updated kit: the raised M1 to M7 capacitance, no cell that the wider
  reading bans, no xp33 cell.
- The wiring of every net that is not a net of the fix, clock nets
  included.

Only the nets of the fix are routed, because a metal fix that reroutes its
neighbours changes the timing of the whole block. The router's incremental
mode also moves neighbours, so the nets of the fix are routed in a session
in which every other net is held as fixed wiring, and their wires are
spliced into the patched DEF.

15.4 RTL, testbench and reference netlist
-----------------------------------------

Revision B's RTL, reference model and testbench changes are patches in
``eco/revb/`` that make applies to copies in ``build/revb/`` (``make
revb-sources``), and the design file ``design_revb.json`` names the copies.
The released files are not touched, so revision A elaborates and builds as
before. The RTL patch makes the changes listed below.

==================  ======================================================================
Module              Change
==================  ======================================================================
``tbe_ring_node``   ``ID_VALUE`` is 0x7BE0_0101
``tbe_status``      register ``inject_repeat`` loaded from ``access_write_data[6]`` on the
                    ``INJECT`` register's gated clock and reset synchronously, as the
                    other ``INJECT`` fields are, and read back as bit 6 of ``INJECT``
``tbe_lane``        the armed flip-flop is cleared by an injection only while
                    ``inject_repeat`` is low, in each of the eight lanes
``tbe``             ``inject_repeat`` wired from the status unit to the eight lanes, and
                    the pipe's reset synchronizer instantiated with its notice stage
``tbe_link_tx``     register ``older_outstanding``, loaded with the count above this
                    cycle's acknowledgement and reset to 0, gates the acknowledgement and
                    the stray event of each lane
``tbe_reset_sync``  parameter ``DELAYED``: the synchronizer's output becomes
                    ``reset_notice`` and ``reset`` follows it by one edge. The ring's
                    instance keeps two flip-flops
``tbe_ingress``     ``wr_ready`` is cleared by ``reset_notice`` as well as by ``reset``
==================  ======================================================================

The ``repeat`` register is reset synchronously because the spare flip-flop
(``SDFHx1``, with pins D, SI, SE, CLK and QN) has no reset pin. The pipe
side of the ring access captures all 32 bits of the written data in both
revisions. Synthesis removed the capture flip-flop of bit 6
(``u_ring.u_access.access_write_data[6]``) from revision A because no logic
reads that bit, so the only copy of bit 6 in release 1.3's layout is the
ring node's ``u_ring.held_data[6]``. Revision B therefore needs two new
flip-flops, the capture register of bit 6 and ``repeat``.

The bench keeps its twelve runs, the most that the sign-off command takes,
so the cases of revision B go into existing runs and every check of
revision A stays in them. The cases are listed below.

- ``ID`` reads 0x7BE0_0101.
- ``INJECT`` bit 6 is written and read back.
- ``repeat`` with a single-bit error on the write: every word of the lane is
  corrected and counted on its shadow and its retired read until the
  injection is disarmed.
- ``repeat`` with the injection on the retired read.
- ``repeat`` with a double-bit error, which stops the lane at its first
  word.
- Disarm by a write of ``INJECT`` with bit 3 clear, and by arming another
  lane.
- A pipe-domain reset clearing ``repeat`` and the armed state.
- ``INJECT`` written with ``repeat`` set while no record is accepted, so that
  no gated clock other than the ``INJECT`` register's runs, followed by
  repeated injections (section 14.7).
- In the ``stray`` run, pipe 5 holds back its report of marker N, sends a
  stray credit sampled at the launch edge of R(N), and returns the credit of
  the one S(N+1) write a hundred cycles late. ``STRAY`` must count the stray,
  and marker N+1 must come four edges after the late credit. A second variant
  with every later credit 25 cycles late checks that no ninth write goes out.
- In the ``pipe_reset`` run, records offered at full rate while
  ``rst_pipe_n`` falls in each phase of the schedule, for 3, 4 and 5 cycles:
  no transfer may complete at an edge at which the ingress takes the reset,
  and the first transfer after the rise is at D5. The 3-cycle pulses, below
  revision B's minimum of four, check the rest of the timing.
- The bench's reset checks follow revision B's timing: registers reset from
  the fourth edge after the fall, and nine quiet cycles after the rise,
  counted from the first cycle at which the reset has held the outputs low.

Revision B's RTL must be covered to 90% of its lines and branches, and the
mutants of the new logic must be killed, in the sign-off run of
``tbe-revb``.

Revision B's RTL is synthesized with the baseline's synthesis settings,
registers keeping their names, into the reference netlist of ``tbe-revb``.
No layout is built from it. Sign-off compares the patched layout's netlist
with it.

15.5 Construction from spare cells
----------------------------------

Each change is built from spare cells in the tiles nearest to the logic
that it joins. Where a register input changes, the old driver is kept and
the new term is combined with it, which keeps each lane's change within the
group of its own tile, two or three cells. Cutting the old driver off
instead would rebuild the armed flip-flop's whole next state, about nine
inputs and more than eight gates, which is more than one group holds. The
inputs of every used spare cell are cut off the tie net of its group.

The logic at each register input is listed below. In the last column, old
is the value of the input's driver in release 1.3, and reset is the pipe
domain's synchronized reset.

==================================  ====================================  ====================================
Register                            Clock                                 Input in revision B
==================================  ====================================  ====================================
capture of write-data bit 6 (new)   capture gate,                         ``u_ring.held_data[6]``
                                    ``u_ring.u_access.u_capture_gate``
``repeat`` (new)                    ``INJECT`` gate,                      captured bit 6 and not reset
                                    ``u_status.u_inject_gate``
armed flip-flop of each lane        ``clk_pipe``, as in revision A        old, or armed and ``repeat`` and not
                                                                          disarm and not reset
``INJECT`` read, snapshot bit 6     snapshot gate, as in revision A       old, or ``INJECT`` addressed and
                                                                          ``repeat``
ring reply data bit 0               reply gate, as in revision A          old, or a local read of ``ID``
``older_outstanding`` of each lane  free-running ``clk_pipe``             count above the acknowledgement, and
(new)                                                                     not reset
the acknowledgement logic of each   --                                    credit_n of release 1.3 replaced by
lane                                                                      not (credit and ``older_outstanding``)
stray credit event of each lane     ``clk_pipe``, as in revision A        credit and not ``older_outstanding``
                                                                          and not reset
``reset_notice`` (new)              free-running ``clk_pipe``             first synchronizer stage, inverted
``u_reset_pipe.reset``              ``clk_pipe``, as in revision A        ``reset_notice``
``wr_ready``                        ``clk_pipe``, as in revision A        old, and not ``reset_notice``
==================================  ====================================  ====================================

The cells that build each change are listed below. The spare flip-flop has
only the inverted output QN, and so has every register of the netlist, so
the true and inverted forms of each signal are taken where they are found.

========================  ============================================================================
Change                    Construction
========================  ============================================================================
``repeat``                ``spare_5_5_flop``, clock pin moved from ``clknet_leaf_1__017361_`` (the
                          ``RECORDS`` counter's gate) to ``clknet_leaf_0__017359_``, the leaf of the
                          ``INJECT`` gate that clocks ``inject_double`` and ``inject_on_retire``. D is
                          a NOR2 of the capture register's QN and the pipe reset (net ``net7507``, the
                          clear of those two fields).
capture of bit 6          ``spare_5_6_flop``, clock pin moved from the free-running leaf
                          ``clknet_leaf_115_clk_pipe_port13668`` to the capture gate's leaf of
                          ``access_write_data[12]``, 2 um away. D is an inverter of the QN of
                          ``u_ring.held_data[6]``.
armed flip-flop, lane N   The next state is reset_n and (arm or hold), with an AO22 pairing reset_n
                          with arm. Its arm pin is cut and fed by an OAI22 of (repeat_n or keep_n) and
                          arm_n, which is arm or (``repeat`` and armed and not disarm). arm_n is an
                          inverter of the old arm net, and keep_n a NAND2 of the lane's armed and
                          disarm_n nets. Lanes 3 and 4 take an existing net of the same function as
                          keep_n (``remap__13473_``, ``remap__13469_``).
``INJECT`` read bit 6     An OAI22 of (repeat_n or select_n) and old_n drives D of
                          ``u_status.access_read_data[6]``, where old_n is an inverter of the old D
                          net and select_n (``_021357_``) is low exactly when ``access_address`` is
                          0x04.
``ID`` bit 0              A NAND2 of old_n and ``remap__01476_`` drives D of ``u_ring.reply_data[0]``,
                          where old_n is an inverter of the old D net and ``remap__01476_`` is low
                          exactly when a data word of a local read of address 0x00 is taken.
``repeat`` to the lanes   repeat_n, the QN of the ``repeat`` flip-flop, reaches the snapshot and the
                          eight lanes through a tree of six spare ``BUFx2`` cells in two levels, near
                          the ``INJECT`` register and then west, east and south.
credit of lane N          One whole group near the lane's count. ``older_outstanding`` is the group's
                          flip-flop, clocked from the free-running leaf of its nearest register; lane
                          5's from ``clknet_leaf_38_clk_pipe_port13668``, the branch net above the
                          leaves of the tracker registers that its path reaches. A NOR2 of the
                          credit flip-flop's QN and older_n gives the acknowledgement, and an
                          inverter of it replaces the credit's QN on every logic pin, one or two pins
                          of the remapped cones. In lanes 1, 3, 5 and 7 that NOR2 and inverter (for
                          lane 5 a NAND2 with joined inputs) come from the group beside the credit
                          flip-flop and its logic pin, and the own group's NOR2 makes the
                          acknowledgement for the count logic from its inverter of the stray AND3's
                          true credit. The next state is an AOI22 of (count_n[3] and low) or reset,
                          where low is an OAI22, wired as a NOR2, of a NAND2 of count_n[1] and
                          count_n[2] and a NOR2 of count_n[0] and the acknowledgement, and reset an
                          inverter of the stray AND3's reset_n. The stray AND3 takes older_n through
                          the group's buffer in place of idle, and keeps its inverted credit, which
                          is now the true credit alone. The credit's QN keeps its scan input and
                          hold buffer.
port register of lane 5   ``u_lane5.credit_q``'s clock pin moves from ``clknet_leaf_131`` to the
                          free-running leaf of ``u_lane5.u_link.retire_order[3]``, 4 um away, which
                          brings it from the last of the pipe input registers to some 9 ps ahead of
                          the mean clock arrival.
pipe reset notice         ``spare_2_3_flop`` between the two stages of ``u_reset_pipe``, on the
                          second stage's leaf. Its D is the second stage's old D, the first stage's
                          QN after its hold buffer, so it holds the notice, and an inverter of its QN
                          gives the notice to the second stage's D and to ``wr_ready``. The reset
                          tree keeps its driver.
``wr_ready``              A NOR2 of the notice and an inverter of the old D drives D of
                          ``u_ingress.wr_ready``.
scan enable hold          The scan enable of ``u_bus.bus_out_data[0]`` moves from the port buffer's
                          net to the inverter that feeds ``bus_out_data[11]``, its neighbour (section
                          15.8).
========================  ============================================================================

The acknowledgement path of each lane runs into the tracker's occupancy and
lane-full logic, which is among the block's longest paths. The register
``older_outstanding`` keeps every count bit and ``pipe_wr_valid``, which lies
at the port up to 26 um from the count, off that path, so the credit passes
only two spare gates to reach it. Where a group lies nearer to both the
credit flip-flop and its logic pin than the lane's own group (lanes 1, 3, 5
and 7), those two gates are taken from it, and the credit's QN carries no
wire to the own group. Lane 5's ``older_outstanding`` launches on the
branch of its capture registers, which gives its path the reconvergence
credit of that branch, and ``u_lane5.credit_q``, a port register, moves to a
leaf near the mean clock arrival, since the branch's added load put it over
the 25 ps bound of the own checks (section 15.11).

The select nets of the ``INJECT`` read and of ``ID`` were found in release
1.3's netlist by simulating candidate nets against the decode that each
change needs, and the equivalence checks of section 15.11 cover them. The
``repeat`` net runs from the ``INJECT`` register near x = 117 um, y = 123 um
to the armed flip-flops of the eight lanes at x = 44 to 191 um on both long
sides, 10 to 139 um away (Manhattan). One spare ``BUFx2`` drives about 90 um
of wire within the slew limit of 227 ps at SS, and a single buffer for all
lanes gave 327 ps, so the tree has two levels.

Both clock pins are moved. No spare flip-flop hangs on a leaf of the
``INJECT`` gate, and the one on a leaf of the capture gate,
``spare_7_7_flop``, lies about 43 um from ``access_write_data[12]``, where
``spare_5_6_flop`` lies 2 um from it (section 14.7). The four clock leaves
involved are nets of the fix.

15.6 Spare cells, nets and masks
--------------------------------

The fix uses 120 spare cells in 22 groups, which are listed below by tile.
The other 92 groups stay complete on their tie nets.

======  ==================================  ====================================================
Tile    Cells used                          Function
======  ==================================  ====================================================
5,5     flop, nor0, buf, inv0, nand0, oai   ``repeat`` and its D, first buffer of ``repeat``,
                                            lane 2
5,6     flop, inv0, oai                     capture of bit 6, read of ``INJECT`` bit 6
5,7     inv0, inv1, nand0                   D of the capture of bit 6, ``ID`` bit 0
7,5     buf                                 buffer of ``repeat``, east trunk
5,4     buf                                 buffer of ``repeat``, south trunk
3,5     buf, inv0, nand0, oai               buffer of ``repeat``, west, and lane 1
9,5     buf, inv0, oai, nor0, inv1          buffer of ``repeat``, east, and lane 3; credit of
                                            lane 3 beside its flip-flop
5,3     buf, inv0, nand0, oai, nor1, nand1  buffer of ``repeat``, south, and lane 5; credit of
                                            lane 5 beside its flip-flop
2,4     inv0, nand0, oai                    lane 0
3,3     inv0, oai                           lane 4
6,2     inv0, nand0, oai                    lane 6
9,2     inv0, nand0, oai, nor1, inv1        lane 7; credit of lane 7 beside its flip-flop
4,5     nor1, inv0                          credit of lane 1 beside its flip-flop
2,5     all but nand1                       credit of lane 0
4,4     all but nand1                       credit of lane 1
6,5     all but nand1                       credit of lane 2
8,5     all but nand1                       credit of lane 3
3,2     all but nand1                       credit of lane 4
5,2     all but nand1                       credit of lane 5
7,2     all but nand1                       credit of lane 6
9,3     all but nand1                       credit of lane 7
2,3     flop, inv0, inv1, nor0              pipe reset notice and ``wr_ready``
======  ==================================  ====================================================

The fix has 271 nets, which are listed below by kind and written by the
patch stage to ``build/revb/fix_nets.txt``. Sign-off's ``frozen`` check must
find these nets rerouted and no other.

==============  ======  ========================================================================
Kind            Nets    Change
==============  ======  ========================================================================
new             120     added, named ``revb_*``
tie nets        22      ``spare_<column>_<row>_low`` of the 22 groups, the pins of the used
                        cells cut off
clock nets      23      leaves that lose a spare flip-flop's clock pin or gain one, 11 spare
                        flip-flops having moved, the branch net that clocks lane 5's
                        ``older_outstanding``, and the two leaves of ``u_lane5.credit_q``
scan            16      scan hops that end at a new flip-flop or leave from one, and scan
                        enable nets that gain a pin or, for ``bus_out_data[0]``, lose one
cut inputs      36      existing nets that leave a gate or register pin, such as each lane's
                        credit QN on its logic pins, each lane's ``count[0]`` QN, whose chain
                        successor moves behind the new flip-flop, each lane's idle net on the
                        stray AND3, the second synchronizer stage's D and ``wr_ready``'s D
tapped          54      existing nets that gain a spare input only, such as the count QN
                        nets, the credit's inverted copy and reset_n of each lane
==============  ======  ========================================================================

The masks are compared layer by layer between the GDS of release 1.3 and
that of revision B. Only the metal layers M1 to M7 and the via layers V1 to
V6 between them may differ, and V0, V7, M8, V8, M9 and every base layer
must be equal. On revision B's layout the metal layers M2 to M7 and the
via layers V1 to V6 differ, every other layer and all 194,919 cell
references are equal, and M1 reads equal because its new shapes merge into
existing M1 shapes.

15.7 Ring-to-pipe crossing
--------------------------

The new capture register, ``spare_5_6_flop``, takes ``u_ring.held_data[6]``
from the ring domain into the pipe domain, as the capture registers of the
other write-data bits do. It is added to the destinations of the qualified
ring-to-pipe crossing from ``u_ring.held_write``, ``u_ring.held_command`` and
``u_ring.held_data`` in the sign-off configuration of revision B, by its
instance name, with that crossing's reason. The ring node holds
``held_data`` steady while its request level is high, and the register loads
only on the capture gate's clock, whose enable ``start`` follows the
synchronized request. Its path is bounded, as every ring-to-pipe path is,
by the crossing's maximum delay of one pipe period, 941 ps (section 7.4).
The path takes 153.8 ps and meets the bound with 748.0 ps of slack (run
revb-3).

15.8 Scan
---------

Every new flip-flop is stitched into a scan chain in metal, so scan stays
full and the block keeps 16 chains. ``repeat``, the capture register and
the notice register are each inserted just ahead of a neighbour on the same
clock, ``repeat`` and the capture register on the neighbour's own leaf: each
takes that neighbour's scan input and scan enable, and the neighbour's SI
moves to its QN. Each lane's ``older_outstanding`` is inserted just after
its ``count[0]``, whose QN already runs to the group: it takes that QN as
its scan input and ``count[0]``'s scan enable, and ``count[0]``'s old
successor takes the group's buffered older_n. The kit's scan
flip-flop has only QN, so the insertion inverts every later stage of the
chain. Revision B therefore writes its own chain file from the patched DEF,
with the inversion of each hop recomputed, and every chain must shift its
new length. The chains that change are listed below, with each new
flip-flop, the register it is inserted ahead of, and its position.

======  ===================================================================  ==============
Chain   Flip-flops inserted (position, after or ahead of)                    Length
======  ===================================================================  ==============
5       ``spare_5_2_flop`` (286, after lane 5's ``outstanding[0]``),         1,068 to 1,072
        ``spare_3_2_flop`` (438, after lane 4's), ``spare_2_3_flop`` (534,
        ahead of ``u_reset_pipe.reset``), ``spare_7_2_flop`` (798, after
        lane 6's), ``spare_9_3_flop`` (941, after lane 7's)
9       ``spare_6_5_flop`` (209, after lane 2's ``outstanding[0]``),         1,068 to 1,073
        ``spare_5_5_flop`` (222, ahead of ``u_status.inject_lane[2]``),
        ``spare_2_5_flop`` (640, after lane 0's), ``spare_4_4_flop`` (737,
        after lane 1's), ``spare_8_5_flop`` (989, after lane 3's)
11      ``spare_5_6_flop`` (803, ahead of                                    1,068 to 1,069
        ``u_ring.u_access.access_write_data[12]``)
======  ===================================================================  ==============

The lanes' new flip-flops feed the next scan input through their group's
buffer.

``repeat`` and the capture register are clocked through clock gates, which
``scan_en`` enables in shift mode as it enables every gate (section 9), and
the other new flip-flops by free-running leaves.

``scan_en`` is timed from its port in shift mode (section 9). In release
1.3's layout the scan enable of ``u_bus.bus_out_data[0]`` hangs on the net of
the port buffer, near the east edge, and takes ``scan_en`` ahead of that
flip-flop's clock, missing hold by 59.0 ps at SS and 38.7 ps at FF. Revision
B moves that pin to the inverter that feeds ``bus_out_data[11]``, whose
branch of the tree arrives some 60 ps later.

15.9 Patch stage
----------------

The fix is a scripted stage on release 1.3's final database, which writes
into ``build/revb``. Its steps are listed below in order.

============  ============================================================================
Step          Work
============  ============================================================================
Connections   spare inputs cut off their tie nets, new connections, moved clock pins and
              scan hops made on release 1.3's final database, and the wiring of every net
              whose pins change removed
Routing       in a separate session, every other net held as fixed wiring, shape for
              shape, while the nets of the fix alone are routed and antenna faults are
              cured in metal alone
Splice        the wiring of the nets of the fix copied into the connected DEF, every other
              line of which stays as it is
Finish        DRC and antenna check, database, netlist, parasitics and GDS, fill unchanged
============  ============================================================================

The stage's own timing, on the sign-off extractor's parasitics with the
raised M1 to M7 capacitance, is listed below (run revb-3, build 10).

==========================================  ==============================================
Figure                                      Revision B, patch stage
==========================================  ==============================================
Setup at SS with OCV                        +33.2 ps, lane 5's count into its occupancy
Hold at FF                                  +9.5 ps
Shift mode, setup and hold at SS            +589.1 ps and +19.8 ps
Shift mode, setup and hold at FF            +776.8 ps and +9.5 ps
Capture path from ``u_ring.held_data[6]``   153.8 ps, slack 748.0 ps
Worst slew on a net of the fix              202.7 ps (``_047839_``) against 227 ps
DRC and antenna faults                      0 and 0
==========================================  ==============================================

The six spare buffers of the ``repeat`` tree serve the slew limit, and no
further buffer was needed for setup or hold. A check that needs an entry
for a used spare cell gets one in the sign-off configuration of revision B,
with its reason.

15.10 Targets
-------------

The targets of revision B are listed below against release 1.3 (run
signoff-eco-3). Every other target of the block holds as released.

============================================  ====================  ========================================
Figure                                        Release 1.3           Revision B target
============================================  ====================  ========================================
Cells added, removed, resized or moved        --                    0
Nets rerouted                                 --                    the nets of the fix alone, listed by
                                                                    name
Masks changed                                 --                    metal and via layers of M1 to M7 alone,
                                                                    listed
Setup at SS with OCV, raised extraction       +40.6 ps              at least +25 ps
Hold at FF                                    +9.2 ps               at least 0
Ring-to-pipe bound on the new capture path    --                    met
Scan chains                                   16                    16, every new flip-flop on them, each
                                                                    chain shifting its new length
Equivalence of the final netlist              to revision A's RTL   to revision B's RTL, and a proof against
                                                                    revision A's RTL ends in a
                                                                    counterexample
Gate-level runs of the bench                  12 of 12              12 of 12, revision B's bench on revision
                                                                    B's netlist
Spare groups left complete                    114                   reported by tile, used cells listed by
                                                                    name
Power at TT                                   89.8 mW               within 0.2 mW of release 1.3
Static IR drop, worst rail                    1.78%                 within 0.05 points of release 1.3
Other targets                                 as released           as released: SLVT share, banned cells,
                                                                    port budgets, throughput, latency, DRC,
                                                                    LVS and clock gating
============================================  ====================  ========================================

15.11 Checks
------------

Revision B is signed off by its own configuration,
``signoff/tbe_revb.toml``. It includes the same locked limits, reads
``design_revb.json``, and takes the corners and rules of the updated kit as
``tbe-eco`` does. Its reference netlist is revision B's synthesized netlist
(section 15.4), and its ``[frozen]`` table starts from release 1.3's final
DEF and keeps the base layers, ports, pins, pin order and outline, and the
layers M8, V8 and M9.

The own checks of revision B run on its final netlist and layout. They are
listed below.

======================  ======================================================================
Check                   Passes when
======================  ======================================================================
Scan shift              all 16 chains shift their new lengths, read from revision B's own
                        chain file
Reset                   no control output or reset register unknown after reset, with each
                        used spare flip-flop mapped to the RTL register that it implements
SLVT share              at most 32% of instances
Banned cells            no instance of a cell that the wider reading bans, xp33 cells included
Frozen                  SRAMs, ports and bus flip-flops as in the baseline
Equivalence             final netlist equal to revision B's RTL, and the same proof against
                        revision A's RTL ending in a counterexample
Hold cells              at most 1,400 on input-port paths, and no HB cell outside hold repair
Port-register arrival   within 25 ps of the mean at SS and at FF
Spare use               used spare cells connected as listed by name, and every other group
                        complete
Masks                   only metal and via layers of M1 to M7 differ from release 1.3's GDS
Spare clock table       the committed table of section 14.7 equal to the one generated from
                        release 1.3's final DEF
======================  ======================================================================

The reset check of the RTL needs the map, because the RTL has no spare
flip-flop by name. The map's bad case points a spare at the wrong register.
The mask comparison's bad case moves one cell, which must show a base layer
changed.

``make signoff`` signs off ``tbe``, ``tbe-eco``, ``tbe-fast`` and
``tbe-revb`` side by side and runs every own check on the four final
netlists. ``make handoff-revb`` builds revision B's views with a short ECO
note for chip integration (TBE integration notes, section 10).
