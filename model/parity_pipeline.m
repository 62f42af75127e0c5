-- Slice parity pipeline

const
  MEMBERS: 4;
  PARITY_SLOTS: 2;
  BEATS: 2;
  ENTRIES: 2;
  FOLD_LIMIT: 2;

  -- Faulty variants, each of which must fail
  FORWARD_ONLY: false;
  RETIRE_ON_LANDING: false;
  DRAIN_ON_ISSUE: false;

type
  member_t: 0..MEMBERS - 1;
  bit_t: 0..MEMBERS;
  word_t: array [bit_t] of boolean;
  slot_t: 0..PARITY_SLOTS - 1;
  beat_t: 0..BEATS - 1;
  address_t: 0..PARITY_SLOTS * BEATS - 1;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  fold_t: 0..MEMBERS * BEATS;
  entry_fold_t: 0..MEMBERS;
  outstanding_t: 0..FOLD_LIMIT;

  command_t: record
    valid: boolean;
    read: boolean;
    address: address_t;
    member: member_t;
    first: boolean;
  end;

  table_entry_t: record
    live: boolean;
    address: address_t;
    value: word_t;
    pending: boolean;
    dirty: boolean;
    writing: boolean;
    folds: entry_fold_t;
    age: entry_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
    value: word_t;
  end;

  write_t: record
    valid: boolean;
    entry: entry_t;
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
  table: array [entry_t] of table_entry_t;
  port_a: read_t;
  capture: read_t;
  port_b: write_t;
  bank: array [address_t] of word_t;
  status: status_t;
  stripe: array [slot_t] of stripe_t;
  outstanding: outstanding_t;

-- Lane data and parity words
-- Member m's lane has bit m alone set. The datapath is linear and no decision
-- depends on lane data, so this finds any fold that is lost or applied twice.
-- Bit MEMBERS marks whatever an earlier stripe left in a bank word.

function lane(m: member_t): word_t;
var w: word_t;
begin
  for b: bit_t do
    w[b] := (b = m);
  end;
  return w;
end;

function merge(x: word_t; y: word_t): word_t;
var w: word_t;
begin
  for b: bit_t do
    w[b] := (x[b] != y[b]);
  end;
  return w;
end;

function leftover(): word_t;
var w: word_t;
begin
  for b: bit_t do
    w[b] := true;
  end;
  return w;
end;

function parity(): word_t;
var w: word_t;
begin
  for b: bit_t do
    w[b] := (b != MEMBERS);
  end;
  return w;
end;

function slot_of(a: address_t): slot_t;
begin
  return a / BEATS;
end;

function live_at(a: address_t): boolean;
begin
  return exists e: entry_t do table[e].live & table[e].address = a end;
end;

function live_entries(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if table[e].live then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_complete(a: address_t): boolean;
var p: word_t;
begin
  p := parity();
  return bank[a] = p & !live_at(a);
end;

function folds_held(s: slot_t): fold_t;
var n: fold_t;
begin
  n := stripe[s].committed;
  if status.valid & status.slot = s then
    n := n + status.folds;
  end;
  if port_b.valid & slot_of(port_b.address) = s then
    n := n + port_b.folds;
  end;
  for e: entry_t do
    if table[e].live & slot_of(table[e].address) = s then
      n := n + table[e].folds;
    end;
  end;
  if stage1.valid & !stage1.read & slot_of(stage1.address) = s then
    n := n + 1;
  end;
  if stage2.valid & !stage2.read & slot_of(stage2.address) = s then
    n := n + 1;
  end;
  if command.valid & !command.read & slot_of(command.address) = s then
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

function idle_command(): command_t;
var c: command_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

-- One core clock cycle, with the top's stage-0 command

procedure clock(top: command_t);
var
  next: array [entry_t] of table_entry_t;
  hit: array [entry_t] of boolean;
  matched: boolean;
  target: entry_t;
  opening: boolean;
  found: boolean;
  opened: entry_t;
  open_pending: boolean;
  retiring: boolean;
  retired: entry_t;
  issuing: boolean;
  issuer: entry_t;
  ready_count: entry_count_t;
  live_count: entry_count_t;
  read_address: address_t;
  reading: boolean;
  drain_read: boolean;
  next_port_a: read_t;
  next_port_b: write_t;
  next_status: status_t;
  s: slot_t;
  beat: beat_t;
begin
  next := table;
  for e: entry_t do
    hit[e] := false;
  end;
  matched := false;
  opening := false;
  retiring := false;
  issuing := false;
  reading := false;
  drain_read := false;
  undefine next_port_a;
  next_port_a.valid := false;
  undefine next_port_b;
  next_port_b.valid := false;
  undefine next_status;
  next_status.valid := false;

  -- Match the command register against the table
  if command.valid & command.read then
    reading := true;
    drain_read := true;
    read_address := command.address;
  elsif command.valid then
    for e: entry_t do
      if table[e].live & table[e].address = command.address then
        if !matched | table[e].age > table[target].age then
          target := e;
        end;
        matched := true;
      end;
    end;

    if matched & !(FORWARD_ONLY & table[target].pending) then
      assert !command.first "first fold of a word hit a live entry";
      cover "fold hits a pending entry" table[target].pending;
      hit[target] := true;
      next[target].value := merge(table[target].value, lane(command.member));
      next[target].dirty := true;
      next[target].folds := table[target].folds + 1;
    else
      opening := true;
      open_pending := !command.first & !matched;
      if !command.first & !matched then
        reading := true;
        read_address := command.address;
      end;
    end;
  end;

  -- Land the port B write
  if port_b.valid then
    next_status.valid := true;
    next_status.slot := slot_of(port_b.address);
    next_status.folds := port_b.folds;
    next[port_b.entry].writing := false;
    cover "fold lands in the cycle its entry's write lands" hit[port_b.entry];
    if RETIRE_ON_LANDING then
      retiring := !table[port_b.entry].dirty;
    else
      retiring := !table[port_b.entry].dirty & !hit[port_b.entry];
    end;
    retired := port_b.entry;
  end;

  if retiring then
    for e: entry_t do
      if e != retired & next[e].live & next[e].age > table[retired].age then
        next[e].age := next[e].age - 1;
      end;
    end;
    undefine next[retired];
    next[retired].live := false;
  end;

  -- Read port A for a miss or a drain read
  -- Port B has no same-address protection, so a read of the word that lands
  -- this cycle is an error in the design, not a race for the model to settle.
  if reading then
    assert !(port_b.valid & port_b.address = read_address)
      "port A reads the word that port B writes";
  end;

  if drain_read then
    assert !live_at(read_address) "drain read of a word with a live entry";
    assert bank[read_address] = parity() "drain read returned a wrong parity word";
    cover "drain read while another word is in flight"
      exists e: entry_t do table[e].live end;
  end;

  -- Open an entry on a miss
  if opening then
    live_count := 0;
    for e: entry_t do
      if next[e].live then
        live_count := live_count + 1;
      end;
    end;
    assert exists e: entry_t do !table[e].live end "in-flight table overflow";
    found := false;
    for e: entry_t do
      if !table[e].live & !found then
        opened := e;
        found := true;
      end;
    end;
    next[opened].live := true;
    next[opened].address := command.address;
    if matched then
      next[opened].value := merge(table[target].value, lane(command.member));
    else
      next[opened].value := lane(command.member);
    end;
    next[opened].pending := open_pending;
    next[opened].dirty := true;
    next[opened].writing := false;
    next[opened].folds := 1;
    next[opened].age := live_count;
    if open_pending then
      next_port_a.valid := true;
      next_port_a.entry := opened;
      next_port_a.value := bank[command.address];
    end;
  end;

  -- Fold the captured bank word into its pending entry
  if capture.valid then
    assert table[capture.entry].live & table[capture.entry].pending
      "bank word returned without a pending entry";
    cover "bank word and a fold reach one entry together" hit[capture.entry];
    next[capture.entry].value := merge(next[capture.entry].value, capture.value);
    next[capture.entry].pending := false;
  end;

  -- Issue one port B write, oldest entry first
  ready_count := 0;
  for e: entry_t do
    if table[e].live & table[e].dirty & !table[e].pending & !table[e].writing then
      ready_count := ready_count + 1;
      if !issuing | table[e].age < table[issuer].age then
        issuer := e;
      end;
      issuing := true;
    end;
  end;
  cover "two entries wait for port B" ready_count = ENTRIES;

  if issuing then
    cover "fold lands in the cycle its entry's write issues" hit[issuer];
    next_port_b.valid := true;
    next_port_b.entry := issuer;
    next_port_b.address := table[issuer].address;
    next_port_b.value := table[issuer].value;
    next_port_b.folds := table[issuer].folds;
    next[issuer].writing := true;
    next[issuer].dirty := hit[issuer];
    if hit[issuer] then
      next[issuer].folds := 1;
    else
      next[issuer].folds := 0;
    end;
  end;

  cover "table full" forall e: entry_t do next[e].live end;

  -- Update the banks
  if port_b.valid then
    bank[port_b.address] := port_b.value;
  end;
  if drain_read then
    bank[read_address] := leftover();
  end;

  -- Count folds reported by the slice
  if status.valid then
    outstanding := outstanding - status.folds;
    stripe[status.slot].committed := stripe[status.slot].committed + status.folds;
  end;

  -- Account for the top's command
  if top.valid & top.read then
    s := slot_of(top.address);
    if stripe[s].drain_beat = BEATS - 1 then
      undefine stripe[s];
      stripe[s].state := FREE;
    else
      stripe[s].state := DRAINING;
      stripe[s].drain_beat := stripe[s].drain_beat + 1;
    end;
  elsif top.valid then
    s := slot_of(top.address);
    beat := top.address % BEATS;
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
    outstanding := outstanding + 1;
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

  -- Advance the registers
  table := next;
  capture := port_a;
  port_a := next_port_a;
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
  for e: entry_t do
    undefine table[e];
    table[e].live := false;
  end;
  undefine port_a;
  port_a.valid := false;
  undefine capture;
  capture.valid := false;
  undefine port_b;
  port_b.valid := false;
  undefine status;
  status.valid := false;
  for a: address_t do
    bank[a] := leftover();
  end;
  for s: slot_t do
    undefine stripe[s];
    stripe[s].state := FREE;
  end;
  outstanding := 0;
end;

-- Top's choices for one cycle

rule "idle"
  true
==>
begin
  clock(idle_command());
end;

ruleset s: slot_t; m: member_t do
  rule "host beat"
    outstanding < FOLD_LIMIT
    & (stripe[s].state = FREE | (stripe[s].state = OPEN & stripe[s].sent[m] < BEATS))
  ==>
  var c: command_t;
  var beat: beat_t;
  begin
    if stripe[s].state = FREE then
      beat := 0;
    else
      beat := stripe[s].sent[m];
    end;
    c.valid := true;
    c.read := false;
    c.address := s * BEATS + beat;
    c.member := m;
    c.first := stripe[s].state = FREE | !stripe[s].folded[beat];
    clock(c);
  end;
end;

ruleset s: slot_t do
  rule "parity drain read"
    stripe[s].state = DRAINING
    | (stripe[s].state = READY & forall t: slot_t do stripe[t].state != DRAINING end)
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.read := true;
    c.address := s * BEATS + stripe[s].drain_beat;
    clock(c);
  end;
end;

-- Properties

invariant "one live entry per parity word"
  FORWARD_ONLY
  | forall e: entry_t do forall f: entry_t do
      (e = f | !table[e].live | !table[f].live | table[e].address != table[f].address)
    end end;

invariant "every live entry holds an uncommitted fold"
  live_entries() <= outstanding;

invariant "every fold sent is held in exactly one place"
  forall s: slot_t do
    stripe[s].state != OPEN | folds_held(s) = folds_sent(s)
  end;

invariant "a ready stripe's parity has landed in full"
  DRAIN_ON_ISSUE
  | forall s: slot_t do
      stripe[s].state != READY
      | forall b: beat_t do
          word_complete(s * BEATS + b)
        end
    end;

cover "host waits on the fold limit"
  outstanding = FOLD_LIMIT
  & exists s: slot_t do stripe[s].state = OPEN end;

liveness "every stripe drains"
  forall s: slot_t do stripe[s].state = FREE end;
