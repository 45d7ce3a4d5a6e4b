-- ----------------------------------------------------------------------------
-- lcu_msgs.m : store, credit, deferred-load and rollback messages
-- ----------------------------------------------------------------------------

const
  LANE_DEPTH   : 1;
  ORDER_DEPTH  : 2;
  DQ_DEPTH     : 2;
  ST_CREDITS   : 1;
  LD_CREDITS   : 2;
  INTERVAL     : 2;
  IDS          : 2;
  ROLLBACKS    : 1;
  RESTORE_MIN  : 3;
  DEVICE       : 1;
  NO_BUNDLE    : 27;
  DRAIN_CYCLES : 40;
  SEQ_LOW      : -10;
  SEQ_HIGH     : 4;

type
  State   : enum { RUN, ROLLBACK, RESTORE };
  Outcome : enum { NO_OUTCOME, COMMIT, MISMATCH, COMMIT_AND_MISMATCH };
  Addr    : 0..DEVICE;
  Link    : 0..1;
  Id      : 0..IDS-1;
  Seq     : SEQ_LOW..SEQ_HIGH;
  Offset  : 0..SEQ_HIGH;
  Choice  : 0..NO_BUNDLE;
  Field   : 0..2;
  Digit   : 0..2;

  LaneIndex  : 0..LANE_DEPTH-1;
  LaneCount  : 0..LANE_DEPTH;
  OrderIndex : 0..ORDER_DEPTH-1;
  OrderCount : 0..ORDER_DEPTH;
  DqIndex    : 0..DQ_DEPTH-1;
  DqCount    : 0..DQ_DEPTH;
  LdQIndex   : 0..LD_CREDITS-1;
  LdQCount   : 0..LD_CREDITS;
  FilterCount: 0..2*LANE_DEPTH+2;

  Store : record
    addr : Addr;
    seq  : Seq;
  end;

  Lane : record
    entry : array [LaneIndex] of Store;
    count : LaneCount;
  end;

  OrderEntry : record
    seq  : Seq;
    used : array [Link] of boolean;
  end;

  -- one bundle's stores in the release pipeline
  Release : record
    valid : boolean;
    seq   : Seq;
    used  : array [Link] of boolean;
    addr  : array [Link] of Addr;
  end;

  -- clear_flag is the mark of a deferred-load entry
  Load : record
    valid      : boolean;
    addr       : Addr;
    id         : Id;
    seq        : Seq;
    clear_flag : boolean;
  end;

  -- A return is current while the core still waits for its load. The core
  -- gives up the loads of discarded bundles at the final restore beat.
  ReadReturn : record
    valid   : boolean;
    id      : Id;
    current : boolean;
  end;

  Model : record
    -- Sequence numbers count from the committed boundary K = 0, so the
    -- closing interval is [0, open_start).
    state          : State;
    restore_count  : 0..RESTORE_MIN;
    rollbacks_left : 0..ROLLBACKS;
    closing_valid  : boolean;
    open_start     : Offset;
    next_pop       : Offset;

    -- store buffer, order FIFO, filter, release pipeline
    lane           : array [Link] of Lane;
    order          : array [OrderIndex] of OrderEntry;
    order_count    : OrderCount;
    filter         : array [Addr] of FilterCount;
    filter_cleared : boolean;
    st_credit      : array [Link] of 0..ST_CREDITS;
    release_decode : Release;
    release_out    : Release;

    -- deferred loads, load release, outstanding ids, read return
    ld_credit      : 0..LD_CREDITS;
    dq             : array [DqIndex] of Load;
    dq_count       : DqCount;
    last_store     : array [Addr] of boolean;
    ld_out         : Load;
    outstanding    : array [Id] of boolean;
    stale          : array [Id] of boolean;
    rd_pipe        : array [0..1] of ReadReturn;

    -- leading core, with the bundle of each load it waits for
    core_id        : array [Id] of boolean;
    core_seq       : array [Id] of Seq;

    -- L2 and the pins from it
    l2_ld          : array [LdQIndex] of ReadReturn;
    l2_ld_count    : LdQCount;
    pin_ld_credit  : boolean;
    pin_rd         : ReadReturn;
  end;

var
  m : Model;

-- ----------------------------------------------------------------------------
-- Bundles
-- ----------------------------------------------------------------------------

-- A choice below NO_BUNDLE is a bundle of three base-3 digits, st0, st1 and
-- ld0. Digit 0 is disabled and v is address v-1. Address 0 is memory and
-- address 1 is device memory.

function field(b: Choice; f: Field): Digit;
begin
  switch f
    case 0: return b % 3;
    case 1: return (b / 3) % 3;
  else
    return b / 9;
  endswitch;
end;

function has_store(b: Choice): boolean;
begin
  return field(b, 0) != 0 | field(b, 1) != 0;
end;

function free_id(sys: Model): boolean;
begin
  return exists i: Id do !sys.core_id[i] endexists;
end;

function bundle_fits(sys: Model; b: Choice): boolean;
begin
  for k: Link do
    if field(b, k) != 0 & sys.lane[k].count = LANE_DEPTH then
      return false;
    endif;
  endfor;
  -- An order FIFO place is a need of its own, because the two lanes hold
  -- more one-store bundles than the FIFO has entries.
  if has_store(b) & sys.order_count = ORDER_DEPTH then
    return false;
  endif;
  if field(b, 2) != 0 then
    return sys.ld_credit > 0 & sys.dq_count < DQ_DEPTH & free_id(sys);
  endif;
  return true;
end;

function open_count(sys: Model): Offset;
begin
  return sys.next_pop - sys.open_start;
end;

function dq_in_open(sys: Model): boolean;
begin
  return exists i: DqIndex do
    i < sys.dq_count & sys.dq[i].seq >= sys.open_start
  endexists;
end;

function closing_fix(sys: Model; idle: boolean): boolean;
begin
  return !sys.closing_valid & open_count(sys) > 0
         & (open_count(sys) = INTERVAL | idle | dq_in_open(sys));
end;

function pop_possible(sys: Model; b: Choice; idle: boolean): boolean;
begin
  return sys.state = RUN & bundle_fits(sys, b)
         & (open_count(sys) < INTERVAL | closing_fix(sys, idle));
end;

-- ----------------------------------------------------------------------------
-- Sequence numbers
-- ----------------------------------------------------------------------------

-- Numbers at or above the shift move down by it. Numbers below it only keep
-- their order, so they are packed into -1, -2, ... to keep the state finite.

procedure renumber(var v: Seq; present: array [Seq] of boolean; shift: Offset);
var
  rank : 0..SEQ_HIGH - SEQ_LOW + 1;
begin
  if v >= shift then
    v := v - shift;
  else
    rank := 0;
    for u: Seq do
      if u >= v & u < shift & present[u] then
        rank := rank + 1;
      endif;
    endfor;
    v := -rank;
  endif;
end;

procedure normalize(var sys: Model; shift: Offset);
var
  present : array [Seq] of boolean;
begin
  for u: Seq do
    present[u] := false;
  endfor;

  -- collect
  for k: Link do
    for i: LaneIndex do
      if i < sys.lane[k].count then
        present[sys.lane[k].entry[i].seq] := true;
      endif;
    endfor;
  endfor;
  for i: OrderIndex do
    if i < sys.order_count then
      present[sys.order[i].seq] := true;
    endif;
  endfor;
  if sys.release_decode.valid then
    present[sys.release_decode.seq] := true;
  endif;
  if sys.release_out.valid then
    present[sys.release_out.seq] := true;
  endif;
  for i: DqIndex do
    if i < sys.dq_count then
      present[sys.dq[i].seq] := true;
    endif;
  endfor;
  if sys.ld_out.valid then
    present[sys.ld_out.seq] := true;
  endif;

  -- renumber
  for k: Link do
    for i: LaneIndex do
      if i < sys.lane[k].count then
        renumber(sys.lane[k].entry[i].seq, present, shift);
      endif;
    endfor;
  endfor;
  for i: OrderIndex do
    if i < sys.order_count then
      renumber(sys.order[i].seq, present, shift);
    endif;
  endfor;
  if sys.release_decode.valid then
    renumber(sys.release_decode.seq, present, shift);
  endif;
  if sys.release_out.valid then
    renumber(sys.release_out.seq, present, shift);
  endif;
  for i: DqIndex do
    if i < sys.dq_count then
      renumber(sys.dq[i].seq, present, shift);
    endif;
  endfor;
  if sys.ld_out.valid then
    renumber(sys.ld_out.seq, present, shift);
  endif;

  -- The core only needs to know which of its loads are committed.
  for i: Id do
    if sys.core_id[i] then
      if sys.core_seq[i] >= shift then
        sys.core_seq[i] := sys.core_seq[i] - shift;
      else
        sys.core_seq[i] := -1;
      endif;
    endif;
  endfor;
  sys.open_start := sys.open_start - shift;
  sys.next_pop := sys.next_pop - shift;
end;

-- ----------------------------------------------------------------------------
-- Arrival at L2
-- ----------------------------------------------------------------------------

-- The L2 orders accesses by the cycle in which they reach its pins. Stores of
-- one cycle are taken link 0 first. A store and a load of one cycle are
-- unordered, so they must not share an address.

function store_before(s1: Seq; k1: Link; s2: Seq; k2: Link): boolean;
begin
  return s1 < s2 | (s1 = s2 & k1 < k2);
end;

-- older stores arrived, no older load still waiting
procedure check_store_arrival(sys: Model; a: Addr; s: Seq; k: Link);
begin
  for j: Link do
    for i: LaneIndex do
      assert !(i < sys.lane[j].count
               & store_before(sys.lane[j].entry[i].seq, j, s, k))
        "store reached L2 out of program order";
    endfor;
    assert !(sys.release_decode.valid & sys.release_decode.used[j]
             & store_before(sys.release_decode.seq, j, s, k))
      "store reached L2 out of program order";
  endfor;
  for i: DqIndex do
    if i < sys.dq_count then
      assert !(sys.dq[i].addr = a & sys.dq[i].seq <= s)
        "younger store passed an older load";
      assert !(sys.dq[i].seq <= s)
        "store younger than a waiting deferred load reached L2";
    endif;
  endfor;
end;

-- Every older store to the load's address must have arrived in an earlier
-- cycle, and no younger store may arrive with the load. A device load must
-- come from a committed bundle, because a rollback would repeat it, and
-- shares no cycle at L2 with an older store either. Store attributes take no
-- part in the rules of the base revision, so the memory address also stands
-- for a device store in another line.
procedure check_load_arrival(sys: Model; load: Load; stores: Release);
begin
  assert !(load.addr = DEVICE & load.seq >= 0)
    "device load reached L2 before its bundle committed";
  if load.addr = DEVICE then
    for j: Link do
      for i: LaneIndex do
        assert !(i < sys.lane[j].count & sys.lane[j].entry[i].seq < load.seq)
          "device load reached L2 before an older store";
      endfor;
      assert !(sys.release_decode.valid & sys.release_decode.used[j]
               & sys.release_decode.seq < load.seq)
        "device load reached L2 before an older store";
      assert !(stores.valid & stores.used[j] & stores.seq < load.seq)
        "device load reached L2 in one cycle with an older store";
    endfor;
  endif;
  for j: Link do
    assert !(stores.valid & stores.used[j] & stores.seq >= load.seq)
      "load reached L2 in one cycle with a younger store";
    for i: LaneIndex do
      assert !(i < sys.lane[j].count & sys.lane[j].entry[i].addr = load.addr
               & sys.lane[j].entry[i].seq < load.seq)
        "load reached L2 before an older store to its address";
    endfor;
    assert !(sys.release_decode.valid & sys.release_decode.used[j]
             & sys.release_decode.addr[j] = load.addr
             & sys.release_decode.seq < load.seq)
      "load reached L2 before an older store to its address";
    assert !(stores.valid & stores.used[j] & stores.addr[j] = load.addr)
      "store and load to one address reached L2 in one cycle";
  endfor;
end;

procedure l2_take_load(var sys: Model; load: Load);
begin
  for i: LdQIndex do
    assert !(i < sys.l2_ld_count & sys.l2_ld[i].id = load.id)
      "two loads with one id at L2";
  endfor;
  assert !(sys.pin_rd.valid & sys.pin_rd.id = load.id) "two loads with one id at L2";
  assert sys.l2_ld_count < LD_CREDITS "load queue overflow at L2";
  sys.l2_ld[sys.l2_ld_count].valid := true;
  sys.l2_ld[sys.l2_ld_count].id := load.id;
  sys.l2_ld[sys.l2_ld_count].current := true;
  sys.l2_ld_count := sys.l2_ld_count + 1;
end;

-- ----------------------------------------------------------------------------
-- L2
-- ----------------------------------------------------------------------------

procedure l2_serve(var sys: Model; j: LdQIndex);
begin
  sys.pin_rd := sys.l2_ld[j];
  for i: LdQIndex do
    if i >= j & i + 1 < sys.l2_ld_count then
      sys.l2_ld[i] := sys.l2_ld[i + 1];
    endif;
  endfor;
  sys.l2_ld_count := sys.l2_ld_count - 1;
  undefine sys.l2_ld[sys.l2_ld_count];
  sys.pin_ld_credit := true;
end;

-- ----------------------------------------------------------------------------
-- Loads the core waits for
-- ----------------------------------------------------------------------------

-- current copies of the load with id i, from the deferred queue to the core
function copies(sys: Model; i: Id): 0..DQ_DEPTH+LD_CREDITS+4;
var
  n : 0..DQ_DEPTH+LD_CREDITS+4;
begin
  n := 0;
  for j: DqIndex do
    if j < sys.dq_count & sys.dq[j].id = i then
      n := n + 1;
    endif;
  endfor;
  if sys.ld_out.valid & sys.ld_out.id = i then
    n := n + 1;
  endif;
  for j: LdQIndex do
    if j < sys.l2_ld_count & sys.l2_ld[j].current & sys.l2_ld[j].id = i then
      n := n + 1;
    endif;
  endfor;
  if sys.pin_rd.valid & sys.pin_rd.current & sys.pin_rd.id = i then
    n := n + 1;
  endif;
  for j: 0..1 do
    if sys.rd_pipe[j].valid & sys.rd_pipe[j].current & sys.rd_pipe[j].id = i then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Checked after every cycle, so the drain check reports a lost load by
-- name. Only the loads of discarded bundles may vanish, between the end of
-- the ROLLBACK cycle and the final beat.
procedure check_loads(sys: Model);
begin
  for i: Id do
    assert copies(sys, i) <= 1 "load in flight twice";
    assert copies(sys, i) = 0 | sys.core_id[i] "load in flight that the core does not wait for";
    assert !sys.core_id[i] | sys.core_seq[i] >= 0 | copies(sys, i) = 1
      "load of a committed bundle lost";
    assert !sys.core_id[i] | sys.state = RESTORE | copies(sys, i) = 1
      "load lost outside a restore";
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One cycle of the block
-- ----------------------------------------------------------------------------

procedure send_load(var sys: Model; load: Load);
begin
  assert !sys.outstanding[load.id] & !sys.stale[load.id] "load id sent twice";
  assert sys.core_id[load.id]
         & (sys.core_seq[load.id] = load.seq | (sys.core_seq[load.id] < 0 & load.seq < 0))
    "load sent that the core does not wait for";
  assert !sys.ld_out.valid "two loads on the link in one cycle";
  sys.ld_out := load;
  undefine sys.ld_out.clear_flag;
  sys.outstanding[load.id] := true;
end;

-- At the final restore beat the core gives up the loads of bundles at or
-- after the resume count, which is K, and their returns stop being current.
procedure final_beat(var sys: Model);
begin
  for i: Id do
    if sys.core_id[i] & sys.core_seq[i] >= 0 then
      sys.core_id[i] := false;
      undefine sys.core_seq[i];
      for j: LdQIndex do
        if j < sys.l2_ld_count & sys.l2_ld[j].id = i then
          sys.l2_ld[j].current := false;
        endif;
      endfor;
      for j: 0..1 do
        if sys.rd_pipe[j].valid & sys.rd_pipe[j].id = i then
          sys.rd_pipe[j].current := false;
        endif;
      endfor;
    endif;
  endfor;
end;

-- One call is one core_clk cycle. The L2 takes each store, and returns its
-- credit, in the cycle the store reaches its pins.
procedure clock(var sys: Model; b: Choice; outcome: Outcome; idle: boolean);
var
  st_pins     : Release;
  ld_pins     : Load;
  lanes_empty : boolean;
  fix         : boolean;
  restore_end : boolean;
  head        : OrderEntry;
  decide      : boolean;
  decided     : Release;
  pop         : boolean;
  load        : Load;
  seq         : Seq;
  dq_head     : Load;
  at_position : boolean;
  link_taken  : boolean;
  send        : boolean;
  waiting     : DqCount;
  shift       : Offset;
  rd          : ReadReturn;
begin
  -- arrivals at L2
  st_pins := sys.release_out;
  ld_pins := sys.ld_out;
  if st_pins.valid then
    for k: Link do
      if st_pins.used[k] then
        check_store_arrival(sys, st_pins.addr[k], st_pins.seq, k);
      endif;
    endfor;
  endif;
  if ld_pins.valid then
    check_load_arrival(sys, ld_pins, st_pins);
  endif;
  undefine sys.ld_out;
  sys.ld_out.valid := false;
  lanes_empty := sys.lane[0].count = 0 & sys.lane[1].count = 0;
  fix := closing_fix(sys, idle);

  -- RESTORE ends on start-of-cycle values, as in the block.
  restore_end := sys.state = RESTORE & sys.restore_count <= 1 & sys.filter_cleared
                 & forall i: Id do !sys.stale[i] endforall;

  -- The core takes the return of every load it waits for, before, with and
  -- after the flush. The last stale return can reach it in the first cycle in
  -- which it may deliver a bundle again, so a return is matched only against
  -- the loads of bundles delivered in earlier cycles, here before the pop.
  rd := sys.rd_pipe[1];
  if rd.valid then
    if rd.current then
      assert sys.core_id[rd.id] "read return for a load the core does not wait for";
      sys.core_id[rd.id] := false;
      undefine sys.core_seq[rd.id];
    else
      assert !sys.core_id[rd.id] "stale read return taken by the core";
    endif;
  endif;

  -- Deferred-load send, from the start-of-cycle state. A popped bundle with a
  -- load and a send share the one load link. The block gives the link to the
  -- pop while the stall is low and to the send while it is high, so here
  -- either may have it. A clear load may follow the release of the cycle
  -- before, whose stores are in other lines.
  send := false;
  link_taken := b != NO_BUNDLE & field(b, 2) != 0;
  if sys.dq_count > 0 & sys.state != ROLLBACK then
    dq_head := sys.dq[0];
    at_position := true;
    for i: OrderIndex do
      if i < sys.order_count & sys.order[i].seq < dq_head.seq then
        at_position := false;
      endif;
    endfor;
    send := at_position & (!sys.release_decode.valid | dq_head.clear_flag)
            & !link_taken
            & !(dq_head.addr = DEVICE & dq_head.seq >= 0);
  endif;

  -- Store release decision. The oldest entry that is not sent in this cycle
  -- holds back its own bundle's stores and the younger ones.
  waiting := send ? 1 : 0;
  decide := false;
  undefine decided;
  decided.valid := false;
  if sys.order_count > 0 then
    head := sys.order[0];
    decide := head.seq < 0
              & (!head.used[0] | sys.st_credit[0] > 0)
              & (!head.used[1] | sys.st_credit[1] > 0)
              & (sys.dq_count <= waiting | head.seq < sys.dq[waiting].seq);
  endif;
  if decide then
    decided.valid := true;
    decided.seq := head.seq;
    for k: Link do
      decided.used[k] := head.used[k];
      if head.used[k] then
        assert sys.lane[k].entry[0].seq = head.seq "lane and order FIFO disagree";
        decided.addr[k] := sys.lane[k].entry[0].addr;
        sys.st_credit[k] := sys.st_credit[k] - 1;
        for i: LaneIndex do
          if i + 1 < sys.lane[k].count then
            sys.lane[k].entry[i] := sys.lane[k].entry[i + 1];
          endif;
        endfor;
        sys.lane[k].count := sys.lane[k].count - 1;
        undefine sys.lane[k].entry[sys.lane[k].count];
      endif;
    endfor;
    for i: OrderIndex do
      if i + 1 < sys.order_count then
        sys.order[i] := sys.order[i + 1];
      endif;
    endfor;
    sys.order_count := sys.order_count - 1;
    undefine sys.order[sys.order_count];
  endif;

  -- send, never of a load pushed in this cycle
  if send then
    send_load(sys, dq_head);
    for i: DqIndex do
      if i + 1 < sys.dq_count then
        sys.dq[i] := sys.dq[i + 1];
      endif;
    endfor;
    sys.dq_count := sys.dq_count - 1;
    undefine sys.dq[sys.dq_count];
  endif;

  -- pop
  pop := b != NO_BUNDLE;
  if pop then
    seq := sys.next_pop;
    for k: Link do
      if field(b, k) != 0 then
        assert sys.lane[k].count < LANE_DEPTH "lane overflow";
        sys.lane[k].entry[sys.lane[k].count].addr := field(b, k) - 1;
        sys.lane[k].entry[sys.lane[k].count].seq := seq;
        sys.lane[k].count := sys.lane[k].count + 1;
      endif;
    endfor;
    if has_store(b) then
      assert sys.order_count < ORDER_DEPTH "order FIFO overflow";
      sys.order[sys.order_count].seq := seq;
      sys.order[sys.order_count].used[0] := field(b, 0) != 0;
      sys.order[sys.order_count].used[1] := field(b, 1) != 0;
      sys.order_count := sys.order_count + 1;
    endif;
    if field(b, 2) != 0 then
      undefine load;
      for i: Id do
        if !sys.core_id[i] & isundefined(load.id) then
          load.id := i;
        endif;
      endfor;

      -- The block raises PROTOCOL on a load id that it still holds. A core
      -- that follows its rules never delivers one.
      assert !sys.outstanding[load.id] & !sys.stale[load.id]
             & !exists j: DqIndex do j < sys.dq_count & sys.dq[j].id = load.id endexists
        "load id reused while the block holds it";
      sys.core_id[load.id] := true;
      sys.core_seq[load.id] := seq;
      load.valid := true;
      load.addr := field(b, 2) - 1;
      load.seq := seq;
      sys.ld_credit := sys.ld_credit - 1;
      if load.addr = DEVICE | sys.filter[load.addr] != 0 then
        load.clear_flag := load.addr != DEVICE
                           & (sys.last_store[0] | sys.last_store[1]) & !sys.last_store[load.addr];
        sys.dq[sys.dq_count] := load;
        sys.dq_count := sys.dq_count + 1;
      else
        send_load(sys, load);
      endif;
    endif;
    for k: Link do
      if field(b, k) != 0 then
        sys.filter[field(b, k) - 1] := sys.filter[field(b, k) - 1] + 1;
      endif;
    endfor;
    if has_store(b) then
      for a: Addr do
        sys.last_store[a] := (field(b, 0) = a + 1) | (field(b, 1) = a + 1);
      endfor;
    endif;
    sys.next_pop := sys.next_pop + 1;
  endif;

  -- interval fix
  if fix then
    sys.closing_valid := true;
    sys.open_start := sys.next_pop - (pop ? 1 : 0);
  endif;

  -- Release pipeline and filter. A clear takes priority over the decrement
  -- of the same cycle, or the count would go below zero.
  if sys.state != RUN & lanes_empty then
    for a: Addr do
      sys.filter[a] := 0;
    endfor;
    sys.filter_cleared := true;
  elsif sys.release_decode.valid then
    for k: Link do
      if sys.release_decode.used[k] then
        assert sys.filter[sys.release_decode.addr[k]] > 0 "filter count below zero";
        sys.filter[sys.release_decode.addr[k]] := sys.filter[sys.release_decode.addr[k]] - 1;
      endif;
    endfor;
  endif;
  if st_pins.valid then
    for k: Link do
      if st_pins.used[k] then
        assert sys.st_credit[k] < ST_CREDITS "store credit overflow";
        sys.st_credit[k] := sys.st_credit[k] + 1;
      endif;
    endfor;
  endif;
  sys.release_out := sys.release_decode;
  sys.release_decode := decided;
  if !sys.release_out.valid then
    undefine sys.release_out;
    sys.release_out.valid := false;
  endif;

  -- load at the pins reaches L2
  if ld_pins.valid then
    l2_take_load(sys, ld_pins);
  endif;

  -- Read return toward the core. A stale return clears its stale bit and is
  -- forwarded like any other.
  sys.rd_pipe[1] := sys.rd_pipe[0];
  undefine sys.rd_pipe[0];
  sys.rd_pipe[0].valid := false;
  if sys.pin_rd.valid then
    if sys.stale[sys.pin_rd.id] then
      sys.stale[sys.pin_rd.id] := false;
    else
      assert sys.outstanding[sys.pin_rd.id] "read return for an id the block does not hold";
      sys.outstanding[sys.pin_rd.id] := false;
    endif;
    sys.rd_pipe[0] := sys.pin_rd;
  endif;
  undefine sys.pin_rd;
  sys.pin_rd.valid := false;

  -- credits from the pins
  if sys.pin_ld_credit then
    assert sys.ld_credit < LD_CREDITS "load credit overflow";
    sys.ld_credit := sys.ld_credit + 1;
  endif;
  sys.pin_ld_credit := false;

  -- controller
  shift := 0;
  switch sys.state
    case RUN:
      if outcome = COMMIT | outcome = COMMIT_AND_MISMATCH then
        shift := sys.open_start;
        sys.closing_valid := false;
      endif;
      if outcome = MISMATCH | outcome = COMMIT_AND_MISMATCH then
        sys.state := ROLLBACK;
        sys.rollbacks_left := sys.rollbacks_left - 1;
      endif;

    case ROLLBACK:
      for k: Link do
        while sys.lane[k].count > 0 & sys.lane[k].entry[sys.lane[k].count - 1].seq >= 0 do
          sys.lane[k].count := sys.lane[k].count - 1;
          undefine sys.lane[k].entry[sys.lane[k].count];
        endwhile;
      endfor;
      while sys.order_count > 0 & sys.order[sys.order_count - 1].seq >= 0 do
        sys.order_count := sys.order_count - 1;
        undefine sys.order[sys.order_count];
      endwhile;

      -- Deferred loads of committed bundles lead the queue and stay.
      while sys.dq_count > 0 & sys.dq[sys.dq_count - 1].seq >= 0 do
        sys.dq_count := sys.dq_count - 1;
        undefine sys.dq[sys.dq_count];
        assert sys.ld_credit < LD_CREDITS "load credit overflow";
        sys.ld_credit := sys.ld_credit + 1;
      endwhile;
      for a: Addr do
        sys.last_store[a] := false;
      endfor;

      -- Every id in flight becomes stale, those of committed bundles too.
      -- The outstanding table is cleared at the same edge, so a send of this
      -- cycle would be neither outstanding nor stale.
      for i: Id do
        sys.stale[i] := sys.stale[i] | (sys.outstanding[i] & !(send & dq_head.id = i));
        sys.outstanding[i] := false;
      endfor;
      sys.next_pop := 0;
      sys.open_start := 0;
      sys.closing_valid := false;
      sys.state := RESTORE;
      sys.restore_count := RESTORE_MIN;

    case RESTORE:
      -- final beat at the leading pins in the cycle that starts with 1
      if sys.restore_count = 1 then
        final_beat(sys);
      endif;
      if sys.restore_count > 0 then
        sys.restore_count := sys.restore_count - 1;
      endif;
      if restore_end then
        sys.state := RUN;
        sys.filter_cleared := false;
      endif;
  endswitch;

  normalize(sys, shift);
  check_loads(sys);
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

function quiet(sys: Model): boolean;
begin
  return sys.state = RUN & sys.next_pop = 0 & sys.order_count = 0
         & sys.dq_count = 0 & sys.l2_ld_count = 0
         & !sys.release_decode.valid & !sys.release_out.valid & !sys.ld_out.valid
         & !sys.pin_rd.valid & !sys.rd_pipe[0].valid & !sys.rd_pipe[1].valid
         & forall i: Id do !sys.outstanding[i] & !sys.stale[i] & !sys.core_id[i] endforall;
end;

-- Runs from a copy of the state with no new bundles, every closing interval
-- committed, idle closes, and an L2 that acts as soon as its pins are free.
function drains(sys: Model): boolean;
var
  copy : Model;
begin
  copy := sys;
  for cycle: 1..DRAIN_CYCLES do
    if quiet(copy) then
      return true;
    endif;
    if copy.l2_ld_count > 0 & !copy.pin_rd.valid & !copy.pin_ld_credit then
      l2_serve(copy, 0);
    endif;
    clock(copy, NO_BUNDLE, (copy.state = RUN & copy.closing_valid) ? COMMIT : NO_OUTCOME,
          closing_fix(copy, true));
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The credit counters start full, as after the L2's first pulses.
startstate "reset"
begin
  undefine m;
  m.state := RUN;
  m.restore_count := 0;
  m.rollbacks_left := ROLLBACKS;
  m.closing_valid := false;
  m.open_start := 0;
  m.next_pop := 0;
  for k: Link do
    m.lane[k].count := 0;
    m.st_credit[k] := ST_CREDITS;
  endfor;
  m.order_count := 0;
  for a: Addr do
    m.filter[a] := 0;
  endfor;
  m.filter_cleared := false;
  m.release_decode.valid := false;
  m.release_out.valid := false;
  m.ld_credit := LD_CREDITS;
  m.dq_count := 0;
  for a: Addr do
    m.last_store[a] := false;
  endfor;
  m.ld_out.valid := false;
  for i: Id do
    m.outstanding[i] := false;
    m.stale[i] := false;
    m.core_id[i] := false;
  endfor;
  m.rd_pipe[0].valid := false;
  m.rd_pipe[1].valid := false;
  m.l2_ld_count := 0;
  m.pin_ld_credit := false;
  m.pin_rd.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset b: Choice; outcome: Outcome; idle: boolean do
  rule "cycle"
    (b = NO_BUNDLE | (b != 0 & pop_possible(m, b, idle)))
    & (outcome = NO_OUTCOME | m.state = RUN)
    & (outcome = NO_OUTCOME | outcome = MISMATCH | m.closing_valid)
    & (outcome = NO_OUTCOME | outcome = COMMIT | m.rollbacks_left > 0)
    & (!idle | (!m.closing_valid & open_count(m) > 0 & open_count(m) < INTERVAL))
  ==>
  begin
    clock(m, b, outcome, idle);
  end;
endruleset;

-- A load waits at L2 for any number of cycles.
ruleset j: LdQIndex do
  rule "L2 returns a load"
    j < m.l2_ld_count & !m.pin_rd.valid & !m.pin_ld_credit
  ==>
  begin
    l2_serve(m, j);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every credit is held by the block, by the L2, on the pins, or by a request
-- in flight.
function store_credits(sys: Model; k: Link): 0..4*ST_CREDITS;
var
  n : 0..4*ST_CREDITS;
begin
  n := sys.st_credit[k];
  if sys.release_decode.valid & sys.release_decode.used[k] then
    n := n + 1;
  endif;
  if sys.release_out.valid & sys.release_out.used[k] then
    n := n + 1;
  endif;
  return n;
end;

function load_credits(sys: Model): 0..4*LD_CREDITS+DQ_DEPTH;
var
  n : 0..4*LD_CREDITS+DQ_DEPTH;
begin
  n := sys.ld_credit + sys.dq_count + sys.l2_ld_count;
  if sys.pin_ld_credit then
    n := n + 1;
  endif;
  if sys.ld_out.valid then
    n := n + 1;
  endif;
  return n;
end;

function held_stores(sys: Model; a: Addr): FilterCount;
var
  n : FilterCount;
begin
  n := 0;
  for k: Link do
    for i: LaneIndex do
      if i < sys.lane[k].count & sys.lane[k].entry[i].addr = a then
        n := n + 1;
      endif;
    endfor;
    if sys.release_decode.valid & sys.release_decode.used[k]
       & sys.release_decode.addr[k] = a then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "filter covers every held store"
  forall a: Addr do
    m.filter[a] >= held_stores(m, a)
  endforall;

invariant "store credits conserved"
  forall k: Link do
    store_credits(m, k) = ST_CREDITS
  endforall;

invariant "load credits conserved"
  load_credits(m) = LD_CREDITS;

invariant "pipeline drains"
  drains(m);

-- ----------------------------------------------------------------------------
-- Collisions that must be reached
-- ----------------------------------------------------------------------------

function kept_deferred(sys: Model; a: Addr): boolean;
begin
  return exists j: DqIndex do
    j < sys.dq_count & sys.dq[j].seq < 0 & sys.dq[j].addr = a
  endexists;
end;

function kept_at_l2(sys: Model): boolean;
begin
  return exists j: LdQIndex do
    j < sys.l2_ld_count & sys.core_id[sys.l2_ld[j].id] & sys.core_seq[sys.l2_ld[j].id] < 0
  endexists;
end;

-- A run sized without a rollback has no rollback collision to reach.
cover "rollback keeps a deferred load"
  ROLLBACKS = 0 | (m.state = ROLLBACK & kept_deferred(m, 0));

cover "rollback keeps a deferred device load"
  ROLLBACKS = 0 | (m.state = ROLLBACK & kept_deferred(m, DEVICE));

cover "rollback keeps a load at L2 and a deferred load"
  ROLLBACKS = 0
  | (m.state = ROLLBACK & kept_at_l2(m) & (kept_deferred(m, 0) | kept_deferred(m, DEVICE)));

cover "kept load sent during the restore"
  ROLLBACKS = 0 | (m.state = RESTORE & m.ld_out.valid);

cover "kept device load sent during the restore"
  ROLLBACKS = 0 | (m.state = RESTORE & m.ld_out.valid & m.ld_out.addr = DEVICE);

cover "return of a kept load reaches the core after the flush"
  ROLLBACKS = 0
  | (m.state = RESTORE & m.rd_pipe[1].valid & m.rd_pipe[1].current
     & m.core_seq[m.rd_pipe[1].id] < 0);

cover "return of a given-up load reaches the core in RUN"
  ROLLBACKS = 0 | (m.state = RUN & m.rd_pipe[1].valid & !m.rd_pipe[1].current);

-- A fresh load belongs to the open interval, so this load was deferred.
cover "clear load sent beside the release of the cycle before"
  m.ld_out.valid & m.ld_out.seq < m.open_start
  & m.release_out.valid & m.release_out.seq < m.ld_out.seq;

cover "release decided in the cycle of the send it waited for"
  m.ld_out.valid & m.release_decode.valid & m.release_decode.seq >= m.ld_out.seq;

-- Only a lane with more entries than its link has credits reaches this.
cover "committed bundle held back by a store credit"
  ST_CREDITS >= LANE_DEPTH
  | (m.order_count > 0 & m.order[0].seq < 0
     & exists k: Link do m.order[0].used[k] & m.st_credit[k] = 0 endexists);
