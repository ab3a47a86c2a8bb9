const
  PORT_COUNT: 2;
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ROW_COUNT: 2;
  LANE_COUNT: 2;
  SCOPE_COUNT: 1;
  REQUESTS: 4;
  MISSQ_DEPTH: 2;
  MISS_ENTRIES: 2;
  COMMAND_DEPTH: 2;
  WB_DEPTH: 1;
  READ_DEPTH: 1;
  L2Q_DEPTH: WB_DEPTH + READ_DEPTH;
  LOG_DEPTH: 1;
  RELQ_DEPTH: 2;
  PENDING_MAX: MISSQ_DEPTH + MISS_ENTRIES;
  VERSION_MAX: REQUESTS;

type
  port_t: scalarset(PORT_COUNT);
  way_t: scalarset(WAY_COUNT);
  line_t: scalarset(LINE_COUNT);
  row_t: 0..ROW_COUNT-1;
  lane_t: 0..LANE_COUNT-1;
  scope_t: 0..SCOPE_COUNT-1;
  version_t: 0..VERSION_MAX;
  budget_t: 0..REQUESTS;
  ahead_t: 0..REQUESTS;
  missq_count_t: 0..MISSQ_DEPTH;
  missq_index_t: 0..MISSQ_DEPTH-1;
  entry_count_t: 0..MISS_ENTRIES;
  entry_index_t: 0..MISS_ENTRIES-1;
  command_count_t: 0..COMMAND_DEPTH;
  command_index_t: 0..COMMAND_DEPTH-1;
  l2q_count_t: 0..L2Q_DEPTH;
  l2q_index_t: 0..L2Q_DEPTH-1;
  log_count_t: 0..LOG_DEPTH;
  log_index_t: 0..LOG_DEPTH-1;
  relq_count_t: 0..RELQ_DEPTH;
  relq_index_t: 0..RELQ_DEPTH-1;
  pending_count_t: 0..PENDING_MAX;

  lanes_t: array[lane_t] of boolean;
  row_data_t: array[lane_t] of version_t;
  rows_t: array[row_t] of boolean;
  releases_t: array[relq_index_t] of boolean;
  address_versions_t: array[line_t] of array[row_t] of row_data_t;

  op_t: enum {LOAD, STORE};
  event_t: enum {EV_MISS_LINE, EV_MISS_ROW, EV_JOIN, EV_HELD, EV_NO_WAY, EV_FENCE};
  drain_t: enum {D_NEED, D_ISSUED, D_DONE};
  entry_state_t: enum {W_VICTIM, W_FETCH, W_FILL, W_REPLAY, W_ISSUED};
  fetch_t: enum {F_IDLE, F_QUEUED, F_RESPONSE, F_FILL};
  command_kind_t: enum {C_REPLAY, C_FILL, C_DRAIN, C_VICTIM_DRAIN, C_CLEAN};
  phase_t: enum {PH_FENCE, PH_STORES, PH_WALK, PH_SEQUENCE};
  clean_t: enum {CL_NONE, CL_WAIT, CL_ISSUED};

  -- covered and ahead are checker state, not hardware
  access_t: record
    op: op_t;
    port: port_t;
    line: line_t;
    row: row_t;
    be: lanes_t;
    scope: scope_t;
    ahead: ahead_t;
    covered: releases_t;
  end;

  event_msg_t: record
    kind: event_t;
    access: access_t;
    way: way_t;
    victim: boolean;
    victim_line: line_t;
    victim_rows: rows_t;
  end;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    held: boolean;
    logged: array[scope_t] of boolean;
    present: rows_t;
    dirty: rows_t;
    full: rows_t;
    mask: array[row_t] of lanes_t;
    data: array[row_t] of row_data_t;
  end;

  entry_t: record
    kind: event_t;
    access: access_t;
    state: entry_state_t;
    way: way_t;
    victim_line: line_t;
    victim_row: array[row_t] of drain_t;
    victim_behind: boolean;
    retry: boolean;
    early: releases_t;
  end;

  command_t: record
    kind: command_kind_t;
    entry: entry_index_t;
    way: way_t;
    line: line_t;
    row: row_t;
    data: row_data_t;
  end;

  l2_request_t: record
    write: boolean;
    line: line_t;
    row: row_t;
    mask: lanes_t;
    data: row_data_t;
  end;

  release_t: record
    port: port_t;
    scope: scope_t;
    fenced: boolean;
    need: address_versions_t;
  end;

  outcome_t: record
    complete: boolean;
    kind: event_t;
    way: way_t;
    victim: boolean;
    victim_line: line_t;
    victim_rows: rows_t;
  end;

var
  -- ports
  budget: budget_t;

  -- slice
  ways: array[way_t] of way_state_t;
  pending_count: array[line_t] of pending_count_t;
  owed: array[line_t] of rows_t;
  missq: array[missq_index_t] of event_msg_t;
  missq_count: missq_count_t;

  -- release partition
  entries: array[entry_index_t] of entry_t;
  entry_count: entry_count_t;
  fetch: array[line_t] of array[row_t] of fetch_t;
  fetch_data: array[line_t] of array[row_t] of row_data_t;
  commands: array[command_index_t] of command_t;
  command_count: command_count_t;
  log_ways: array[scope_t] of array[log_index_t] of way_t;
  log_count: array[scope_t] of log_count_t;
  log_overflow: array[scope_t] of boolean;
  relq: array[relq_index_t] of release_t;
  relq_count: relq_count_t;
  phase: phase_t;
  walk_todo: array[way_t] of boolean;
  walk_active: boolean;
  walk_way: way_t;
  walk_line: line_t;
  walk_row: array[row_t] of drain_t;
  walk_victim: array[way_t] of boolean;
  sequence_left: l2q_count_t;
  clean_state: array[way_t] of clean_t;
  clean_line: array[way_t] of line_t;

  -- l2 channels and memory
  l2q: array[l2q_index_t] of l2_request_t;
  l2q_count: l2q_count_t;
  l2_memory: address_versions_t;

  -- checker
  latest: address_versions_t;
  latest_scope: array[scope_t] of address_versions_t;

-- lookups

function all_lanes(be: lanes_t): boolean;
begin
  return forall lane: lane_t do be[lane] end;
end;

function pinned(way: way_t): boolean;
begin
  return ways[way].held | (ways[way].valid & pending_count[ways[way].tag] > 0);
end;

function hit_way(line: line_t; var way: way_t): boolean;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = line then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function l2q_writes(): l2q_count_t;
var count: l2q_count_t;
begin
  count := 0;
  for i: l2q_index_t do
    if i < l2q_count & l2q[i].write then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_entry(): boolean;
begin
  return exists i: entry_index_t do i < entry_count & entries[i].state = W_VICTIM end;
end;

function victim_owed(line: line_t; row: row_t): boolean;
begin
  return exists i: entry_index_t do
    i < entry_count & entries[i].state = W_VICTIM & entries[i].victim_line = line &
    entries[i].victim_row[row] != D_DONE
  end;
end;

function cache_current(line: line_t; row: row_t; lane: lane_t): boolean;
var way: way_t;
begin
  if !hit_way(line, way) then
    return false;
  end;
  alias w: ways[way] do
    return w.present[row] & (w.full[row] | w.mask[row][lane]) & w.data[row][lane] = latest[line][row][lane];
  end;
end;

function line_held(line: line_t): boolean;
begin
  if walk_active & !isundefined(walk_line) & walk_line = line then
    return true;
  end;
  return exists w: way_t do
    clean_state[w] != CL_NONE & !isundefined(clean_line[w]) & clean_line[w] = line
  end;
end;

function fill_pending(line: line_t): boolean;
begin
  if exists r: row_t do fetch[line][r] != F_IDLE end then
    return true;
  end;
  return exists i: entry_index_t do
    i < entry_count & entries[i].access.line = line &
    (entries[i].state = W_FETCH | entries[i].state = W_FILL |
     (entries[i].state = W_VICTIM & entries[i].access.op = LOAD))
  end;
end;

function older_in_flight(port: port_t; line: line_t; row: row_t): ahead_t;
var count: ahead_t;
begin
  count := 0;
  for i: missq_index_t do
    if i < missq_count & missq[i].kind != EV_FENCE then
      if missq[i].access.port = port & missq[i].access.line = line & missq[i].access.row = row then
        count := count + 1;
      end;
    end;
  end;
  for i: entry_index_t do
    if i < entry_count then
      if entries[i].access.port = port & entries[i].access.line = line & entries[i].access.row = row then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return missq_count = 0 & entry_count = 0 & command_count = 0 & l2q_count = 0 & relq_count = 0 &
    (forall w: way_t do clean_state[w] = CL_NONE & !ways[w].held end) &
    (forall l: line_t do pending_count[l] = 0 end) &
    (forall l: line_t do forall r: row_t do fetch[l][r] = F_IDLE end end);
end;

-- checker: program order on one port and one row

procedure retire(var access: access_t);
begin
  assert access.ahead = 0 "access performed ahead of an older access of its port to the same row";
  for i: missq_index_t do
    if i < missq_count & missq[i].kind != EV_FENCE then
      if missq[i].access.port = access.port & missq[i].access.line = access.line & missq[i].access.row = access.row then
        missq[i].access.ahead := missq[i].access.ahead - 1;
      end;
    end;
  end;
  for i: entry_index_t do
    if i < entry_count then
      if entries[i].access.port = access.port & entries[i].access.line = access.line & entries[i].access.row = access.row then
        if entries[i].access.ahead > 0 then
          entries[i].access.ahead := entries[i].access.ahead - 1;
        end;
      end;
    end;
  end;
end;

-- queues

procedure missq_push(kind: event_t; access: access_t; outcome: outcome_t);
begin
  assert missq_count < MISSQ_DEPTH "miss queue overflow";
  missq[missq_count].kind := kind;
  missq[missq_count].access := access;
  if kind = EV_MISS_LINE then
    missq[missq_count].way := outcome.way;
  end;
  missq[missq_count].victim := outcome.victim;
  if outcome.victim then
    missq[missq_count].victim_line := outcome.victim_line;
    missq[missq_count].victim_rows := outcome.victim_rows;
  end;
  missq_count := missq_count + 1;
end;

procedure missq_pop();
begin
  for i: missq_index_t do
    if i + 1 < missq_count then
      missq[i] := missq[i + 1];
    end;
  end;
  missq_count := missq_count - 1;
  undefine missq[missq_count];
end;

procedure command_push(command: command_t);
begin
  assert command_count < COMMAND_DEPTH "command queue overflow";
  commands[command_count] := command;
  command_count := command_count + 1;
end;

procedure command_pop();
begin
  for i: command_index_t do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure entry_remove(index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i + 1 < entry_count then
      entries[i] := entries[i + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
  for c: command_index_t do
    if c < command_count & (commands[c].kind = C_REPLAY | commands[c].kind = C_VICTIM_DRAIN) then
      assert commands[c].entry != index "command refers to a removed entry";
      if commands[c].entry > index then
        commands[c].entry := commands[c].entry - 1;
      end;
    end;
  end;
end;

procedure l2q_push(request: l2_request_t);
begin
  assert l2q_count < L2Q_DEPTH "l2 request queue overflow";
  l2q[l2q_count] := request;
  if request.write then
    for lane: lane_t do
      if !request.mask[lane] then
        undefine l2q[l2q_count].data[lane];
      end;
    end;
  end;
  l2q_count := l2q_count + 1;
end;

-- slice: row contents

procedure store_row(way: way_t; var access: access_t);
var version: version_t;
begin
  alias w: ways[way]; r: access.row do
    if !w.present[r] then
      w.mask[r] := access.be;
      w.full[r] := all_lanes(access.be);
      for lane: lane_t do
        if !access.be[lane] then
          undefine w.data[r][lane];
        end;
      end;
    elsif !w.dirty[r] then
      w.mask[r] := access.be;
      w.full[r] := w.full[r] | all_lanes(access.be);
    else
      for lane: lane_t do
        w.mask[r][lane] := w.mask[r][lane] | access.be[lane];
      end;
      w.full[r] := w.full[r] | all_lanes(w.mask[r]);
    end;
    w.present[r] := true;
    w.dirty[r] := true;
    for lane: lane_t do
      if !w.full[r] & !w.mask[r][lane] then
        undefine w.data[r][lane];
      end;
    end;

    -- new versions, and what each release in the queue must see in l2
    for lane: lane_t do
      if access.be[lane] then
        latest[access.line][r][lane] := latest[access.line][r][lane] + 1;
        version := latest[access.line][r][lane];
        w.data[r][lane] := version;
        latest_scope[access.scope][access.line][r][lane] := version;
        for k: relq_index_t do
          if access.covered[k] then
            relq[k].need[access.line][r][lane] := version;
          end;
        end;
      end;
    end;

    -- log append
    if !w.logged[access.scope] then
      w.logged[access.scope] := true;
      if log_count[access.scope] < LOG_DEPTH then
        log_ways[access.scope][log_count[access.scope]] := way;
        log_count[access.scope] := log_count[access.scope] + 1;
      else
        log_overflow[access.scope] := true;
      end;
    end;
  end;
end;

procedure load_row(way: way_t; var access: access_t);
begin
  for lane: lane_t do
    assert ways[way].data[access.row][lane] = latest[access.line][access.row][lane] "load returns a stale value";
  end;
end;

procedure fill_row(line: line_t; row: row_t; data: row_data_t);
var way: way_t;
begin
  if !hit_way(line, way) then
    error "fill for a line that is not in the slice";
  end;
  alias w: ways[way] do
    if pending_count[line] = 0 then
      error "fill for a line that is not pending";
    end;
    for lane: lane_t do
      if !w.present[row] then
        w.data[row][lane] := data[lane];
      elsif !(w.mask[row][lane] | (w.full[row] & !w.dirty[row])) then
        w.data[row][lane] := data[lane];
      end;
    end;
    if !w.present[row] | !w.dirty[row] then
      for lane: lane_t do
        w.mask[row][lane] := true;
      end;
    end;
    w.present[row] := true;
    w.full[row] := true;
  end;
end;

-- slice: the R5 decision for a load or store

-- victim classes: invalid, then clean, then dirty, never pending or held
function victim_class(way: way_t): 0..3;
begin
  if pinned(way) then
    return 3;
  elsif !ways[way].valid then
    return 0;
  elsif exists r: row_t do ways[way].dirty[r] end then
    return 2;
  else
    return 1;
  end;
end;

-- the choice among ways of the best class is free, so it is a rule parameter
function victim_allowed(line: line_t; replay: boolean; choice: way_t): boolean;
var way: way_t;
begin
  if hit_way(line, way) | (pending_count[line] > 0 & !replay) then
    return true;
  end;
  return forall w: way_t do victim_class(choice) <= victim_class(w) end;
end;

procedure decide(var access: access_t; replay: boolean; choice: way_t; var outcome: outcome_t);
var way: way_t;
var victim: way_t;
begin
  undefine outcome;
  outcome.complete := false;
  outcome.victim := false;

  if hit_way(access.line, way) then
    outcome.way := way;
    if pending_count[access.line] > 0 & !replay then
      outcome.kind := EV_JOIN;
    elsif access.op = STORE & ways[way].held then
      outcome.kind := EV_HELD;
    elsif access.op = LOAD then
      if ways[way].present[access.row] & ways[way].full[access.row] then
        retire(access);
        load_row(way, access);
        outcome.complete := true;
      else
        outcome.kind := EV_MISS_ROW;
      end;
    else
      retire(access);
      store_row(way, access);
      outcome.complete := true;
    end;
    return;
  end;

  if pending_count[access.line] > 0 & !replay then
    outcome.kind := EV_JOIN;
    return;
  end;
  if victim_class(choice) = 3 then
    outcome.kind := EV_NO_WAY;
    return;
  end;
  victim := choice;

  -- no fill or victim drain may still be aimed at the way
  assert forall i: entry_index_t do
    i >= entry_count | entries[i].state != W_VICTIM | entries[i].way != victim end
    "way reallocated before its victim rows were drained";
  if ways[victim].valid then
    assert forall r: row_t do fetch[ways[victim].tag][r] = F_IDLE end
      "line evicted with a fill outstanding";
  end;

  outcome.way := victim;
  alias w: ways[victim] do
    if w.valid & (exists r: row_t do w.dirty[r] end) then
      outcome.victim := true;
      outcome.victim_line := w.tag;
      outcome.victim_rows := w.dirty;
    end;
    for r: row_t do
      if !outcome.victim | !w.dirty[r] then
        undefine w.data[r];
        undefine w.mask[r];
      end;
    end;
    w.valid := true;
    w.tag := access.line;
    w.held := false;
    for s: scope_t do
      w.logged[s] := false;
    end;
    for r: row_t do
      w.present[r] := false;
      w.dirty[r] := false;
      w.full[r] := false;
    end;
    -- a store completes without fetch only while no line of the set owes victim rows
    if access.op = LOAD | outcome.victim |
       (exists l: line_t do exists r: row_t do owed[l][r] end end) then
      outcome.kind := EV_MISS_LINE;
      if outcome.victim then
        owed[access.line] := outcome.victim_rows;
      end;
    else
      retire(access);
      store_row(victim, access);
      outcome.complete := true;
    end;
  end;
end;

-- release partition: replays and entry states

-- a way frees up only when a line is unpinned or a clean ends a hold, so a
-- failed EV_NO_WAY entry waits for one of those before it is replayed again
procedure unpin_retry();
begin
  for i: entry_index_t do
    if i < entry_count & entries[i].kind = EV_NO_WAY then
      entries[i].retry := true;
    end;
  end;
end;

procedure entry_set_event(index: entry_index_t; kind: event_t; outcome: outcome_t; victim: boolean);
begin
  alias e: entries[index] do
    e.kind := kind;
    e.retry := true;
    undefine e.way;
    undefine e.victim_line;
    undefine e.victim_row;
    undefine e.victim_behind;
    switch kind
    case EV_MISS_LINE:
      e.way := outcome.way;
      if victim then
        e.victim_behind := exists j: entry_index_t do
          j < entry_count & j != index & entries[j].state = W_VICTIM end;
        e.victim_line := outcome.victim_line;
        for r: row_t do
          if outcome.victim_rows[r] then
            e.victim_row[r] := D_NEED;
          else
            e.victim_row[r] := D_DONE;
          end;
        end;
        e.state := W_VICTIM;
      elsif e.access.op = LOAD then
        e.state := W_FETCH;
      else
        e.state := W_REPLAY;
      end;
    case EV_MISS_ROW:
      e.state := W_FETCH;
    case EV_JOIN, EV_HELD, EV_NO_WAY:
      e.state := W_REPLAY;
    else
      error "unexpected event kind in the miss table";
    endswitch;
  end;
end;

-- ports

ruleset p: port_t; op: op_t; l: line_t; r: row_t; partial: boolean; s: scope_t; v: way_t do
  rule "port access"
    budget > 0 & missq_count < MISSQ_DEPTH & (op = STORE | !partial) & (op = STORE | s = 0) &
    victim_allowed(l, false, v)
  ==>
  var access: access_t;
  var outcome: outcome_t;
  begin
    access.op := op;
    access.port := p;
    access.line := l;
    access.row := r;
    for lane: lane_t do
      access.be[lane] := !partial | lane = 0;
    end;
    access.scope := s;
    access.ahead := older_in_flight(p, l, r);
    for k: relq_index_t do
      access.covered[k] := false;
    end;
    budget := budget - 1;
    decide(access, false, v, outcome);
    if !outcome.complete then
      pending_count[l] := pending_count[l] + 1;
      missq_push(outcome.kind, access, outcome);
    end;
  end;
end;

ruleset p: port_t; s: scope_t do
  rule "port release"
    budget > 0 & missq_count < MISSQ_DEPTH & relq_count < RELQ_DEPTH
  ==>
  var fence: access_t;
  var none: outcome_t;
  begin
    budget := budget - 1;

    -- every store in flight was accepted before the release
    for i: missq_index_t do
      if i < missq_count & missq[i].kind != EV_FENCE then
        if missq[i].access.op = STORE & missq[i].access.scope = s then
          missq[i].access.covered[relq_count] := true;
        end;
      end;
    end;
    for i: entry_index_t do
      if i < entry_count & entries[i].access.op = STORE & entries[i].access.scope = s then
        entries[i].access.covered[relq_count] := true;
      end;
    end;

    relq[relq_count].port := p;
    relq[relq_count].scope := s;
    relq[relq_count].fenced := false;
    relq[relq_count].need := latest_scope[s];
    if relq_count = 0 then
      phase := PH_FENCE;
    end;
    relq_count := relq_count + 1;

    undefine fence;
    undefine none;
    none.victim := false;
    missq_push(EV_FENCE, fence, none);
  end;
end;

-- top: miss queue head to the release partition

rule "event to miss table"
  missq_count > 0 & missq[0].kind != EV_FENCE & entry_count < MISS_ENTRIES
==>
var outcome: outcome_t;
begin
  alias e: entries[entry_count]; m: missq[0] do
    e.access := m.access;
    for k: relq_index_t do
      e.early[k] := false;
    end;
    undefine outcome;
    outcome.victim := m.victim;
    if m.kind = EV_MISS_LINE then
      outcome.way := m.way;
    end;
    if m.victim then
      outcome.victim_line := m.victim_line;
      outcome.victim_rows := m.victim_rows;
    end;
    entry_count := entry_count + 1;
    entry_set_event(entry_count - 1, m.kind, outcome, m.victim);
  end;
  missq_pop();
end;

rule "fence to release queue"
  missq_count > 0 & missq[0].kind = EV_FENCE
==>
var k: relq_count_t;
begin
  k := 0;
  while k < relq_count & relq[k].fenced do
    k := k + 1;
  end;
  if k = relq_count then
    error "fence without a waiting release";
  end;
  relq[k].fenced := true;
  for i: entry_index_t do
    if i < entry_count then
      entries[i].early[k] := true;
    end;
  end;
  if k = 0 then
    phase := PH_STORES;
  end;
  missq_pop();
end;

-- release partition: miss table

-- victim entries of the set drain in the order of their evictions
ruleset i: entry_index_t; r: row_t do
  rule "victim drain"
    i < entry_count & entries[i].state = W_VICTIM & entries[i].victim_row[r] = D_NEED &
    !(entries[i].victim_behind &
      exists j: entry_index_t do j < entry_count & j != i & entries[j].state = W_VICTIM end) &
    command_count < COMMAND_DEPTH
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := C_VICTIM_DRAIN;
    command.entry := i;
    command.way := entries[i].way;
    command.row := r;
    command.line := entries[i].victim_line;
    command_push(command);
    entries[i].victim_row[r] := D_ISSUED;
  end;
end;

ruleset i: entry_index_t do
  -- a read waits for every victim write-back of its row that is still owed,
  -- because an older miss may have evicted the line that this one fetches
  rule "l2 read"
    i < entry_count & entries[i].state = W_FETCH &
    fetch[entries[i].access.line][entries[i].access.row] = F_IDLE &
    l2q_count < L2Q_DEPTH & l2q_count - l2q_writes() < READ_DEPTH &
    !victim_owed(entries[i].access.line, entries[i].access.row)
  ==>
  var request: l2_request_t;
  begin
    alias a: entries[i].access do
      undefine request;
      request.write := false;
      request.line := a.line;
      request.row := a.row;
      l2q_push(request);
      fetch[a.line][a.row] := F_QUEUED;
    end;
    entries[i].state := W_FILL;
  end;

  rule "merge with fetch"
    i < entry_count & entries[i].state = W_FETCH &
    fetch[entries[i].access.line][entries[i].access.row] != F_IDLE
  ==>
  begin
    entries[i].state := W_FILL;
  end;

  rule "replay"
    i < entry_count & entries[i].state = W_REPLAY & command_count < COMMAND_DEPTH &
    (forall j: entry_index_t do j >= i | entries[j].access.line != entries[i].access.line end) &
    !(entries[i].access.op = STORE & line_held(entries[i].access.line)) &
    !victim_entry() &
    entries[i].retry
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := C_REPLAY;
    command.entry := i;
    command_push(command);
    entries[i].state := W_ISSUED;
  end;
end;

ruleset l: line_t; r: row_t do
  rule "fill"
    fetch[l][r] = F_RESPONSE & command_count < COMMAND_DEPTH
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := C_FILL;
    command.line := l;
    command.row := r;
    command.data := fetch_data[l][r];
    command_push(command);
    fetch[l][r] := F_FILL;
    undefine fetch_data[l][r];
  end;
end;

-- release partition: release walk

rule "snapshot"
  relq_count > 0 & phase = PH_STORES &
  !(exists i: entry_index_t do
      i < entry_count & entries[i].early[0] & entries[i].access.op = STORE &
      entries[i].access.scope = relq[0].scope end)
==>
begin
  alias s: relq[0].scope do
    for w: way_t do
      walk_todo[w] := log_overflow[s];
    end;
    for k: log_index_t do
      if k < log_count[s] then
        walk_todo[log_ways[s][k]] := true;
      end;
    end;
    log_count[s] := 0;
    log_overflow[s] := false;
    undefine log_ways[s];
  end;
  phase := PH_WALK;
end;

ruleset w: way_t do
  rule "walk next line"
    relq_count > 0 & phase = PH_WALK & !walk_active & walk_todo[w] &
    clean_state[w] = CL_NONE
  ==>
  begin
    walk_todo[w] := false;
    walk_active := true;
    walk_way := w;
    undefine walk_line;
    for r: row_t do
      walk_row[r] := D_NEED;
    end;
  end;
end;

-- a victim row dropped at a full buffer is no longer owed in the slice, so a
-- new copy of its line can be stored, and walk drains wait for every victim
-- entry of the set to keep that copy behind the old row in l2
ruleset r: row_t do
  rule "walk drain"
    relq_count > 0 & phase = PH_WALK & walk_active & walk_row[r] = D_NEED &
    (forall q: row_t do q >= r | walk_row[q] != D_NEED end) &
    !victim_entry() &
    command_count < COMMAND_DEPTH
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := C_DRAIN;
    command.way := walk_way;
    command.row := r;
    command_push(command);
    walk_row[r] := D_ISSUED;
  end;
end;

rule "walk line drained"
  relq_count > 0 & phase = PH_WALK & walk_active &
  (forall r: row_t do walk_row[r] = D_DONE end)
==>
begin
  clean_state[walk_way] := CL_WAIT;
  if !isundefined(walk_line) then
    clean_line[walk_way] := walk_line;
  end;
  walk_active := false;
  undefine walk_way;
  undefine walk_line;
  undefine walk_row;
end;

-- the sequence number waits for every victim write-back that a walk drain
-- reported, including those whose event is still behind the fence
rule "walk done"
  relq_count > 0 & phase = PH_WALK & !walk_active & (forall w: way_t do !walk_todo[w] & !walk_victim[w] end)
==>
begin
  sequence_left := l2q_count;
  phase := PH_SEQUENCE;
end;

ruleset w: way_t do
  rule "clean"
    clean_state[w] = CL_WAIT & command_count < COMMAND_DEPTH &
    (isundefined(clean_line[w]) | !fill_pending(clean_line[w]))
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := C_CLEAN;
    command.way := w;
    command_push(command);
    clean_state[w] := CL_ISSUED;
  end;
end;

rule "release done"
  relq_count > 0 & phase = PH_SEQUENCE & sequence_left = 0
==>
begin
  assert !(exists i: missq_index_t do
             i < missq_count & missq[i].kind != EV_FENCE & missq[i].access.covered[0] end) &
         !(exists i: entry_index_t do i < entry_count & entries[i].access.covered[0] end)
    "release returned before a covered store was written";
  for l: line_t do
    for r: row_t do
      for lane: lane_t do
        assert l2_memory[l][r][lane] >= relq[0].need[l][r][lane]
          "release returned before l2 held a covered store";
      end;
    end;
  end;

  for k: relq_index_t do
    if k + 1 < relq_count then
      relq[k] := relq[k + 1];
    end;
  end;
  relq_count := relq_count - 1;
  undefine relq[relq_count];
  for i: missq_index_t do
    if i < missq_count & missq[i].kind != EV_FENCE then
      for k: relq_index_t do
        if k + 1 < RELQ_DEPTH then
          missq[i].access.covered[k] := missq[i].access.covered[k + 1];
        else
          missq[i].access.covered[k] := false;
        end;
      end;
    end;
  end;
  for i: entry_index_t do
    if i < entry_count then
      for k: relq_index_t do
        if k + 1 < RELQ_DEPTH then
          entries[i].access.covered[k] := entries[i].access.covered[k + 1];
          entries[i].early[k] := entries[i].early[k + 1];
        else
          entries[i].access.covered[k] := false;
          entries[i].early[k] := false;
        end;
      end;
    end;
  end;

  undefine sequence_left;
  if relq_count = 0 then
    undefine phase;
  elsif relq[0].fenced then
    phase := PH_STORES;
  else
    phase := PH_FENCE;
  end;
end;

-- slice: commands from the release partition

ruleset v: way_t do
  rule "slice replay"
    command_count > 0 & commands[0].kind = C_REPLAY &
    victim_allowed(entries[commands[0].entry].access.line, true, v)
  ==>
  var outcome: outcome_t;
  var index: entry_index_t;
  begin
    index := commands[0].entry;
    command_pop();
    if entries[index].state != W_ISSUED then
      error "replay result for an entry that was not replayed";
    end;
    decide(entries[index].access, true, v, outcome);
    if outcome.complete then
      alias l: entries[index].access.line do
        pending_count[l] := pending_count[l] - 1;
        if pending_count[l] = 0 then
          assert !(exists r: row_t do owed[l][r] end) "line unpinned while it owes victim rows";
          unpin_retry();
        end;
      end;
      entry_remove(index);
    else
      entry_set_event(index, outcome.kind, outcome, outcome.victim);
      if outcome.kind = EV_NO_WAY then
        entries[index].retry := false;
      end;
    end;
  end;
end;

rule "slice command"
  command_count > 0 & commands[0].kind != C_REPLAY
==>
var command: command_t;
var request: l2_request_t;
var index: entry_index_t;
begin
  command := commands[0];
  command_pop();
  switch command.kind

  case C_FILL:
    fill_row(command.line, command.row, command.data);
    if fetch[command.line][command.row] != F_FILL then
      error "fill without a fetch";
    end;
    fetch[command.line][command.row] := F_IDLE;
    for i: entry_index_t do
      if i < entry_count & entries[i].state = W_FILL &
         entries[i].access.line = command.line & entries[i].access.row = command.row then
        entries[i].state := W_REPLAY;
      end;
    end;

  case C_VICTIM_DRAIN:
    index := command.entry;
    if entries[index].state != W_VICTIM | entries[index].victim_row[command.row] != D_ISSUED then
      error "victim drain result not expected";
    end;
    owed[ways[command.way].tag][command.row] := false;
    if l2q_writes() < WB_DEPTH then
      request.write := true;
      request.line := command.line;
      request.row := command.row;
      request.mask := ways[command.way].mask[command.row];
      request.data := ways[command.way].data[command.row];
      l2q_push(request);
      entries[index].victim_row[command.row] := D_DONE;
      undefine ways[command.way].data[command.row];
      undefine ways[command.way].mask[command.row];
      if forall r: row_t do entries[index].victim_row[r] = D_DONE end then
        walk_victim[command.way] := false;
        undefine entries[index].victim_line;
        undefine entries[index].victim_row;
        undefine entries[index].victim_behind;
        for j: entry_index_t do
          if j < entry_count & entries[j].state = W_VICTIM then
            entries[j].victim_behind := false;
          end;
        end;
        if entries[index].access.op = LOAD then
          entries[index].state := W_FETCH;
        else
          entries[index].state := W_REPLAY;
        end;
      end;
    else
      entries[index].victim_row[command.row] := D_NEED;
    end;

  case C_DRAIN:
    if !walk_active | walk_way != command.way | walk_row[command.row] != D_ISSUED then
      error "drain result not expected";
    end;
    -- an invalid way is held too, so that it is not allocated between the
    -- drains of its two rows
    alias w: ways[command.way]; r: command.row do
      w.held := true;
      if w.valid then
        walk_line := w.tag;
        if pending_count[w.tag] > 0 then
          if exists q: row_t do owed[w.tag][q] end then
            walk_victim[command.way] := true;
          end;
        end;
      end;

      -- a victim row that was read but dropped at a full buffer is no longer
      -- owed in the slice, so the miss table is asked as well
      if exists i: entry_index_t do
           i < entry_count & entries[i].state = W_VICTIM & entries[i].way = command.way end then
        walk_victim[command.way] := true;
      end;
      if w.valid & w.present[r] & w.dirty[r] then
        if l2q_writes() < WB_DEPTH then
          request.write := true;
          request.line := w.tag;
          request.row := r;
          request.mask := w.mask[r];
          request.data := w.data[r];
          l2q_push(request);
          walk_row[r] := D_DONE;
        else
          walk_row[r] := D_NEED;
        end;
      else
        walk_row[r] := D_DONE;
      end;
    end;

  case C_CLEAN:
    if clean_state[command.way] != CL_ISSUED then
      error "clean not expected";
    end;
    alias w: ways[command.way] do
      if !w.held then
        error "clean of a line that is not held";
      end;
      if !isundefined(clean_line[command.way]) then
        assert w.valid & w.tag = clean_line[command.way] "held line changed before its clean";
      end;
      w.held := false;
      for r: row_t do
        w.dirty[r] := false;
      end;
      for s: scope_t do
        w.logged[s] := false;
      end;
    end;
    clean_state[command.way] := CL_NONE;
    undefine clean_line[command.way];
    unpin_retry();

  endswitch;
end;

-- l2

rule "l2 accepts request"
  l2q_count > 0
==>
begin
  alias q: l2q[0] do
    if q.write then
      for lane: lane_t do
        if q.mask[lane] then
          assert q.data[lane] >= l2_memory[q.line][q.row][lane] "l2 write-back older than the row l2 holds";
          l2_memory[q.line][q.row][lane] := q.data[lane];
        end;
      end;
    else
      if fetch[q.line][q.row] != F_QUEUED then
        error "l2 response without a read";
      end;
      for lane: lane_t do
        assert l2_memory[q.line][q.row][lane] = latest[q.line][q.row][lane] | cache_current(q.line, q.row, lane)
          "l2 read served ahead of a write-back of its row";
      end;
      fetch[q.line][q.row] := F_RESPONSE;
      fetch_data[q.line][q.row] := l2_memory[q.line][q.row];
    end;
  end;
  for i: l2q_index_t do
    if i + 1 < l2q_count then
      l2q[i] := l2q[i + 1];
    end;
  end;
  l2q_count := l2q_count - 1;
  undefine l2q[l2q_count];
  if relq_count > 0 & phase = PH_SEQUENCE & sequence_left > 0 then
    sequence_left := sequence_left - 1;
  end;
end;

rule "finished"
  quiescent() & budget = 0
==>
begin
end;

startstate
begin
  budget := REQUESTS;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].held := false;
    walk_victim[w] := false;
    for r: row_t do
      ways[w].dirty[r] := false;
      ways[w].present[r] := false;
    end;
    clean_state[w] := CL_NONE;
    walk_todo[w] := false;
  end;
  undefine missq;
  missq_count := 0;
  undefine entries;
  entry_count := 0;
  for l: line_t do
    pending_count[l] := 0;
    for r: row_t do
      fetch[l][r] := F_IDLE;
      owed[l][r] := false;
      for lane: lane_t do
        l2_memory[l][r][lane] := 0;
        latest[l][r][lane] := 0;
        for s: scope_t do
          latest_scope[s][l][r][lane] := 0;
        end;
      end;
    end;
  end;
  undefine fetch_data;
  undefine commands;
  command_count := 0;
  undefine log_ways;
  for s: scope_t do
    log_count[s] := 0;
    log_overflow[s] := false;
  end;
  undefine relq;
  relq_count := 0;
  undefine phase;
  walk_active := false;
  undefine walk_way;
  undefine walk_line;
  undefine walk_row;
  undefine sequence_left;
  undefine clean_line;
  undefine l2q;
  l2q_count := 0;
end;

invariant "a line sits in at most one way"
  forall v: way_t do forall w: way_t do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].tag != ways[w].tag
  end end;

invariant "a line waiting for its clean stays held"
  forall w: way_t do clean_state[w] = CL_NONE | ways[w].held end;

cover "a store waits for the clean of a held line"
  exists i: entry_index_t do i < entry_count & entries[i].kind = EV_HELD end;

cover "an access waits for a free way"
  exists i: entry_index_t do i < entry_count & entries[i].kind = EV_NO_WAY end;

cover "a load waits for a row of a present line"
  exists i: entry_index_t do i < entry_count & entries[i].kind = EV_MISS_ROW end;

cover "a victim row is read again after a full buffer"
  exists i: entry_index_t do
    i < entry_count & entries[i].state = W_VICTIM &
    (exists r: row_t do entries[i].victim_row[r] = D_NEED & !owed[entries[i].access.line][r] end)
  end;

cover "a walk waits for a victim write-back"
  exists w: way_t do walk_victim[w] end;

cover "a clean waits for a fill"
  exists w: way_t do
    clean_state[w] = CL_WAIT & !isundefined(clean_line[w]) & fill_pending(clean_line[w])
  end;

cover "a release walks every tag after a log overflow"
  relq_count > 0 & phase = PH_STORES & log_overflow[relq[0].scope];

cover "a release waits for l2 to accept its requests"
  relq_count > 0 & phase = PH_SEQUENCE & sequence_left > 0;

cover "a second release waits behind a running one"
  relq_count = RELQ_DEPTH & phase = PH_WALK;
