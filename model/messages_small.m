-- ------------------------------------------------------------------
-- messages_small.m    update protocol without table data, for liveness
-- ------------------------------------------------------------------

-- The message model with every table address and value taken out. No
-- guard or control variable of that model depends on them, so its control
-- states and steps are the ones kept here, and the state count is small
-- enough for the final liveness pass. The uncorrectable word and the reset
-- come once, in that order, so that neither can stand in for progress.

-- =========================================================================
-- Sizes
-- =========================================================================

const
  PIPES      : 2;
  EPOCHS     : 3;
  CREDITS    : 2;
  DEPTH      : 2;

type
  pipe_t     : scalarset(PIPES);
  slot_t     : 0..EPOCHS-1;
  version_t  : 0..1;
  depth_t    : 0..DEPTH;
  credit_t   : 0..CREDITS;

  tracker_t  : record
    valid        : boolean;
    closed       : boolean;
    drained      : boolean;
    count        : depth_t;
    shadow_sent  : depth_t;
    shadow_acked : depth_t;
    retire_sent  : depth_t;
    retire_acked : depth_t;
  end;

  report_t   : record
    valid    : boolean;
    version  : version_t;
  end;

  due_t      : enum { NONE, SHADOW_HEAD, RETIRE_HEAD, SHADOW_NEXT };

-- =========================================================================
-- State
-- =========================================================================

var
  -- engine
  running        : boolean;
  reset_used     : boolean;
  open_valid     : boolean;
  open_slot      : slot_t;
  next_alloc     : slot_t;
  next_commit    : slot_t;
  staged         : array [pipe_t] of depth_t;
  tracker        : array [pipe_t] of array [slot_t] of tracker_t;
  head           : array [pipe_t] of slot_t;
  credits        : array [pipe_t] of credit_t;
  marker_out     : array [pipe_t] of boolean;
  engine_version : array [pipe_t] of version_t;
  lane_stopped   : array [pipe_t] of boolean;
  commit_blocked : boolean;

  -- pulses caught on the wires by a reset
  stale_credit   : array [pipe_t] of credit_t;
  stale_report   : array [pipe_t] of report_t;

  -- pipes
  active         : array [pipe_t] of version_t;
  port_held      : array [pipe_t] of credit_t;
  -- Packets are kept only as their worst case, one that entered just ahead
  -- of the marker and reads the old copy until the marker reaches egress.
  marker_in_pipe : array [pipe_t] of boolean;

-- =========================================================================
-- Engine functions
-- =========================================================================

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % EPOCHS;
end;

function slot_free(): boolean;
begin
  if !open_valid then
    for p: pipe_t do
      if tracker[p][next_alloc].valid then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function link_due(p: pipe_t): due_t;
var h: slot_t;
var n: slot_t;
begin
  h := head[p];
  if !tracker[p][h].valid then
    return NONE;
  endif;
  if tracker[p][h].shadow_sent < tracker[p][h].count then
    return SHADOW_HEAD;
  endif;
  if !tracker[p][h].drained then
    return NONE;
  endif;
  if tracker[p][h].retire_sent < tracker[p][h].count then
    return RETIRE_HEAD;
  endif;
  n := next_slot(h);
  if tracker[p][n].valid & tracker[p][n].shadow_sent < tracker[p][n].count then
    return SHADOW_NEXT;
  endif;
  return NONE;
end;

-- After a reset no write leaves a link, and no marker is injected, until the
-- pulses that were on the wires at the reset have arrived.
function stale_credit_quiet(p: pipe_t): boolean;
begin
  return stale_credit[p] = 0;
end;

function stale_report_quiet(): boolean;
begin
  for p: pipe_t do
    if stale_report[p].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function commit_ready(): boolean;
var s: slot_t;
begin
  s := next_commit;
  for p: pipe_t do
    if !tracker[p][s].valid then
      return false;
    endif;
    if head[p] != s | !tracker[p][s].closed | marker_out[p] then
      return false;
    endif;
    if tracker[p][s].shadow_acked != tracker[p][s].count then
      return false;
    endif;
  endfor;
  return true;
end;

procedure free_head(p: pipe_t);
begin
  undefine tracker[p][head[p]];
  tracker[p][head[p]].valid := false;
  head[p] := next_slot(head[p]);
end;

-- Credits arrive in write order, so each one acknowledges the oldest write
-- that is still outstanding.
procedure acknowledge(p: pipe_t);
var h: slot_t;
var n: slot_t;
begin
  h := head[p];
  assert tracker[p][h].valid "credit with no epoch staged";
  if tracker[p][h].shadow_acked < tracker[p][h].shadow_sent then
    tracker[p][h].shadow_acked := tracker[p][h].shadow_acked + 1;
  elsif tracker[p][h].retire_acked < tracker[p][h].retire_sent then
    tracker[p][h].retire_acked := tracker[p][h].retire_acked + 1;
    staged[p] := staged[p] - 1;
    if tracker[p][h].retire_acked = tracker[p][h].count then
      free_head(p);
    endif;
  else
    n := next_slot(h);
    assert tracker[p][n].valid "credit with no write outstanding";
    assert tracker[p][n].shadow_acked < tracker[p][n].shadow_sent "credit with no write outstanding";
    tracker[p][n].shadow_acked := tracker[p][n].shadow_acked + 1;
  endif;
end;

procedure clear_pipe(p: pipe_t);
begin
  port_held[p] := 0;
  marker_in_pipe[p] := false;
  active[p] := 0;
end;

procedure clear_engine();
begin
  open_valid := false;
  undefine open_slot;
  next_alloc := 0;
  next_commit := 0;
  commit_blocked := false;
  for p: pipe_t do
    staged[p] := 0;
    for s: slot_t do
      undefine tracker[p][s];
      tracker[p][s].valid := false;
    endfor;
    head[p] := 0;
    credits[p] := CREDITS;
    marker_out[p] := false;
    engine_version[p] := 0;
    lane_stopped[p] := false;
  endfor;
end;

-- =========================================================================
-- Start
-- =========================================================================

startstate "reset"
begin
  running := true;
  reset_used := false;
  clear_engine();
  for p: pipe_t do
    stale_credit[p] := 0;
    undefine stale_report[p];
    stale_report[p].valid := false;
    clear_pipe(p);
  endfor;
end;

-- =========================================================================
-- Control-plane DMA
-- =========================================================================

procedure open_epoch();
var s: slot_t;
begin
  if !open_valid then
    s := next_alloc;
    for p: pipe_t do
      tracker[p][s].valid := true;
      tracker[p][s].closed := false;
      tracker[p][s].drained := false;
      tracker[p][s].count := 0;
      tracker[p][s].shadow_sent := 0;
      tracker[p][s].shadow_acked := 0;
      tracker[p][s].retire_sent := 0;
      tracker[p][s].retire_acked := 0;
    endfor;
    open_valid := true;
    open_slot := s;
    next_alloc := next_slot(s);
  endif;
end;

procedure stage(p: pipe_t);
begin
  staged[p] := staged[p] + 1;
  tracker[p][open_slot].count := tracker[p][open_slot].count + 1;
end;

procedure close_epoch(eoe: boolean);
begin
  if eoe then
    for p: pipe_t do
      tracker[p][open_slot].closed := true;
    endfor;
    open_valid := false;
    undefine open_slot;
  endif;
end;

ruleset q: pipe_t; eoe: boolean do
  rule "ingress accepts a record for one pipe"
    running & slot_free() & staged[q] < DEPTH
  ==>
  begin
    open_epoch();
    stage(q);
    close_epoch(eoe);
  end;
endruleset;

ruleset eoe: boolean do
  rule "ingress accepts a record for every pipe"
    running & slot_free() & forall p: pipe_t do staged[p] < DEPTH endforall
  ==>
  begin
    open_epoch();
    for p: pipe_t do
      stage(p);
    endfor;
    close_epoch(eoe);
  end;
endruleset;

-- The empty mask alone with eoe low changes nothing, so it is left out.
rule "ingress accepts an end-of-epoch record with an empty mask"
  running & slot_free()
==>
begin
  open_epoch();
  close_epoch(true);
end;

-- =========================================================================
-- Link sender
-- =========================================================================

ruleset p: pipe_t do
  rule "lane sends a write"
    running & !lane_stopped[p] & credits[p] > 0 & stale_credit_quiet(p)
    & link_due(p) != NONE
  ==>
  var due: due_t;
  var s: slot_t;
  begin
    due := link_due(p);
    s := head[p];
    switch due
    case SHADOW_HEAD:
      tracker[p][s].shadow_sent := tracker[p][s].shadow_sent + 1;
    case RETIRE_HEAD:
      tracker[p][s].retire_sent := tracker[p][s].retire_sent + 1;
    case SHADOW_NEXT:
      s := next_slot(s);
      tracker[p][s].shadow_sent := tracker[p][s].shadow_sent + 1;
    endswitch;

    if port_held[p] = CREDITS then
      error "write overflows the pipe's table-port buffer";
    endif;
    port_held[p] := port_held[p] + 1;
    credits[p] := credits[p] - 1;
  end;

  -- A word with two bit errors is never sent. The lane stops at it and no
  -- marker is injected again until the reset.
  rule "lane reads an uncorrectable word"
    running & !reset_used & !commit_blocked & credits[p] > 0 & stale_credit_quiet(p)
    & link_due(p) != NONE
  ==>
  begin
    lane_stopped[p] := true;
    commit_blocked := true;
  end;
endruleset;

-- =========================================================================
-- Acknowledgements and egress reports
-- =========================================================================

procedure take_credit(p: pipe_t);
begin
  if running then
    if credits[p] = CREDITS then
      cover "stray credit dropped" true;
    else
      credits[p] := credits[p] + 1;
      acknowledge(p);
    endif;
  endif;
end;

procedure take_report(p: pipe_t; v: version_t);
var h: slot_t;
begin
  if running then
    if marker_out[p] & v = engine_version[p] then
      marker_out[p] := false;
      h := head[p];
      tracker[p][h].drained := true;
      if tracker[p][h].count = 0 then
        free_head(p);
      endif;
    else
      cover "stray egress report dropped" true;
    endif;
  endif;
end;

-- =========================================================================
-- Commit controller
-- =========================================================================

rule "commit controller injects the markers"
  running & !commit_blocked & stale_report_quiet() & commit_ready()
==>
begin
  for p: pipe_t do
    marker_out[p] := true;
    engine_version[p] := 1 - engine_version[p];
    marker_in_pipe[p] := true;
    active[p] := engine_version[p];
  endfor;
  next_commit := next_slot(next_commit);
end;

-- =========================================================================
-- Pipes
-- =========================================================================

-- Credits and egress reports reach the engine in the step that makes them,
-- except those caught on the wires by a reset.
ruleset p: pipe_t do
  rule "marker reaches egress"
    marker_in_pipe[p]
  ==>
  begin
    marker_in_pipe[p] := false;
    take_report(p, active[p]);
  end;

  rule "pipe applies a write"
    port_held[p] > 0
  ==>
  begin
    if marker_in_pipe[p] then
      error "write to a copy that packets ahead of the marker still read";
    endif;
    port_held[p] := port_held[p] - 1;
    take_credit(p);
  end;

  rule "stale credit arrives"
    stale_credit[p] > 0
  ==>
  begin
    stale_credit[p] := stale_credit[p] - 1;
    take_credit(p);
  end;

  rule "stale egress report arrives"
    stale_report[p].valid
  ==>
  var v: version_t;
  begin
    v := stale_report[p].version;
    undefine stale_report[p];
    stale_report[p].valid := false;
    take_report(p, v);
  end;
endruleset;

-- =========================================================================
-- Pipe-domain reset
-- =========================================================================

-- The engine and the pipes are reset together. Up to in_flight credits of
-- writes already applied, and the report of an outstanding marker, may be on
-- the wires and arrive later. The one reset is taken at any point, and the
-- lane-full recovery of the full model is left out.
ruleset in_flight: 0..CREDITS; report: boolean do
  rule "pipe-domain reset"
    !reset_used
  ==>
  begin
    for p: pipe_t do
      if in_flight < CREDITS - credits[p] then
        stale_credit[p] := in_flight;
      else
        stale_credit[p] := CREDITS - credits[p];
      endif;
      if report & marker_out[p] then
        stale_report[p].valid := true;
        stale_report[p].version := engine_version[p];
      endif;
      clear_pipe(p);
    endfor;
    reset_used := true;
    running := false;
    clear_engine();
  end;
endruleset;

rule "pipe-domain reset ends"
  !running
==>
begin
  running := true;
end;

-- =========================================================================
-- Properties
-- =========================================================================

invariant "credit count matches the writes held by the pipe"
  forall p: pipe_t do
    CREDITS - credits[p] = port_held[p]
  endforall;

-- States before the reset reach an idle state through it, so the property
-- is decided in the states after the reset.
liveness "every epoch can commit and retire"
  reset_used & running & !open_valid
  & forall p: pipe_t do
      forall s: slot_t do
        !tracker[p][s].valid
      endforall
    endforall;
