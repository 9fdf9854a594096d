-- Parrotlet-RBM tracker pipeline model

-- Scale. A beat stands for 64 bytes and a page holds one beat, so a
-- segment of three beats streams at least one page. The constants below are the
-- streaming run: one context with one island slot, four beats of sequence
-- space, segments of up to three beats and two banks of three pages. The
-- runner also checks two contexts with one-beat segments, where the bypass
-- matters most, and five beats of space with two-page chains for the
-- discard walker. Every rule firing is one clk cycle, and every register
-- takes its next value at the end of it.
--
-- Left out. Contexts are open from the start, so open, tags and the
-- context-valid register are not modelled, nor the window, sequence wrap,
-- the status unit and its drop queue, registers, resets, idle cycles inside
-- a segment, the stitch stages of the drain and the banks' link write
-- queues (a link write lands at the end of the cycle that issues it). The
-- drain's busy set is not modelled, so the bank of offer 0 is free to
-- choose. The link walker takes one cycle a hop and the drain frees a page
-- in the cycle that it delivers it. A deadlock is a state that no input
-- can change, and every pool and queue is finite, so a stall that holds
-- pages or entries ends in one.
--
-- Choices. The lookup reads the tables in the cycle that the segment
-- leaves lookup, because the macros' read data holds only until the next
-- read. A segment of the same context waits one cycle after a first beat,
-- not after a last beat. A streamed page is taken from offer 0 in the cycle
-- its first beat leaves the decide stage. These choices are set by
-- constants and each has a run in the runner:
--   BYPASS_SHIFT_ON_BUBBLE  false: the history moves only when a result
--                           enters the write-back register
--   ROOM_COUNTS_WRITE_STAGE true: job and discard room count the pushes of
--                           the write stage in the same cycle
--   RELINK_CHECK_AT_WRITE   true: whether a relink is held in the in-flight
--                           register is decided at the write stage
--   OFFER_SAME_BANK         true: offer 1 comes from the bank of offer 0
--                           when no other bank has a free page

const
  CTXS: 1;
  SLOTS: 1;
  SPACE: 4;
  MAX_BEATS: 3;
  BANKS: 2;
  BANK_PAGES: 3;
  FLOOR: 3;
  JOB_DEPTH: 2;
  DISCARD_DEPTH: 2;

  -- write-back register and the two write-backs before it
  BYPASS_DEPTH: 3;

  -- choices, see above
  BYPASS_SHIFT_ON_BUBBLE: false;
  ROOM_COUNTS_WRITE_STAGE: true;
  RELINK_CHECK_AT_WRITE: true;
  OFFER_SAME_BANK: true;

type
  ctx_t: scalarset(CTXS);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SPACE;
  bank_t: 0..BANKS-1;
  page_ref: scalarset(BANKS*BANK_PAGES);
  count_t: 0..BANKS*BANK_PAGES;
  beats_t: 0..MAX_BEATS;
  history_t: 1..BYPASS_DEPTH-1;
  slot_set_t: array [slot_t] of boolean;

  page_rec: record
    bank: bank_t;
    taken: boolean;
    ctx: ctx_t;
    seq: seq_t;
    written: boolean;
    link_written: boolean;
    link_valid: boolean;
    link_next: page_ref;
  end;

  island_rec: record
    valid: boolean;
    first: seq_t;
    last: seq_t;
    head: page_ref;
    tail: page_ref;
  end;

  entry_rec: record
    exp: seq_t;
    island: array [slot_t] of island_rec;
  end;

  beat_rec: record
    valid: boolean;
    head: boolean;
    ctx: ctx_t;
    seq: seq_t;
    seg_first: seq_t;
    seg_last: seq_t;
    page: page_ref;
  end;

  kept_t: enum { KEPT_NONE, KEPT_IN_ORDER, KEPT_ISLAND };

  link_rec: record
    valid: boolean;
    page: page_ref;
  end;

  chain_rec: record
    valid: boolean;
    first: seq_t;
    last: seq_t;
    head: page_ref;
  end;

  result_rec: record
    entry: entry_rec;
    kept: kept_t;
    first: seq_t;
    last: seq_t;
    head: page_ref;
    tail: page_ref;
    last_link: link_rec;
    relink: link_rec;
    relink_held: boolean;
    reach: chain_rec;
    discard: array [slot_t] of chain_rec;
  end;

  history_rec: record
    valid: boolean;
    ctx: ctx_t;
    entry: entry_rec;
  end;

  bank_stage_rec: record
    valid: boolean;
    page: page_ref;
    ctx: ctx_t;
    seq: seq_t;
  end;

  inflight_rec: record
    valid: boolean;
    ctx: ctx_t;
    kept: kept_t;
    first: seq_t;
    last: seq_t;
    head: page_ref;
    tail: page_ref;
    previous: page_ref;
    last_link: link_rec;
    held: link_rec;
  end;

  job_rec: record
    island: boolean;
    ctx: ctx_t;
    first: seq_t;
    last: seq_t;
    head: page_ref;
    pages: array [0..MAX_BEATS-1] of page_ref;
    count: beats_t;
    open: boolean;
  end;

  drain_rec: record
    active: boolean;
    next: seq_t;
    index: beats_t;
    page: page_ref;
  end;

  discard_rec: record
    ctx: ctx_t;
    first: seq_t;
    last: seq_t;
    head: page_ref;
  end;

  walker_rec: record
    active: boolean;
    ctx: ctx_t;
    next: seq_t;
    last: seq_t;
    page: page_ref;
  end;

  ingress_rec: record
    active: boolean;
    ctx: ctx_t;
    seq: seq_t;
    last: seq_t;
  end;

  offers_rec: record
    valid0: boolean;
    page0: page_ref;
    valid1: boolean;
    page1: page_ref;
  end;

  plan_rec: record
    kept: kept_t;
    first: seq_t;
    last: seq_t;
    pages: beats_t;
    pressure: boolean;
    covered: slot_set_t;
    join_front: boolean;
    front: slot_t;
    join_back: boolean;
    back: slot_t;
    slot_found: boolean;
    slot: slot_t;
    victim: boolean;
    victim_slot: slot_t;
  end;

var
  page: array [page_ref] of page_rec;
  reserved: count_t;
  table: array [ctx_t] of entry_rec;
  arch: array [ctx_t] of entry_rec;
  host: array [ctx_t] of seq_t;

  ingress: ingress_rec;
  lookup: beat_rec;
  table_beat: beat_rec;
  table_data: entry_rec;
  compare_beat: beat_rec;
  compare_data: entry_rec;
  decide_beat: beat_rec;
  decide_data: entry_rec;
  write_beat: beat_rec;
  write_result: result_rec;
  bank_stage: bank_stage_rec;
  history: array [history_t] of history_rec;
  inflight: inflight_rec;

  job: array [0..JOB_DEPTH-1] of job_rec;
  job_count: 0..JOB_DEPTH;
  drain: drain_rec;
  drain_job: job_rec;
  discard: array [0..DISCARD_DEPTH-1] of discard_rec;
  discard_count: 0..DISCARD_DEPTH;
  walker: walker_rec;

-- pages and offers

function free_pages(): count_t;
var n: count_t;
begin
  n := 0;
  for p: page_ref do
    if !page[p].taken then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank_of(p: page_ref): bank_t;
begin
  return page[p].bank;
end;

function make_offers(preferred: bank_t): offers_rec;
var o: offers_rec;
begin
  undefine o;
  o.valid0 := false;
  o.valid1 := false;

  -- offer 0 from the preferred bank when it has a free page
  for p: page_ref do
    if !o.valid0 & bank_of(p) = preferred & !page[p].taken then
      o.page0 := p;
      o.valid0 := true;
    end;
  end;
  for p: page_ref do
    if !o.valid0 & !page[p].taken then
      o.page0 := p;
      o.valid0 := true;
    end;
  end;
  if !o.valid0 then
    return o;
  end;

  -- offer 1 from another bank
  for p: page_ref do
    if !o.valid1 & bank_of(p) != bank_of(o.page0) & !page[p].taken then
      o.page1 := p;
      o.valid1 := true;
    end;
  end;

  -- or the next free page of the same bank
  if OFFER_SAME_BANK & !o.valid1 then
    for p: page_ref do
      if !o.valid1 & p != o.page0 & !page[p].taken then
        o.page1 := p;
        o.valid1 := true;
      end;
    end;
  end;
  return o;
end;

procedure take(p: page_ref; c: ctx_t; seq: seq_t);
begin
  alias g: page[p] do
    assert !g.taken "page taken while another owner holds it";
    g.taken := true;
    g.ctx := c;
    g.seq := seq;
    g.written := false;
    g.link_written := false;
    undefine g.link_valid;
    undefine g.link_next;
  end;
end;

procedure release(p: page_ref; c: ctx_t; seq: seq_t);
var bank: bank_t;
begin
  alias g: page[p] do
    assert g.taken & g.ctx = c & g.seq = seq "page freed by a unit that does not own it";
    bank := g.bank;
    undefine g;
    g.bank := bank;
    g.taken := false;
  end;
end;

procedure write_link(p: page_ref; valid: boolean; next: page_ref);
begin
  alias g: page[p] do
    assert g.taken "link written to a free page";
    g.link_written := true;
    g.link_valid := valid;
    if valid then
      g.link_next := next;
    else
      undefine g.link_next;
    end;
  end;
end;

-- decision on the compared operands

function highest(v: entry_rec; above: seq_t; skip: slot_set_t; var found: boolean): slot_t;
var best: slot_t;
begin
  found := false;
  best := 0;
  for i: slot_t do
    if v.island[i].valid & !skip[i] & v.island[i].first > above then
      if !found | v.island[i].first > v.island[best].first then
        best := i;
        found := true;
      end;
    end;
  end;
  return best;
end;

function make_plan(v: entry_rec; b: beat_rec): plan_rec;
var p: plan_rec;
    first: seq_t;
    last: seq_t;
    found: boolean;
begin
  undefine p;
  p.kept := KEPT_NONE;
  p.pressure := false;
  p.join_front := false;
  p.join_back := false;
  p.slot_found := false;
  p.victim := false;
  for i: slot_t do
    p.covered[i] := false;
  end;

  -- trim against exp and both ends against the islands
  first := b.seg_first;
  last := b.seg_last;
  if first < v.exp then
    first := v.exp;
  end;
  if first >= last then
    return p;
  end;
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
    return p;
  end;
  p.first := first;
  p.last := last;
  p.pages := last - first;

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
    p.kept := KEPT_IN_ORDER;
    return p;
  end;

  -- pressure, then a join, then a slot
  if free_pages() - reserved < p.pages + FLOOR then
    p.pressure := true;
    p.victim_slot := highest(v, last, p.covered, found);
    p.victim := found;
    return p;
  end;
  if p.join_front | p.join_back then
    p.kept := KEPT_ISLAND;
    return p;
  end;
  for i: slot_t do
    if !p.slot_found & (!v.island[i].valid | p.covered[i]) then
      p.slot := i;
      p.slot_found := true;
    end;
  end;
  if !p.slot_found then
    p.victim_slot := highest(v, first, p.covered, found);
    p.victim := found;
    if found then
      p.slot := p.victim_slot;
      p.slot_found := true;
    end;
  end;
  if p.slot_found then
    p.kept := KEPT_ISLAND;
  end;
  return p;
end;

-- queue room seen by the decide stage

function job_room(): boolean;
var used: 0..JOB_DEPTH+2;
begin
  used := job_count;
  if ROOM_COUNTS_WRITE_STAGE & write_beat.valid & write_beat.head then
    if write_result.kept = KEPT_IN_ORDER then
      used := used + 1;
    end;
    if write_result.reach.valid then
      used := used + 1;
    end;
  end;
  return used + 2 <= JOB_DEPTH;
end;

function discard_room(): boolean;
var used: 0..DISCARD_DEPTH+SLOTS;
begin
  used := discard_count;
  if ROOM_COUNTS_WRITE_STAGE & write_beat.valid & write_beat.head then
    for i: slot_t do
      if write_result.discard[i].valid then
        used := used + 1;
      end;
    end;
  end;
  return used + SLOTS <= DISCARD_DEPTH;
end;

function offers_block(o: offers_rec): boolean;
var p: plan_rec;
begin
  if !decide_beat.valid | !decide_beat.head then
    return false;
  end;
  p := make_plan(decide_data, decide_beat);
  if p.kept = KEPT_NONE | (p.kept = KEPT_IN_ORDER & free_pages() - reserved < p.pages) then
    return false;
  end;
  return !o.valid0 | (p.kept = KEPT_ISLAND & p.pages >= 2 & !o.valid1);
end;

function decide_ready(o: offers_rec): boolean;
var p: plan_rec;
begin
  if !decide_beat.valid | !decide_beat.head then
    return true;
  end;
  if !job_room() | !discard_room() then
    return false;
  end;
  p := make_plan(decide_data, decide_beat);
  if p.kept = KEPT_IN_ORDER & free_pages() - reserved < p.pages then
    return false;
  end;
  if p.kept != KEPT_NONE & (!o.valid0 | (p.kept = KEPT_ISLAND & p.pages >= 2 & !o.valid1)) then
    return false;
  end;
  return true;
end;

-- the decide stage builds the write-back result and takes head and last

procedure decide(o: offers_rec; streaming: inflight_rec; var r: result_rec);
var b: beat_rec;
    v: entry_rec;
    p: plan_rec;
    c: ctx_t;
begin
  b := decide_beat;
  v := decide_data;
  c := b.ctx;
  assert v = arch[c] "compare stage used stale context or island state";

  p := make_plan(v, b);
  cover "in-order segment reaches an island" p.kept = KEPT_IN_ORDER & p.join_back;
  cover "segment covers an island" MAX_BEATS < 3 | exists i: slot_t do p.covered[i] end;
  cover "pressure drops the segment and an island" SPACE < 5 | (p.pressure & p.victim);
  undefine r;
  r.entry := v;
  r.kept := p.kept;
  r.last_link.valid := false;
  r.relink.valid := false;
  r.relink_held := false;
  r.reach.valid := false;
  for i: slot_t do
    r.discard[i].valid := false;
  end;

  -- covered islands and victims go to the discard walker
  for i: slot_t do
    if p.covered[i] | (p.victim & p.victim_slot = i) then
      r.discard[i].valid := true;
      r.discard[i].first := v.island[i].first;
      r.discard[i].last := v.island[i].last;
      r.discard[i].head := v.island[i].head;
      undefine r.entry.island[i];
      r.entry.island[i].valid := false;
    end;
  end;

  -- take the head page, and the last page of an island of two or more
  if p.kept != KEPT_NONE then
    r.first := p.first;
    r.last := p.last;
    r.head := o.page0;
    take(o.page0, c, p.first);
    if p.kept = KEPT_ISLAND & p.pages >= 2 then
      r.tail := o.page1;
      take(o.page1, c, p.last - 1);
      reserved := reserved + p.pages - 2;
    else
      if p.pages = 1 then
        r.tail := o.page0;
      end;
      reserved := reserved + p.pages - 1;
    end;
  end;

  if p.kept = KEPT_IN_ORDER then
    r.entry.exp := p.last;
    if p.join_back then
      alias reach: v.island[p.back] do
        r.last_link.valid := true;
        r.last_link.page := reach.head;
        r.reach.valid := true;
        r.reach.first := reach.first;
        r.reach.last := reach.last;
        r.reach.head := reach.head;
        r.entry.exp := reach.last;
      end;
      undefine r.entry.island[p.back];
      r.entry.island[p.back].valid := false;
    end;

  elsif p.kept = KEPT_ISLAND then
    if p.join_front then
      r.relink.valid := true;
      r.relink.page := v.island[p.front].tail;
      r.relink_held := !RELINK_CHECK_AT_WRITE & streaming.valid & streaming.kept = KEPT_ISLAND
                       & streaming.tail = v.island[p.front].tail;
    end;
    if p.join_back then
      r.last_link.valid := true;
      r.last_link.page := v.island[p.back].head;
    end;
    if p.join_front & p.join_back then
      r.entry.island[p.front].last := v.island[p.back].last;
      r.entry.island[p.front].tail := v.island[p.back].tail;
      undefine r.entry.island[p.back];
      r.entry.island[p.back].valid := false;
    elsif p.join_front then
      r.entry.island[p.front].last := p.last;
      r.entry.island[p.front].tail := r.tail;
    elsif p.join_back then
      r.entry.island[p.back].first := p.first;
      r.entry.island[p.back].head := r.head;
    else
      alias isl: r.entry.island[p.slot] do
        isl.valid := true;
        isl.first := p.first;
        isl.last := p.last;
        isl.head := r.head;
        isl.tail := r.tail;
      end;
    end;
  end;

  arch[c] := r.entry;
end;

-- drain jobs

function make_job(island: boolean; c: ctx_t; first: seq_t; last: seq_t; head: page_ref): job_rec;
var j: job_rec;
begin
  undefine j;
  j.island := island;
  j.ctx := c;
  j.first := first;
  j.last := last;
  if island then
    j.head := head;
    j.count := 0;
    j.open := false;
  else
    j.count := 0;
    j.open := true;
  end;
  return j;
end;

procedure push_job(j: job_rec);
begin
  assert job_count < JOB_DEPTH "drain job queue overflow";
  job[job_count] := j;
  job_count := job_count + 1;
end;

procedure append_page(var j: job_rec; p: page_ref; last: boolean);
begin
  j.pages[j.count] := p;
  j.count := j.count + 1;
  if last then
    j.open := false;
  end;
end;

-- one cycle of the whole block

procedure cycle(offered: boolean; c: ctx_t; first: seq_t; last: seq_t;
                preferred: bank_t; host_ready: boolean);
var o: offers_rec;
    hold: boolean;
    r: result_rec;
    decided: boolean;
    stream_take: boolean;
    next_bank: bank_stage_rec;
    next_lookup: beat_rec;
    operands: entry_rec;
    pushes: array [0..1] of job_rec;
    push_count: 0..2;
    frees: array [0..1] of bank_stage_rec;
    free_count: 0..2;
    links: array [0..2] of bank_stage_rec;
    link_valid: array [0..2] of boolean;
    link_next: array [0..2] of page_ref;
    link_count: 0..3;
    k: beats_t;
    p: page_ref;
    done: boolean;
    found: boolean;
    shift: 0..JOB_DEPTH;
    dshift: 0..DISCARD_DEPTH;
    table_write: boolean;
    tail_known: boolean;
    table_ctx: ctx_t;
    table_entry: entry_rec;
    streaming: inflight_rec;
    bypass_age: 0..BYPASS_DEPTH;
    island_hop: boolean;
    walker_hop: boolean;
    relinked: boolean;
begin
  bypass_age := 0;
  island_hop := false;
  walker_hop := false;
  relinked := false;
  o := make_offers(preferred);
  streaming := inflight;
  hold := !decide_ready(o);
  assert !offers_block(o) "decide holds for a second offer although the pages are free";
  push_count := 0;
  free_count := 0;
  link_count := 0;
  undefine pushes;
  undefine frees;
  undefine links;
  undefine link_valid;
  undefine link_next;

  -- drain delivers one page when host DMA takes it
  if !drain.active & job_count > 0 then
    drain.active := true;
    drain_job := job[0];
    drain.next := job[0].first;
    drain.index := 0;
    if job[0].island then
      drain.page := job[0].head;
    end;
    shift := 1;
    while shift < JOB_DEPTH do
      job[shift-1] := job[shift];
      shift := shift + 1;
    end;
    undefine job[JOB_DEPTH-1];
    job_count := job_count - 1;
  end;
  if drain.active & host_ready then
    done := false;
    if drain_job.island then
      p := drain.page;
      alias g: page[p] do
        if g.taken & g.written & (drain.next + 1 = drain_job.last | (g.link_written & g.link_valid)) then
          done := true;
          if drain.next + 1 < drain_job.last then
            drain.page := g.link_next;
            island_hop := true;
          end;
        end;
      end;
    elsif drain.index < drain_job.count then
      p := drain_job.pages[drain.index];
      if page[p].written then
        done := true;
        drain.index := drain.index + 1;
      end;
    end;
    if done then
      alias g: page[p] do
        assert g.taken & g.ctx = drain_job.ctx & g.seq = drain.next "delivered beat is not the beat sent for that sequence number";
      end;
      assert host[drain_job.ctx] = drain.next "delivery out of sequence order, with a gap or a beat twice";
      host[drain_job.ctx] := drain.next + 1;
      frees[free_count].page := p;
      frees[free_count].ctx := drain_job.ctx;
      frees[free_count].seq := drain.next;
      free_count := free_count + 1;
      drain.next := drain.next + 1;
      if drain.next = drain_job.last then
        undefine drain;
        drain.active := false;
        undefine drain_job;
      end;
    end;
  end;

  -- discard walker frees one page, never past an unwritten link
  if !walker.active & discard_count > 0 then
    walker.active := true;
    walker.ctx := discard[0].ctx;
    walker.next := discard[0].first;
    walker.last := discard[0].last;
    walker.page := discard[0].head;
    dshift := 1;
    while dshift < DISCARD_DEPTH do
      discard[dshift-1] := discard[dshift];
      dshift := dshift + 1;
    end;
    undefine discard[DISCARD_DEPTH-1];
    discard_count := discard_count - 1;
  end;
  if walker.active then
    p := walker.page;
    alias g: page[p] do
      if walker.next + 1 = walker.last | (g.link_written & g.link_valid) then
        frees[free_count].page := p;
        frees[free_count].ctx := walker.ctx;
        frees[free_count].seq := walker.next;
        free_count := free_count + 1;
        walker.next := walker.next + 1;
        if walker.next = walker.last then
          undefine walker;
          walker.active := false;
        else
          walker.page := g.link_next;
          walker_hop := true;
        end;
      end;
    end;
  end;

  -- write stage: tables, jobs, discards and the relink of a joined island
  stream_take := false;
  next_bank.valid := false;
  if write_beat.valid & write_beat.head then
    alias wr: write_result do
      if wr.kept = KEPT_IN_ORDER then
        pushes[push_count] := make_job(false, write_beat.ctx, wr.first, wr.last, wr.head);
        push_count := push_count + 1;
      end;
      if wr.reach.valid then
        pushes[push_count] := make_job(true, write_beat.ctx, wr.reach.first, wr.reach.last, wr.reach.head);
        push_count := push_count + 1;
      end;
      for i: slot_t do
        if wr.discard[i].valid then
          assert discard_count < DISCARD_DEPTH "discard queue overflow";
          discard[discard_count].ctx := write_beat.ctx;
          discard[discard_count].first := wr.discard[i].first;
          discard[discard_count].last := wr.discard[i].last;
          discard[discard_count].head := wr.discard[i].head;
          discard_count := discard_count + 1;
        end;
      end;

      if wr.relink.valid then
        if wr.relink_held then
          assert inflight.valid & inflight.kept = KEPT_ISLAND & inflight.tail = wr.relink.page
                 "held relink stored after the joined page's last link was written";
          inflight.held.valid := true;
          inflight.held.page := wr.head;
        elsif RELINK_CHECK_AT_WRITE & inflight.valid & inflight.kept = KEPT_ISLAND
              & inflight.tail = wr.relink.page then
          inflight.held.valid := true;
          inflight.held.page := wr.head;
        else
          relinked := true;
          links[link_count].page := wr.relink.page;
          link_valid[link_count] := true;
          link_next[link_count] := wr.head;
          link_count := link_count + 1;
        end;
      end;

      if wr.kept != KEPT_NONE then
        assert !inflight.valid "new segment starts while another one streams";
        inflight.valid := true;
        inflight.ctx := write_beat.ctx;
        inflight.kept := wr.kept;
        inflight.first := wr.first;
        inflight.last := wr.last;
        inflight.head := wr.head;
        if isundefined(wr.tail) then
          undefine inflight.tail;
        else
          inflight.tail := wr.tail;
        end;
        undefine inflight.previous;
        inflight.last_link := wr.last_link;
        inflight.held.valid := false;
        undefine inflight.held.page;
      end;
    end;
  end;

  -- write stage: page of a kept beat and page links
  if write_beat.valid & inflight.valid & write_beat.ctx = inflight.ctx
     & inflight.first <= write_beat.seq & write_beat.seq < inflight.last then
    k := write_beat.seq - inflight.first;
    tail_known := inflight.kept = KEPT_ISLAND & inflight.last - inflight.first >= 2;
    if k = 0 then
      p := inflight.head;
    elsif tail_known & write_beat.seq + 1 = inflight.last then
      p := inflight.tail;
    else
      p := write_beat.page;
    end;

    -- a page links on with the first beat of the next page, or with its own
    -- last beat when the next page was taken at decide
    if k > 0 & !(tail_known & write_beat.seq + 1 = inflight.last) then
      links[link_count].page := inflight.previous;
      link_valid[link_count] := true;
      link_next[link_count] := p;
      link_count := link_count + 1;
    end;
    if tail_known & write_beat.seq + 2 = inflight.last then
      links[link_count].page := p;
      link_valid[link_count] := true;
      link_next[link_count] := inflight.tail;
      link_count := link_count + 1;
    end;

    -- the last page links on, or carries a held relink
    if write_beat.seq + 1 = inflight.last then
      links[link_count].page := p;
      if inflight.held.valid then
        assert !inflight.last_link.valid "held relink and a link onwards on one page";
        link_valid[link_count] := true;
        link_next[link_count] := inflight.held.page;
      elsif inflight.last_link.valid then
        link_valid[link_count] := true;
        link_next[link_count] := inflight.last_link.page;
      else
        link_valid[link_count] := false;
      end;
      link_count := link_count + 1;
    end;

    -- pages of an in-order segment reach the drain in grant order
    if inflight.kept = KEPT_IN_ORDER then
      found := false;
      for n: 0..1 do
        if !found & n < push_count & pushes[n].open then
          append_page(pushes[n], p, write_beat.seq + 1 = inflight.last);
          found := true;
        end;
      end;
      for n: 0..JOB_DEPTH-1 do
        if !found & n < job_count & job[n].open then
          append_page(job[n], p, write_beat.seq + 1 = inflight.last);
          found := true;
        end;
      end;
      if !found & drain.active & drain_job.open then
        append_page(drain_job, p, write_beat.seq + 1 = inflight.last);
        found := true;
      end;
      assert found "in-order page with no drain job";
    end;

    next_bank.valid := true;
    next_bank.page := p;
    next_bank.ctx := inflight.ctx;
    next_bank.seq := write_beat.seq;
    inflight.previous := p;
    if write_beat.seq + 1 = inflight.last then
      undefine inflight;
      inflight.valid := false;
    end;
  end;

  -- a streamed page is taken as its first beat leaves the decide stage
  if !hold & decide_beat.valid & !decide_beat.head & inflight.valid
     & decide_beat.ctx = inflight.ctx
     & inflight.first < decide_beat.seq & decide_beat.seq < inflight.last
     & !(inflight.kept = KEPT_ISLAND & decide_beat.seq + 1 = inflight.last) then
    assert o.valid0 "streaming take finds no offer";
    take(o.page0, inflight.ctx, decide_beat.seq);
    assert reserved > 0 "streaming take without a reservation";
    reserved := reserved - 1;
    decide_beat.page := o.page0;
    stream_take := true;
  end;

  -- decide, or hold with every stage before it
  decided := false;
  if !hold & decide_beat.valid & decide_beat.head then
    assert !stream_take "streaming take meets a decide take";
    decide(o, streaming, r);
    decided := true;
  end;

  -- compare stage applies the bypass, newest match last
  if !hold & compare_beat.valid & compare_beat.head then
    operands := compare_data;
    for h: history_t do
      alias e: history[BYPASS_DEPTH - h] do
        if e.valid & e.ctx = compare_beat.ctx then
          operands := e.entry;
          bypass_age := BYPASS_DEPTH - h + 1;
        end;
      end;
    end;
    if write_beat.valid & write_beat.head & write_beat.ctx = compare_beat.ctx then
      operands := write_result.entry;
      bypass_age := 1;
    end;
  end;

  -- bank stage writes the beat into its page
  if bank_stage.valid then
    alias g: page[bank_stage.page] do
      assert g.taken & g.ctx = bank_stage.ctx & g.seq = bank_stage.seq "beat written into a page that another segment owns";
      g.written := true;
    end;
  end;
  bank_stage := next_bank;

  -- bypass history takes the write-back register
  if BYPASS_SHIFT_ON_BUBBLE | (write_beat.valid & write_beat.head) then
    for h: history_t do
      if BYPASS_DEPTH - h > 1 then
        history[BYPASS_DEPTH - h] := history[BYPASS_DEPTH - h - 1];
      end;
    end;
    if write_beat.valid & write_beat.head then
      history[1].valid := true;
      history[1].ctx := write_beat.ctx;
      history[1].entry := write_result.entry;
    else
      undefine history[1];
      history[1].valid := false;
    end;
  end;

  -- tables are written after the lookup has read them
  if write_beat.valid & write_beat.head then
    table_write := true;
    table_ctx := write_beat.ctx;
    table_entry := write_result.entry;
  else
    table_write := false;
  end;

  -- stages move
  if hold then
    undefine write_beat;
    write_beat.valid := false;
    undefine write_result;
  else
    write_beat := decide_beat;
    if decided then
      write_result := r;
    else
      undefine write_result;
    end;
    decide_beat := compare_beat;
    if compare_beat.valid & compare_beat.head then
      decide_data := operands;
    else
      undefine decide_data;
    end;
    compare_beat := table_beat;
    compare_data := table_data;

    -- lookup reads the tables only in the cycle it moves on
    table_beat := lookup;
    if lookup.valid & lookup.head then
      table_data := table[lookup.ctx];
    else
      undefine table_data;
    end;

    -- ingress offers the next beat
    undefine next_lookup;
    next_lookup.valid := false;
    if ingress.active then
      next_lookup.valid := true;
      next_lookup.head := false;
      next_lookup.ctx := ingress.ctx;
      next_lookup.seq := ingress.seq;
      ingress.seq := ingress.seq + 1;
      if ingress.seq = ingress.last then
        undefine ingress;
        ingress.active := false;
      end;
    elsif offered then
      next_lookup.valid := true;
      next_lookup.head := true;
      next_lookup.ctx := c;
      next_lookup.seq := first;
      next_lookup.seg_first := first;
      next_lookup.seg_last := last;
      if first + 1 < last then
        ingress.active := true;
        ingress.ctx := c;
        ingress.seq := first + 1;
        ingress.last := last;
      end;
    end;
    lookup := next_lookup;
  end;

  -- effects that land at the end of the cycle
  if table_write then
    table[table_ctx] := table_entry;
  end;
  for n: 0..2 do
    if n < link_count then
      write_link(links[n].page, link_valid[n], link_next[n]);
    end;
  end;
  for n: 0..1 do
    if n < free_count then
      release(frees[n].page, frees[n].ctx, frees[n].seq);
    end;
  end;
  for n: 0..1 do
    if n < push_count then
      push_job(pushes[n]);
    end;
  end;

  -- Scenarios that must be reached. One that cannot fit the configured
  -- sizes is met by the size test in front of it.
  cover "bypass from the write-back register" bypass_age = 1;
  cover "bypass from the oldest write-back" CTXS = 1 | bypass_age = BYPASS_DEPTH;
  cover "decide holds with a segment of its context behind it"
    CTXS = 1 | hold & compare_beat.valid & compare_beat.head
    & exists h: history_t do history[h].valid & history[h].ctx = compare_beat.ctx end;
  cover "middle page taken while streaming" MAX_BEATS < 3 | stream_take;
  cover "relink of a joined island's tail" MAX_BEATS < 2 | relinked;
  cover "decide joins the page that is written in the same cycle"
    MAX_BEATS < 2 | BANKS * BANK_PAGES < FLOOR + 3
    | (decided & r.relink.valid & streaming.valid & streaming.kept = KEPT_ISLAND
       & streaming.tail = r.relink.page);
  cover "drain follows a link of an island" MAX_BEATS < 2 | island_hop;
  cover "discard walker follows a link" SPACE < 5 | walker_hop;
end;

-- checks on the state

function owned_pages(): 0..4*BANKS*BANK_PAGES;
var n: 0..4*BANKS*BANK_PAGES;
begin
  n := 0;
  for c: ctx_t do
    for i: slot_t do
      if arch[c].island[i].valid then
        n := n + arch[c].island[i].last - arch[c].island[i].first;
      end;
    end;
  end;
  if write_beat.valid & write_beat.head then
    alias wr: write_result do
      if wr.kept = KEPT_IN_ORDER then
        n := n + wr.last - wr.first;
      end;
      if wr.reach.valid then
        n := n + wr.reach.last - wr.reach.first;
      end;
      for i: slot_t do
        if wr.discard[i].valid then
          n := n + wr.discard[i].last - wr.discard[i].first;
        end;
      end;
    end;
  end;
  for k: 0..JOB_DEPTH-1 do
    if k < job_count then
      n := n + job[k].last - job[k].first;
    end;
  end;
  if drain.active then
    n := n + drain_job.last - drain.next;
  end;
  for k: 0..DISCARD_DEPTH-1 do
    if k < discard_count then
      n := n + discard[k].last - discard[k].first;
    end;
  end;
  if walker.active then
    n := n + walker.last - walker.next;
  end;
  return n;
end;

function segment_allowed(c: ctx_t; first: seq_t; last: seq_t): boolean;
begin
  if ingress.active | first >= last | last - first > MAX_BEATS then
    return false;
  end;

  -- a segment of the context just taken waits one cycle
  return !(lookup.valid & lookup.head & lookup.ctx = c);
end;

-- inputs that can change the outcome of a cycle

function inputs_matter(preferred: bank_t; host_ready: boolean): boolean;
begin
  if !host_ready & !drain.active & job_count = 0 then
    return false;
  end;
  return preferred = 0 | (decide_beat.valid & decide_beat.head) | (inflight.valid & write_beat.valid);
end;

startstate
var n: 0..BANKS*BANK_PAGES;
begin
  -- pages are dealt to the banks in turn
  n := 0;
  for p: page_ref do
    undefine page[p];
    page[p].bank := n / BANK_PAGES;
    page[p].taken := false;
    n := n + 1;
  end;
  reserved := 0;
  for c: ctx_t do
    undefine table[c];
    table[c].exp := 0;
    for i: slot_t do
      table[c].island[i].valid := false;
    end;
    arch[c] := table[c];
    host[c] := 0;
  end;
  undefine ingress;
  ingress.active := false;
  undefine lookup;
  lookup.valid := false;
  undefine table_beat;
  table_beat.valid := false;
  undefine table_data;
  undefine compare_beat;
  compare_beat.valid := false;
  undefine compare_data;
  undefine decide_beat;
  decide_beat.valid := false;
  undefine decide_data;
  undefine write_beat;
  write_beat.valid := false;
  undefine write_result;
  undefine bank_stage;
  bank_stage.valid := false;
  for h: history_t do
    undefine history[h];
    history[h].valid := false;
  end;
  undefine inflight;
  inflight.valid := false;
  undefine job;
  job_count := 0;
  undefine drain;
  drain.active := false;
  undefine drain_job;
  undefine discard;
  discard_count := 0;
  undefine walker;
  walker.active := false;
end;

ruleset c: ctx_t; first: 0..SPACE-1; last: 1..SPACE; preferred: bank_t; host_ready: boolean do
  rule "cycle with a new segment"
    segment_allowed(c, first, last) & inputs_matter(preferred, host_ready)
    & decide_ready(make_offers(preferred))
  ==>
  begin
    cycle(true, c, first, last, preferred, host_ready);
  end;
end;

ruleset c: ctx_t; preferred: bank_t; host_ready: boolean do
  rule "cycle"
    inputs_matter(preferred, host_ready)
  ==>
  begin
    cycle(false, c, 0, 1, preferred, host_ready);
  end;
end;

invariant "reservation covered by free pages"
  reserved <= free_pages();

invariant "every taken or reserved page has one owner"
  owned_pages() = BANKS * BANK_PAGES - free_pages() + reserved;
