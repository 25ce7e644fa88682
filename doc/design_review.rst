.. ------------------------------------------------------------------
.. design_review.rst    review findings against the engine's plan
.. ------------------------------------------------------------------

=================
TBE design review
=================

1. Findings
===========

The plan was reviewed by working concrete cases through it step by step, and
the fix of each finding below is now in TBE specification, in the section
named in its row. Findings R1 to R13 came from cases worked through the
requirements and the plan. R14 to R17 were found later by reading the plan, and
nothing was run for them before the fix. A later change to the architecture is
reviewed in the same way and adds its rows here.

The findings are listed below, with the test or run that covers each.

=====  ========================================  ========  ========================================  ====================================
ID     Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ====================================
R1     The rate formula ignored the link's idle  serious   Rate stated as n / max(3n + lost read     ``workload`` (FIGURE
       gap. An epoch of n records for each                 slots, 2n + G - 1), with full rate for    ``cycles_per_record``) and
       pipe takes at least 2n + G - 1 link                 epochs of at least G - 1 records, and a   ``short_epochs``, each against the
       cycles, so one-record epochs cost 9                 workload with epochs of 32 (section       formula
       cycles per record and four-record                   3.4).
       epochs 3.75, not 3.0.
R2     ``READ_AHEAD`` = 8 covers a gap of 11     serious   Buffer rule 2(G + 1)/3. The target is     ``slow_drain``, between the formula
       cycles, not 12, so the pipe's a and D               read as the engine's own rate with        and its bound
       may add at most 5. A pipe with D = 30               a = D = 1, and other drains are
       loses about 17 read slots (26 cycles)               predicted by the formula (section 3.4).
       in every epoch, which no epoch length               The drain is the pipe's, so no fix in
       recovers.                                           the engine removes it.
R3     Epoch N has records for pipes 0 to 6,     serious   No write after S(N), whether R(N) or      protocol models (make model) with an
       epoch N+1 for pipe 7 only. With S(N)                S(N+1), leaves before the pipe's egress   empty epoch, and ``sparse``
       and R(N) empty, lane 7 could send                   report for marker N, even when the pipe
       S(N+1) before commit N into the copy                has no records in epoch N (section
       that marker N activates, so pipe 7                  3.2).
       serves part of N+1 while the others
       serve N.
R4     The commit latency is 4 cycles port to    minor     Stated with its reference points. No      FIGURE ``commit_latency_cycles`` in
       port, not 3, so the margin against 5 is             stage may be added to the flag or         every bench run
       one cycle.                                          decision path (section 4).
R5     Lane 7's SRAM, offset east by half a      serious   West strip narrowed to 25 um (about       placement run, and the floorplan
       lane pitch, spans x = 227 to 243.7 um               950 um2 of logic), lane field 200 um,     check in CI
       in a 242 um core and covers the east                lane pitch 44.4 um, the field over 4.5
       strip's bus band. The interleave needs              (sections 10.1 and 10.2).
       at least 188 um of lane field, and the
       plan gave 180.
R6     The SRAM grid's M5-to-M8 via stacks       minor     Bus band of about 40 um with the straps   global-route congestion map, and
       block M6 under every M8 strap, and the              counted, broadcast band just north of     sign-off's ir check
       broadcast trunk also crosses on M6.                 it, SRAM M5 straps at least 0.5 um wide
       Keeping M8 out of the band instead                  (sections 10.5 and 11.3).
       raises the drop on an SRAM to about
       18 mV with narrow M5 straps.
R7     The commit controller "at the centre"     minor     A named region between lanes 1 and 2,     placement run (timing of the commit
       falls in the 7 um interleave band,                  just north of the band, which gives a     path)
       which has no room for its cells.                    decision path of about 600 ps at SS
                                                           with OCV (sections 10.1 and 11.1).
R8     Pipe 2 holds six unacknowledged writes    serious   The pipes' table ports and version logic  ``pipe_reset`` with writes
       when ``rst_pipe_n`` pulses. The engine              take the same reset (TBE integration      outstanding, and ``stray``
       restarts at 8 credits and the pipe                  notes, section 2). Stray credits and
       returns 6 more, so the counter reaches              reports are dropped and counted, the
       14, writes overflow the pipe's buffer               counter never exceeds ``LINK_CREDITS``,
       and stale credits acknowledge new                   and the reset drops every staged epoch
       writes. A reset between commit and                  (sections 3.3 and 7.2).
       retire adds a stray egress report and
       a version mismatch.
R9     The credit counter and the trackers'      serious   Every clock gate's enable includes its    four-state reset check,
       valid bits sit behind clock gates whose             domain's synchronized reset (sections     ``pipe_reset`` and ``ring_reset``
       enables are low during reset, so the                7.2 and 9).
       synchronous reset never reaches them
       and stale epoch slots survive.
R10    The ring arms error injection, the pipe   serious   Each domain's reset state is              ``pipe_reset`` and ``ring_reset``,
       side takes it, then ``rst_pipe_n``                  synchronized into the other, a receiver   each with an access in flight and
       pulses. The pipe side's synchronizer                never takes an edge that a reset caused,  one in the first cycle after the
       history resets to 0 while the request               and an access cut short is reported       reset
       stays 1, so it takes a second                       lost (section 7.4).
       injection. The reverse case loses one.
R11    An end-of-epoch record with an empty      serious   The record sets the closed bit in all     ``sparse`` (empty-mask end-of-epoch
       mask writes no lane, so nothing closes              eight trackers in its write slot. The     record, and a slow pipe with no
       the epoch. A pipe with no records that              egress report and the closure feed        records)
       drains slowly holds commit N on its                 shadow-done through the same fixed
       egress report for N-1, outside the                  stages, and the latency counts from the
       fixed pipeline.                                     last of the three events (sections 3.2
                                                           and 4).
R12    A 257th record of an open epoch for one   minor     A lane full of the open epoch sets a      ``long_epoch``
       pipe fills its lane, which can free                 sticky ``ERROR`` bit, and the
       nothing before R(N), so ``wr_ready``                specification defines the recovery
       stays low for ever and nothing shows                (section 6.4, refined by R16).
       on the ring.
R13    A stuck SRAM bit is corrected on every    minor     Counts are kept in the pipe domain and    ``ecc``, with repeated corrections
       read, several times in each ring cycle,             read as a snapshot taken by a request     read over the ring
       so event toggles cancel in pairs, and a             and acknowledge handshake (section 7.4).
       count read as held data can be sampled
       mid-change (0x7F to 0x80 read as 0xFF).
R14    The result of an uncorrectable SRAM       serious   The word is never sent. The lane stops,   ``ecc``, with a double error on the
       error was undefined. Sending the word               its ``ERROR`` bit is set, and every       shadow read and on the retired read
       corrupts the copy that it writes,                   later marker is blocked until a
       dropping it loses a credit and hangs                pipe-domain reset and a reload of both
       every commit, and counting it done                  table copies (section 6.3).
       leaves the two copies different.
R15    The ring domain can miss a pipe-domain    serious   A reset-pending flag stays set until the  ``ring_reset``, with the shortest
       reset shorter than one ring cycle,                  ring domain acknowledges it, and the      pipe reset during a ring access
       which hangs a register crossing or                  pipe side of each crossing stays idle
       does an access twice.                               until then (section 7.3).
R16    The full-lane status bit flagged a        minor     The bit is set only when the waiting      ``long_epoch``, with a legal
       legal 256-record epoch, could miss a                record masks a lane that holds 256        256-record epoch and an over-long
       real overflow, and had no recovery.                 records of the open epoch. The recovery   one
                                                           is a pipe-domain reset and a reload of
                                                           both table copies (section 6.4).
R17    The ring had no defined place for a       serious   The ring frame and the one-request        ``ring_rules``, with the master rule
       read reply, so a reply or a passing                 master rule, with words dropped and       broken
       word could be lost.                                 counted when the rule is broken
                                                           (section 8).
=====  ========================================  ========  ========================================  ====================================

The plan of the 1.25 GHz speed grade (TBE specification, section 13) was
reviewed against its budgets in the same way, and each finding was checked
against the timing of the released layout before the plan was fixed. The
findings of that review are listed below, with the test or run that covers
each.

=====  ========================================  ========  ========================================  ====================================
ID     Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ====================================
S1     The port budgets stay the same in         serious   Port groups listed with their released    placed and routed timing of each
       absolute time, so every port path loses             slacks and causes. Port register          port group at SS and FF, reported by
       the whole 141 ps, and the plan closed               branches at the mean arrival at both SS   the grade's placement and later
       only register paths. In the released                and FF, so that input ports need no hold  stages, and the count of hold cells
       layout after the kit update                         chains, port buffers and repeaters from   by kind of path
       ``bus_in_data[282]`` has +65.9 ps at SS             BUF cells, and hold buffers in hold       (``make hold-cells``)
       to its bus stage through about 260 ps of            repair only. The budgets stay those of
       hold buffers, and ``wr_entry[4]`` +61.8             the slot (sections 13.3 to 13.5).
       ps through about 200 ps, so at 800 ps
       they fail by about 75 and 79 ps. The bus
       stage's register is clocked 62 ps early
       at SS and 38 ps late at FF, and its
       chain is longer than that needs, with
       +63.6 ps of hold slack left at FF.
S2     The shortfall of the worst register path  minor     Restated, and every endpoint with less    endpoint slack histogram of the
       was put at 120 ps, with the 28 ps setup             than 141 ps of slack in the released      grade's first placed run, reported
       uncertainty counted twice. The released             layout is taken as a path to close        by its placement stage
       slack of +47.6 ps already includes it,              (section 13.4).
       so the shortfall is 141 - 47.6 = 93 ps
       by sign-off's timing.
S3     Only the RTL was kept apart. The period   serious   The grade has its own constraints,        release run rebuilding the released
       and the lane strips also stand in the               design file, settings, synthesis script   DEFs with the SHA-256 of run
       constraints, the crossing bounds, the               with its exclusions and build folder,     release-2
       design file and the flow settings, which            and no input of a released stage changes
       every released stage hashes, so widening            (section 13.2).
       a lane strip for the grade would rerun
       the baseline and both ECO rounds on a
       new database.
S4     The pins fix the lane pitch at 46.17 um,  minor     A cell-area ceiling for each lane, 60%    ``make fast-lane-area`` before
       so a lane strip can widen only from 25              of its widened strip (1,294.6 um2 for a   placement, with its bad case, and
       um to 27.29 um, 9%, while the strips                full strip), checked on the synthesized   the grade's placement stage, which
       beside the interleave band already reach            netlist before placement (section 13.6).  stops when a lane is over
       95% bin density after the kit update. An
       800 ps netlist built without the banned
       cells may not fit.
S5     The limits held the slot by die area      minor     A ``[frozen]`` table in the grade's       sign-off check ``frozen`` of
       alone. A die of 261.0 x 167.1 um passes             sign-off configuration against the        ``tbe-fast``
       the goal of 43,600 to 43,630 um2, and               released baseline's final DEF, which
       nothing held the grade's pins or pin                keeps the ports, pins, pin order,
       order.                                              outline and the layers M8, V8 and M9
                                                           (section 13.2).
=====  ========================================  ========  ========================================  ====================================

The plan of the recovery round and its spare cells (TBE specification,
section 14) was reviewed against its budgets, and at its limits and mode
changes, in the same way, with round 2's netlists at hand. Each finding was
checked against those netlists, the kit's LEF and Liberty and the run
records before the plan was fixed. The findings of that review are listed
below, with the check or run that covers each.

=====  ========================================  ========  ========================================  ====================================
ID     Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ====================================
P1     The spare count was taken from area,      serious   113 groups, about 127 um2. Area target    spare check (``make spare-check``)
       (41,808 - 11,236) / 400 = 76 tiles.                 at most 11,900 um2, 40% of the kit        and its bad case, and the area of
       Counting the placed logic cells of round            update's growth, with the budget written  round 3's sign-off run
       2's DEF on a 20 x 20 um grid, 113 of the            out (sections 14.4 and 14.5).
       117 tiles hold logic. At 1.123 um2 a
       group the spares take 127 um2, not 85,
       and 12,613.8 - 1,000 + 60 + 127 = 11,801
       um2 misses the first area target of
       11,800 um2.
P2     Leaf buffers cannot put the register of   serious   The subtrees of the port registers are    port-register arrival report at SS
       ``bus_in_data[282]`` within 25 ps of the            rebuilt from the trunk as branches that   and FF after round 3 (``make
       mean at both corners. It is 62 ps early             follow the mean at both corners, as in    port-clocks``), and the hold-cell
       at SS and 38 ps late at FF, so it must              the grade. A chain is removed only where  count by kind of path (``make
       move at least 37 ps later at SS and 13              timing at FF after the new branches       hold-cells``)
       ps earlier at FF. An inserted BUF cell              shows that it has lost its purpose
       is 1.7 to 2.0 times slower at SS than at            (section 14.3).
       FF and moves both corners the same way.
       Only wire delay is equal at both, and
       the spread comes from the tree above the
       leaf. The hold chains that the step
       would remove then keep their purpose.
P3     A spare flip-flop with its clock tied     serious   The spare flip-flop's clock pin is on     sign-off checks ``constrained`` and
       low is an unclocked register, so                    the nearest ``clk_pipe`` leaf net, with   ``structure`` of round 3
       sign-off's check ``constrained`` fails              data, scan input and scan enable tied
       on about 113 clock pins. The tied                   low. Any sign-off entry that the spares
       spares' constant outputs also meet the              need is listed with its reason (sections
       rules of the check ``structure`` on                 14.5 and 14.6).
       constant outputs.
P4     The power target of 89.0 mW needed 0.6    serious   Target at most 89.9 mW, derived from the  power of round 3's sign-off run,
       mW below round 1 (89.6 mW with the                  records. Power reported by class, with    with the report by class
       raised capacitance and nearly the                   leakage at TT, for every level before
       baseline's logic). Round 2 added 1.0 mW,            and after the round (section 14.4).
       and the 1,602 hold cells on
       ``bus_in_data`` draw about 0.19 mW in
       all at about 0.22 fJ a transition, not
       the 0.85 mW assumed, so removing 780
       input hold cells gives about 0.1 mW.
P5     The buffering step came after the         minor     Tree HB cells are replaced first, and     port-register arrival report and the
       port-register step, yet 15 HB cells are             then every port group, ``ring_*``         sign-off check ``clocks`` of round 3
       tree cells: 12 on ``clk_ring``, in                  included, is aligned (section 14.3).
       series chains such as ``HB3xp67`` then
       ``HB2xp67`` that balance it, and 3 at
       gated ``clk_pipe`` leaves. Replacing
       them would change the arrivals that the
       previous step had set. The ``ring_*``
       registers were not in the step's list,
       although sign-off holds them to the port
       skew bar too.
=====  ========================================  ========  ========================================  ====================================

That review did not check the IR drop, the SLVT share, the equivalence of
the remapped cones, shift-mode timing, or whether round 2 still rebuilds
with its SHA-256 once the stages of round 3 are added. These stay with the
release run and the round's own checks (TBE specification, section 14.6).
Run release-4 (its record, Run release-4: release 1.3 sign-off) covered them on round 3: IR drop
1.78% on the worst rail, SLVT share 2.53%, sign-off's comparison with the
synthesized netlist and the own proof of the final netlist against the
RTL, shift-mode timing in sign-off's slack check (setup +589 ps at SS,
hold +9.2 ps at FF), and round 2's DEF rebuilt with its SHA-256.

P2 did not hold once measured. Taken as sign-off's check ``clocks`` takes
it, each register's arrival against the mean of all registers of its
clock, round 2's port registers lie within 18.4 ps of the mean at SS and
10.0 ps at FF (``make port-clocks``). The register of ``bus_in_data[282]``
is 1.7 ps early at SS and 5.8 ps late at FF. The 62 ps and 38 ps of the
finding are the difference between the port budget's launch reference and
the capture register on opposite sides of the OCV, which no clock branch
can change. The round therefore rebuilt no branch, and its chains on input
ports were shortened by the hold timing at FF alone (TBE specification,
section 14.3).

The plan of revision B (TBE specification, section 15) was reviewed in the
same way, at its limits, errors and mode changes and against its budgets,
with release 1.3's final DEF at hand. Each finding was checked against the
RTL, the DEF or the project's requirements before the plan was fixed. The
findings of that review are listed below, with the check or run that covers
each.

=====  ========================================  ========  ========================================  ====================================
ID     Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ====================================
Q1     The plan kept each spare flip-flop's      serious   ``repeat`` is clocked from the            bench case writing ``INJECT`` with
       clock leaf. ``spare_5_5_flop``, beside              ``INJECT`` gate and the capture register  ``repeat`` while no record is
       the ``INJECT`` register, hangs on a leaf            from the capture gate, and a moved clock  accepted, then repeated injections,
       of the ``RECORDS`` counter's gate, so a             pin adds both clock nets to the nets of   and the spare clock table (``make
       ring write of ``INJECT`` = 0x4A while no            the fix. Every spare flip-flop's leaf     spare-clock-table-check``)
       record is accepted gives it no edge,                and gate enable is listed, and the
       ``repeat`` stays 0 and lane 2 disarms               statement that a spare flip-flop already
       after one injection. 90 of the 114 spare            has its clock is corrected (sections
       flip-flops hang on leaves of 63 clock               14.5, 14.7 and 15.5).
       gates, and only 24 on free-running
       ``clk_pipe`` leaves. The reset check
       still passes, because reset opens every
       gate.
Q2     Synthesis removed the pipe-domain         serious   Two spare flip-flops. The capture         sign-off checks of the crossings and
       capture flip-flop of write-data bit 6,              register is listed in the qualified       slack of ``tbe-revb``, and the bench
       because revision A ignores the bit. The             crossing with its reason and timed under  case writing and reading ``INJECT``
       only copy is the ring node's                        its bound, and both are on scan chains    bit 6
       ``u_ring.held_data[6]``, so one spare               (sections 15.4, 15.7 and 15.8).
       flip-flop cannot load ``repeat``. A
       second one must capture bit 6 in the
       pipe domain, and that path is a
       ring-to-pipe crossing that the qualified
       crossing of the configuration does not
       name.
Q3     An ECO changes RTL and tests by patches   serious   Patches in ``eco/revb/``, applied by      ``signoff lock`` and the bench of
       on copies, and the testbench is locked.             make to copies in ``build/revb/`` and     every level, and the release run
       A define written into the released RTL              named by ``design_revb.json``. The cases  rebuilding the released DEFs with
       and testbench in place makes sign-off's             of revision B go into existing runs       their SHA-256
       lock check fail on every level, and                 (section 15.4).
       locking again would change an input of
       the released levels. The bench already
       has twelve runs, the most that the
       sign-off command takes.
Q4     The scan shift and reset checks read the  serious   Revision B writes its own chain file      scan shift and reset checks of
       baseline's chain file. With it, the                 from the patched DEF, with the inversion  revision B, and the map's bad case
       chain that gains a flip-flop fails the              of each hop recomputed, and a map from
       scan shift check. With a new file that              each used spare flip-flop to the RTL
       names ``spare_5_5_flop``, the RTL reset             register that it implements, with a bad
       run forces and tests a register that the            case (sections 15.8 and 15.11).
       RTL does not have, and does not compile.
Q5     Cutting each old driver off makes each    minor     A fix may keep the old driver and         spare use by tile in the ECO note,
       lane's change rebuild the armed                     combine new terms with it. Revision B     and the timing of the ``repeat`` net
       flip-flop's whole next state, about nine            does so with two or three cells a lane    to the eight lanes
       inputs and more than eight gates, more              in its own tile. The distances are
       than one group holds. The plan's 44 to              restated (section 15.5).
       191 um was the range of x of the armed
       flip-flops, not their distance from
       ``INJECT``, which is 10 to 139 um
       (Manhattan).
=====  ========================================  ========  ========================================  ====================================

That review found the behaviour of ``repeat`` consistent with the register
rules (disarm, arming another lane, injection on the write and on the
retired read, double errors and the pipe-domain reset). It estimated the
wire delay of the ``repeat`` net at about 100 ps, found 523 to 723 of the
1,312 M6 tracks over each SRAM in use, and saw no source line numbers in
the synthesized netlist. These were read, not run. Routing with every other
net held, hold at FF with no new cells, and the mask comparison stay with
revision B's patch run and its own checks (TBE specification, section
15.11).

The mends of revision B for the credit check, the reset of the ingress
and the timing of ``scan_en`` (TBE specification, section 15.1) were
reviewed in the same way, with the patched layout, its timing reports and
simulations of the RTL. The findings are listed below.

=====  ========================================  ========  ========================================  ====================================
ID     Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ====================================
Q6     Setup at SS falls to +10.0 ps against     serious   In lanes 1, 3, 5 and 7 the credit's two   sign-off slack of ``tbe-revb``,
       revision B's own target of +25 ps. Lane             gates come from the group beside the      ``make revb-credit-paths``
       5's credit flip-flop reaches its group              credit flip-flop and its logic pin, lane
       some 20 um away and back, into the                  5's ``older_outstanding`` launches on
       tracker's occupancy logic.                          its capture registers' branch, and lane
                                                           5's credit flip-flop moves to a leaf
                                                           near the mean: +33.2 ps at SS (section
                                                           15.5, run revb-3).
Q7     With the minimum three-cycle reset, a     serious   Revision B needs ``rst_pipe_n`` low for   ``pipe_reset`` run, with pulses of 3,
       write or marker launched at the third               at least four cycles, so that the fourth  4 and 5 cycles in every phase
       edge after the fall reaches the pipe                edge comes before the rise (TBE ports
       one edge after the rise, where a pipe               and registers, section 8.1; integration
       that left reset with the raw port                   notes, section 2).
       takes it.
Q8     The notice flip-flop held the inverse of  serious   Its D takes the old D, and an inverter    ``make revb-equiv``, exit 0 on both
       its RTL register, so the equivalence                of its QN gives the notice, with the      jobs
       proof, which pairs registers, ended                 same cell count (section 15.5).
       undecided twice.
Q9     The bench still assumed the two-edge      serious   The bench patch follows revision B's      bench, coverage and mutants of
       reset, and no case put a stray credit               timing and adds both cases (section       ``tbe-revb``
       at a write's launch, so a mutant that               15.4).
       restores revision A's credit check
       survived.
Q10    Timing ``scan_en`` in the shared shift    serious   Kept for every level, as the cause lies   slack checks of ``tbe-eco`` and
       constraints makes the frozen layouts of             in the shared constraints. The misses     ``tbe-fast``, rows of
       release 1.3 and of the grade miss hold              stand in ``signoff/pending`` with their   ``signoff/pending``
       at bus_out_data scan enables.                       figures (section 15.3).
Q11    Texts named the count's clock leaf for    minor     Corrected.                                --
       the new flip-flops and a two-flop
       synchronizer for the pipe.
=====  ========================================  ========  ========================================  ====================================

That review also ran 400,000 random cycles of the link against a model of
the credit rule with no mismatch, compared the spare logic of each lane,
of ``wr_ready`` and of the notice with the RTL in every state, and found
the new short paths to hold with at least 29.1 ps in shift mode. It did not
simulate ``OUTSTANDING_EPOCHS`` = 4, ring resets or scan capture.

2. Runs
=======

The bench runs named in the table are listed below. Each is self-checking and
prints its FIGURE lines.

==================  ===================================================================
Run                 Traffic
==================  ===================================================================
``workload``        sustained full-broadcast epochs of 32 records, pipes granting each
                    cycle, also the activity for power
``short_epochs``    epochs shorter than the full-rate length
``slow_drain``      pipes with a long marker latency (D = 30)
``sparse``          pipes left out of epochs, and end-of-epoch records with an empty
                    mask
``pipe_reset``      pipe-domain reset alone in mid-traffic, with writes outstanding and
                    ring accesses in flight
``ring_reset``      ring-domain reset alone during pipe-register accesses, and the
                    shortest pipe-domain reset during a ring access
``stray``           credits and egress reports with nothing outstanding or the wrong
                    version
``long_epoch``      a legal 256-record epoch and an over-long one
``ecc``             single and double errors injected on the write and on the retired
                    read, every bit position in every lane, corrections read over the
                    ring, and ``CORRECTED`` of lane 4 driven to saturation
``stress``          every epoch slot in use, a lane full of closed epochs, random
                    credit stalls and register traffic throughout
``ring_rules``      ring requests that break the master rule, frames of other nodes
==================  ===================================================================
