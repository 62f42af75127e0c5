-- Segment and stripe life cycle

const
  ENTRIES: 2;
  TAGS: 3;
  MEMBERS: 2;
  BEATS: 2;
  SLOTS: 4;
  RESETS: 1;
  SOFTWARE_ABORTS: 1;
  HOST_LIMIT: ENTRIES;
  CHECK_OWN_COMPLETION: true;

  -- Faulty variants, each of which must fail
  RELEASE_AT_ONCE: false;
  ACCEPT_UNSENT: false;
  EARLY_RESUME: false;
  LATE_DUPLICATE: false;

type
  tag_t: scalarset(TAGS);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  queue_index_t: 0..ENTRIES - 1;
  queue_count_t: 0..ENTRIES;
  member_t: 0..MEMBERS - 1;
  segment_t: 0..MEMBERS;
  beat_t: 0..BEATS - 1;
  beat_count_t: 0..BEATS;
  generation_t: 0..1;
  fold_t: 0..MEMBERS * BEATS;
  tag_count_t: 0..TAGS;

  stripe_state_t: enum { FREE, OPEN, FULL, READY, DRAINED, ABORTED };

  stripe_t: record
    state: stripe_state_t;
    tag: tag_t;
    generation: generation_t;
    slot: array [member_t] of slot_t;
    received: array [member_t] of beat_count_t;
    issued: fold_t;
    committed: fold_t;
    sent: array [segment_t] of boolean;
    completed: array [segment_t] of boolean;
    released: boolean;
  end;

  -- Writer of a segment beat, kept for the checks only
  owner_t: record
    entry: entry_t;
    generation: generation_t;
    member: member_t;
  end;

  segment_slot_t: record
    used: boolean;
    drive_release: boolean;
    fold_release: boolean;
    owner: owner_t;
    content: array [beat_t] of owner_t;
  end;

  origin_t: record
    own: boolean;
    entry: entry_t;
    generation: generation_t;
  end;

  owed_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
  end;

  receiving_t: record
    active: boolean;
    tag: tag_t;
    entry: entry_t;
    generation: generation_t;
    segment: segment_t;
    beat: beat_t;
  end;

  host_state_t: enum { IDLE, SENDING, SENT, STOPPED };

  host_stripe_t: record
    state: host_state_t;
    next: array [member_t] of beat_count_t;
  end;

  offer_t: record
    valid: boolean;
    tag: tag_t;
    member: member_t;
    beat: beat_t;
    good: boolean;
  end;

var
  halted: boolean;
  resets_left: 0..RESETS;
  aborts_left: 0..SOFTWARE_ABORTS;
  stripe: array [entry_t] of stripe_t;
  segment: array [slot_t] of segment_slot_t;
  queue: array [queue_index_t] of entry_t;
  queued: queue_count_t;
  drain_segment: segment_t;
  drain_beat: beat_t;
  folds: array [entry_t] of array [generation_t] of fold_t;
  receiving: receiving_t;
  owed: array [entry_t] of array [segment_t] of owed_t;
  stale: array [entry_t] of array [segment_t] of owed_t;
  completed_before: array [tag_t] of array [segment_t] of boolean;
  host: array [tag_t] of host_stripe_t;
  offer: offer_t;

-- Lookups

function in_table(t: tag_t): boolean;
begin
  return exists e: entry_t do stripe[e].state != FREE & stripe[e].tag = t end;
end;

function entry_of(t: tag_t): entry_t;
begin
  for e: entry_t do
    if stripe[e].state != FREE & stripe[e].tag = t then
      return e;
    end;
  end;
  error "model: tag has no table entry";
end;

function has_slot(e: entry_t; m: member_t): boolean;
begin
  return !isundefined(stripe[e].slot[m]);
end;

function partly_sent(): tag_count_t;
var n: tag_count_t;
begin
  n := 0;
  for t: tag_t do
    if host[t].state = SENDING then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_back(t: tag_t): boolean;
begin
  return in_table(t)
    & stripe[entry_of(t)].state = ABORTED
    & !stripe[entry_of(t)].released;
end;

function owes(t: tag_t; d: segment_t): boolean;
begin
  return exists e: entry_t do
    (owed[e][d].valid & owed[e][d].tag = t) | (stale[e][d].valid & stale[e][d].tag = t)
  end;
end;

function referenced(e: entry_t; g: generation_t): boolean;
begin
  if folds[e][g] > 0 then
    return true;
  end;
  if receiving.active & receiving.entry = e & receiving.generation = g then
    return true;
  end;
  for d: segment_t do
    if owed[e][d].valid & owed[e][d].generation = g then
      return true;
    end;
  end;
  for s: slot_t do
    if segment[s].used & segment[s].owner.entry = e & segment[s].owner.generation = g then
      return true;
    end;
  end;
  return false;
end;

-- What the offered beat needs before the block can take it

function needs_entry(): boolean;
begin
  return !in_table(offer.tag) & offer.beat = 0;
end;

function needs_slot(): boolean;
begin
  if needs_entry() then
    return true;
  end;
  return in_table(offer.tag)
    & stripe[entry_of(offer.tag)].state = OPEN
    & offer.beat = 0
    & stripe[entry_of(offer.tag)].received[offer.member] = 0;
end;

function host_ready(): boolean;
begin
  if halted | !offer.valid then
    return false;
  end;
  if !in_table(offer.tag) then
    return true;
  end;
  switch stripe[entry_of(offer.tag)].state
    case FULL, READY, DRAINED:
      return false;
    case ABORTED:
      return !stripe[entry_of(offer.tag)].released;
  else
    return true;
  end;
end;

-- Segment slots

procedure free_segment(s: slot_t);
var o: owner_t;
begin
  o := segment[s].owner;
  assert folds[o.entry][o.generation] = 0
    & stripe[o.entry].committed = stripe[o.entry].issued
    "segment freed before its folds committed";
  assert stripe[o.entry].state = ABORTED | stripe[o.entry].sent[o.member]
    "segment freed before it left the block";
  undefine stripe[o.entry].slot[o.member];
  undefine segment[s];
  segment[s].used := false;
end;

procedure release_segment(s: slot_t; drive: boolean);
begin
  if drive then
    segment[s].drive_release := true;
  else
    segment[s].fold_release := true;
  end;
  if segment[s].drive_release & segment[s].fold_release then
    free_segment(s);
  end;
end;

procedure free_stripe(e: entry_t);
begin
  assert forall m: member_t do !has_slot(e, m) end
    "table entry freed while it holds a segment";
  undefine stripe[e];
  stripe[e].state := FREE;
end;

-- Stripe table

procedure settle(e: entry_t);
begin
  if stripe[e].committed = stripe[e].issued then
    if stripe[e].state = FULL then
      stripe[e].state := READY;
      queue[queued] := e;
      queued := queued + 1;
      for m: member_t do
        release_segment(stripe[e].slot[m], false);
      end;
    elsif stripe[e].state = ABORTED then
      for m: member_t do
        if has_slot(e, m) then
          release_segment(stripe[e].slot[m], false);
        end;
      end;
      if stripe[e].released then
        free_stripe(e);
      end;
    end;
  end;
end;

procedure abort(e: entry_t);
begin
  stripe[e].state := ABORTED;
  stripe[e].released := false;
  for m: member_t do
    if has_slot(e, m) then
      segment[stripe[e].slot[m]].drive_release := true;
    end;
  end;
  settle(e);
end;

procedure open_stripe(e: entry_t; t: tag_t);
var found: boolean;
begin
  undefine stripe[e];
  stripe[e].state := OPEN;
  stripe[e].tag := t;
  found := false;
  for g: generation_t do
    if !found & !referenced(e, g) then
      stripe[e].generation := g;
      found := true;
    end;
  end;
  assert found "model: no free generation for a reused table entry";
  for m: member_t do
    stripe[e].received[m] := 0;
  end;
  for d: segment_t do
    stripe[e].sent[d] := false;
    stripe[e].completed[d] := false;
  end;
  stripe[e].issued := 0;
  stripe[e].committed := 0;
end;

procedure open_member(e: entry_t; m: member_t; s: slot_t);
begin
  segment[s].used := true;
  segment[s].drive_release := false;
  segment[s].fold_release := false;
  segment[s].owner.entry := e;
  segment[s].owner.generation := stripe[e].generation;
  segment[s].owner.member := m;
  stripe[e].slot[m] := s;
end;

procedure write_beat(e: entry_t; m: member_t; b: beat_t);
var s: slot_t;
begin
  s := stripe[e].slot[m];
  segment[s].content[b] := segment[s].owner;
  stripe[e].received[m] := b + 1;
  stripe[e].issued := stripe[e].issued + 1;
  folds[e][stripe[e].generation] := folds[e][stripe[e].generation] + 1;
  if forall n: member_t do stripe[e].received[n] = BEATS end then
    stripe[e].state := FULL;
  end;
end;

-- Host port

procedure host_transfer();
var t: tag_t;
var m: member_t;
begin
  t := offer.tag;
  m := offer.member;
  if offer.good then
    if host[t].state != SENDING then
      host[t].state := SENDING;
      for n: member_t do
        host[t].next[n] := 0;
      end;
    end;
    host[t].next[m] := host[t].next[m] + 1;
    if forall n: member_t do host[t].next[n] = BEATS end then
      host[t].state := SENT;
      undefine host[t].next;
    end;
  end;
  undefine offer;
  offer.valid := false;
end;

-- Drive port

procedure drive_receive(e: entry_t; d: segment_t; b: beat_t);
begin
  if !receiving.active then
    assert d = 0 & b = 0 "drive: stripe does not begin with member 0 beat 0";
    receiving.active := true;
    receiving.tag := stripe[e].tag;
    receiving.entry := e;
    receiving.generation := stripe[e].generation;
  else
    assert receiving.tag = stripe[e].tag & receiving.segment = d & receiving.beat = b
      "drive: beat out of order";
  end;
  if b = BEATS - 1 then
    assert !owed[e][d].valid "model: drive owes two completions for one segment";
    owed[e][d].valid := true;
    owed[e][d].tag := stripe[e].tag;
    owed[e][d].generation := stripe[e].generation;
    if d = MEMBERS then
      undefine receiving;
      receiving.active := false;
    else
      receiving.segment := d + 1;
      receiving.beat := 0;
    end;
  else
    receiving.segment := d;
    receiving.beat := b + 1;
  end;
end;

-- A completion names only a tag and a member. Its origin says which drive
-- write it really came from, for the ownership check alone.
procedure take_completion(t: tag_t; d: segment_t; origin: origin_t);
var e: entry_t;
begin
  cover "completion dropped while halted" halted;
  if halted | !in_table(t) then
    return;
  end;
  e := entry_of(t);
  cover "duplicate completion dropped" stripe[e].completed[d];
  cover "early completion dropped" !stripe[e].sent[d] & stripe[e].state = READY;
  if stripe[e].state = ABORTED | stripe[e].completed[d] then
    return;
  end;
  if !stripe[e].sent[d] & !(ACCEPT_UNSENT & (d = MEMBERS | has_slot(e, d))) then
    return;
  end;
  assert !CHECK_OWN_COMPLETION
    | (origin.own & origin.entry = e & origin.generation = stripe[e].generation)
    "completion applied to a segment that it does not belong to";
  stripe[e].completed[d] := true;
  if d != MEMBERS then
    release_segment(stripe[e].slot[d], true);
  end;
  if forall n: segment_t do stripe[e].completed[n] end then
    free_stripe(e);
  end;
end;

startstate
begin
  halted := true;
  resets_left := RESETS;
  aborts_left := SOFTWARE_ABORTS;
  for e: entry_t do
    undefine stripe[e];
    stripe[e].state := FREE;
    for g: generation_t do
      folds[e][g] := 0;
    end;
    for d: segment_t do
      undefine owed[e][d];
      owed[e][d].valid := false;
      undefine stale[e][d];
      stale[e][d].valid := false;
    end;
  end;
  for s: slot_t do
    undefine segment[s];
    segment[s].used := false;
  end;
  undefine queue;
  queued := 0;
  drain_segment := 0;
  drain_beat := 0;
  undefine receiving;
  receiving.active := false;
  for t: tag_t do
    undefine host[t];
    host[t].state := IDLE;
    for d: segment_t do
      completed_before[t][d] := false;
    end;
  end;
  undefine offer;
  offer.valid := false;
end;

-- Host

ruleset t: tag_t; m: member_t do
  rule "host offers the next beat"
    !offer.valid
    & ((host[t].state = SENDING & host[t].next[m] < BEATS)
       | ((host[t].state = IDLE | host[t].state = SENT)
          & !held_back(t)
          & partly_sent() < HOST_LIMIT))
  ==>
  begin
    offer.valid := true;
    offer.tag := t;
    offer.member := m;
    if host[t].state = SENDING then
      offer.beat := host[t].next[m];
    else
      offer.beat := 0;
    end;
    offer.good := true;
  end;
end;

ruleset t: tag_t; m: member_t; b: beat_t do
  rule "host offers a beat out of order"
    !offer.valid
    & ((host[t].state = SENDING & b != host[t].next[m])
       | (host[t].state != SENDING & b != 0))
  ==>
  begin
    offer.valid := true;
    offer.tag := t;
    offer.member := m;
    offer.beat := b;
    offer.good := false;
  end;
end;

-- Block takes the host beat

rule "block takes a beat that continues a member or is dropped"
  host_ready() & !needs_slot()
==>
var e: entry_t;
begin
  if in_table(offer.tag) then
    e := entry_of(offer.tag);
    if stripe[e].state = OPEN then
      if offer.beat = stripe[e].received[offer.member] then
        write_beat(e, offer.member, offer.beat);
        settle(e);
      else
        cover "tag error aborts a stripe" true;
        abort(e);
      end;
    end;
  else
    cover "beat of an unknown stripe dropped" true;
  end;
  host_transfer();
end;

ruleset s: slot_t do
  rule "block takes the first beat of a member"
    host_ready() & needs_slot() & !needs_entry() & !segment[s].used
  ==>
  var e: entry_t;
  begin
    e := entry_of(offer.tag);
    open_member(e, offer.member, s);
    write_beat(e, offer.member, 0);
    settle(e);
    host_transfer();
  end;
end;

ruleset e: entry_t; s: slot_t do
  rule "block opens a stripe"
    host_ready() & needs_entry() & stripe[e].state = FREE & !segment[s].used
  ==>
  begin
    open_stripe(e, offer.tag);
    open_member(e, offer.member, s);
    write_beat(e, offer.member, 0);
    host_transfer();
  end;
end;

rule "block has no segment slot for a new member"
  host_ready()
  & needs_slot()
  & (!needs_entry() | exists e: entry_t do stripe[e].state = FREE end)
  & forall s: slot_t do segment[s].used end
==>
begin
  error "no free segment slot for a new member";
end;

-- Slices

ruleset e: entry_t; g: generation_t do
  rule "slice reports a committed fold"
    folds[e][g] > 0
  ==>
  begin
    folds[e][g] := folds[e][g] - 1;
    assert stripe[e].state != FREE & stripe[e].generation = g
      "fold committed for a parity slot that is free or reused";
    stripe[e].committed := stripe[e].committed + 1;
    settle(e);
  end;
end;

-- Drain

rule "drain sends a beat"
  queued > 0
==>
var e: entry_t;
var s: slot_t;
begin
  e := queue[0];
  if drain_segment != MEMBERS then
    s := stripe[e].slot[drain_segment];
    assert segment[s].content[drain_beat].entry = e
      & segment[s].content[drain_beat].generation = stripe[e].generation
      & segment[s].content[drain_beat].member = drain_segment
      "drained data belongs to another segment";
  else
    assert folds[e][stripe[e].generation] = 0 & stripe[e].committed = MEMBERS * BEATS
      "parity drained before its folds committed";
  end;
  drive_receive(e, drain_segment, drain_beat);

  if drain_beat = BEATS - 1 then
    stripe[e].sent[drain_segment] := true;
    drain_beat := 0;
    if drain_segment = MEMBERS then
      stripe[e].state := DRAINED;
      drain_segment := 0;
      for i: queue_index_t do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
    else
      drain_segment := drain_segment + 1;
    end;
  else
    drain_beat := drain_beat + 1;
  end;
end;

-- Drive completions

ruleset e: entry_t; d: segment_t do
  rule "drive completes a segment"
    owed[e][d].valid
  ==>
  var t: tag_t;
  var origin: origin_t;
  begin
    t := owed[e][d].tag;
    origin.own := true;
    origin.entry := e;
    origin.generation := owed[e][d].generation;
    undefine owed[e][d];
    owed[e][d].valid := false;
    if LATE_DUPLICATE then
      completed_before[t][d] := true;
    end;
    take_completion(t, d, origin);
  end;

  rule "drive sends a completion from before the reset"
    stale[e][d].valid
  ==>
  var t: tag_t;
  var origin: origin_t;
  begin
    t := stale[e][d].tag;
    undefine origin;
    origin.own := false;
    undefine stale[e][d];
    stale[e][d].valid := false;
    take_completion(t, d, origin);
  end;
end;

ruleset t: tag_t; d: segment_t do
  rule "drive sends a duplicate, early or unknown completion"
    (in_table(t) | halted) & !owes(t, d)
  ==>
  var origin: origin_t;
  begin
    undefine origin;
    origin.own := false;
    take_completion(t, d, origin);
  end;

  rule "drive repeats a completion at any later time"
    completed_before[t][d]
  ==>
  var origin: origin_t;
  begin
    undefine origin;
    origin.own := false;
    take_completion(t, d, origin);
  end;
end;

-- Software and resets

ruleset t: tag_t do
  rule "software aborts a stripe"
    aborts_left > 0 & in_table(t) & stripe[entry_of(t)].state = OPEN
  ==>
  begin
    cover "software abort meets the last beat"
      stripe[entry_of(t)].issued = MEMBERS * BEATS - 1;
    cover "software abort with folds in flight"
      stripe[entry_of(t)].committed != stripe[entry_of(t)].issued;
    aborts_left := aborts_left - 1;
    abort(entry_of(t));
  end;

  rule "software stops the host sending an aborted stripe"
    held_back(t)
    & (host[t].state = SENDING | host[t].state = SENT)
    & !(offer.valid & offer.tag = t)
  ==>
  begin
    undefine host[t];
    host[t].state := STOPPED;
  end;

  rule "software releases an aborted stripe"
    held_back(t) & host[t].state = STOPPED
  ==>
  var e: entry_t;
  begin
    e := entry_of(t);
    cover "release waits for folds to commit" stripe[e].committed != stripe[e].issued;
    undefine host[t];
    host[t].state := IDLE;
    stripe[e].released := true;
    if RELEASE_AT_ONCE then
      for m: member_t do
        if has_slot(e, m) then
          undefine segment[stripe[e].slot[m]];
          segment[stripe[e].slot[m]].used := false;
          undefine stripe[e].slot[m];
        end;
      end;
      free_stripe(e);
    else
      settle(e);
    end;
  end;
end;

rule "software resumes the core"
  halted
  & (EARLY_RESUME | !exists e: entry_t do exists d: segment_t do stale[e][d].valid end end)
==>
begin
  halted := false;
end;

rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset while a segment is on the drive port" receiving.active;
  cover "core reset with completions owed" exists e: entry_t do exists d: segment_t do owed[e][d].valid end end;
  resets_left := resets_left - 1;
  halted := true;
  for e: entry_t do
    undefine stripe[e];
    stripe[e].state := FREE;
    for g: generation_t do
      folds[e][g] := 0;
    end;
    for d: segment_t do
      if owed[e][d].valid then
        stale[e][d] := owed[e][d];
      end;
      undefine owed[e][d];
      owed[e][d].valid := false;
    end;
  end;
  for s: slot_t do
    undefine segment[s];
    segment[s].used := false;
  end;
  undefine queue;
  queued := 0;
  drain_segment := 0;
  drain_beat := 0;
  undefine receiving;
  receiving.active := false;
  for t: tag_t do
    undefine host[t];
    host[t].state := IDLE;
  end;
  undefine offer;
  offer.valid := false;
end;

-- Properties

invariant "a segment slot has exactly one live owner"
  forall s: slot_t do
    segment[s].used
    = exists e: entry_t do exists m: member_t do
        stripe[e].state != FREE & has_slot(e, m) & stripe[e].slot[m] = s
      end end
  end
  & forall e: entry_t do forall f: entry_t do forall m: member_t do forall n: member_t do
      (e = f & m = n)
      | stripe[e].state = FREE | stripe[f].state = FREE
      | !has_slot(e, m) | !has_slot(f, n)
      | stripe[e].slot[m] != stripe[f].slot[n]
    end end end end;

invariant "one table entry per tag"
  forall e: entry_t do forall f: entry_t do
    e = f | stripe[e].state = FREE | stripe[f].state = FREE | stripe[e].tag != stripe[f].tag
  end end;

invariant "folds in flight match the stripe's count"
  forall e: entry_t do
    stripe[e].state = FREE
    | stripe[e].issued - stripe[e].committed = folds[e][stripe[e].generation]
  end;

cover "beat waits for a free table entry"
  offer.valid & !halted & needs_entry()
  & forall e: entry_t do stripe[e].state != FREE end;

cover "beat waits for the earlier stripe with its tag"
  offer.valid & !halted & in_table(offer.tag)
  & (stripe[entry_of(offer.tag)].state = FULL
     | stripe[entry_of(offer.tag)].state = READY
     | stripe[entry_of(offer.tag)].state = DRAINED);

cover "slot freed while its stripe waits for completions"
  exists e: entry_t do stripe[e].state = DRAINED & exists m: member_t do !has_slot(e, m) end end
  & exists s: slot_t do segment[s].used end;

liveness "the table empties"
  !offer.valid & forall e: entry_t do stripe[e].state = FREE end;
