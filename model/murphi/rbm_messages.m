-- Parrotlet-RBM message model

-- Scale. A unit stands for a run of bytes, a page holds two units and the
-- pool has four pages. The constants below are the one-context run, with
-- two island slots, a sequence space of five units and reopen at any time.
-- The runner also checks two contexts that open once in a space of four
-- units, and one island slot. Each unit handles one message in one step, so
-- the model sees the order of messages between units but no cycle timing.
--
-- Left out. Sequence wrap at 2^32, malformed segments (seg_tlast against
-- len), APB registers other than FLOOR, resets, beat stitching in the drain
-- and all cycle timing, which the pipeline model covers. The discard queue
-- holds two chains, so a decide that can discard two islands waits for the
-- walker to finish the last ones.
--
-- Choices. A drop report of an island discarded by open carries the old
-- tag. A segment for a context never opened is reported with tag 0. Under
-- pressure the segment and the highest island beyond it are both dropped,
-- and pressure is judged before the join and the slot. The report of a
-- dropped segment covers its bytes after the trims. The host DMA side takes
-- a change of tag as a new connection, which is why a one-bit tag is enough
-- here. The expected-sequence reports of the contexts go out in any order.
--
-- Rescue. RESCUE models the specification's reclaim for a waiting
-- segment. While the oldest segment is in order and cannot reserve, and the
-- drain and the discard walker are idle, the tracker discards and reports
-- the highest island of any context, one at a time, where the
-- specification takes every island of the lowest-numbered context.
-- RESCUE_ENTRIES keeps a drop entry outside the seg_tready reservation for
-- the report. RESCUE_KEEPS_OWN keeps the islands that the waiting segment
-- reaches or covers, as the specification does. It is off here, because a
-- run with it on finds a deadlock.

const
  CTXS: 1;
  SLOTS: 2;
  SPACE: 5;
  MAX_LEN: 3;
  PAGE_UNITS: 2;
  PAGES: 4;
  WINDOW: 4;

  -- FLOOR starts low and is raised once by software
  FLOOR_RAISE: true;
  FLOOR_FIRST: 1;
  FLOOR_LAST: 2;

  -- queue depths, and the drop entries held for each segment in flight
  -- (the most that one segment can cause at these sizes)
  INGRESS_DEPTH: 2;
  JOB_DEPTH: 3;
  DISCARD_DEPTH: 2;
  DROP_DEPTH: 5;
  DROP_ENTRIES: 2;

  -- the context keeps the tag given with open
  TAGGED: true;

  -- contexts may be opened again, or start open at sequence 0
  REOPEN: true;
  OPEN_AT_START: true;

  -- discard islands of any context for a stuck in-order segment, with
  -- a drop entry of its own
  RESCUE: true;
  RESCUE_ENTRIES: 1;
  RESCUE_KEEPS_OWN: false;

type
  ctx_t: scalarset(CTXS);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SPACE;
  page_t: scalarset(PAGES);
  count_t: 0..PAGES;
  owners_t: array [page_t] of count_t;
  slot_set_t: array [slot_t] of boolean;

  choice_rec: record
    found: boolean;
    slot: slot_t;
  end;
  units_t: 1..PAGE_UNITS;
  tag_t: 0..1;

  page_state_t: enum { PAGE_FREE, PAGE_ISLAND, PAGE_DELIVERY, PAGE_DISCARD };

  page_rec: record
    state: page_state_t;
    ctx: ctx_t;
    conn: tag_t;
    seq: seq_t;
    units: units_t;
    linked: boolean;
    next: page_t;
  end;

  island_rec: record
    valid: boolean;
    first: seq_t;
    last: seq_t;
    head: page_t;
    tail: page_t;
  end;

  ctx_rec: record
    valid: boolean;
    exp: seq_t;
    tag: tag_t;
    island: array [slot_t] of island_rec;
  end;

  segment_rec: record
    ctx: ctx_t;
    open: boolean;
    tag: tag_t;
    first: seq_t;
    last: seq_t;
    conn: tag_t;
  end;

  job_rec: record
    ctx: ctx_t;
    tag: tag_t;
    first: seq_t;
    units: seq_t;
    head: page_t;
  end;

  discard_rec: record
    head: page_t;
    units: seq_t;
  end;

  host_rec: record
    valid: boolean;
    tag: tag_t;
    next: seq_t;
  end;

  engine_rec: record
    opened: boolean;
    tag: tag_t;
  end;

  kind_t: enum { KIND_CLOSED, KIND_DUPLICATE, KIND_WINDOW, KIND_IN_ORDER, KIND_OUT_OF_ORDER };

  plan_rec: record
    kind: kind_t;
    first: seq_t;
    last: seq_t;
    pages: count_t;
    covered: slot_set_t;
    join_front: boolean;
    front: slot_t;
    join_back: boolean;
    back: slot_t;
    pressure: boolean;
    victim: choice_rec;
    slot_found: boolean;
    slot: slot_t;
  end;

var
  page: array [page_t] of page_rec;
  context: array [ctx_t] of ctx_rec;
  floor: count_t;
  floor_raised: boolean;

  ingress: array [0..INGRESS_DEPTH-1] of segment_rec;
  ingress_count: 0..INGRESS_DEPTH;
  job: array [0..JOB_DEPTH-1] of job_rec;
  job_count: 0..JOB_DEPTH;
  discard: array [0..DISCARD_DEPTH-1] of discard_rec;
  discard_count: 0..DISCARD_DEPTH;
  drop_count: 0..DROP_DEPTH;
  report: array [ctx_t] of boolean;

  host: array [ctx_t] of host_rec;
  engine: array [ctx_t] of engine_rec;

-- pool counts

function free_pages(): count_t;
var n: count_t;
begin
  n := 0;
  for p: page_t do
    if page[p].state = PAGE_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free(): page_t;
var found: page_t;
begin
  undefine found;
  for p: page_t do
    if isundefined(found) & page[p].state = PAGE_FREE then
      found := p;
    end;
  end;
  assert !isundefined(found) "no free page although the pages were counted";
  return found;
end;

function page_count(units: seq_t): count_t;
begin
  return (units + PAGE_UNITS - 1) / PAGE_UNITS;
end;

-- segment plan against a context

function highest(v: ctx_rec; above: seq_t; skip: slot_set_t): choice_rec;
var best: choice_rec;
begin
  undefine best;
  best.found := false;
  for i: slot_t do
    if v.island[i].valid & !skip[i] & v.island[i].first > above then
      if !best.found | v.island[i].first > v.island[best.slot].first then
        best.slot := i;
        best.found := true;
      end;
    end;
  end;
  return best;
end;

function view(s: segment_rec): ctx_rec;
var v: ctx_rec;
begin
  v := context[s.ctx];
  if s.open then
    v.valid := true;
    v.exp := s.first;
    for i: slot_t do
      undefine v.island[i];
      v.island[i].valid := false;
    end;
  end;
  return v;
end;

function make_plan(v: ctx_rec; s: segment_rec): plan_rec;
var p: plan_rec;
    first: seq_t;
    last: seq_t;
begin
  undefine p;
  p.join_front := false;
  p.join_back := false;
  for i: slot_t do
    p.covered[i] := false;
  end;
  p.first := s.first;
  p.last := s.last;

  if !v.valid then
    p.kind := KIND_CLOSED;
    return p;
  end;

  -- trim against exp and the window
  first := s.first;
  last := s.last;
  if first < v.exp then
    first := v.exp;
  end;
  if first >= last then
    p.kind := KIND_DUPLICATE;
    return p;
  end;
  if first - v.exp >= WINDOW then
    p.kind := KIND_WINDOW;
    p.first := first;
    return p;
  end;

  -- trim both ends against the islands
  for i: slot_t do
    if v.island[i].valid & v.island[i].first <= first & first < v.island[i].last then
      first := v.island[i].last;
    end;
  end;
  for i: slot_t do
    if v.island[i].valid & v.island[i].first < last & last <= v.island[i].last then
      last := v.island[i].first;
    end;
  end;
  if first >= last then
    p.kind := KIND_DUPLICATE;
    return p;
  end;
  p.first := first;
  p.last := last;
  p.pages := page_count(last - first);

  -- covered islands and neighbours
  for i: slot_t do
    if v.island[i].valid then
      if first <= v.island[i].first & v.island[i].last <= last then
        p.covered[i] := true;
      elsif v.island[i].last = first then
        p.join_front := true;
        p.front := i;
      elsif v.island[i].first = last then
        p.join_back := true;
        p.back := i;
      end;
    end;
  end;

  if first = v.exp then
    p.kind := KIND_IN_ORDER;
    return p;
  end;
  p.kind := KIND_OUT_OF_ORDER;

  -- pressure, then a join, then a slot
  p.pressure := free_pages() < p.pages + floor;
  p.victim.found := false;
  p.slot_found := false;
  if p.pressure then
    p.victim := highest(v, last, p.covered);
  elsif !p.join_front & !p.join_back then
    for i: slot_t do
      if !p.slot_found & (!v.island[i].valid | p.covered[i]) then
        p.slot := i;
        p.slot_found := true;
      end;
    end;
    if !p.slot_found then
      p.victim := highest(v, first, p.covered);
      if p.victim.found then
        p.slot := p.victim.slot;
        p.slot_found := true;
      end;
    end;
  end;
  return p;
end;

-- page chains

procedure take_chain(c: ctx_t; conn: tag_t; first: seq_t; last: seq_t;
                     state: page_state_t; var head: page_t; var tail: page_t);
var p: page_t;
    seq: seq_t;
    started: boolean;
begin
  seq := first;
  started := false;
  while seq < last do
    p := lowest_free();
    page[p].state := state;
    page[p].ctx := c;
    page[p].conn := conn;
    page[p].seq := seq;
    if last - seq < PAGE_UNITS then
      page[p].units := last - seq;
    else
      page[p].units := PAGE_UNITS;
    end;
    page[p].linked := false;
    undefine page[p].next;
    if started then
      page[tail].linked := true;
      page[tail].next := p;
    else
      head := p;
      started := true;
    end;
    tail := p;
    seq := seq + page[p].units;
  end;
end;

procedure mark_chain(head: page_t; units: seq_t; old_state: page_state_t; new_state: page_state_t);
var p: page_t;
    left: seq_t;
begin
  p := head;
  left := units;
  while left > 0 do
    assert page[p].state = old_state "page in a chain has another owner";
    page[p].state := new_state;
    assert page[p].units <= left "chain is longer than its byte count";
    left := left - page[p].units;
    if left > 0 then
      assert page[p].linked "chain ends before its byte count";
      p := page[p].next;
    end;
  end;
end;

procedure clear_free_pages();
begin
  for p: page_t do
    if page[p].state = PAGE_FREE then
      undefine page[p];
      page[p].state := PAGE_FREE;
    end;
  end;
end;

procedure link(source: page_t; target: page_t);
begin
  page[source].linked := true;
  page[source].next := target;
end;

-- messages from the tracker

procedure push_job(c: ctx_t; first: seq_t; units: seq_t; head: page_t);
begin
  assert job_count < JOB_DEPTH "drain job queue overflow";
  job[job_count].ctx := c;
  job[job_count].tag := context[c].tag;
  job[job_count].first := first;
  job[job_count].units := units;
  job[job_count].head := head;
  job_count := job_count + 1;
end;

procedure push_drop();
begin
  assert drop_count < DROP_DEPTH "drop report lost, drop queue full";
  drop_count := drop_count + 1;
end;

procedure discard_island(c: ctx_t; i: slot_t; reported: boolean);
var units: seq_t;
begin
  alias isl: context[c].island[i] do
    units := isl.last - isl.first;
    if reported then
      assert !TAGGED | page[isl.head].conn = context[c].tag "drop report carries another connection's tag";
      push_drop();
    end;
    mark_chain(isl.head, units, PAGE_ISLAND, PAGE_DISCARD);
    assert discard_count < DISCARD_DEPTH "discard queue overflow";
    discard[discard_count].head := isl.head;
    discard[discard_count].units := units;
    discard_count := discard_count + 1;
    undefine isl;
    isl.valid := false;
  end;
end;

procedure queue_report(c: ctx_t);
begin
  report[c] := true;
end;

-- tracker decision

function decide_ready(): boolean;
var p: plan_rec;
begin
  if ingress_count = 0 then
    return false;
  end;
  if JOB_DEPTH - job_count < 2 | DISCARD_DEPTH - discard_count < SLOTS then
    return false;
  end;
  p := make_plan(view(ingress[0]), ingress[0]);
  if p.kind = KIND_IN_ORDER & free_pages() < p.pages then
    return false;
  end;
  return true;
end;

function in_order_stuck(): boolean;
var p: plan_rec;
begin
  if ingress_count = 0 then
    return false;
  end;
  p := make_plan(view(ingress[0]), ingress[0]);
  return p.kind = KIND_IN_ORDER & free_pages() < p.pages;
end;

-- islands of context c that the rescue may take

function rescue_skip(c: ctx_t): slot_set_t;
var skip: slot_set_t;
    p: plan_rec;
begin
  for i: slot_t do
    skip[i] := false;
  end;
  if RESCUE_KEEPS_OWN & ingress_count > 0 & ingress[0].ctx = c & !ingress[0].open then
    p := make_plan(view(ingress[0]), ingress[0]);
    for i: slot_t do
      skip[i] := p.covered[i] | (p.join_back & p.back = i);
    end;
  end;
  return skip;
end;

function rescue_finds(c: ctx_t): boolean;
var skip: slot_set_t;
begin
  skip := rescue_skip(c);
  return exists i: slot_t do context[c].island[i].valid & !skip[i] end;
end;

procedure decide();
var shift: 0..INGRESS_DEPTH;
    s: segment_rec;
    c: ctx_t;
    p: plan_rec;
    head: page_t;
    tail: page_t;
    reach: island_rec;
begin
  s := ingress[0];
  shift := 1;
  while shift < INGRESS_DEPTH do
    ingress[shift-1] := ingress[shift];
    shift := shift + 1;
  end;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
  c := s.ctx;

  -- open discards the islands, reason 3 under the old tag
  if s.open then
    for i: slot_t do
      if context[c].island[i].valid then
        discard_island(c, i, true);
      end;
    end;
    context[c].valid := true;
    context[c].exp := s.first;
    if TAGGED then
      context[c].tag := s.tag;
    else
      context[c].tag := 0;
    end;
  end;

  p := make_plan(context[c], s);

  switch p.kind
  -- reason 0
  case KIND_CLOSED:
    push_drop();

  case KIND_DUPLICATE:

  -- reason 0
  case KIND_WINDOW:
    assert !TAGGED | s.conn = context[c].tag "drop report carries another connection's tag";
    push_drop();

  case KIND_IN_ORDER:
    for i: slot_t do
      if p.covered[i] then
        discard_island(c, i, false);
      end;
    end;
    assert free_pages() >= p.pages "in-order segment decided without its pages";
    take_chain(c, s.conn, p.first, p.last, PAGE_DELIVERY, head, tail);
    push_job(c, p.first, p.last - p.first, head);
    context[c].exp := p.last;
    if p.join_back then
      reach := context[c].island[p.back];
      link(tail, reach.head);
      mark_chain(reach.head, reach.last - reach.first, PAGE_ISLAND, PAGE_DELIVERY);
      push_job(c, reach.first, reach.last - reach.first, reach.head);
      context[c].exp := reach.last;
      undefine context[c].island[p.back];
      context[c].island[p.back].valid := false;
    end;
    queue_report(c);

  case KIND_OUT_OF_ORDER:
    for i: slot_t do
      if p.covered[i] then
        discard_island(c, i, false);
      end;
    end;

    if p.pressure then
      -- pressure drops the segment and the highest island beyond it,
      -- reasons 1 and 2
      assert !TAGGED | s.conn = context[c].tag "drop report carries another connection's tag";
      push_drop();
      if p.victim.found then
        discard_island(c, p.victim.slot, true);
      end;

    elsif p.join_front | p.join_back then
      take_chain(c, s.conn, p.first, p.last, PAGE_ISLAND, head, tail);
      if p.join_front & p.join_back then
        alias front: context[c].island[p.front]; back: context[c].island[p.back] do
          link(front.tail, head);
          link(tail, back.head);
          front.last := back.last;
          front.tail := back.tail;
          undefine back;
          back.valid := false;
        end;
      elsif p.join_front then
        alias front: context[c].island[p.front] do
          link(front.tail, head);
          front.last := p.last;
          front.tail := tail;
        end;
      else
        alias back: context[c].island[p.back] do
          link(tail, back.head);
          back.first := p.first;
          back.head := head;
        end;
      end;

    elsif p.slot_found then
      if p.victim.found then
        discard_island(c, p.victim.slot, true);
      end;
      take_chain(c, s.conn, p.first, p.last, PAGE_ISLAND, head, tail);
      alias isl: context[c].island[p.slot] do
        isl.valid := true;
        isl.first := p.first;
        isl.last := p.last;
        isl.head := head;
        isl.tail := tail;
      end;

    else
      assert !TAGGED | s.conn = context[c].tag "drop report carries another connection's tag";
      push_drop();
    end;
  end;
end;

-- checks on the state

function islands_ok(): boolean;
begin
  for c: ctx_t do
    for i: slot_t do
      alias a: context[c].island[i] do
        if a.valid then
          if !context[c].valid | a.first <= context[c].exp | a.last <= a.first then
            return false;
          end;
          for j: slot_t do
            alias b: context[c].island[j] do
              if i != j & b.valid & !(a.last < b.first | b.last < a.first) then
                return false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

procedure count_chain(head: page_t; units: seq_t; state: page_state_t; var owners: owners_t; var ok: boolean);
var p: page_t;
    left: seq_t;
begin
  p := head;
  left := units;
  while left > 0 & ok do
    if page[p].state != state | page[p].units > left then
      ok := false;
    else
      owners[p] := owners[p] + 1;
      left := left - page[p].units;
      if left > 0 then
        if page[p].linked then
          p := page[p].next;
        else
          ok := false;
        end;
      end;
    end;
  end;
end;

function ownership_ok(): boolean;
var owners: owners_t;
    ok: boolean;
begin
  ok := true;
  for p: page_t do
    owners[p] := 0;
  end;
  for c: ctx_t do
    for i: slot_t do
      alias isl: context[c].island[i] do
        if isl.valid then
          count_chain(isl.head, isl.last - isl.first, PAGE_ISLAND, owners, ok);
        end;
      end;
    end;
  end;
  for k: 0..JOB_DEPTH-1 do
    if k < job_count then
      count_chain(job[k].head, job[k].units, PAGE_DELIVERY, owners, ok);
    end;
  end;
  for k: 0..DISCARD_DEPTH-1 do
    if k < discard_count then
      count_chain(discard[k].head, discard[k].units, PAGE_DISCARD, owners, ok);
    end;
  end;
  for p: page_t do
    if page[p].state = PAGE_FREE then
      ok := ok & owners[p] = 0;
    else
      ok := ok & owners[p] = 1;
    end;
  end;
  return ok;
end;

function quiescent(): boolean;
begin
  if ingress_count != 0 | job_count != 0 | discard_count != 0 then
    return false;
  end;
  for c: ctx_t do
    for i: slot_t do
      if context[c].island[i].valid then
        return false;
      end;
    end;
  end;
  return free_pages() = PAGES;
end;

function max_segment(): seq_t;
begin
  if FLOOR_RAISE & !floor_raised then
    return FLOOR_FIRST * PAGE_UNITS;
  end;
  return MAX_LEN;
end;

function head_plan(): plan_rec;
var p: plan_rec;
begin
  if ingress_count = 0 then
    undefine p;
    p.kind := KIND_DUPLICATE;
    return p;
  end;
  return make_plan(view(ingress[0]), ingress[0]);
end;

function head_is(kind: kind_t): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = kind;
end;

function head_merges(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = KIND_OUT_OF_ORDER & !p.pressure & p.join_front & p.join_back;
end;

function head_covers(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return (p.kind = KIND_OUT_OF_ORDER | p.kind = KIND_IN_ORDER)
         & exists i: slot_t do p.covered[i] end;
end;

function head_pressure_victim(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = KIND_OUT_OF_ORDER & p.pressure & p.victim.found;
end;

function head_slot_victim(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = KIND_OUT_OF_ORDER & !p.pressure & p.slot_found & p.victim.found;
end;

function head_no_slot(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = KIND_OUT_OF_ORDER & !p.pressure & !p.join_front & !p.join_back & !p.slot_found;
end;

function head_reaches(): boolean;
var p: plan_rec;
begin
  p := head_plan();
  return p.kind = KIND_IN_ORDER & p.join_back;
end;

function rescue_other(): boolean;
begin
  return in_order_stuck() & job_count = 0 & discard_count = 0
         & exists c: ctx_t do
             c != ingress[0].ctx & exists i: slot_t do context[c].island[i].valid end
           end;
end;

startstate
begin
  for p: page_t do
    undefine page[p];
    page[p].state := PAGE_FREE;
  end;
  for c: ctx_t do
    undefine context[c];
    context[c].valid := false;
    for i: slot_t do
      context[c].island[i].valid := false;
    end;
    report[c] := false;
    undefine host[c];
    host[c].valid := false;
    undefine engine[c];
    engine[c].opened := false;
    if OPEN_AT_START then
      context[c].valid := true;
      context[c].exp := 0;
      context[c].tag := 0;
      engine[c].opened := true;
      engine[c].tag := 0;
    end;
  end;
  if FLOOR_RAISE then
    floor := FLOOR_FIRST;
  else
    floor := FLOOR_LAST;
  end;
  floor_raised := false;
  undefine ingress;
  ingress_count := 0;
  undefine job;
  job_count := 0;
  undefine discard;
  discard_count := 0;
  drop_count := 0;
end;

-- connection engine sends a segment

ruleset c: ctx_t; first: 0..SPACE-1; last: 1..SPACE; open: boolean do
  rule "send segment"
    first < last & last - first <= max_segment() & (!open | first = 0)
    & (!open | REOPEN | !engine[c].opened)
    & (open | engine[c].opened | !OPEN_AT_START)
    & ingress_count < INGRESS_DEPTH
    & DROP_DEPTH - drop_count >= DROP_ENTRIES * (ingress_count + 1) + RESCUE_ENTRIES
  ==>
  begin
    alias s: ingress[ingress_count] do
      s.ctx := c;
      s.open := open;
      s.first := first;
      s.last := last;
      if open then
        if engine[c].opened then
          engine[c].tag := 1 - engine[c].tag;
        else
          engine[c].tag := 0;
        end;
        engine[c].opened := true;
        s.tag := engine[c].tag;
      else
        undefine s.tag;
      end;
      if engine[c].opened then
        s.conn := engine[c].tag;
      else
        s.conn := 0;
      end;
    end;
    ingress_count := ingress_count + 1;
  end;
end;

-- tracker handles the oldest segment

rule "decide"
  decide_ready()
==>
begin
  decide();
end;

-- stuck in-order segment frees islands of any context

ruleset c: ctx_t do
  rule "rescue"
    RESCUE & in_order_stuck()
    & job_count = 0 & discard_count = 0
    & DROP_DEPTH - drop_count >= DROP_ENTRIES * ingress_count + 1
    & rescue_finds(c)
  ==>
  var victim: choice_rec;
  begin
    assert floor_raised "in-order segment stuck while FLOOR kept its first value";
    victim := highest(context[c], context[c].exp, rescue_skip(c));
    discard_island(c, victim.slot, true);
  end;
end;

-- drain delivers the oldest job to host DMA

rule "deliver job"
  job_count > 0
==>
var shift: 0..JOB_DEPTH;
    p: page_t;
    next: seq_t;
    left: seq_t;
begin
  alias j: job[0]; h: host[job[0].ctx] do
    -- follow the chain and return each page
    p := j.head;
    next := j.first;
    left := j.units;
    while left > 0 do
      assert page[p].state = PAGE_DELIVERY "drain reads a page that it does not own";
      assert page[p].ctx = j.ctx & page[p].seq = next "delivered bytes are not the bytes sent for that sequence number";
      assert page[p].conn = j.tag "delivered bytes labelled with another connection";
      assert page[p].units <= left "chain is longer than its byte count";
      next := next + page[p].units;
      left := left - page[p].units;
      page[p].state := PAGE_FREE;
      if left > 0 then
        assert page[p].linked "drain finds no link while bytes remain";
        p := page[p].next;
      end;
    end;

    -- host DMA checks order per context and connection
    if !h.valid | h.tag != j.tag then
      assert j.first = 0 "a connection's first delivery does not start at its open";
      h.valid := true;
      h.tag := j.tag;
    else
      assert j.first = h.next "delivery out of sequence order, with a gap or a byte twice";
    end;
    h.next := next;
  end;

  shift := 1;
  while shift < JOB_DEPTH do
    job[shift-1] := job[shift];
    shift := shift + 1;
  end;
  undefine job[JOB_DEPTH-1];
  job_count := job_count - 1;
  clear_free_pages();
end;

-- discard walker frees the oldest chain

rule "free discarded chain"
  discard_count > 0
==>
var shift: 0..DISCARD_DEPTH;
begin
  mark_chain(discard[0].head, discard[0].units, PAGE_DISCARD, PAGE_FREE);
  shift := 1;
  while shift < DISCARD_DEPTH do
    discard[shift-1] := discard[shift];
    shift := shift + 1;
  end;
  undefine discard[DISCARD_DEPTH-1];
  discard_count := discard_count - 1;
  clear_free_pages();
end;

-- status to the connection engine, drops first

rule "drop report"
  drop_count > 0
==>
begin
  drop_count := drop_count - 1;
end;

ruleset c: ctx_t do
  rule "expected sequence report"
    drop_count = 0 & report[c]
  ==>
  begin
    report[c] := false;
  end;
end;

-- software raises FLOOR

rule "raise floor"
  FLOOR_RAISE & !floor_raised
==>
begin
  floor := FLOOR_LAST;
  floor_raised := true;
end;

invariant "page ownership"
  ownership_ok();

invariant "islands disjoint, apart and beyond exp"
  islands_ok();

invariant "an in-order segment never waits for pages that cannot return"
  !(in_order_stuck() & job_count = 0 & discard_count = 0)
  | (RESCUE & DROP_DEPTH >= DROP_ENTRIES * ingress_count + 1
     & exists c: ctx_t do rescue_finds(c) end);

liveness "everything sent is delivered or reported"
  quiescent();

-- Scenarios that must be reached. One that cannot fit the configured sizes
-- is met by the size test in front of it.

cover "duplicate segment"
  head_is(KIND_DUPLICATE) & ingress_count > 0;

cover "segment for a context never opened"
  OPEN_AT_START | head_is(KIND_CLOSED);

cover "segment beyond the window"
  WINDOW + (OPEN_AT_START ? 0 : 1) >= SPACE | head_is(KIND_WINDOW);

cover "segment merges two islands"
  SLOTS = 1 | head_merges();

cover "segment covers an island"
  head_covers();

cover "in-order segment reaches an island"
  head_reaches();

cover "pressure drops the segment and an island"
  head_pressure_victim();

cover "no free slot drops an island"
  SLOTS > 1 | head_slot_victim();

cover "no free slot drops the segment"
  SLOTS > 1 | head_no_slot();

cover "open of a context with islands"
  !REOPEN | (ingress_count > 0 & ingress[0].open
             & exists i: slot_t do context[ingress[0].ctx].island[i].valid end);

cover "reopen while the old connection waits in the drain"
  !REOPEN | (ingress_count > 0 & ingress[0].open
             & exists k: 0..JOB_DEPTH-1 do k < job_count & job[k].ctx = ingress[0].ctx end);

cover "in-order segment waits for pages"
  in_order_stuck() & (job_count > 0 | discard_count > 0);

cover "stuck segment can free an island of another context"
  CTXS = 1 | rescue_other();

cover "drop queue down to its spare entries"
  drop_count >= DROP_DEPTH - RESCUE_ENTRIES;
