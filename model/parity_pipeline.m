-- Slice parity pipeline

const
  MEMBERS: 3;
  PARITY_SLOTS: 2;
  BEATS: 2;
  ENTRIES: 2;

  -- Faulty variants, each of which must fail
  FORWARD_ONLY: false;
  RETIRE_ON_LANDING: false;
  DRAIN_ON_ISSUE: false;
  YOUNGEST_FIRST: false;
  READ_UNDER_DRAIN: false;
  LATE_MISS_READ: false;
  UNMARKED_READ: false;
  WRITE_WHILE_PENDING: false;
  STALE_HOLD: false;

type
  member_t: scalarset(MEMBERS);
  slot_t: scalarset(PARITY_SLOTS);
  beat_t: 0..BEATS - 1;

  word_t: record
    lane: array [member_t] of boolean;
    old: boolean;
  end;

  address_t: record
    slot: slot_t;
    beat: beat_t;
  end;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  fold_t: 0..MEMBERS * BEATS;
  entry_fold_t: 0..MEMBERS;
  delay_t: 0..2;

  -- A write command and a parity drain read may share a cycle
  command_t: record
    write: boolean;
    address: address_t;
    member: member_t;
    first: boolean;
    drain: boolean;
    drain_address: address_t;
  end;

  entry_control_t: record
    live: boolean;
    address: address_t;
    waiting: boolean;
    writing: boolean;
    folds: entry_fold_t;
    age: entry_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
  end;

  -- Everything the table decides without lane data. The slice and the top's
  -- table model each hold one.
  control_t: record
    entry: array [entry_t] of entry_control_t;
    requested: read_t;
    due: read_t;
  end;

  decision_t: record
    hit: boolean;
    target: entry_t;
    matched: boolean;
    open: boolean;
    opened: entry_t;
    overflow: boolean;
    read: boolean;
    reader: entry_t;
    land: boolean;
    landed: entry_t;
    issue: boolean;
    issuer: entry_t;
    merge: boolean;
    merged: entry_t;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    value: word_t;
    folds: entry_fold_t;
  end;

  status_t: record
    valid: boolean;
    slot: slot_t;
    folds: entry_fold_t;
  end;

  stripe_state_t: enum { FREE, OPEN, READY, DRAINING };

  stripe_t: record
    state: stripe_state_t;
    sent: array [member_t] of 0..BEATS;
    folded: array [beat_t] of boolean;
    committed: fold_t;
    drain_beat: beat_t;
  end;

var
  stage1: command_t;
  stage2: command_t;
  command: command_t;
  table: control_t;
  value: array [entry_t] of word_t;
  sram_word: word_t;
  capture_word: word_t;
  port_b: write_t;
  bank: array [slot_t] of array [beat_t] of word_t;
  status: status_t;
  model: control_t;
  model_history: array [delay_t] of control_t;
  model_was_full: boolean;
  stripe: array [slot_t] of stripe_t;

-- Lane data and parity words
-- Member m's lane has bit m alone set. The datapath is linear and no decision
-- depends on lane data, so this finds any fold that is lost or applied twice.
-- The old bit marks whatever an earlier stripe left in a bank word.

function lane(m: member_t): word_t;
var w: word_t;
begin
  for n: member_t do
    w.lane[n] := (n = m);
  end;
  w.old := false;
  return w;
end;

function merge(x: word_t; y: word_t): word_t;
var w: word_t;
begin
  for n: member_t do
    w.lane[n] := (x.lane[n] != y.lane[n]);
  end;
  w.old := (x.old != y.old);
  return w;
end;

function leftover(): word_t;
var w: word_t;
begin
  for n: member_t do
    w.lane[n] := true;
  end;
  w.old := true;
  return w;
end;

function parity(): word_t;
var w: word_t;
begin
  for n: member_t do
    w.lane[n] := true;
  end;
  w.old := false;
  return w;
end;

function address(s: slot_t; b: beat_t): address_t;
var a: address_t;
begin
  a.slot := s;
  a.beat := b;
  return a;
end;

-- Table queries

function live_at(c: control_t; a: address_t): boolean;
begin
  return exists e: entry_t do c.entry[e].live & c.entry[e].address = a end;
end;

function pending(c: control_t; e: entry_t): boolean;
begin
  return c.entry[e].waiting
         | (c.requested.valid & c.requested.entry = e)
         | (c.due.valid & c.due.entry = e);
end;

function table_full(c: control_t): boolean;
begin
  return forall e: entry_t do c.entry[e].live end;
end;

function reads_waiting(c: control_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if c.entry[e].live & c.entry[e].waiting then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Whether a write command would open an entry
function opens(c: control_t; a: address_t): boolean;
var
  matched: boolean;
  target: entry_t;
begin
  matched := false;
  for e: entry_t do
    if c.entry[e].live & c.entry[e].address = a then
      if !matched | c.entry[e].age > c.entry[target].age then
        target := e;
      end;
      matched := true;
    end;
  end;
  return !matched | (FORWARD_ONLY & pending(c, target));
end;

function empty_control(): control_t;
var c: control_t;
begin
  for e: entry_t do
    undefine c.entry[e];
    c.entry[e].live := false;
  end;
  undefine c.requested;
  c.requested.valid := false;
  undefine c.due;
  c.due.valid := false;
  return c;
end;

function idle_command(): command_t;
var c: command_t;
begin
  undefine c;
  c.write := false;
  c.drain := false;
  return c;
end;

-- One cycle of the table's control
-- The slice runs this on the command in its command register, and the top's
-- table model runs it on the same command three cycles earlier, so the two
-- agree by construction.

procedure control_step(var c: control_t; cmd: command_t; var d: decision_t);
var
  n: control_t;
  live_count: entry_count_t;
  found: boolean;
  candidate: boolean;
begin
  n := c;
  undefine d;
  d.hit := false;
  d.matched := false;
  d.open := false;
  d.overflow := false;
  d.read := false;
  d.land := false;
  d.issue := false;
  d.merge := false;

  -- Match the write command against the table
  if cmd.write then
    for e: entry_t do
      if c.entry[e].live & c.entry[e].address = cmd.address then
        if !d.matched | c.entry[e].age > c.entry[d.target].age then
          d.target := e;
        end;
        d.matched := true;
      end;
    end;
    if d.matched & !(FORWARD_ONLY & pending(c, d.target)) then
      d.hit := true;
      n.entry[d.target].folds := c.entry[d.target].folds + 1;
    else
      d.open := true;
    end;
  end;

  -- Land the port B write and retire its entry
  for e: entry_t do
    if c.entry[e].live & c.entry[e].writing then
      d.land := true;
      d.landed := e;
    end;
  end;
  if d.land then
    n.entry[d.landed].writing := false;
    if c.entry[d.landed].folds = 0 & (RETIRE_ON_LANDING | !(d.hit & d.target = d.landed)) then
      for e: entry_t do
        if e != d.landed & n.entry[e].live & n.entry[e].age > c.entry[d.landed].age then
          n.entry[e].age := n.entry[e].age - 1;
        end;
      end;
      undefine n.entry[d.landed];
      n.entry[d.landed].live := false;
    end;
  end;

  -- Advance the bank word towards its entry
  if c.due.valid then
    d.merge := true;
    d.merged := c.due.entry;
  end;
  n.due := c.requested;
  undefine n.requested;
  n.requested.valid := false;

  -- Open the lowest free entry on a miss
  if d.open then
    if table_full(c) then
      d.open := false;
      d.overflow := true;
    else
      found := false;
      for e: entry_t do
        if !c.entry[e].live & !found then
          d.opened := e;
          found := true;
        end;
      end;
      live_count := 0;
      for e: entry_t do
        if n.entry[e].live then
          live_count := live_count + 1;
        end;
      end;
      n.entry[d.opened].live := true;
      n.entry[d.opened].address := cmd.address;
      n.entry[d.opened].waiting := !cmd.first & !d.matched;
      n.entry[d.opened].writing := false;
      n.entry[d.opened].folds := 1;
      n.entry[d.opened].age := live_count;
    end;
  end;

  -- Give port A to a drain read, else to the oldest waiting fold read
  -- The entry just opened is the youngest, so a miss reads at once only when
  -- nothing older waits.
  if !cmd.drain | READ_UNDER_DRAIN then
    for e: entry_t do
      candidate := n.entry[e].live & n.entry[e].waiting;
      if LATE_MISS_READ & d.open & e = d.opened then
        candidate := false;
      end;
      if candidate then
        if !d.read
           | (!YOUNGEST_FIRST & n.entry[e].age < n.entry[d.reader].age)
           | (YOUNGEST_FIRST & n.entry[e].age > n.entry[d.reader].age) then
          d.reader := e;
        end;
        d.read := true;
      end;
    end;
  end;
  if d.read then
    if !(UNMARKED_READ & d.open & d.reader = d.opened) then
      n.entry[d.reader].waiting := false;
    end;
    n.requested.valid := true;
    n.requested.entry := d.reader;
  end;

  -- Issue one port B write, oldest eligible entry first
  for e: entry_t do
    if c.entry[e].live & c.entry[e].folds > 0 & !c.entry[e].writing
       & (WRITE_WHILE_PENDING | !pending(c, e)) then
      if !d.issue | c.entry[e].age < c.entry[d.issuer].age then
        d.issuer := e;
      end;
      d.issue := true;
    end;
  end;
  if d.issue then
    n.entry[d.issuer].writing := true;
    if d.hit & d.target = d.issuer then
      n.entry[d.issuer].folds := 1;
    else
      n.entry[d.issuer].folds := 0;
    end;
  end;

  c := n;
end;

-- Checks on the whole pipeline

function folds_held(s: slot_t): fold_t;
var n: fold_t;
begin
  n := stripe[s].committed;
  if status.valid & status.slot = s then
    n := n + status.folds;
  end;
  if port_b.valid & port_b.address.slot = s then
    n := n + port_b.folds;
  end;
  for e: entry_t do
    if table.entry[e].live & table.entry[e].address.slot = s then
      n := n + table.entry[e].folds;
    end;
  end;
  if stage1.write & stage1.address.slot = s then
    n := n + 1;
  end;
  if stage2.write & stage2.address.slot = s then
    n := n + 1;
  end;
  if command.write & command.address.slot = s then
    n := n + 1;
  end;
  return n;
end;

function folds_sent(s: slot_t): fold_t;
var n: fold_t;
begin
  n := 0;
  for m: member_t do
    n := n + stripe[s].sent[m];
  end;
  return n;
end;

function word_complete(s: slot_t; b: beat_t): boolean;
var p: word_t;
begin
  p := parity();
  return bank[s][b] = p & !live_at(table, address(s, b));
end;

-- Whether the top holds a host beat to address a
function held(a: address_t): boolean;
begin
  if STALE_HOLD then
    return opens(model, a) & model_was_full;
  end;
  return opens(model, a) & table_full(model);
end;

-- One core clock cycle, with the top's stage-0 command

procedure clock(top: command_t);
var
  before: control_t;
  d: decision_t;
  top_decision: decision_t;
  next_value: array [entry_t] of word_t;
  next_port_b: write_t;
  next_status: status_t;
  read_address: address_t;
  word: word_t;
  s: slot_t;
  beat: beat_t;
begin
  -- Decide the slice's cycle
  before := table;
  control_step(table, command, d);
  assert !d.overflow "in-flight table overflow";

  -- Port A is a shared resource, so a fold read that waits while the port
  -- is idle would stretch the drain-latency bound and a miss's 8 cycles
  if !command.drain & !d.read then
    assert reads_waiting(table) = 0 "port A idle while a fold read waits";
  end;

  cover "write command and drain read in one cycle" command.write & command.drain;
  cover "miss waits behind a drain read" d.open & command.drain & table.entry[d.opened].waiting;
  cover "miss reads at once" d.open & d.read & d.reader = d.opened;
  cover "every entry waits for port A" reads_waiting(table) = ENTRIES;
  cover "waiting read issues ahead of a younger one" d.read & reads_waiting(table) > 0;
  cover "fold hits an entry whose read waits" d.hit & before.entry[d.target].waiting;

  -- Fold the lane into its entry, or load it into a new one
  next_value := value;
  if d.hit then
    cover "fold hits a pending entry" pending(before, d.target);
    next_value[d.target] := merge(value[d.target], lane(command.member));
  end;
  if d.open then
    if d.matched then
      next_value[d.opened] := merge(value[d.target], lane(command.member));
    else
      next_value[d.opened] := lane(command.member);
    end;
  end;

  -- Merge the captured bank word into its pending entry
  if d.merge then
    assert before.entry[d.merged].live "bank word returned without a live entry";
    cover "bank word and a fold reach one entry together" d.hit & d.target = d.merged;
    next_value[d.merged] := merge(next_value[d.merged], capture_word);
  end;

  -- Land the port B write
  undefine next_status;
  next_status.valid := false;
  if d.land then
    assert port_b.valid "port B lands without a write";
    next_status.valid := true;
    next_status.slot := port_b.address.slot;
    next_status.folds := port_b.folds;
    cover "fold lands in the cycle its entry's write lands" d.hit & d.target = d.landed;
  end;

  -- Read port A
  -- The drain read has the address mux, so a fold read issued beside it
  -- receives the drained word.
  undefine word;
  if command.drain then
    read_address := command.drain_address;
    assert !live_at(before, read_address) "drain read of a word with a live entry";
    assert bank[read_address.slot][read_address.beat] = parity() "drain read returned a wrong parity word";
    cover "drain read while another word is in flight"
      exists e: entry_t do before.entry[e].live end;
  elsif d.read then
    read_address := table.entry[d.reader].address;
  end;
  if command.drain | d.read then
    assert !(port_b.valid & port_b.address = read_address)
      "port A reads the word that port B writes";
    word := bank[read_address.slot][read_address.beat];
  end;

  -- Load the port B write register
  undefine next_port_b;
  next_port_b.valid := false;
  if d.issue then
    cover "fold lands in the cycle its entry's write issues" d.hit & d.target = d.issuer;
    next_port_b.valid := true;
    next_port_b.address := before.entry[d.issuer].address;
    next_port_b.value := value[d.issuer];
    next_port_b.folds := before.entry[d.issuer].folds;
  end;

  -- Update the banks
  if port_b.valid then
    bank[port_b.address.slot][port_b.address.beat] := port_b.value;
  end;
  if command.drain then
    bank[read_address.slot][read_address.beat] := leftover();
  end;

  -- Count folds reported by the slice
  if status.valid then
    assert stripe[status.slot].state = OPEN "fold reported for a stripe that is not open";
    stripe[status.slot].committed := stripe[status.slot].committed + status.folds;
  end;

  -- Account for the top's drain read
  if top.drain then
    s := top.drain_address.slot;
    if stripe[s].drain_beat = BEATS - 1 then
      undefine stripe[s];
      stripe[s].state := FREE;
    else
      stripe[s].state := DRAINING;
      stripe[s].drain_beat := stripe[s].drain_beat + 1;
    end;
  end;

  -- Account for the top's write command
  if top.write then
    s := top.address.slot;
    beat := top.address.beat;
    if stripe[s].state = FREE then
      stripe[s].state := OPEN;
      for m: member_t do
        stripe[s].sent[m] := 0;
      end;
      for b: beat_t do
        stripe[s].folded[b] := false;
      end;
      stripe[s].committed := 0;
    end;
    stripe[s].sent[top.member] := stripe[s].sent[top.member] + 1;
    stripe[s].folded[beat] := true;
  end;

  -- Queue a stripe for drain
  for t: slot_t do
    if stripe[t].state = OPEN
       & forall m: member_t do stripe[t].sent[m] = BEATS end
       & (DRAIN_ON_ISSUE | stripe[t].committed = MEMBERS * BEATS) then
      stripe[t].state := READY;
      stripe[t].drain_beat := 0;
    end;
  end;

  -- Step the top's table model on its own command
  if STALE_HOLD then
    model_was_full := table_full(model);
  end;
  model_history[2] := model_history[1];
  model_history[1] := model_history[0];
  model_history[0] := model;
  control_step(model, top, top_decision);

  -- Advance the registers
  for e: entry_t do
    if table.entry[e].live then
      value[e] := next_value[e];
    else
      undefine value[e];
    end;
  end;
  capture_word := sram_word;
  sram_word := word;
  port_b := next_port_b;
  status := next_status;
  command := stage2;
  stage2 := stage1;
  stage1 := top;
end;

startstate
begin
  stage1 := idle_command();
  stage2 := idle_command();
  command := idle_command();
  table := empty_control();
  model := empty_control();
  for k: delay_t do
    model_history[k] := empty_control();
  end;
  if STALE_HOLD then
    model_was_full := false;
  else
    undefine model_was_full;
  end;
  undefine value;
  undefine sram_word;
  undefine capture_word;
  undefine port_b;
  port_b.valid := false;
  undefine status;
  status.valid := false;
  for t: slot_t do
    for b: beat_t do
      bank[t][b] := leftover();
    end;
  end;
  for s: slot_t do
    undefine stripe[s];
    stripe[s].state := FREE;
  end;
end;

-- Top's choices for one cycle

function host_address(s: slot_t; m: member_t): address_t;
begin
  if stripe[s].state = FREE then
    return address(s, 0);
  end;
  return address(s, stripe[s].sent[m]);
end;

function host_command(s: slot_t; m: member_t): command_t;
var c: command_t;
begin
  c := idle_command();
  c.write := true;
  c.address := host_address(s, m);
  c.member := m;
  c.first := stripe[s].state = FREE | !stripe[s].folded[c.address.beat];
  return c;
end;

function host_has_beat(s: slot_t; m: member_t): boolean;
begin
  return stripe[s].state = FREE | (stripe[s].state = OPEN & stripe[s].sent[m] < BEATS);
end;

function host_held(s: slot_t; m: member_t): boolean;
var a: address_t;
begin
  a := host_address(s, m);
  return held(a);
end;

function host_may_send(s: slot_t; m: member_t): boolean;
begin
  return host_has_beat(s, m) & !host_held(s, m);
end;

function drain_may_read(s: slot_t): boolean;
begin
  return stripe[s].state = DRAINING
         | (stripe[s].state = READY & forall t: slot_t do stripe[t].state != DRAINING end);
end;

function with_drain(c: command_t; s: slot_t): command_t;
var r: command_t;
begin
  r := c;
  r.drain := true;
  r.drain_address := address(s, stripe[s].drain_beat);
  return r;
end;

rule "idle"
  true
==>
begin
  clock(idle_command());
end;

ruleset s: slot_t; m: member_t do
  rule "host beat"
    host_may_send(s, m)
  ==>
  begin
    clock(host_command(s, m));
  end;
end;

ruleset d: slot_t do
  rule "parity drain read"
    drain_may_read(d)
  ==>
  begin
    clock(with_drain(idle_command(), d));
  end;
end;

ruleset s: slot_t; m: member_t; d: slot_t do
  rule "host beat beside a parity drain read"
    host_may_send(s, m) & drain_may_read(d)
  ==>
  begin
    clock(with_drain(host_command(s, m), d));
  end;
end;

-- Properties

invariant "one live entry per parity word"
  FORWARD_ONLY
  | forall e: entry_t do forall f: entry_t do
      (e = f | !table.entry[e].live | !table.entry[f].live
       | table.entry[e].address != table.entry[f].address)
    end end;

invariant "every fold sent is held in exactly one place"
  forall s: slot_t do
    stripe[s].state != OPEN | folds_held(s) = folds_sent(s)
  end;

invariant "a ready stripe's parity has landed in full"
  DRAIN_ON_ISSUE
  | forall s: slot_t do
      stripe[s].state != READY
      | forall b: beat_t do
          word_complete(s, b)
        end
    end;

-- A read in flight for one entry while an older entry still waits means a
-- younger read overtook it
invariant "fold reads issue in order of opening"
  forall e: entry_t do forall f: entry_t do
    !(table.entry[e].live & table.entry[f].live & e != f
      & table.entry[f].waiting & table.entry[f].age < table.entry[e].age
      & ((table.requested.valid & table.requested.entry = e)
         | (table.due.valid & table.due.entry = e)))
  end end;

cover "host beat held on a full table"
  exists s: slot_t do exists m: member_t do
    host_has_beat(s, m) & host_held(s, m)
  end end;

invariant "the top's table model runs three cycles ahead of the slice"
  model_history[2] = table;

liveness "every stripe drains"
  forall s: slot_t do stripe[s].state = FREE end;
