const
  PORT_COUNT: 2;
  REQUESTS: 3;
  STORE_LIMIT: 3;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ROW_COUNT: 2;
  BYTE_COUNT: 2;
  SMB_DEPTH: 2;
  TAGWB_DEPTH: 2;
  MISSQ_DEPTH: 2;
  MISS_ENTRIES: 2;
  PENDING_DEPTH: 3;
  EAGER: 1;
  STALL_LIMIT: 10;
  NONE: WAY_COUNT;

type
  port_t: scalarset(PORT_COUNT);
  line_t: scalarset(LINE_COUNT);
  row_t: scalarset(ROW_COUNT);
  byte_t: scalarset(BYTE_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_or_none_t: 0..WAY_COUNT;
  value_t: 0..STORE_LIMIT;
  seq_t: 0..REQUESTS;
  store_count_t: 0..STORE_LIMIT;
  tagwb_count_t: 0..TAGWB_DEPTH;
  smb_count_t: 0..SMB_DEPTH;
  missq_count_t: 0..MISSQ_DEPTH;
  entry_count_t: 0..MISS_ENTRIES;
  pending_count_t: 0..PENDING_DEPTH;
  outstanding_t: 0..MISSQ_DEPTH+MISS_ENTRIES;

  bytes_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;
  rows_t: array[row_t] of boolean;
  memory_t: array[line_t] of array[row_t] of bytes_t;

  kind_t: enum {LOAD, STORE};
  op_t: enum {OP_LOAD, OP_STORE, OP_FILL, OP_DRAIN, OP_CLEAN};
  event_t: enum {EV_MISS_LINE, EV_MISS_ROW, EV_JOIN, EV_HELD, EV_NO_WAY};
  status_t: enum {WAITING, ISSUED};

  -- seq, value and expect are checker state, not hardware
  access_t: record
    kind: kind_t;
    line: line_t;
    row: row_t;
    be: mask_t;
    seq: seq_t;
    value: value_t;
    expect: bytes_t;
  end;

  command_t: record
    op: op_t;
    replay: boolean;
    last: boolean;
    access: access_t;
    way: way_t;
    row: row_t;
    line: line_t;
    hold: boolean;
    victim: boolean;
    data: bytes_t;
    hit: way_or_none_t; -- R3 compare, kept for the R5 re-check
  end;

  slot_t: record
    valid: boolean;
    command: command_t;
  end;

  head_t: record
    valid: boolean;
    access: access_t;
  end;

  tag_word_t: record
    valid: boolean;
    tag: line_t;
    pending: boolean;
    logged: boolean;
    present: rows_t;
    dirty: rows_t;
    full: rows_t;
  end;

  tag_write_t: record
    way: way_t;
    word: tag_word_t;
  end;

  merge_entry_t: record
    way: way_t;
    row: row_t;
    data: bytes_t;
    mask: mask_t;
  end;

  pending_entry_t: record
    line: line_t;
    outstanding: outstanding_t;
    evicted: 0..ROW_COUNT;
  end;

  event_entry_t: record
    access: access_t;
    event: event_t;
    way: way_or_none_t;
    victim: boolean;
    victim_line: line_t;
    victim_dirty: rows_t;
  end;

  miss_entry_t: record
    access: access_t;
    status: status_t;
  end;

  line_state_t: record
    way: way_or_none_t;
    victim_line: line_t;
    victim_rows: rows_t;
    fill_rows: rows_t;
  end;

  walk_t: record
    active: boolean;
    to_drain: rows_t;
    outstanding: 0..ROW_COUNT;
  end;

var
  -- ports and the top
  heads: array[port_t] of head_t;
  turn: port_t;
  credit_missq: missq_count_t;
  credit_smb: smb_count_t;
  credit_tagwb: tagwb_count_t;
  credit_entries: entry_count_t;
  promise: slot_t;
  evq_send: boolean;

  -- slice pipeline
  r2: slot_t;
  r3: slot_t;
  r4: slot_t;
  bubble_req: boolean;
  tag_written: boolean;

  -- slice tables
  tags: array[way_t] of tag_word_t;
  rows: array[way_t] of array[row_t] of bytes_t;
  masks: array[way_t] of array[row_t] of mask_t;
  tagwb: array[0..TAGWB_DEPTH-1] of tag_write_t;
  tagwb_count: tagwb_count_t;
  smb: array[0..SMB_DEPTH-1] of merge_entry_t;
  smb_count: smb_count_t;
  pending: array[0..PENDING_DEPTH-1] of pending_entry_t;
  pending_count: pending_count_t;
  held: array[way_t] of boolean;
  missq: array[0..MISSQ_DEPTH-1] of event_entry_t;
  missq_count: missq_count_t;

  -- release partition
  offer: slot_t;
  entries: array[0..MISS_ENTRIES-1] of miss_entry_t;
  entry_count: entry_count_t;
  lines: array[line_t] of line_state_t;
  walks: array[way_t] of walk_t;
  evicted: array[line_t] of rows_t;
  logs: array[way_t] of boolean;
  l2: memory_t;

  -- checker
  granted: seq_t;
  offered: seq_t;
  stores_offered: store_count_t;
  stores_granted: store_count_t;
  golden: memory_t;
  committed: memory_t;
  bubble_wait: 0..2;
  stall: 0..STALL_LIMIT;

-- mask and row tests

function all_bytes(mask: mask_t): boolean;
begin
  for b: byte_t do
    if !mask[b] then return false; end;
  end;
  return true;
end;

function covers(mask: mask_t; be: mask_t): boolean;
begin
  for b: byte_t do
    if be[b] & !mask[b] then return false; end;
  end;
  return true;
end;

function any_row(set: rows_t): boolean;
begin
  for r: row_t do
    if set[r] then return true; end;
  end;
  return false;
end;

function is_access(op: op_t): boolean;
begin
  return op = OP_LOAD | op = OP_STORE;
end;

function reads_data(op: op_t): boolean;
begin
  return op != OP_CLEAN;
end;

-- credits that each command takes at its grant

function needs_missq(c: command_t): boolean;
begin
  return is_access(c.op) & !c.replay;
end;

function needs_smb(c: command_t): boolean;
begin
  return c.op = OP_STORE | c.op = OP_FILL;
end;

function needs_tagwb(c: command_t): boolean;
begin
  return c.op != OP_DRAIN;
end;

function credits_free(c: command_t): boolean;
begin
  if needs_missq(c) & credit_missq = 0 then return false; end;
  if needs_smb(c) & credit_smb = 0 then return false; end;
  if needs_tagwb(c) & credit_tagwb = 0 then return false; end;
  return true;
end;

procedure take_credits(c: command_t);
begin
  if needs_missq(c) then credit_missq := credit_missq - 1; end;
  if needs_smb(c) then credit_smb := credit_smb - 1; end;
  if needs_tagwb(c) then credit_tagwb := credit_tagwb - 1; end;
end;

-- tag view with the compare override

function view(w: way_t): tag_word_t;
var word: tag_word_t;
begin
  word := tags[w];
  for i := 0 to TAGWB_DEPTH - 1 do
    if i < tagwb_count then
      if tagwb[i].way = w then word := tagwb[i].word; end;
    end;
  end;
  return word;
end;

function lookup(l: line_t): way_or_none_t;
var word: tag_word_t;
begin
  for w: way_t do
    word := view(w);
    if word.valid then
      if word.tag = l then return w; end;
    end;
  end;
  return NONE;
end;

function macro_lookup(l: line_t): way_or_none_t;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].tag = l then return w; end;
    end;
  end;
  return NONE;
end;

procedure write_tag(w: way_t; word: tag_word_t);
begin
  assert tagwb_count < TAGWB_DEPTH "tag write buffer overflow";
  tagwb[tagwb_count].way := w;
  tagwb[tagwb_count].word := word;
  tagwb_count := tagwb_count + 1;
end;

-- rows read through the store-merge buffer. The R4 read is taken from the
-- macro at the R5 decision, because no write-back lands in a cycle whose R3
-- reads the row.

function smb_index(w: way_t; r: row_t): smb_count_t;
begin
  for i := 0 to SMB_DEPTH - 1 do
    if i < smb_count then
      if smb[i].way = w & smb[i].row = r then return i; end;
    end;
  end;
  return SMB_DEPTH;
end;

function row_data(w: way_t; r: row_t): bytes_t;
var i: smb_count_t;
begin
  i := smb_index(w, r);
  if i < SMB_DEPTH then return smb[i].data; end;
  return rows[w][r];
end;

function row_mask(w: way_t; r: row_t): mask_t;
var i: smb_count_t;
begin
  i := smb_index(w, r);
  if i < SMB_DEPTH then return smb[i].mask; end;
  return masks[w][r];
end;

procedure smb_write(w: way_t; r: row_t; data: bytes_t; mask: mask_t;
                    var allocated: boolean; var merged: smb_count_t);
var i: smb_count_t;
begin
  -- a one-entry buffer never merges, because its only credit comes back at
  -- the write-back
  i := smb_index(w, r);
  cover "a store or fill merges into a buffered row" i < SMB_DEPTH | SMB_DEPTH = 1;
  if i < SMB_DEPTH then
    smb[i].data := data;
    smb[i].mask := mask;
    merged := i;
  else
    assert smb_count < SMB_DEPTH "store-merge buffer overflow";
    smb[smb_count].way := w;
    smb[smb_count].row := r;
    smb[smb_count].data := data;
    smb[smb_count].mask := mask;
    smb_count := smb_count + 1;
    allocated := true;
  end;
end;

-- pending table

function pending_index(l: line_t): pending_count_t;
begin
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count then
      if pending[i].line = l then return i; end;
    end;
  end;
  return PENDING_DEPTH;
end;

function pending_has(l: line_t): boolean;
begin
  return pending_index(l) < PENDING_DEPTH;
end;

function evicting(l: line_t): boolean;
var i: pending_count_t;
begin
  i := pending_index(l);
  if i = PENDING_DEPTH then return false; end;
  return pending[i].evicted > 0;
end;

function pending_open(l: line_t): pending_count_t;
begin
  if pending_has(l) then return pending_index(l); end;
  assert pending_count < PENDING_DEPTH "pending table overflow";
  pending[pending_count].line := l;
  pending[pending_count].outstanding := 0;
  pending[pending_count].evicted := 0;
  pending_count := pending_count + 1;
  return pending_count - 1;
end;

procedure pending_close(i: pending_count_t);
begin
  if pending[i].outstanding > 0 | pending[i].evicted > 0 then return; end;
  for j := 0 to PENDING_DEPTH - 1 do
    if j >= i & j + 1 < pending_count then pending[j] := pending[j + 1]; end;
  end;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

procedure pending_add(l: line_t);
var i: pending_count_t;
begin
  i := pending_open(l);
  pending[i].outstanding := pending[i].outstanding + 1;
end;

-- a completed replay settles one event of its line, and the line leaves the
-- table when none is left. cmd_last only unpins the way, because an event can
-- join after the miss table has chosen its last replay.
procedure pending_settle(l: line_t);
var i: pending_count_t;
begin
  i := pending_index(l);
  assert i < PENDING_DEPTH "completed replay of a line that is not pending";
  pending[i].outstanding := pending[i].outstanding - 1;
  pending_close(i);
end;

-- a line evicted with dirty rows stays pending until those rows have been
-- drained, so that no access allocates it again while its old data is still
-- on the way to L2
procedure pending_evict(l: line_t; rows: rows_t);
var i: pending_count_t;
begin
  i := pending_open(l);
  for r: row_t do
    if rows[r] then pending[i].evicted := pending[i].evicted + 1; end;
  end;
end;

procedure pending_drained(l: line_t);
var i: pending_count_t;
begin
  i := pending_index(l);
  assert i < PENDING_DEPTH "victim drain of a line that is not pending";
  pending[i].evicted := pending[i].evicted - 1;
  pending_close(i);
end;

-- release partition bookkeeping

function entry_index(seq: seq_t): entry_count_t;
begin
  for i := 0 to MISS_ENTRIES - 1 do
    if i < entry_count then
      if entries[i].access.seq = seq then return i; end;
    end;
  end;
  return MISS_ENTRIES;
end;

function entries_of(l: line_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for i := 0 to MISS_ENTRIES - 1 do
    if i < entry_count then
      if entries[i].access.line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the next replay of a line waits until the one before it has left R5, because
-- a replay that misses again must not be overtaken by a younger one. Replays
-- also wait while the line has evicted rows not yet drained, because a replay
-- ignores the line's pending state.
function next_replay(l: line_t): entry_count_t;
var found: entry_count_t;
begin
  if any_row(evicted[l]) then return MISS_ENTRIES; end;
  found := MISS_ENTRIES;
  for i := 0 to MISS_ENTRIES - 1 do
    if i < entry_count then
      if entries[i].access.line = l then
        if entries[i].status = ISSUED then return MISS_ENTRIES; end;
        if found = MISS_ENTRIES then found := i; end;
      end;
    end;
  end;
  return found;
end;

procedure clear_line(l: line_t);
begin
  lines[l].way := NONE;
  undefine lines[l].victim_line;
  for r: row_t do
    lines[l].victim_rows[r] := false;
    lines[l].fill_rows[r] := false;
  end;
end;

procedure entry_remove(seq: seq_t);
var i: entry_count_t;
    l: line_t;
begin
  i := entry_index(seq);
  assert i < MISS_ENTRIES "completed replay has no miss-table entry";
  l := entries[i].access.line;
  for j := 0 to MISS_ENTRIES - 1 do
    if j >= i & j + 1 < entry_count then entries[j] := entries[j + 1]; end;
  end;
  undefine entries[entry_count - 1];
  entry_count := entry_count - 1;
  credit_entries := credit_entries + 1;
  if entries_of(l) = 0 then
    assert !any_row(lines[l].victim_rows) & !any_row(lines[l].fill_rows)
      "miss-table line freed with work outstanding";
    clear_line(l);
  end;
end;

procedure release_receive(e: event_entry_t; replay: boolean);
var i: entry_count_t;
    l: line_t;
begin
  l := e.access.line;
  if replay then
    i := entry_index(e.access.seq);
    assert i < MISS_ENTRIES "replay event has no miss-table entry";
    entries[i].status := WAITING;
  else
    assert entry_count < MISS_ENTRIES "miss table overflow";
    for j := 0 to MISS_ENTRIES - 1 do
      if j < entry_count then
        if entries[j].access.line = l then
          assert entries[j].access.seq < e.access.seq "events of a line out of grant order";
        end;
      end;
    end;
    entries[entry_count].access := e.access;
    entries[entry_count].status := WAITING;
    entry_count := entry_count + 1;
  end;

  switch e.event
  case EV_MISS_LINE:
    lines[l].way := e.way;
    if e.victim then
      assert !any_row(lines[l].victim_rows) "second victim for one line";
      lines[l].victim_line := e.victim_line;
      lines[l].victim_rows := e.victim_dirty;
      for r: row_t do
        if e.victim_dirty[r] then
          assert !evicted[e.victim_line][r] "second eviction of a row before its write-back";
          evicted[e.victim_line][r] := true;
        end;
      end;
    end;
    if e.access.kind = LOAD then lines[l].fill_rows[e.access.row] := true; end;
  case EV_MISS_ROW:
    lines[l].way := e.way;
    lines[l].fill_rows[e.access.row] := true;
  else
  endswitch;
end;

-- R5 decision

procedure complete(c: command_t);
begin
  if c.replay then
    pending_settle(c.access.line);
    cover "a line stays pending after its last replay for a late event" c.last & pending_has(c.access.line);
    for i := 0 to MISS_ENTRIES - 1 do
      if i < entry_count then
        if entries[i].access.line = c.access.line then
          assert entries[i].access.seq >= c.access.seq "replay completed ahead of an older access";
        end;
      end;
    end;
    entry_remove(c.access.seq);
  else
    credit_missq := credit_missq + 1;
  end;
end;

procedure send_event(c: command_t; e: event_entry_t);
begin
  -- every port access that leaves as an event, EV_HELD and EV_NO_WAY
  -- included, makes its line pending until its replay completes, so that
  -- younger accesses to the line join behind it
  if c.replay then
    assert pending_has(e.access.line) "replay event of a line that is not pending";
    cover "a replay misses again" true;
  else
    pending_add(e.access.line);
    cover "a port access leaves as EV_JOIN" e.event = EV_JOIN;
    cover "a port access leaves as EV_MISS_ROW" e.event = EV_MISS_ROW;
    cover "a port access leaves as EV_MISS_LINE with a dirty victim" e.event = EV_MISS_LINE & e.victim;
    cover "a port access leaves as EV_HELD" e.event = EV_HELD;
    cover "a port access leaves as EV_NO_WAY" e.event = EV_NO_WAY;
  end;

  if c.replay then
    release_receive(e, true);
  else
    assert missq_count < MISSQ_DEPTH "miss queue overflow";
    missq[missq_count] := e;
    missq_count := missq_count + 1;
  end;
end;

procedure simple_event(c: command_t; kind: event_t; w: way_or_none_t);
var e: event_entry_t;
begin
  undefine e;
  e.access := c.access;
  e.event := kind;
  e.way := w;
  e.victim := false;
  for r: row_t do e.victim_dirty[r] := false; end;
  send_event(c, e);
end;

procedure decide_load(c: command_t; w: way_t; var wrote: boolean);
var a: access_t;
    word: tag_word_t;
    data: bytes_t;
    mask: mask_t;
begin
  a := c.access;
  word := view(w);
  data := row_data(w, a.row);
  mask := row_mask(w, a.row);

  if word.present[a.row] & (word.full[a.row] | covers(mask, a.be)) then
    for b: byte_t do
      if a.be[b] then
        assert data[b] = a.expect[b] "load returned other data than the latest older store";
      end;
    end;
    if c.replay & c.last then
      if word.pending then
        word.pending := false;
        write_tag(w, word);
        wrote := true;
      end;
    end;
    complete(c);
  else
    if !word.pending then
      word.pending := true;
      write_tag(w, word);
      wrote := true;
    end;
    simple_event(c, EV_MISS_ROW, w);
  end;
end;

procedure decide_store(c: command_t; w: way_t; var wrote: boolean;
                       var allocated: boolean; var merged: smb_count_t);
var a: access_t;
    old: tag_word_t;
    word: tag_word_t;
    data: bytes_t;
    mask: mask_t;
    append: boolean;
begin
  a := c.access;
  old := view(w);
  word := old;
  data := row_data(w, a.row);
  mask := row_mask(w, a.row);

  -- a clean or absent row starts a new mask
  if word.present[a.row] & word.dirty[a.row] then
    for b: byte_t do mask[b] := mask[b] | a.be[b]; end;
  else
    mask := a.be;
  end;
  for b: byte_t do
    if a.be[b] then data[b] := a.value; end;
  end;

  word.full[a.row] := (word.present[a.row] & word.full[a.row]) | all_bytes(mask);
  word.present[a.row] := true;
  word.dirty[a.row] := true;
  append := !word.logged;
  word.logged := true;
  if c.replay & c.last then word.pending := false; end;
  if word != old then
    write_tag(w, word);
    wrote := true;
  end;
  smb_write(w, a.row, data, mask, allocated, merged);

  for b: byte_t do
    if a.be[b] then committed[a.line][a.row][b] := a.value; end;
  end;
  if append then logs[w] := true; end;
  complete(c);
end;

function choose_victim(): way_or_none_t;
var word: tag_word_t;
begin
  for w: way_t do
    word := view(w);
    if !word.valid & !held[w] then return w; end;
  end;
  for w: way_t do
    word := view(w);
    if !word.pending & !held[w] & !any_row(word.dirty) then return w; end;
  end;
  for w: way_t do
    word := view(w);
    if !word.pending & !held[w] then return w; end;
  end;
  return NONE;
end;

procedure decide_allocate(c: command_t; var wrote: boolean;
                          var allocated: boolean; var merged: smb_count_t);
var a: access_t;
    v: way_or_none_t;
    old: tag_word_t;
    word: tag_word_t;
    e: event_entry_t;
    victim_dirty: boolean;
    data: bytes_t;
begin
  a := c.access;
  v := choose_victim();
  if v = NONE then
    simple_event(c, EV_NO_WAY, NONE);
    return;
  end;

  old := view(v);
  assert !old.pending & !held[v] "victim way is pending or held";
  victim_dirty := old.valid & any_row(old.dirty);

  undefine word;
  word.valid := true;
  word.tag := a.line;
  word.logged := false;
  for r: row_t do
    word.present[r] := false;
    word.dirty[r] := false;
    word.full[r] := false;
  end;

  if a.kind = LOAD | victim_dirty then
    word.pending := true;
    write_tag(v, word);
    wrote := true;
    if victim_dirty then pending_evict(old.tag, old.dirty); end;
    undefine e;
    e.access := a;
    e.event := EV_MISS_LINE;
    e.way := v;
    e.victim := victim_dirty;
    if victim_dirty then
      e.victim_line := old.tag;
      e.victim_dirty := old.dirty;
    else
      for r: row_t do e.victim_dirty[r] := false; end;
    end;
    send_event(c, e);
    return;
  end;

  -- allocation without fetch: the store's own row becomes present and dirty
  cover "a store allocates without fetch" true;
  word.pending := false;
  word.logged := true;
  word.present[a.row] := true;
  word.dirty[a.row] := true;
  word.full[a.row] := all_bytes(a.be);
  data := row_data(v, a.row);
  for b: byte_t do
    if a.be[b] then data[b] := a.value; end;
  end;
  write_tag(v, word);
  wrote := true;
  smb_write(v, a.row, data, a.be, allocated, merged);
  for b: byte_t do
    if a.be[b] then committed[a.line][a.row][b] := a.value; end;
  end;
  logs[v] := true;
  complete(c);
end;

procedure decide_access(c: command_t; var wrote: boolean;
                        var allocated: boolean; var merged: smb_count_t);
var a: access_t;
    w: way_or_none_t;
    word: tag_word_t;
begin
  a := c.access;
  w := lookup(a.line);

  -- only the tag write made at the edge just before can change the compare
  if !tag_written then
    assert c.hit = w "compare changed without a tag write";
  end;
  cover "the R5 re-check sees the tag write of the edge before" c.hit != w;

  -- a replay ignores its line's pending state, but not an eviction of the
  -- line whose rows are still on the way to L2
  if c.replay then
    if evicting(a.line) then
      simple_event(c, EV_JOIN, w);
      return;
    end;
  else
    if pending_has(a.line) then
      simple_event(c, EV_JOIN, w);
      return;
    end;
    if w != NONE then
      word := view(w);
      if word.pending then
        simple_event(c, EV_JOIN, w);
        return;
      end;
    end;
  end;

  if a.kind = STORE & w != NONE then
    if held[w] then
      simple_event(c, EV_HELD, w);
      return;
    end;
  end;

  if w = NONE then
    decide_allocate(c, wrote, allocated, merged);
  elsif a.kind = LOAD then
    decide_load(c, w, wrote);
  else
    decide_store(c, w, wrote, allocated, merged);
  end;
end;

procedure decide_fill(c: command_t; var wrote: boolean;
                      var allocated: boolean; var merged: smb_count_t);
var old: tag_word_t;
    word: tag_word_t;
    data: bytes_t;
    mask: mask_t;
    keep: boolean;
begin
  old := view(c.way);
  word := old;
  assert word.valid "fill into an invalid way";
  assert word.tag = c.line "fill into another line";
  assert word.pending "fill into a way that is not pinned";
  data := row_data(c.way, c.row);
  mask := row_mask(c.way, c.row);

  -- bytes under the mask are newer than L2
  for b: byte_t do
    keep := word.present[c.row] & (mask[b] | (word.full[c.row] & !word.dirty[c.row]));
    if !keep then
      assert c.data[b] = committed[c.line][c.row][b] "fill overwrites a byte written after the miss";
      data[b] := c.data[b];
    end;
    cover "a fill keeps a dirty byte" keep & word.dirty[c.row];
  end;
  if !(word.present[c.row] & word.dirty[c.row]) then
    for b: byte_t do mask[b] := true; end;
  end;
  word.present[c.row] := true;
  word.full[c.row] := true;
  if word != old then
    write_tag(c.way, word);
    wrote := true;
  end;
  smb_write(c.way, c.row, data, mask, allocated, merged);
end;

procedure decide_drain(c: command_t);
var word: tag_word_t;
    data: bytes_t;
    mask: mask_t;
    l: line_t;
    dirty: boolean;
begin
  word := view(c.way);
  data := row_data(c.way, c.row);
  mask := row_mask(c.way, c.row);

  -- rows of an evicted line go to the victim's address, not to the tag now
  -- in the way
  if c.victim then
    l := c.line;
    dirty := true;
    evicted[l][c.row] := false;
    pending_drained(l);
  else
    dirty := false;
    if word.valid then
      if word.present[c.row] & word.dirty[c.row] then
        l := word.tag;
        dirty := true;
      end;
    end;
    assert walks[c.way].active "walk drain without a walk";
    walks[c.way].outstanding := walks[c.way].outstanding - 1;
  end;

  if dirty then
    for b: byte_t do
      if mask[b] then
        assert data[b] = committed[l][c.row][b] "drain carries a stale byte";
        l2[l][c.row][b] := data[b];
      end;
    end;
  end;

  if c.hold then held[c.way] := true; end;
end;

procedure decide_clean(c: command_t; var wrote: boolean);
var old: tag_word_t;
    word: tag_word_t;
begin
  old := view(c.way);
  word := old;
  if word.valid then
    word.logged := false;
    for r: row_t do word.dirty[r] := false; end;
  end;
  if word != old then
    write_tag(c.way, word);
    wrote := true;
  end;
  held[c.way] := false;
end;

procedure decide(c: command_t; var wrote: boolean; var merged: smb_count_t);
var allocated: boolean;
begin
  allocated := false;
  switch c.op
  case OP_LOAD, OP_STORE:
    decide_access(c, wrote, allocated, merged);
  case OP_FILL:
    decide_fill(c, wrote, allocated, merged);
  case OP_DRAIN:
    decide_drain(c);
  case OP_CLEAN:
    decide_clean(c, wrote);
  endswitch;

  -- credits that the command turned out not to need come back at once. The
  -- model adds returned credits to the top's counters at the R5 edge, which
  -- is the crd_ register together with the top's bypass.
  assert !wrote | needs_tagwb(c) "tag write without a credit";
  assert !allocated | needs_smb(c) "buffer entry without a credit";
  if needs_tagwb(c) & !wrote then credit_tagwb := credit_tagwb + 1; end;
  if needs_smb(c) & !allocated then credit_smb := credit_smb + 1; end;
end;

-- top grant of a port request

procedure grant_port();
var chosen: port_t;
    found: boolean;
    a: access_t;
    c: command_t;
begin
  found := false;
  undefine c;
  c.replay := false;
  c.last := false;

  if heads[turn].valid then
    c.op := (heads[turn].access.kind = LOAD) ? OP_LOAD : OP_STORE;
    if credits_free(c) then
      chosen := turn;
      found := true;
    end;
  end;
  if !found then
    for p: port_t do
      if !found & p != turn & heads[p].valid then
        c.op := (heads[p].access.kind = LOAD) ? OP_LOAD : OP_STORE;
        if credits_free(c) then
          chosen := p;
          found := true;
        end;
      end;
    end;
  end;
  if !found then
    r2.valid := false;
    undefine r2.command;
    return;
  end;

  a := heads[chosen].access;
  granted := granted + 1;
  a.seq := granted;
  if a.kind = STORE then
    stores_granted := stores_granted + 1;
    a.value := stores_granted;
    for b: byte_t do
      if a.be[b] then golden[a.line][a.row][b] := a.value; end;
    end;
  else
    for b: byte_t do
      if a.be[b] then a.expect[b] := golden[a.line][a.row][b]; end;
    end;
  end;

  c.op := (a.kind = LOAD) ? OP_LOAD : OP_STORE;
  c.access := a;
  take_credits(c);
  r2.valid := true;
  r2.command := c;
  heads[chosen].valid := false;
  undefine heads[chosen].access;
  for p: port_t do
    if p != chosen then turn := p; end;
  end;
end;

function ports_can_offer(): boolean;
begin
  for p: port_t do
    if !heads[p].valid & offered < REQUESTS then return true; end;
  end;
  return false;
end;

-- one clock edge

procedure clock();
var wrote: boolean;
    merged: smb_count_t;
    tagwb_start: tagwb_count_t;
    smb_start: smb_count_t;
    missq_start: missq_count_t;
    r2_busy: boolean;
    r3_reads: boolean;
    r3_empty: boolean;
    bubble_start: boolean;
    done: boolean;
    progress: boolean;
    e: event_entry_t;
begin
  tagwb_start := tagwb_count;
  smb_start := smb_count;
  missq_start := missq_count;
  r2_busy := r2.valid;
  r3_empty := !r3.valid;
  r3_reads := false;
  if r3.valid then r3_reads := reads_data(r3.command.op); end;
  bubble_start := bubble_req;

  -- tag compare of R3, before this edge's tag write. The word read at R2 is
  -- not kept, because no tag write lands in a cycle that reads the tags, so
  -- macro and buffer still hold what the read and the override would give.
  if r3.valid then
    if is_access(r3.command.op) then
      r3.command.hit := lookup(r3.command.access.line);
      cover "a compare is overridden by the tag write buffer" r3.command.hit != macro_lookup(r3.command.access.line);
    end;
  end;

  -- R5 decision
  wrote := false;
  merged := SMB_DEPTH;
  progress := false;
  if r4.valid then
    decide(r4.command, wrote, merged);
    progress := true;
    if r4.command.replay then
      progress := entry_index(r4.command.access.seq) = MISS_ENTRIES;
    end;
  end;

  -- a tag write lands only in a cycle whose R2 holds no command
  if !r2_busy & tagwb_start > 0 then
    tags[tagwb[0].way] := tagwb[0].word;
    for i := 0 to TAGWB_DEPTH - 1 do
      if i + 1 < tagwb_count then tagwb[i] := tagwb[i + 1]; end;
    end;
    undefine tagwb[tagwb_count - 1];
    tagwb_count := tagwb_count - 1;
    credit_tagwb := credit_tagwb + 1;
    progress := true;
  end;

  -- a buffer write-back only in a cycle whose R3 does no data read. The entry
  -- that this cycle's R5 decision merges into is skipped, so that the merge
  -- is not lost.
  if !r3_reads then
    done := false;
    for i := 0 to SMB_DEPTH - 1 do
      cover "a write-back skips the entry merged in the same cycle" i = merged | SMB_DEPTH = 1;
      if !done & i < smb_start & i != merged then
        rows[smb[i].way][smb[i].row] := smb[i].data;
        masks[smb[i].way][smb[i].row] := smb[i].mask;
        for j := 0 to SMB_DEPTH - 1 do
          if j >= i & j + 1 < smb_count then smb[j] := smb[j + 1]; end;
        end;
        undefine smb[smb_count - 1];
        smb_count := smb_count - 1;
        credit_smb := credit_smb + 1;
        done := true;
        progress := true;
      end;
    end;
  end;

  -- miss-queue head into the result register
  if evq_send then
    assert !r4.valid "result register taken by a miss-queue head and an R5 result";
    if missq_count > 0 then
      e := missq[0];
      for i := 0 to MISSQ_DEPTH - 1 do
        if i + 1 < missq_count then missq[i] := missq[i + 1]; end;
      end;
      undefine missq[missq_count - 1];
      missq_count := missq_count - 1;
      credit_missq := credit_missq + 1;
      release_receive(e, false);
      progress := true;
    else
      cover "evq_send finds the miss queue empty" true;
      credit_entries := credit_entries + 1;
    end;
    evq_send := false;
  end;

  -- pipeline advance
  r4 := r3;
  r3 := r2;
  if promise.valid then
    r2 := promise;
  elsif bubble_req then
    r2.valid := false;
    undefine r2.command;
  else
    grant_port();
  end;
  promise.valid := false;
  undefine promise.command;

  -- slot_ok for the release partition's next command. It is withheld while
  -- bubble_req is high, because a promised command overrides the bubble and
  -- back-to-back release commands would otherwise never let a tag write land.
  cover "slot_ok is withheld for a bubble" offer.valid & bubble_start & credits_free(offer.command);
  if offer.valid & !bubble_start & credits_free(offer.command) then
    take_credits(offer.command);
    promise := offer;
    offer.valid := false;
    undefine offer.command;
  end;

  -- evq_send for the next cycle
  if missq_start > 0 & r3_empty & credit_entries > 0 then
    credit_entries := credit_entries - 1;
    evq_send := true;
  end;

  -- flops loaded at this edge
  tag_written := wrote;
  bubble_req := tagwb_count > 0 | smb_count = SMB_DEPTH;
  if bubble_start & r2.valid then
    bubble_wait := bubble_wait + 1;
  else
    bubble_wait := 0;
  end;

  -- cycles without progress once the ports can offer nothing more. A replay
  -- that misses again is no progress.
  if progress | ports_can_offer() | EAGER = 0 then
    stall := 0;
  else
    stall := stall + 1;
  end;
end;

-- reset

procedure reset();
begin
  for p: port_t do
    heads[p].valid := false;
    undefine heads[p].access;
    turn := p;
  end;
  credit_missq := MISSQ_DEPTH;
  credit_smb := SMB_DEPTH;
  credit_tagwb := TAGWB_DEPTH;
  credit_entries := MISS_ENTRIES;
  promise.valid := false;
  undefine promise.command;
  evq_send := false;

  r2.valid := false;
  undefine r2.command;
  r3.valid := false;
  undefine r3.command;
  r4.valid := false;
  undefine r4.command;
  bubble_req := false;
  tag_written := false;

  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].pending := false;
    tags[w].logged := false;
    for r: row_t do
      tags[w].present[r] := false;
      tags[w].dirty[r] := false;
      tags[w].full[r] := false;
      for b: byte_t do
        rows[w][r][b] := 0;
        masks[w][r][b] := false;
      end;
    end;
    held[w] := false;
    logs[w] := false;
    walks[w].active := false;
    walks[w].outstanding := 0;
    for r: row_t do walks[w].to_drain[r] := false; end;
  end;
  undefine tagwb;
  tagwb_count := 0;
  undefine smb;
  smb_count := 0;
  undefine pending;
  pending_count := 0;
  undefine missq;
  missq_count := 0;

  offer.valid := false;
  undefine offer.command;
  undefine entries;
  entry_count := 0;
  for l: line_t do
    clear_line(l);
    for r: row_t do
      evicted[l][r] := false;
      for b: byte_t do
        l2[l][r][b] := 0;
        golden[l][r][b] := 0;
        committed[l][r][b] := 0;
      end;
    end;
  end;

  granted := 0;
  offered := 0;
  stores_offered := 0;
  stores_granted := 0;
  bubble_wait := 0;
  stall := 0;
end;

function quiescent(): boolean;
begin
  for p: port_t do
    if heads[p].valid then return false; end;
  end;
  for w: way_t do
    if walks[w].active then return false; end;
  end;
  return !r2.valid & !r3.valid & !r4.valid & !promise.valid & !offer.valid & !evq_send
       & missq_count = 0 & entry_count = 0 & tagwb_count = 0 & smb_count = 0;
end;

function spent(): boolean;
begin
  return offered = REQUESTS;
end;

startstate "reset"
begin
  reset();
end;

-- ports

ruleset p: port_t; k: kind_t; l: line_t; r: row_t; b: byte_t; both: boolean do
  rule "port offers a request"
    !heads[p].valid & offered < REQUESTS
    & ((k = LOAD) | (stores_offered < STORE_LIMIT))
  ==>
  begin
    heads[p].valid := true;
    undefine heads[p].access;
    heads[p].access.kind := k;
    heads[p].access.line := l;
    heads[p].access.row := r;
    for i: byte_t do
      heads[p].access.be[i] := both | (i = b);
    end;
    offered := offered + 1;
    if k = STORE then stores_offered := stores_offered + 1; end;
  end;
end;

-- release partition: miss table

function fill_ready(l: line_t; r: row_t): boolean;
begin
  return lines[l].fill_rows[r] & !any_row(lines[l].victim_rows);
end;

ruleset l: line_t; r: row_t do
  rule "miss table drains a victim row"
    !offer.valid & lines[l].victim_rows[r]
  ==>
  begin
    offer.valid := true;
    undefine offer.command;
    offer.command.op := OP_DRAIN;
    offer.command.replay := false;
    offer.command.last := false;
    offer.command.way := lines[l].way;
    offer.command.row := r;
    offer.command.line := lines[l].victim_line;
    offer.command.hold := false;
    offer.command.victim := true;
    lines[l].victim_rows[r] := false;
    if !any_row(lines[l].victim_rows) then undefine lines[l].victim_line; end;
  end;

  rule "miss table fills a row"
    !offer.valid & fill_ready(l, r)
  ==>
  begin
    offer.valid := true;
    undefine offer.command;
    offer.command.op := OP_FILL;
    offer.command.replay := false;
    offer.command.last := false;
    offer.command.way := lines[l].way;
    offer.command.row := r;
    offer.command.line := l;
    offer.command.hold := false;
    offer.command.victim := false;
    assert !evicted[l][r] "L2 read of a row ahead of its write-back";
    offer.command.data := l2[l][r];
    lines[l].fill_rows[r] := false;
  end;
end;

ruleset l: line_t do
  rule "miss table replays the oldest access of a line"
    !offer.valid & !any_row(lines[l].victim_rows) & !any_row(lines[l].fill_rows)
    & next_replay(l) < MISS_ENTRIES
  ==>
  var i: entry_count_t;
  begin
    i := next_replay(l);
    offer.valid := true;
    undefine offer.command;
    offer.command.op := (entries[i].access.kind = LOAD) ? OP_LOAD : OP_STORE;
    offer.command.replay := true;
    offer.command.last := entries_of(l) = 1;
    offer.command.access := entries[i].access;
    entries[i].status := ISSUED;
  end;
end;

-- release partition: walks stand in for releases, on any logged way at any
-- time

ruleset w: way_t do
  rule "walk starts on a logged way"
    logs[w] & !walks[w].active
  ==>
  begin
    logs[w] := false;
    walks[w].active := true;
    for r: row_t do walks[w].to_drain[r] := true; end;
  end;

  rule "walk cleans the line"
    !offer.valid & walks[w].active & !any_row(walks[w].to_drain) & walks[w].outstanding = 0
  ==>
  begin
    offer.valid := true;
    undefine offer.command;
    offer.command.op := OP_CLEAN;
    offer.command.replay := false;
    offer.command.last := false;
    offer.command.way := w;
    walks[w].active := false;
  end;

  ruleset r: row_t do
    rule "walk drains a row and holds the line"
      !offer.valid & walks[w].active & walks[w].to_drain[r]
    ==>
    begin
      offer.valid := true;
      undefine offer.command;
      offer.command.op := OP_DRAIN;
      offer.command.replay := false;
      offer.command.last := false;
      offer.command.way := w;
      offer.command.row := r;
      offer.command.hold := true;
      offer.command.victim := false;
      walks[w].to_drain[r] := false;
      walks[w].outstanding := walks[w].outstanding + 1;
    end;
  end;
end;

-- the release partition answers at once: the clock waits while it has a
-- command ready and none offered

function release_ready(): boolean;
begin
  for l: line_t do
    if any_row(lines[l].victim_rows) then return true; end;
    for r: row_t do
      if fill_ready(l, r) then return true; end;
    end;
    if next_replay(l) < MISS_ENTRIES & !any_row(lines[l].fill_rows) then return true; end;
  end;
  for w: way_t do
    if walks[w].active then
      if any_row(walks[w].to_drain) | walks[w].outstanding = 0 then return true; end;
    end;
  end;
  return false;
end;

-- clock

rule "clock"
  EAGER = 0 | offer.valid | !release_ready()
==>
begin
  -- once drained, start over, so that the end state is not taken for a deadlock
  if quiescent() & spent() then
    reset();
  else
    clock();
  end;
end;

-- properties

function one_way_per_line(): boolean;
var first: tag_word_t;
    second: tag_word_t;
begin
  for v: way_t do
    for w: way_t do
      first := view(v);
      second := view(w);
      if v < w & first.valid & second.valid then
        if first.tag = second.tag then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "a line sits in at most one way"
  one_way_per_line();

invariant "tag write credits balance"
  credit_tagwb + tagwb_count
  + ((r2.valid & needs_tagwb(r2.command)) ? 1 : 0)
  + ((r3.valid & needs_tagwb(r3.command)) ? 1 : 0)
  + ((r4.valid & needs_tagwb(r4.command)) ? 1 : 0)
  + ((promise.valid & needs_tagwb(promise.command)) ? 1 : 0)
  = TAGWB_DEPTH;

invariant "store-merge buffer credits balance"
  credit_smb + smb_count
  + ((r2.valid & needs_smb(r2.command)) ? 1 : 0)
  + ((r3.valid & needs_smb(r3.command)) ? 1 : 0)
  + ((r4.valid & needs_smb(r4.command)) ? 1 : 0)
  + ((promise.valid & needs_smb(promise.command)) ? 1 : 0)
  = SMB_DEPTH;

invariant "miss queue credits balance"
  credit_missq + missq_count
  + ((r2.valid & needs_missq(r2.command)) ? 1 : 0)
  + ((r3.valid & needs_missq(r3.command)) ? 1 : 0)
  + ((r4.valid & needs_missq(r4.command)) ? 1 : 0)
  = MISSQ_DEPTH;

invariant "miss-table credits balance"
  credit_entries + entry_count + (evq_send ? 1 : 0) = MISS_ENTRIES;

invariant "a bubble request is honoured within two cycles"
  bubble_wait < 2;

function byte_settled(l: line_t; r: row_t; b: byte_t): boolean;
begin
  if committed[l][r][b] != golden[l][r][b] then return false; end;
  for w: way_t do
    if tags[w].valid then
      if tags[w].tag = l & tags[w].present[r] & (tags[w].full[r] | masks[w][r][b]) then
        if rows[w][r][b] != golden[l][r][b] then return false; end;
        return (tags[w].dirty[r] & masks[w][r][b]) | rows[w][r][b] = l2[l][r][b];
      end;
    end;
  end;
  return l2[l][r][b] = golden[l][r][b];
end;

invariant "a drained cache holds the latest store of every byte"
  quiescent() ->
  forall l: line_t do forall r: row_t do forall b: byte_t do
    byte_settled(l, r, b)
  end end end;

function pins_pending(): boolean;
var word: tag_word_t;
begin
  for w: way_t do
    word := view(w);
    if word.valid & word.pending then
      if !pending_has(word.tag) then return false; end;
    end;
  end;
  return true;
end;

invariant "a pinned way holds a line of the pending table"
  pins_pending();

cover "the tag write credits run out" credit_tagwb = 0;
cover "the store-merge buffer is full" smb_count = SMB_DEPTH;
cover "the miss-queue credits run out" credit_missq = 0;
cover "the miss-table credits run out" credit_entries = 0;
cover "two lines are held" held[0] & held[1];

-- with the release partition answering at once, a stall is a deadlock or a
-- livelock
invariant "the pipeline drains"
  stall < STALL_LIMIT;
