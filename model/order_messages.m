-- one set of two ways, three lines of one tracked quad, two miss entries
const
  LINES: 3;
  QUADS: 1;
  WAYS: 2;
  ENTRIES: 2;
  PRIMS: 2;
  READS: 3;
  WRITE_BACKS: 3;

  -- false lets a miss wait in its entry for a way, which deadlocks a wave
  -- that touches more lines of one set than there are ways
  CLAIM_WAY_AT_ALLOCATION: true;

  -- the pending-write count saturates at 2 here instead of 15, so the
  -- saturation stall is reached with four reads
  COUNT_LIMIT: 2;

type
  line_t: scalarset(LINES);
  quad_t: 0..QUADS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  prim_t: 1..PRIMS;
  value_t: 0..PRIMS;
  read_t: 1..READS;
  count_t: 0..COUNT_LIMIT;
  list_length_t: 0..READS;
  wb_t: 0..WRITE_BACKS-1;

  read_state_t: enum { QUEUED, HELD, RETURNED, WRITE_QUEUED, LANDED };

  read_record: record
    line: line_t;
    quad: quad_t;
    prim: prim_t;
    helper: boolean;
    state: read_state_t;
  end;

  way_record: record
    tag: line_t;
    valid: boolean;
    busy: boolean;
    dirty: boolean;
    drop: boolean;
    failed: boolean;
    count: count_t;
    owner: prim_t;
    data: array [quad_t] of value_t;
  end;

  phase_t: enum { NEED_WAY, NEED_AR, AR_SENT, CRITICAL_DONE, READY };

  entry_record: record
    used: boolean;
    line: line_t;
    way: way_t;
    phase: phase_t;
    beat_error: boolean;
    length: list_length_t;
    list: array [0..READS-1] of read_t;
  end;

  write_back_record: record
    used: boolean;
    line: line_t;
    data: array [quad_t] of value_t;
  end;

  command_t: enum { IDLE, FLUSH, INVALIDATE };

var
  reads: array [read_t] of read_record;
  sent: 0..READS;
  last_prim: prim_t;
  write_queue: array [0..READS-1] of read_t;
  write_queue_length: 0..READS;

  ways: array [way_t] of way_record;
  entries: array [entry_t] of entry_record;
  write_backs: array [wb_t] of write_back_record;
  memory: array [line_t] of array [quad_t] of value_t;

  command: command_t;
  command_used: boolean;
  swept: boolean;
  errors_left: 0..1;
  lost: array [line_t] of array [quad_t] of boolean;

-- lookups
function way_of(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if (ways[w].valid | ways[w].busy) & ways[w].tag = line then
      return w;
    end;
  end;
  return WAYS;
end;

function entry_of(line: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].used & entries[e].line = line then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entries[e].used then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_write_back(): 0..WRITE_BACKS;
begin
  for b: wb_t do
    if !write_backs[b].used then
      return b;
    end;
  end;
  return WRITE_BACKS;
end;

function awaiting_b(line: line_t): boolean;
begin
  return exists b: wb_t do write_backs[b].used & write_backs[b].line = line end;
end;

function read_queue_head(): 0..READS;
begin
  for i: read_t do
    if i <= sent & reads[i].state = QUEUED then
      return i;
    end;
  end;
  return 0;
end;

function pinning_reads(line: line_t): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for i: read_t do
    if i <= sent & !reads[i].helper & reads[i].line = line
       & (reads[i].state = RETURNED | reads[i].state = WRITE_QUEUED) then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_take(w: way_t; i: read_t): boolean;
begin
  if reads[i].helper then
    return true;
  end;
  if ways[w].count = 0 then
    return true;
  end;
  return ways[w].owner = reads[i].prim & ways[w].count < COUNT_LIMIT;
end;

-- return to the shader engine with the data check
procedure give_return(i: read_t; value: value_t; flagged: boolean);
var expected: value_t;
begin
  assert reads[i].state = QUEUED | reads[i].state = HELD "return for a read that is not outstanding";
  for j: read_t do
    if j < i & reads[j].line = reads[i].line then
      assert reads[j].state != QUEUED & reads[j].state != HELD "quads of one line returned out of arrival order";
    end;
  end;
  if !flagged & !reads[i].helper & !lost[reads[i].line][reads[i].quad] then
    expected := 0;
    for j: read_t do
      if j <= sent & !reads[j].helper & reads[j].prim < reads[i].prim
         & reads[j].line = reads[i].line & reads[j].quad = reads[i].quad then
        expected := reads[j].prim;
      end;
    end;
    assert value = expected "read sees the wrong primitive's data";
  end;
  reads[i].state := RETURNED;
  if reads[i].helper then
    reads[i].state := LANDED;
  end;
end;

procedure take(w: way_t; i: read_t);
begin
  if !reads[i].helper then
    ways[w].count := ways[w].count + 1;
    ways[w].owner := reads[i].prim;
  end;
  if ways[w].failed then
    give_return(i, 0, true);
  else
    give_return(i, ways[w].data[reads[i].quad], false);
  end;
end;

procedure write_back(w: way_t);
var b: 0..WRITE_BACKS;
begin
  b := free_write_back();
  assert b < WRITE_BACKS "write-back list overflow";
  write_backs[b].used := true;
  write_backs[b].line := ways[w].tag;
  for q: quad_t do
    write_backs[b].data[q] := ways[w].data[q];
  end;
end;

procedure clear_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
  ways[w].busy := false;
end;

-- a dropped or failed line leaves the cache once it is unpinned and has no waiters
procedure retire_if_done(w: way_t);
begin
  if (ways[w].drop | ways[w].failed) & ways[w].count = 0 & !ways[w].busy
     & entry_of(ways[w].tag) = ENTRIES then
    if ways[w].failed then
      for q: quad_t do
        lost[ways[w].tag][q] := true;
      end;
    elsif ways[w].dirty then
      write_back(w);
    end;
    clear_way(w);
  end;
end;

procedure pop_head(e: entry_t);
begin
  for k: 0..READS-2 do
    if k + 1 < entries[e].length then
      entries[e].list[k] := entries[e].list[k+1];
    end;
  end;
  undefine entries[e].list[entries[e].length - 1];
  entries[e].length := entries[e].length - 1;
end;

procedure free_if_empty(e: entry_t);
var w: way_t;
begin
  if entries[e].length = 0 then
    w := entries[e].way;
    undefine entries[e];
    entries[e].used := false;
    retire_if_done(w);
  end;
end;

startstate
begin
  undefine reads;
  for i: read_t do
    reads[i].state := QUEUED;
  end;
  sent := 0;
  last_prim := 1;
  undefine write_queue;
  write_queue_length := 0;
  for w: way_t do
    clear_way(w);
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].used := false;
  end;
  for b: wb_t do
    undefine write_backs[b];
    write_backs[b].used := false;
  end;
  for l: line_t do
    for q: quad_t do
      memory[l][q] := 0;
      lost[l][q] := false;
    end;
  end;
  command := IDLE;
  command_used := false;
  swept := false;
  errors_left := 1;
end;

-- shader engine
ruleset line: line_t; quad: quad_t; step: 0..1; helper: boolean do
  rule "send read"
    sent < READS & last_prim + step <= PRIMS
    & !exists j: read_t do j <= sent & reads[j].line = line & reads[j].quad = quad
                          & reads[j].prim = last_prim + step end
  ==>
  begin
    sent := sent + 1;
    last_prim := last_prim + step;
    reads[sent].line := line;
    reads[sent].quad := quad;
    reads[sent].prim := last_prim;
    reads[sent].helper := helper;
    reads[sent].state := QUEUED;
  end;
end;

-- the strictest legal wave: a write waits for every read sent before its own
ruleset i: read_t do
  rule "send write"
    i <= sent & reads[i].state = RETURNED
    & forall j: read_t do j >= i | (reads[j].state != QUEUED & reads[j].state != HELD) end
  ==>
  begin
    reads[i].state := WRITE_QUEUED;
    write_queue[write_queue_length] := i;
    write_queue_length := write_queue_length + 1;
  end;
end;

function victim_ok(w: way_t): boolean;
begin
  return ((!ways[w].valid & !ways[w].busy)
          | (ways[w].valid & ways[w].count = 0 & entry_of(ways[w].tag) = ENTRIES))
         & free_write_back() < WRITE_BACKS;
end;

-- a miss that cannot claim a way stays at the read queue head
function read_head_moves(victim: way_t): boolean;
var i: read_t; w: 0..WAYS;
begin
  if read_queue_head() = 0 then
    return false;
  end;
  i := read_queue_head();
  w := way_of(reads[i].line);
  if entry_of(reads[i].line) < ENTRIES | (w < WAYS & can_take(w, i)) then
    return victim = 0;
  end;
  if free_entry() = ENTRIES then
    return false;
  end;
  if w < WAYS | !CLAIM_WAY_AT_ALLOCATION then
    return victim = 0;
  end;
  return victim_ok(victim);
end;

procedure claim_way(e: entry_t; w: way_t);
begin
  if ways[w].valid & ways[w].dirty then
    write_back(w);
  end;
  clear_way(w);
  ways[w].tag := entries[e].line;
  ways[w].busy := true;
  ways[w].dirty := false;
  ways[w].drop := false;
  ways[w].failed := false;
  ways[w].count := 0;
  entries[e].way := w;
  entries[e].phase := NEED_AR;
end;

-- read queue head
ruleset victim: way_t do
rule "read head"
  read_head_moves(victim)
==>
var i: read_t; line: line_t; e: 0..ENTRIES; w: 0..WAYS;
begin
  i := read_queue_head();
  line := reads[i].line;
  e := entry_of(line);
  w := way_of(line);
  if e < ENTRIES then
    entries[e].list[entries[e].length] := i;
    entries[e].length := entries[e].length + 1;
    reads[i].state := HELD;
  elsif w < WAYS & can_take(w, i) then
    take(w, i);
  else
    e := free_entry();
    if e < ENTRIES then
      entries[e].used := true;
      entries[e].line := line;
      entries[e].beat_error := false;
      entries[e].length := 1;
      entries[e].list[0] := i;
      reads[i].state := HELD;
      if w < WAYS then
        entries[e].way := w;
        entries[e].phase := READY;
      else
        entries[e].phase := NEED_WAY;
        if CLAIM_WAY_AT_ALLOCATION then
          claim_way(e, victim);
        end;
      end;
    end;
  end;
end;
end;

-- write queue head
rule "write head"
  write_queue_length > 0
==>
var i: read_t; w: 0..WAYS;
begin
  i := write_queue[0];
  for k: 0..READS-2 do
    if k + 1 < write_queue_length then
      write_queue[k] := write_queue[k+1];
    end;
  end;
  undefine write_queue[write_queue_length - 1];
  write_queue_length := write_queue_length - 1;

  w := way_of(reads[i].line);
  if w = WAYS then
    error "write found no line";
  end;
  if ways[w].count = 0 | ways[w].owner != reads[i].prim then
    error "write dropped";
  end;

  ways[w].count := ways[w].count - 1;
  if ways[w].count = 0 then
    undefine ways[w].owner;
  end;
  if ways[w].failed then
    lost[reads[i].line][reads[i].quad] := true;
  else
    ways[w].data[reads[i].quad] := reads[i].prim;
    ways[w].dirty := true;
  end;
  reads[i].state := LANDED;
  retire_if_done(w);
end;

-- victim choice
ruleset e: entry_t; w: way_t do
  rule "allocate way"
    entries[e].used & entries[e].phase = NEED_WAY & victim_ok(w)
  ==>
  begin
    claim_way(e, w);
  end;
end;

-- AXI read address, held while the line awaits B
ruleset e: entry_t do
  rule "send AR"
    entries[e].used & entries[e].phase = NEED_AR & !awaiting_b(entries[e].line)
  ==>
  begin
    entries[e].phase := AR_SENT;
  end;
end;

-- critical beat forwarded to the head waiter
ruleset e: entry_t; bad: boolean do
  rule "critical beat"
    entries[e].used & entries[e].phase = AR_SENT & (!bad | errors_left > 0)
  ==>
  var w: way_t; i: read_t; line: line_t;
  begin
    w := entries[e].way;
    line := entries[e].line;
    i := entries[e].list[0];
    if bad then
      errors_left := 0;
      entries[e].beat_error := true;
    else
      ways[w].data[reads[i].quad] := memory[line][reads[i].quad];
    end;
    pop_head(e);
    if !reads[i].helper then
      ways[w].count := 1;
      ways[w].owner := reads[i].prim;
    end;
    if bad then
      give_return(i, 0, true);
    else
      give_return(i, ways[w].data[reads[i].quad], false);
    end;
    entries[e].phase := CRITICAL_DONE;
  end;
end;

-- remaining beats and fill-done
ruleset e: entry_t; bad: boolean do
  rule "last beat"
    entries[e].used & entries[e].phase = CRITICAL_DONE & (!bad | errors_left > 0)
  ==>
  var w: way_t; line: line_t;
  begin
    w := entries[e].way;
    line := entries[e].line;
    if bad then
      errors_left := 0;
      entries[e].beat_error := true;
    end;
    for q: quad_t do
      if isundefined(ways[w].data[q]) & !entries[e].beat_error then
        ways[w].data[q] := memory[line][q];
      end;
    end;
    ways[w].busy := false;
    ways[w].valid := true;
    ways[w].failed := entries[e].beat_error;
    entries[e].phase := READY;
    free_if_empty(e);
  end;
end;

-- release in arrival order
ruleset e: entry_t do
  rule "release"
    entries[e].used & entries[e].phase = READY & entries[e].length > 0
    & can_take(entries[e].way, entries[e].list[0])
  ==>
  var i: read_t;
  begin
    i := entries[e].list[0];
    pop_head(e);
    take(entries[e].way, i);
    free_if_empty(e);
  end;
end;

-- L2 write response
ruleset b: wb_t do
  rule "B response"
    write_backs[b].used
  ==>
  begin
    for q: quad_t do
      memory[write_backs[b].line][q] := write_backs[b].data[q];
    end;
    undefine write_backs[b];
    write_backs[b].used := false;
  end;
end;

-- maintenance commands
ruleset invalidate: boolean do
  rule "command"
    !command_used
  ==>
  begin
    command_used := true;
    swept := false;
    if invalidate then
      command := INVALIDATE;
    else
      command := FLUSH;
    end;
  end;
end;

rule "sweep op"
  command != IDLE & !swept & free_write_back() + WAYS <= WRITE_BACKS
==>
begin
  for w: way_t do
    if ways[w].valid & command = FLUSH then
      if ways[w].dirty & !ways[w].failed then
        write_back(w);
        ways[w].dirty := false;
      end;
    elsif (ways[w].valid | ways[w].busy) & command = INVALIDATE then
      if ways[w].valid & ways[w].count = 0 & entry_of(ways[w].tag) = ENTRIES then
        if ways[w].dirty & !ways[w].failed then
          write_back(w);
        end;
        clear_way(w);
      else
        ways[w].drop := true;
      end;
    end;
  end;
  swept := true;
end;

rule "command done"
  command != IDLE & swept
  & !exists w: way_t do (ways[w].valid | ways[w].busy) & ways[w].drop end
  & !exists b: wb_t do write_backs[b].used end
==>
begin
  command := IDLE;
end;

rule "idle"
  sent = READS & command_used & command = IDLE
  & forall i: read_t do reads[i].state = LANDED end
==>
begin
end;

-- ownership
invariant "one way per line"
  forall v: way_t do forall w: way_t do
    v = w | !(ways[v].valid | ways[v].busy) | !(ways[w].valid | ways[w].busy)
    | ways[v].tag != ways[w].tag
  end end;

invariant "count matches returned reads"
  forall w: way_t do
    !(ways[w].valid | ways[w].busy) | ways[w].count = pinning_reads(ways[w].tag)
  end;

invariant "one primitive pins a line"
  forall i: read_t do forall j: read_t do
    !(i <= sent & j <= sent & !reads[i].helper & !reads[j].helper
      & reads[i].line = reads[j].line
      & (reads[i].state = RETURNED | reads[i].state = WRITE_QUEUED)
      & (reads[j].state = RETURNED | reads[j].state = WRITE_QUEUED))
    | reads[i].prim = reads[j].prim
  end end;

-- deadlock freedom
liveness "every read returns and every write lands"
  sent = READS & command = IDLE & forall i: read_t do reads[i].state = LANDED end;
