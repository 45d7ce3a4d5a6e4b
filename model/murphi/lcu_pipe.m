-- ----------------------------------------------------------------------------
-- lcu_pipe.m : leading ingress, skid FIFO and stall recurrence
-- ----------------------------------------------------------------------------

const
  SKID_DEPTH   : 4;
  CORE_SKID    : 3;
  INTERVAL     : 2;
  LOG_ENTRIES  : 1;
  LANE_SLOTS   : 1;
  LOAD_CREDITS : 2;
  DEFER_PLACES : 3;
  RESOURCES    : 4;
  MAX_PENDING  : 7;
  DRAIN_CYCLES : 16;

type
  State     : enum { RUN, HOLD, ROLLBACK, RESTORE };
  CorePhase : enum { ACTIVE, FLUSHED };
  Event     : enum { NO_EVENT, MISMATCH, CLOSE_REQUEST, COMMIT, HOLD_TOGGLE,
                     RESTORE_DONE };
  Tag       : 0..MAX_PENDING;
  Needs     : 0..15;
  FreeMask  : 0..15;
  SkidIndex : 0..SKID_DEPTH-1;
  SkidCount : 0..SKID_DEPTH;
  Resource  : 0..RESOURCES-1;
  Amount    : 0..3;
  CoreSkid  : 0..CORE_SKID;
  OpenCount : 0..INTERVAL;

  Pipe : record
    -- controller
    state         : State;
    open_count    : OpenCount;
    closing_valid : boolean;
    free          : array [Resource] of Amount;
    lead_stall    : boolean;

    -- Ingress register and skid FIFO. A tag is the number of older bundles
    -- still waiting, so the head must carry 0.
    lin_valid     : boolean;
    lin_tag       : Tag;
    lin_flushed   : boolean;
    skid          : array [SkidIndex] of Tag;
    skid_count    : SkidCount;
    head_needs    : Needs;

    -- leading core
    core_phase    : CorePhase;
    core_skid     : CoreSkid;
    pending       : Tag;
  end;

var
  pipe : Pipe;

-- ----------------------------------------------------------------------------
-- Resources
-- ----------------------------------------------------------------------------

-- Resources are numbered 0 log entries, 1 slots of lane 0, 2 credits of load
-- link 0 and 3 deferred-queue places. Lane 1 and load link 1 are left out
-- because they follow the rule of lane 0 and link 0. The needs bits are
-- writeback, store 0, load 0 and load 1, and load 1 takes a deferred-queue
-- place but no credit.

function capacity(r: Resource): Amount;
begin
  switch r
    case 0: return LOG_ENTRIES;
    case 1: return LANE_SLOTS;
    case 2: return LOAD_CREDITS;
  else
    return DEFER_PLACES;
  endswitch;
end;

function worst_case(r: Resource): Amount;
begin
  if r = 3 then
    return 2;
  endif;
  return 1;
end;

function need(n: Needs; r: Resource): Amount;
begin
  if r = 3 then
    return ((n >> 2) & 1) + ((n >> 3) & 1);
  endif;
  return (n >> r) & 1;
end;

function fits(p: Pipe; n: Needs): boolean;
begin
  for r: Resource do
    if p.free[r] < need(n, r) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Legal inputs
-- ----------------------------------------------------------------------------

function head_valid(p: Pipe): boolean;
begin
  return p.skid_count > 0 | p.lin_valid;
end;

-- After a flush the core sends nothing until its stall pin has been low.
function core_may_send(p: Pipe): boolean;
begin
  if p.pending = MAX_PENDING then
    return false;
  endif;
  if p.core_phase = FLUSHED then
    return !p.lead_stall;
  endif;
  return !p.lead_stall | p.core_skid < CORE_SKID;
end;

function event_possible(p: Pipe; e: Event): boolean;
begin
  switch e
    case MISMATCH:
      return p.state = RUN | p.state = HOLD;
    case CLOSE_REQUEST:
      return !p.closing_valid & p.open_count > 0 & p.open_count < INTERVAL;
    case COMMIT:
      return p.closing_valid & (p.state = RUN | p.state = HOLD);
    case RESTORE_DONE:
      return p.state = RESTORE;
  else
    return true;
  endswitch;
end;

function frees_possible(p: Pipe; m: FreeMask): boolean;
begin
  for r: Resource do
    if ((m >> r) & 1) = 1 & p.free[r] = capacity(r) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

-- One call is one core_clk cycle, and every register takes its next value
-- at the end of it.
procedure clock(var p: Pipe; valid_in: boolean; frees: FreeMask; event: Event);
var
  have_head    : boolean;
  from_skid    : boolean;
  head_tag     : Tag;
  closing_fix  : boolean;
  room         : boolean;
  pop          : boolean;
  next_state   : State;
  resource_low : boolean;
begin
  -- head and pop
  have_head := head_valid(p);
  from_skid := p.skid_count > 0;
  closing_fix := !p.closing_valid & p.open_count > 0
                 & (p.open_count = INTERVAL | event = CLOSE_REQUEST);
  room := p.open_count < INTERVAL | closing_fix;
  pop := have_head & p.state = RUN & fits(p, p.head_needs) & room;
  assert !(have_head & !p.lead_stall & !pop) "pop failed with the stall pin low";

  if pop then
    if from_skid then
      head_tag := p.skid[0];
    else
      head_tag := p.lin_tag;
    endif;
    assert head_tag = 0 "bundle popped out of order";
    for r: Resource do
      p.free[r] := p.free[r] - need(p.head_needs, r);
    endfor;
    undefine p.head_needs;
    if from_skid then
      for i: SkidIndex do
        if i + 1 < p.skid_count then
          p.skid[i] := p.skid[i + 1] - 1;
        endif;
      endfor;
      p.skid_count := p.skid_count - 1;
      undefine p.skid[p.skid_count];
      if p.lin_valid then
        p.lin_tag := p.lin_tag - 1;
      endif;
    endif;
    p.pending := p.pending - 1;
  endif;

  -- push, or drop during rollback and restore
  if p.state = ROLLBACK | p.state = RESTORE then
    if p.state = RESTORE then
      assert !p.lin_valid | p.lin_flushed "bundle dropped after the flush";
    endif;
    undefine p.skid;
    p.skid_count := 0;
    undefine p.head_needs;
    p.pending := 0;
  elsif p.lin_valid & !(pop & !from_skid) then
    assert p.skid_count < SKID_DEPTH "skid FIFO overflow";
    p.skid[p.skid_count] := p.lin_tag;
    p.skid_count := p.skid_count + 1;
  endif;

  -- ingress register from the pins
  if valid_in & p.state != ROLLBACK then
    p.lin_valid := true;
    p.lin_tag := p.pending;
    p.lin_flushed := false;
    p.pending := p.pending + 1;
  elsif valid_in then
    p.lin_valid := true;
    undefine p.lin_tag;
    p.lin_flushed := true;
  else
    p.lin_valid := false;
    undefine p.lin_tag;
    undefine p.lin_flushed;
  endif;

  -- core skid count and flush
  if !p.lead_stall then
    p.core_skid := 0;
    p.core_phase := ACTIVE;
  elsif valid_in then
    p.core_skid := p.core_skid + 1;
  endif;
  if p.state = ROLLBACK then
    p.core_phase := FLUSHED;
    p.core_skid := 0;
  endif;

  -- resource frees
  for r: Resource do
    p.free[r] := p.free[r] + ((frees >> r) & 1);
  endfor;

  -- interval
  if closing_fix then
    p.closing_valid := true;
    if pop then
      p.open_count := 1;
    else
      p.open_count := 0;
    endif;
  elsif pop then
    p.open_count := p.open_count + 1;
  endif;
  if event = COMMIT then
    p.closing_valid := false;
  endif;

  -- controller state
  next_state := p.state;
  switch p.state
    case RUN:
      if event = MISMATCH then
        next_state := ROLLBACK;
      elsif event = HOLD_TOGGLE then
        next_state := HOLD;
      endif;
    case HOLD:
      if event = MISMATCH then
        next_state := ROLLBACK;
      elsif event = HOLD_TOGGLE then
        next_state := RUN;
      endif;
    case ROLLBACK:
      next_state := RESTORE;
      p.open_count := 0;
      p.closing_valid := false;
    case RESTORE:
      if event = RESTORE_DONE then
        next_state := RUN;
      endif;
  endswitch;
  p.state := next_state;

  -- stall forecast for the next cycle
  resource_low := false;
  for r: Resource do
    if p.free[r] < worst_case(r) then
      resource_low := true;
    endif;
  endfor;
  p.lead_stall := p.state != RUN
                  | p.skid_count > 0
                  | resource_low
                  | (p.open_count = INTERVAL & p.closing_valid);
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

-- Runs from a copy of the state with the core quiet, every resource freed,
-- closes committed, holds and restores ended, and each new head given the
-- worst-case needs.
function drains(p: Pipe): boolean;
var
  copy      : Pipe;
  frees  : FreeMask;
  event  : Event;
begin
  copy := p;
  for cycle: 1..DRAIN_CYCLES do
    if copy.state = RUN & !copy.lead_stall & copy.skid_count = 0 & !copy.lin_valid then
      return true;
    endif;
    if head_valid(copy) & isundefined(copy.head_needs) then
      copy.head_needs := 15;
    endif;
    frees := 0;
    for r: Resource do
      if copy.free[r] < capacity(r) then
        frees := frees + (1 << r);
      endif;
    endfor;
    if copy.state = RESTORE then
      event := RESTORE_DONE;
    elsif copy.state = HOLD then
      event := HOLD_TOGGLE;
    elsif copy.closing_valid & copy.state = RUN then
      event := COMMIT;
    else
      event := NO_EVENT;
    endif;
    clock(copy, false, frees, event);
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Reset and rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  pipe.state := RUN;
  pipe.open_count := 0;
  pipe.closing_valid := false;
  for r: Resource do
    pipe.free[r] := capacity(r);
  endfor;
  pipe.lead_stall := true;
  pipe.lin_valid := false;
  undefine pipe.lin_tag;
  undefine pipe.lin_flushed;
  undefine pipe.skid;
  pipe.skid_count := 0;
  undefine pipe.head_needs;
  pipe.core_phase := ACTIVE;
  pipe.core_skid := 0;
  pipe.pending := 0;
end;

-- The needs of a bundle are chosen when it becomes the head, because nothing
-- reads them earlier. This keeps them out of the skid entries.
ruleset needs_in: Needs do
  rule "head needs"
    head_valid(pipe) & isundefined(pipe.head_needs)
  ==>
  begin
    pipe.head_needs := needs_in;
  end;
endruleset;

ruleset valid_in: boolean; frees: FreeMask; event: Event do
  rule "cycle"
    (!valid_in | core_may_send(pipe))
    & (!head_valid(pipe) | !isundefined(pipe.head_needs))
    & frees_possible(pipe, frees)
    & event_possible(pipe, event)
  ==>
  begin
    clock(pipe, valid_in, frees, event);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "skid entries in order"
  forall i: SkidIndex do
    i < pipe.skid_count -> pipe.skid[i] = i
  endforall;

invariant "ingress tag follows the skid FIFO"
  !pipe.lin_valid | pipe.lin_flushed | pipe.lin_tag = pipe.skid_count;

invariant "pipeline drains"
  drains(pipe);
