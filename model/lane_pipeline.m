-- ------------------------------------------------------------------
-- lane_pipeline.m    one staging lane, cycle by cycle
-- ------------------------------------------------------------------

-- =========================================================================
-- Sizes
-- =========================================================================

const
  DEPTH      : 3;
  EPOCHS     : 3;
  CREDITS    : 2;
  READ_AHEAD : 2;

type
  word_t     : 0..DEPTH-1;
  count_t    : 0..DEPTH;
  ack_t      : 0..2*DEPTH;
  slot_t     : 0..EPOCHS-1;
  phase_t    : 0..2;
  credit_t   : 0..CREDITS;
  offer_t    : enum { NO_RECORD, ENTRY, ENTRY_EOE, EMPTY_EOE };

  tracker_t  : record
    valid    : boolean;
    start    : word_t;
    count    : count_t;
    closed   : boolean;
    acks     : ack_t;
    drained  : boolean;
  end;

  -- slot and word travel with each read as checker data
  read_t     : record
    valid    : boolean;
    retire   : boolean;
    slot     : slot_t;
    word     : word_t;
  end;

  buffer_t   : record
    length   : 0..READ_AHEAD;
    entry    : array [0..READ_AHEAD-1] of read_t;
  end;

  port_t     : record
    length   : credit_t;
    entry    : array [0..CREDITS-1] of read_t;
  end;

  marker_t   : record
    valid    : boolean;
    slot     : slot_t;
  end;

  ingress_t  : record
    valid    : boolean;
    masked   : boolean;
    eoe      : boolean;
  end;

-- =========================================================================
-- State
-- =========================================================================

var
  phase          : phase_t;

  -- write ingress
  ingress        : ingress_t;
  lane_full      : boolean;

  -- staging SRAM, tag is the epoch slot of each staged word
  tag            : array [word_t] of slot_t;
  write_pointer  : word_t;
  staged         : count_t;

  -- epoch tracker
  tracker        : array [slot_t] of tracker_t;
  head           : slot_t;
  alloc          : slot_t;
  open_valid     : boolean;
  open_slot      : slot_t;

  -- read sequencer and read path
  read_slot      : slot_t;
  read_retire    : boolean;
  read_index     : count_t;
  sram_out       : read_t;
  read_register  : read_t;
  read_ahead     : buffer_t;

  -- link sender and commit stages
  link_out       : read_t;
  credits        : credit_t;
  credit_port    : read_t;
  egress_port    : marker_t;
  shadow_done    : boolean;
  next_commit    : slot_t;
  marker_out     : boolean;
  marker_port    : marker_t;

  -- pipe
  pipe_buffer    : port_t;
  pipe_credit    : read_t;
  pipe_marker    : marker_t;
  pipe_egress    : marker_t;

  -- link order checker
  reported       : slot_t;
  last_write     : read_t;

-- =========================================================================
-- Functions
-- =========================================================================

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % EPOCHS;
end;

function previous_slot(s: slot_t): slot_t;
begin
  return (s + EPOCHS - 1) % EPOCHS;
end;

function word_at(start: word_t; index: count_t): word_t;
begin
  return (start + index) % DEPTH;
end;

function free_pointer(): word_t;
begin
  return (write_pointer + DEPTH - staged) % DEPTH;
end;

-- No write after S(N) leaves before the egress report of marker N.
function may_send(r: read_t): boolean;
begin
  if r.retire then
    return tracker[r.slot].drained;
  endif;
  if r.slot = head then
    return true;
  endif;
  return tracker[previous_slot(r.slot)].drained;
end;

function commit_condition(): boolean;
var s: slot_t;
begin
  s := next_commit;
  return tracker[s].valid & tracker[s].closed & head = s & !marker_out
         & tracker[s].acks = tracker[s].count;
end;

-- A slot freed under the sequencer counts as finished.
function stream_done(): boolean;
begin
  if !tracker[read_slot].valid then
    return read_retire;
  endif;
  return read_index = tracker[read_slot].count
         & (read_retire | tracker[read_slot].closed);
end;

-- The sequencer moves on to the slot allocated after its own, never to a
-- slot that wrapped round to an older epoch.

function may_advance(): boolean;
var n: slot_t;
begin
  n := next_slot(read_slot);
  return tracker[n].valid & n != alloc;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_marker(var m: marker_t);
begin
  undefine m;
  m.valid := false;
end;

procedure free_head();
begin
  undefine tracker[head];
  tracker[head].valid := false;
  head := next_slot(head);
end;

-- =========================================================================
-- Start
-- =========================================================================

startstate "reset"
begin
  phase := 0;
  undefine ingress;
  ingress.valid := false;
  lane_full := false;
  undefine tag;
  write_pointer := 0;
  staged := 0;
  for s: slot_t do
    undefine tracker[s];
    tracker[s].valid := false;
  endfor;
  head := 0;
  alloc := 0;
  open_valid := false;
  undefine open_slot;
  read_slot := 0;
  read_retire := false;
  read_index := 0;
  clear_read(sram_out);
  clear_read(read_register);
  undefine read_ahead;
  read_ahead.length := 0;
  clear_read(link_out);
  credits := CREDITS;
  clear_read(credit_port);
  clear_marker(egress_port);
  shadow_done := false;
  next_commit := 0;
  marker_out := false;
  clear_marker(marker_port);
  undefine pipe_buffer;
  pipe_buffer.length := 0;
  clear_read(pipe_credit);
  clear_marker(pipe_marker);
  clear_marker(pipe_egress);
  reported := EPOCHS - 1;
  clear_read(last_write);
end;

-- =========================================================================
-- One clock edge
-- =========================================================================

-- The other seven lanes are reduced to their ANDed shadow-done flag (others),
-- which may be low in any cycle. The pipe may apply a write (apply) and
-- report its marker (egress) in any cycle.
ruleset offer: offer_t; apply: boolean; egress: boolean; others: boolean do
  rule "clock edge"
    (offer = NO_RECORD | phase = 0)
    & (!apply | pipe_buffer.length > 0)
    & (!egress | pipe_marker.valid)
    & (!others | shadow_done)
  ==>
  var commit_now    : boolean;
  var done_next     : boolean;
  var old_link      : read_t;
  var old_credit    : read_t;
  var old_egress    : marker_t;
  var old_sram      : read_t;
  var old_read      : read_t;
  var old_marker    : marker_t;
  var occupancy     : 0..READ_AHEAD+2;
  var send          : boolean;
  var written       : boolean;
  var h             : slot_t;
  var s             : slot_t;
  var w             : read_t;
  begin
    -- registered values
    commit_now := shadow_done & others;
    done_next := commit_condition();
    old_link := link_out;
    old_credit := credit_port;
    old_egress := egress_port;
    old_sram := sram_out;
    old_read := read_register;
    old_marker := marker_port;
    occupancy := read_ahead.length;
    if old_sram.valid then
      occupancy := occupancy + 1;
    endif;
    if old_read.valid then
      occupancy := occupancy + 1;
    endif;

    -- pipe: apply, receive, report
    if apply then
      pipe_credit := pipe_buffer.entry[0];
      for i: 0..CREDITS-1 do
        if i + 1 < pipe_buffer.length then
          pipe_buffer.entry[i] := pipe_buffer.entry[i + 1];
        endif;
      endfor;
      pipe_buffer.length := pipe_buffer.length - 1;
      undefine pipe_buffer.entry[pipe_buffer.length];
    else
      clear_read(pipe_credit);
    endif;

    if old_link.valid then
      if old_link.retire then
        assert reported = old_link.slot "retired write before the egress report of its marker";
        assert !(last_write.valid & !last_write.retire & last_write.slot = next_slot(old_link.slot))
          "retired write after a shadow write of the next epoch";
      else
        assert reported = previous_slot(old_link.slot) "shadow write before the egress report of the previous marker";
      endif;
      last_write := old_link;
      assert pipe_buffer.length < CREDITS "write overflows the pipe's table-port buffer";
      pipe_buffer.entry[pipe_buffer.length] := old_link;
      pipe_buffer.length := pipe_buffer.length + 1;
    endif;

    if egress then
      pipe_egress := pipe_marker;
      reported := pipe_marker.slot;
      clear_marker(pipe_marker);
    else
      clear_marker(pipe_egress);
    endif;

    if old_marker.valid then
      assert !pipe_marker.valid "second marker while one is outstanding";
      pipe_marker := old_marker;
    endif;

    -- acknowledgement count
    if old_credit.valid then
      assert credits < CREDITS "credit counter above its limit";
      credits := credits + 1;
      h := head;
      assert tracker[h].valid & old_credit.slot = h "credit acknowledges another epoch";
      if tracker[h].acks < tracker[h].count then
        assert !old_credit.retire "shadow acknowledgement for a retired write";
      else
        assert old_credit.retire & old_credit.word = free_pointer() "record freed before its retired write was acknowledged";
        undefine tag[free_pointer()];
        staged := staged - 1;
      endif;
      tracker[h].acks := tracker[h].acks + 1;
      if tracker[h].acks = 2 * tracker[h].count & tracker[h].drained then
        free_head();
      endif;
    endif;
    credit_port := pipe_credit;

    -- egress report
    if old_egress.valid then
      assert marker_out & old_egress.slot = head "egress report of another epoch";
      marker_out := false;
      tracker[head].drained := true;
      if tracker[head].count = 0 then
        free_head();
      endif;
    endif;
    egress_port := pipe_egress;

    -- link sender
    send := false;
    if read_ahead.length > 0 & credits > 0 then
      send := may_send(read_ahead.entry[0]);
    endif;
    if send then
      if !read_ahead.entry[0].retire & read_ahead.entry[0].slot != head then
        cover "shadow write leaves with the previous epoch unacknowledged" true;
      endif;
      link_out := read_ahead.entry[0];
      for i: 0..READ_AHEAD-1 do
        if i + 1 < read_ahead.length then
          read_ahead.entry[i] := read_ahead.entry[i + 1];
        endif;
      endfor;
      read_ahead.length := read_ahead.length - 1;
      undefine read_ahead.entry[read_ahead.length];
      credits := credits - 1;
    else
      clear_read(link_out);
    endif;

    -- decoder into read-ahead buffer
    if old_read.valid then
      read_ahead.entry[read_ahead.length] := old_read;
      read_ahead.length := read_ahead.length + 1;
    endif;
    read_register := old_sram;

    -- read slots and sequencer
    clear_read(sram_out);
    if occupancy = READ_AHEAD & tracker[read_slot].valid
       & read_index < tracker[read_slot].count then
      cover "read held by a full read-ahead buffer" true;
    endif;
    if phase != 0 & occupancy < READ_AHEAD & tracker[read_slot].valid
       & read_index < tracker[read_slot].count then
      w.valid := true;
      w.retire := read_retire;
      w.slot := read_slot;
      w.word := word_at(tracker[read_slot].start, read_index);
      if isundefined(tag[w.word]) then
        error "read of a word that was already freed";
      endif;
      assert tag[w.word] = read_slot "read of a word from another epoch";
      sram_out := w;
      read_index := read_index + 1;
    elsif stream_done() then
      if !read_retire & tracker[read_slot].valid then
        read_retire := true;
        read_index := 0;
      elsif may_advance() then
        read_slot := next_slot(read_slot);
        read_retire := false;
        read_index := 0;
      endif;
    endif;

    -- write slot and ingress
    if phase = 0 then
      written := false;
      if ingress.valid then
        if ingress.masked & open_valid & tracker[open_slot].count = DEPTH then
          cover "record waits on a lane full of its open epoch" true;
          lane_full := true;
        elsif (!ingress.masked | staged < DEPTH) & (open_valid | !tracker[alloc].valid) then
          written := true;
          if !open_valid then
            s := alloc;
            tracker[s].valid := true;
            tracker[s].start := write_pointer;
            tracker[s].count := 0;
            tracker[s].closed := false;
            tracker[s].acks := 0;
            tracker[s].drained := false;
            open_valid := true;
            open_slot := s;
            alloc := next_slot(s);
          endif;
          if ingress.masked then
            tag[write_pointer] := open_slot;
            write_pointer := (write_pointer + 1) % DEPTH;
            staged := staged + 1;
            tracker[open_slot].count := tracker[open_slot].count + 1;
          endif;
          if ingress.eoe then
            tracker[open_slot].closed := true;
            open_valid := false;
            undefine open_slot;
          endif;
        endif;
      endif;

      if !ingress.valid | written then
        if offer = NO_RECORD then
          undefine ingress;
          ingress.valid := false;
        else
          ingress.valid := true;
          ingress.masked := offer != EMPTY_EOE;
          ingress.eoe := offer != ENTRY;
        endif;
      endif;
    endif;

    -- shadow-done and commit decision
    if commit_now then
      if tracker[next_commit].valid then
        if tracker[next_commit].count = 0 then
          cover "epoch with no records commits" true;
        endif;
      endif;
      marker_port.valid := true;
      marker_port.slot := next_commit;
      marker_out := true;
      next_commit := next_slot(next_commit);
      shadow_done := false;
    else
      clear_marker(marker_port);
      shadow_done := done_next;
    endif;

    phase := (phase + 1) % 3;
  end;
endruleset;

-- =========================================================================
-- Properties
-- =========================================================================

invariant "credit counter within its limit"
  credits <= CREDITS;

function drained(): boolean;
begin
  return !ingress.valid & !open_valid & staged = 0
         & forall s: slot_t do !tracker[s].valid endforall;
end;

liveness "every epoch can retire unless the lane is full"
  drained() | lane_full;
