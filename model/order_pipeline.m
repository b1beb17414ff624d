-- one set of two ways, every line maps to it
const
  LINES: 3;
  QUADS: 2;
  WAYS: 2;
  ENTRIES: 2;
  PRIMS: 2;
  READS: 3;

  -- false sends a released quad through the miss-table match, so it finds
  -- its own entry and is appended behind the later waiters
  RELEASE_SKIPS_MATCH: true;

  -- false lets a released quad pin its line without the order check, so it
  -- can read ahead of the write that the owner primitive still owes
  RELEASE_KEEPS_ORDER_CHECK: true;

  -- false lets the fill engine write valid into the tag word at the last
  -- beat, where a stale word in T or D can overwrite it
  FILL_DONE_THROUGH_PIPELINE: true;

type
  line_t: scalarset(LINES);
  quad_t: 0..QUADS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  prim_t: 1..PRIMS;
  value_t: 0..PRIMS;
  read_t: 1..READS;
  count_t: 0..READS;
  length_t: 0..READS;

  read_state_t: enum { QUEUED, ISSUED, WAITING, RETURNED, WRITE_QUEUED, LANDED };

  read_record: record
    line: line_t;
    quad: quad_t;
    prim: prim_t;
    state: read_state_t;
  end;

  tag_record: record
    tag: line_t;
    valid: boolean;
    busy: boolean;
    count: count_t;
    owner: prim_t;
  end;

  tag_word_t: array [way_t] of tag_record;

  entry_record: record
    used: boolean;
    line: line_t;
    way: way_t;
    critical: boolean;
    forward: boolean;
    beats: boolean;
    filled: boolean;
    releasing: boolean;
    length: length_t;
    list: array [0..READS-1] of read_t;
  end;

  op_t: enum { READ, WRITE, RELEASE, FILL_DONE };

  slot_record: record
    full: boolean;
    op: op_t;
    read: read_t;
    entry: entry_t;
    match: 0..ENTRIES;
    word: tag_word_t;
  end;

var
  reads: array [read_t] of read_record;
  sent: 0..READS;
  last_prim: prim_t;
  write_queue: array [0..READS-1] of read_t;
  write_queue_length: 0..READS;

  tags: tag_word_t;
  last_write: tag_word_t;
  last_write_valid: boolean;
  bank: array [way_t] of array [quad_t] of value_t;
  memory: array [line_t] of array [quad_t] of value_t;
  entries: array [entry_t] of entry_record;

  t_slot: slot_record;
  d_slot: slot_record;

-- lookups
function way_in(word: tag_word_t; line: line_t): 0..WAYS;
begin
  for w: way_t do
    if (word[w].valid | word[w].busy) & word[w].tag = line then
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
    if i <= sent & reads[i].line = line
       & (reads[i].state = RETURNED | reads[i].state = WRITE_QUEUED) then
      n := n + 1;
    end;
  end;
  return n;
end;

function victim_ok(word: tag_word_t; w: way_t): boolean;
begin
  return (!word[w].valid & !word[w].busy)
         | (word[w].valid & word[w].count = 0 & entry_of(word[w].tag) = ENTRIES);
end;

function can_pin(word: tag_word_t; w: way_t; i: read_t): boolean;
begin
  return word[w].count = 0 | word[w].owner = reads[i].prim;
end;

-- a miss in D that allocates an entry also picks its victim
function d_claims_way(): boolean;
begin
  return d_slot.full & d_slot.op = READ & d_slot.match = ENTRIES
         & way_in(d_slot.word, reads[d_slot.read].line) = WAYS
         & free_entry() < ENTRIES
         & exists w: way_t do victim_ok(d_slot.word, w) end;
end;

function release_in_d(e: entry_t): boolean;
begin
  return d_slot.full & d_slot.op = RELEASE & d_slot.entry = e;
end;

function fill_done_in_d(e: entry_t): boolean;
begin
  return d_slot.full & d_slot.op = FILL_DONE & d_slot.entry = e;
end;

function can_release(e: entry_t): boolean;
begin
  return entries[e].used & entries[e].length > 0
         & (entries[e].releasing | entries[e].forward);
end;

function can_finish_fill(e: entry_t): boolean;
begin
  return FILL_DONE_THROUGH_PIPELINE & entries[e].used
         & entries[e].beats & !entries[e].filled;
end;

-- return to the shader engine with the data and order checks
procedure give_return(i: read_t; value: value_t);
var expected: value_t;
begin
  for j: read_t do
    if j < i & reads[j].line = reads[i].line then
      assert reads[j].state = RETURNED | reads[j].state = WRITE_QUEUED
             | reads[j].state = LANDED "quads of one line returned out of arrival order";
    end;
  end;
  expected := 0;
  for j: read_t do
    if j <= sent & reads[j].prim < reads[i].prim
       & reads[j].line = reads[i].line & reads[j].quad = reads[i].quad then
      expected := reads[j].prim;
    end;
  end;
  assert !isundefined(value) "read of a row that no beat has written";
  assert value = expected "read sees the wrong primitive's data";
  reads[i].state := RETURNED;
end;

procedure append(e: entry_t; i: read_t);
begin
  entries[e].list[entries[e].length] := i;
  entries[e].length := entries[e].length + 1;
  reads[i].state := WAITING;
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

procedure free_entry_if_empty(e: entry_t);
begin
  if entries[e].length = 0 & entries[e].filled then
    undefine entries[e];
    entries[e].used := false;
  end;
end;

procedure pin(var word: tag_word_t; w: way_t; i: read_t);
begin
  word[w].count := word[w].count + 1;
  word[w].owner := reads[i].prim;
  give_return(i, bank[w][reads[i].quad]);
end;

procedure clear_slot(var slot: slot_record);
begin
  undefine slot;
  slot.full := false;
end;

-- fill engine side of a fill-done, also the unfixed direct tag write
procedure finish_fill(var word: tag_word_t; e: entry_t);
begin
  word[entries[e].way].valid := true;
  word[entries[e].way].busy := false;
  entries[e].filled := true;
  entries[e].releasing := entries[e].length > 0;
  free_entry_if_empty(e);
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

  undefine tags;
  for w: way_t do
    tags[w].valid := false;
    tags[w].busy := false;
    tags[w].count := 0;
  end;
  undefine last_write;
  last_write_valid := false;
  undefine bank;
  for l: line_t do
    for q: quad_t do
      memory[l][q] := 0;
    end;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].used := false;
  end;

  clear_slot(t_slot);
  clear_slot(d_slot);
end;

-- shader engine
ruleset line: line_t; quad: quad_t; step: 0..1 do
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
    reads[sent].state := QUEUED;
  end;
end;

-- the strictest legal wave: a write waits for every read sent before its own
ruleset i: read_t do
  rule "send write"
    i <= sent & reads[i].state = RETURNED
    & forall j: read_t do j >= i | reads[j].state = RETURNED
                          | reads[j].state = WRITE_QUEUED | reads[j].state = LANDED end
  ==>
  begin
    reads[i].state := WRITE_QUEUED;
    write_queue[write_queue_length] := i;
    write_queue_length := write_queue_length + 1;
  end;
end;

-- L2 read data
ruleset e: entry_t do
  rule "critical beat"
    entries[e].used & !entries[e].filled & !entries[e].critical
  ==>
  var q: quad_t;
  begin
    q := reads[entries[e].list[0]].quad;
    bank[entries[e].way][q] := memory[entries[e].line][q];
    entries[e].critical := true;
    entries[e].forward := true;
  end;

  rule "last beats"
    entries[e].used & entries[e].critical & !entries[e].beats
  ==>
  begin
    for q: quad_t do
      if isundefined(bank[entries[e].way][q]) then
        bank[entries[e].way][q] := memory[entries[e].line][q];
      end;
    end;
    entries[e].beats := true;
    if !FILL_DONE_THROUGH_PIPELINE then
      finish_fill(tags, e);
    end;
  end;
end;

-- one clock edge of S, T and D
ruleset victim: way_t do
  rule "clock"
    (t_slot.full | d_slot.full | write_queue_length > 0 | read_queue_head() > 0
     | exists e: entry_t do can_release(e) | can_finish_fill(e) end)
    & (d_claims_way() -> victim_ok(d_slot.word, victim))
    & (!d_claims_way() -> victim = 0)
  ==>
  var
    word: tag_word_t;
    macro_word: tag_word_t;
    wrote: boolean;
    refused: boolean;
    i: read_t;
    line: line_t;
    e: 0..ENTRIES;
    w: 0..WAYS;
    chosen: boolean;
  begin
    macro_word := tags;
    wrote := false;
    refused := false;

    -- D
    if d_slot.full then
      word := d_slot.word;
      switch d_slot.op
      case READ:
        i := d_slot.read;
        line := reads[i].line;
        w := way_in(word, line);
        e := d_slot.match;
        if e < ENTRIES then
          assert entries[e].used & entries[e].line = line "append to a freed entry";
          append(e, i);
        elsif w < WAYS then
          if word[w].valid & can_pin(word, w, i) then
            pin(word, w, i);
            wrote := true;
          elsif free_entry() < ENTRIES then
            e := free_entry();
            undefine entries[e];
            entries[e].used := true;
            entries[e].line := line;
            entries[e].way := w;
            entries[e].critical := true;
            entries[e].forward := false;
            entries[e].beats := true;
            entries[e].filled := true;
            entries[e].releasing := false;
            entries[e].length := 0;
            append(e, i);
          else
            refused := true;
          end;
        elsif d_claims_way() then
          e := free_entry();
          if word[victim].valid then
            for q: quad_t do
              memory[word[victim].tag][q] := bank[victim][q];
            end;
          end;
          undefine bank[victim];
          undefine word[victim];
          word[victim].tag := line;
          word[victim].valid := false;
          word[victim].busy := true;
          word[victim].count := 0;
          wrote := true;
          undefine entries[e];
          entries[e].used := true;
          entries[e].line := line;
          entries[e].way := victim;
          entries[e].critical := false;
          entries[e].forward := false;
          entries[e].beats := false;
          entries[e].filled := false;
          entries[e].releasing := false;
          entries[e].length := 0;
          append(e, i);
        else
          refused := true;
        end;
        if refused then
          reads[i].state := QUEUED;
        end;

      case WRITE:
        i := d_slot.read;
        w := way_in(word, reads[i].line);
        if w = WAYS then
          error "write found no line";
        end;
        if word[w].count = 0 | word[w].owner != reads[i].prim then
          error "write dropped";
        end;
        word[w].count := word[w].count - 1;
        if word[w].count = 0 then
          undefine word[w].owner;
          e := entry_of(reads[i].line);
          if e < ENTRIES then
            if entries[e].filled & entries[e].length > 0 then
              entries[e].releasing := true;
            end;
          end;
        end;
        bank[w][reads[i].quad] := reads[i].prim;
        reads[i].state := LANDED;
        wrote := true;

      case RELEASE:
        e := d_slot.entry;
        i := d_slot.read;
        w := entries[e].way;
        assert entries[e].list[0] = i "released quad is not the list head";
        if !RELEASE_SKIPS_MATCH & !entries[e].forward then
          pop_head(e);
          append(e, i);
          entries[e].releasing := false;
        elsif (word[w].valid | entries[e].forward)
              & (can_pin(word, w, i) | !RELEASE_KEEPS_ORDER_CHECK) then
          pop_head(e);
          pin(word, w, i);
          wrote := true;
          entries[e].forward := false;
          free_entry_if_empty(e);
        else
          entries[e].releasing := false;
        end;

      case FILL_DONE:
        finish_fill(word, d_slot.entry);
        wrote := true;
      end;

      if wrote then
        tags := word;
      end;
    end;

    -- T, with the two tag-word updates ahead bypassed
    -- a refused read takes the queue reads behind it back with it, so that it
    -- is replayed ahead of every later read
    if t_slot.full & !(refused & t_slot.op = READ) then
      d_slot := t_slot;
      if wrote then
        d_slot.word := tags;
      elsif last_write_valid then
        d_slot.word := last_write;
      end;
      -- the match also sees an entry that D frees in this cycle, since a
      -- quad appended to it would be lost
      if d_slot.op = READ then
        d_slot.match := entry_of(reads[d_slot.read].line);
      end;
    else
      if t_slot.full then
        reads[t_slot.read].state := QUEUED;
      end;
      clear_slot(d_slot);
    end;

    if wrote then
      last_write := tags;
    else
      undefine last_write;
    end;
    last_write_valid := wrote;

    -- S
    clear_slot(t_slot);
    chosen := false;
    if write_queue_length > 0 then
      t_slot.op := WRITE;
      t_slot.read := write_queue[0];
      for k: 0..READS-2 do
        if k + 1 < write_queue_length then
          write_queue[k] := write_queue[k+1];
        end;
      end;
      undefine write_queue[write_queue_length - 1];
      write_queue_length := write_queue_length - 1;
      chosen := true;
    end;
    for f: entry_t do
      if !chosen & can_finish_fill(f) & !fill_done_in_d(f) then
        t_slot.op := FILL_DONE;
        t_slot.entry := f;
        chosen := true;
      end;
    end;
    -- one released quad of an entry at a time, since a blocked one must go
    -- back ahead of the quads released after it
    for f: entry_t do
      if !chosen & can_release(f) & !release_in_d(f) then
        t_slot.op := RELEASE;
        t_slot.entry := f;
        t_slot.read := entries[f].list[0];
        chosen := true;
      end;
    end;
    if !chosen & !refused & read_queue_head() > 0 then
      t_slot.op := READ;
      t_slot.read := read_queue_head();
      reads[t_slot.read].state := ISSUED;
      chosen := true;
    end;
    if chosen then
      t_slot.full := true;
      t_slot.word := macro_word;
      t_slot.match := ENTRIES;
    end;
  end;
end;

rule "idle"
  sent = READS & write_queue_length = 0 & !t_slot.full & !d_slot.full
  & forall i: read_t do reads[i].state = LANDED end
==>
begin
end;

-- ownership
invariant "one way per line"
  forall v: way_t do forall w: way_t do
    v = w | !(tags[v].valid | tags[v].busy) | !(tags[w].valid | tags[w].busy)
    | tags[v].tag != tags[w].tag
  end end;

invariant "count matches returned reads"
  forall w: way_t do
    !(tags[w].valid | tags[w].busy) | tags[w].count = pinning_reads(tags[w].tag)
  end;

invariant "one primitive pins a line"
  forall i: read_t do forall j: read_t do
    !(i <= sent & j <= sent & reads[i].line = reads[j].line
      & (reads[i].state = RETURNED | reads[i].state = WRITE_QUEUED)
      & (reads[j].state = RETURNED | reads[j].state = WRITE_QUEUED))
    | reads[i].prim = reads[j].prim
  end end;

invariant "a fill-busy way belongs to a fill in progress"
  forall w: way_t do
    !tags[w].busy
    | exists e: entry_t do entries[e].used & entries[e].way = w
                          & entries[e].line = tags[w].tag & !entries[e].filled end
  end;

invariant "an entry holds its way"
  forall e: entry_t do
    !entries[e].used
    | ((tags[entries[e].way].valid | tags[entries[e].way].busy)
       & tags[entries[e].way].tag = entries[e].line)
  end;

-- deadlock freedom
liveness "every read returns and every write lands"
  sent = READS & forall i: read_t do reads[i].state = LANDED end;
