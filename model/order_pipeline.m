-- one set of two ways, every line maps to it
const
  LINES: 3;
  QUADS: 2;
  WAYS: 2;
  ENTRIES: 2;
  PRIMS: 2;
  READS: 3;
  REPLAY: 2;

  -- false sends a released quad through the miss-table match, so it finds
  -- its own entry and is appended behind the later waiters
  RELEASE_SKIPS_MATCH: true;

  -- false lets a released quad pin its line without the order check, so it
  -- can read ahead of the write that the owner primitive still owes
  RELEASE_KEEPS_ORDER_CHECK: true;

  -- false lets the fill engine write valid into the tag word after the last
  -- beat, where a stale word in T or D can overwrite it
  FILL_DONE_THROUGH_PIPELINE: true;

  -- false lets the released quad behind a refused one go on to D, where its
  -- take moves the list head past the refused quad
  RELEASE_KILLS_FOLLOWER: true;

  -- false leaves the queue read in T behind a held read in the pipeline
  HOLD_TAKES_READ_ALONG: true;

  -- false lets S pick a queue read in the cycle in which D holds a read, so
  -- that read is neither taken along nor behind the replay buffer
  HOLD_STOPS_READS: true;

  -- false offers fill-done once the beats are in, before the forward of the
  -- critical beat has returned the head waiter
  FILL_DONE_AFTER_FORWARD: true;

  -- false leaves the read in D out of the reads that admission counts, while
  -- the entry it allocates is already counted as free
  ADMISSION_COUNTS_READ_IN_D: true;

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
  replay_t: 0..REPLAY;

  read_state_t: enum { QUEUED, ISSUED, HELD, WAITING, PINNED, RETURNED, WRITE_QUEUED, LANDED };

  read_record: record
    line: line_t;
    quad: quad_t;
    prim: prim_t;
    helper: boolean;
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

  entry_state_t: enum { FILL, WAIT, RELEASE };

  entry_record: record
    used: boolean;
    state: entry_state_t;
    line: line_t;
    way: way_t;
    head: read_t;
    critical: boolean;
    forwarded: boolean;
    beats: boolean;
    length: length_t;
    list: array [0..READS-1] of read_t;
  end;

  engine_state_t: enum { IDLE, START, ACTIVE };

  op_t: enum { READ, WRITE, RELEASE_READ, FILL_DONE };

  slot_record: record
    full: boolean;
    op: op_t;
    read: read_t;
    replayed: boolean;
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

  engine: engine_state_t;
  engine_entry: entry_t;
  engine_sent: length_t;

  replay: array [0..REPLAY-1] of read_t;
  replay_count: replay_t;
  replay_sent: replay_t;
  replay_ready: boolean;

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

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].used then
      n := n + 1;
    end;
  end;
  return n;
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

function pins(i: read_t): boolean;
begin
  return !reads[i].helper & (reads[i].state = PINNED | reads[i].state = RETURNED
         | reads[i].state = WRITE_QUEUED);
end;

function pinning_reads(line: line_t): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for i: read_t do
    if i <= sent & reads[i].line = line & pins(i) then
      n := n + 1;
    end;
  end;
  return n;
end;

function victim_ok(word: tag_word_t; w: way_t): boolean;
begin
  return !word[w].busy & word[w].count = 0 & !(word[w].valid & entry_of(word[w].tag) < ENTRIES);
end;

function can_pin(word: tag_word_t; w: way_t; i: read_t): boolean;
begin
  return reads[i].helper | word[w].count = 0 | word[w].owner = reads[i].prim;
end;

function queue_read(slot: slot_record): boolean;
begin
  return slot.full & slot.op = READ;
end;

-- a miss in D that allocates an entry also picks its victim
function d_claims_way(): boolean;
begin
  return queue_read(d_slot) & d_slot.match = ENTRIES
         & way_in(d_slot.word, reads[d_slot.read].line) = WAYS
         & exists w: way_t do victim_ok(d_slot.word, w) end;
end;

function can_finish_fill(e: entry_t): boolean;
begin
  return FILL_DONE_THROUGH_PIPELINE & entries[e].used & entries[e].state = FILL
         & entries[e].beats & (entries[e].forwarded | !FILL_DONE_AFTER_FORWARD)
         & !(d_slot.full & d_slot.op = FILL_DONE & d_slot.entry = e);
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
  assert !isundefined(value) "read of a row that no beat has written";
  if reads[i].helper then
    reads[i].state := LANDED;
  else
    expected := 0;
    for j: read_t do
      if j <= sent & !reads[j].helper & reads[j].prim < reads[i].prim
         & reads[j].line = reads[i].line & reads[j].quad = reads[i].quad then
        expected := reads[j].prim;
      end;
    end;
    assert value = expected "read sees the wrong primitive's data";
    reads[i].state := RETURNED;
  end;
end;

procedure append(e: entry_t; i: read_t);
begin
  entries[e].list[entries[e].length] := i;
  entries[e].length := entries[e].length + 1;
  reads[i].state := WAITING;
end;

-- the list head moves to the record after the taken one, so a take of any
-- record but the head drops the records ahead of it
procedure pop_through(e: entry_t; i: read_t);
var n: length_t;
begin
  n := 0;
  while entries[e].list[n] != i do
    n := n + 1;
  end;
  for k: 0..READS-1 do
    if k + n + 1 < entries[e].length then
      entries[e].list[k] := entries[e].list[k+n+1];
    end;
  end;
  for k: 0..READS-1 do
    if k + n + 1 >= entries[e].length & k < entries[e].length then
      undefine entries[e].list[k];
    end;
  end;
  entries[e].length := entries[e].length - (n + 1);
end;

procedure release_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].used := false;
end;

procedure new_entry(e: entry_t; line: line_t; w: way_t; state: entry_state_t);
begin
  assert !entries[e].used "allocation without a free entry";
  undefine entries[e];
  entries[e].used := true;
  entries[e].state := state;
  entries[e].line := line;
  entries[e].way := w;
  entries[e].critical := state != FILL;
  entries[e].forwarded := state != FILL;
  entries[e].beats := state != FILL;
  entries[e].length := 0;
end;

procedure pin(var word: tag_word_t; w: way_t; i: read_t);
begin
  if !reads[i].helper then
    word[w].count := word[w].count + 1;
    word[w].owner := reads[i].prim;
  end;
  give_return(i, bank[w][reads[i].quad]);
end;

procedure clear_slot(var slot: slot_record);
begin
  undefine slot;
  slot.full := false;
end;

-- fill-done in D, also the unfixed direct tag write
procedure finish_fill(var word: tag_word_t; e: entry_t);
begin
  word[entries[e].way].valid := true;
  word[entries[e].way].busy := false;
  if entries[e].length > 0 then
    entries[e].state := RELEASE;
  else
    release_entry(e);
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
    release_entry(e);
  end;

  engine := IDLE;
  undefine engine_entry;
  engine_sent := 0;

  undefine replay;
  replay_count := 0;
  replay_sent := 0;
  replay_ready := false;

  clear_slot(t_slot);
  clear_slot(d_slot);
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
    & forall j: read_t do j >= i | reads[j].state = RETURNED
                          | reads[j].state = WRITE_QUEUED | reads[j].state = LANDED end
  ==>
  begin
    reads[i].state := WRITE_QUEUED;
    write_queue[write_queue_length] := i;
    write_queue_length := write_queue_length + 1;
  end;
end;

-- L2 read data and the forward
ruleset e: entry_t do
  rule "critical beat"
    entries[e].used & entries[e].state = FILL & !entries[e].critical
  ==>
  var q: quad_t;
  begin
    q := reads[entries[e].head].quad;
    bank[entries[e].way][q] := memory[entries[e].line][q];
    entries[e].critical := true;
  end;

  -- the head waiter's own write is the only one that can reach the critical
  -- row before the return, and it comes after it, so the bank row still
  -- holds the beat
  rule "forward"
    entries[e].used & entries[e].critical & !entries[e].forwarded
  ==>
  begin
    assert reads[entries[e].head].state = PINNED "forward to a head waiter that is not pinned";
    give_return(entries[e].head, bank[entries[e].way][reads[entries[e].head].quad]);
    entries[e].forwarded := true;
  end;

  rule "last beats"
    entries[e].used & entries[e].state = FILL & entries[e].critical & !entries[e].beats
  ==>
  begin
    for q: quad_t do
      if isundefined(bank[entries[e].way][q]) then
        bank[entries[e].way][q] := memory[entries[e].line][q];
      end;
    end;
    entries[e].beats := true;
  end;

  rule "direct fill write"
    !FILL_DONE_THROUGH_PIPELINE & entries[e].used & entries[e].state = FILL
    & entries[e].beats & entries[e].forwarded
  ==>
  begin
    finish_fill(tags, e);
  end;
end;

-- one clock edge of S, T and D
ruleset victim: way_t do
  rule "clock"
    (t_slot.full | d_slot.full | write_queue_length > 0 | read_queue_head() > 0
     | replay_count > 0 | engine != IDLE
     | exists e: entry_t do entries[e].used & entries[e].state = RELEASE | can_finish_fill(e) end)
    & (d_claims_way() -> victim_ok(d_slot.word, victim))
    & (!d_claims_way() -> victim = 0)
  ==>
  var
    word: tag_word_t;
    macro_word: tag_word_t;
    wrote: boolean;
    held: boolean;
    stopped: boolean;
    engine_done: boolean;
    replay_done: boolean;
    woken: boolean;
    d_read: boolean;
    d_allocated: boolean;
    ready_before: boolean;
    count_before: replay_t;
    release_found: boolean;
    release_pick: entry_t;
    in_flight: 0..2;
    soon: 0..ENTRIES+1;
    admit: boolean;
    i: read_t;
    line: line_t;
    e: 0..ENTRIES;
    w: 0..WAYS;
    chosen: boolean;
  begin
    macro_word := tags;
    wrote := false;
    held := false;
    stopped := false;
    engine_done := false;
    replay_done := false;
    d_read := queue_read(d_slot);
    d_allocated := false;
    ready_before := replay_ready;
    count_before := replay_count;

    -- the engine picks from the entries as they were before this edge
    release_found := false;
    for f: entry_t do
      if !release_found & entries[f].used & entries[f].state = RELEASE then
        release_found := true;
        release_pick := f;
      end;
    end;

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
          else
            e := free_entry();
            assert e < ENTRIES "allocation without a free entry";
            new_entry(e, line, w, WAIT);
            append(e, i);
            d_allocated := true;
          end;
        elsif d_claims_way() then
          e := free_entry();
          assert e < ENTRIES "allocation without a free entry";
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
          if reads[i].helper then
            word[victim].count := 0;
          else
            word[victim].count := 1;
            word[victim].owner := reads[i].prim;
          end;
          wrote := true;
          new_entry(e, line, victim, FILL);
          entries[e].head := i;
          reads[i].state := PINNED;
          d_allocated := true;
        else
          held := true;
        end;

        if held then
          reads[i].state := HELD;
          if d_slot.replayed then
            replay_sent := 0;
          else
            assert replay_count = 0 "queue read held while the replay buffer is in use";
            replay[0] := i;
            replay_count := 1;
            replay_sent := 0;
          end;
          replay_ready := false;
        elsif d_slot.replayed then
          if replay_count = 2 then
            replay[0] := replay[1];
          else
            undefine replay[0];
          end;
          undefine replay[1];
          replay_count := replay_count - 1;
          replay_sent := replay_sent - 1;
          replay_done := true;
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
            if entries[e].state = WAIT then
              entries[e].state := RELEASE;
            end;
          end;
        end;
        bank[w][reads[i].quad] := reads[i].prim;
        reads[i].state := LANDED;
        wrote := true;

      case RELEASE_READ:
        e := d_slot.entry;
        i := d_slot.read;
        w := entries[e].way;
        if !RELEASE_SKIPS_MATCH then
          pop_through(e, i);
          append(e, i);
          entries[e].state := WAIT;
          stopped := true;
        elsif word[w].valid & (can_pin(word, w, i) | !RELEASE_KEEPS_ORDER_CHECK) then
          pop_through(e, i);
          pin(word, w, i);
          wrote := true;
          if engine = ACTIVE & engine_entry = e then
            engine_sent := engine_sent - 1;
          end;
          if entries[e].length = 0 then
            release_entry(e);
            engine_done := true;
          end;
        else
          entries[e].state := WAIT;
          stopped := true;
        end;
        if stopped then
          engine_done := true;
        end;

      case FILL_DONE:
        finish_fill(word, d_slot.entry);
        wrote := true;
      end;

      if wrote then
        tags := word;
      end;
    end;

    if engine_done then
      engine := IDLE;
      undefine engine_entry;
      engine_sent := 0;
    end;

    -- replay wake
    woken := false;
    if wrote & !held & exists v: way_t do !tags[v].busy & tags[v].count = 0 end then
      woken := true;
      replay_ready := true;
    end;
    if replay_done then
      replay_ready := true;
    end;

    -- T, with the two tag-word updates ahead bypassed
    -- a held read takes the queue read behind it into the replay buffer, and
    -- a refused release kills the released quad behind it
    if t_slot.full & held & t_slot.op = READ & (HOLD_TAKES_READ_ALONG | d_slot.replayed) then
      i := t_slot.read;
      reads[i].state := HELD;
      if !d_slot.replayed then
        assert !t_slot.replayed "replayed read behind a queue read";
        replay[1] := i;
        replay_count := 2;
      end;
      clear_slot(d_slot);
    elsif t_slot.full & stopped & RELEASE_KILLS_FOLLOWER
          & t_slot.op = RELEASE_READ & t_slot.entry = d_slot.entry then
      clear_slot(d_slot);
    elsif t_slot.full then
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
      clear_slot(d_slot);
    end;

    if wrote then
      last_write := tags;
    else
      undefine last_write;
    end;
    last_write_valid := wrote;

    -- admission, with the entries that D and a fill-done in T free now
    in_flight := 0;
    if queue_read(d_slot) then
      in_flight := in_flight + 1;
    end;
    if d_read & ADMISSION_COUNTS_READ_IN_D then
      in_flight := in_flight + 1;
    end;
    soon := free_entries();
    if d_allocated then
      soon := soon + 1;
    end;
    if d_slot.full & d_slot.op = FILL_DONE
       & entries[d_slot.entry].length = 0 then
      soon := soon + 1;
    end;
    admit := soon > in_flight;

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
      if !chosen & can_finish_fill(f) then
        t_slot.op := FILL_DONE;
        t_slot.entry := f;
        chosen := true;
      end;
    end;
    if !chosen & engine = ACTIVE & engine_sent < entries[engine_entry].length then
      t_slot.op := RELEASE_READ;
      t_slot.entry := engine_entry;
      t_slot.read := entries[engine_entry].list[engine_sent];
      engine_sent := engine_sent + 1;
      chosen := true;
    end;
    if !chosen & !held & admit & replay_sent < replay_count
       & (replay_sent > 0 | ready_before | replay_done) then
      t_slot.op := READ;
      t_slot.read := replay[replay_sent];
      t_slot.replayed := true;
      reads[t_slot.read].state := ISSUED;
      replay_sent := replay_sent + 1;
      chosen := true;
    end;
    if !chosen & (!held | !HOLD_STOPS_READS) & admit & count_before = 0
       & read_queue_head() > 0 then
      t_slot.op := READ;
      t_slot.read := read_queue_head();
      t_slot.replayed := false;
      reads[t_slot.read].state := ISSUED;
      chosen := true;
    end;
    if chosen then
      t_slot.full := true;
      t_slot.word := macro_word;
      t_slot.match := ENTRIES;
    end;

    -- release engine, which needs a cycle to pick and one to read the head record
    if engine = START then
      engine := ACTIVE;
    elsif engine = IDLE & !engine_done & release_found then
      engine := START;
      engine_entry := release_pick;
      engine_sent := 0;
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

invariant "count matches pinning reads"
  forall w: way_t do
    !(tags[w].valid | tags[w].busy) | tags[w].count = pinning_reads(tags[w].tag)
  end;

invariant "one primitive pins a line"
  forall i: read_t do forall j: read_t do
    !(i <= sent & j <= sent & reads[i].line = reads[j].line & pins(i) & pins(j))
    | reads[i].prim = reads[j].prim
  end end;

invariant "a fill-busy way belongs to a fill in progress"
  forall w: way_t do
    !tags[w].busy
    | exists e: entry_t do entries[e].used & entries[e].way = w
                          & entries[e].line = tags[w].tag & entries[e].state = FILL end
  end;

invariant "an entry holds its way"
  forall e: entry_t do
    !entries[e].used
    | ((tags[entries[e].way].valid | tags[entries[e].way].busy)
       & tags[entries[e].way].tag = entries[e].line)
  end;

invariant "the release engine works on a releasing entry"
  engine = IDLE
  | (entries[engine_entry].used & entries[engine_entry].state = RELEASE
     & engine_sent <= entries[engine_entry].length);

-- deadlock freedom
liveness "every read returns and every write lands"
  sent = READS & forall i: read_t do reads[i].state = LANDED end;
