const
  LINES: 3;
  WAYS: 2;
  BUFFERS: 4;
  QUEUE: 1;
  SELECT_AGE: 3;

  -- rules under check; set one to false to see the counterexample it prevents
  RULE_OVERRIDE: true;
  RULE_QUEUE_COPY: true;
  RULE_VICTIM_NOT_PENDING: true;
  RULE_RECHECK_AT_SELECT: true;
  RULE_SAME_SET_GAP: true;
  RULE_FILL_SLOT_GAP: true;

  -- select compares its words with the written and queued ones; off, only the outcome is checked
  CHECK_TAG_BYPASS: true;

type
  Line: scalarset(LINES);
  Buffer: scalarset(BUFFERS);
  Way: 0..WAYS-1;
  Age: 0..SELECT_AGE;
  Revision: enum { REV_A, REV_B };
  Kind: enum { IDLE, READ, WRITE, STASH, STASH_LOCK, UNLOCK };
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Choice: -2..WAYS-1;
  Hit: -1..WAYS-1;
  Beat: 0..1;

  Word: record
    valid: boolean;
    tag: Line;
    dirty: boolean;
    lock: boolean;
  end;

  Update: record
    way: Way;
    word: Word;
  end;

  Override: record
    valid: boolean;
    word: Word;
  end;

  Lookup: record
    valid: boolean;
    kind: Kind;
    line: Line;
    age: Age;
    words: array [Way] of Word;
    override: array [Way] of Override;
    stale: array [Way] of boolean;
  end;

  BufferKind: enum { FREE, FILL, EVICT, THROUGH };

  BufferState: record
    kind: BufferKind;
    line: Line;
    way: Way;
    noway: boolean;
    arrived: boolean;
    writing: boolean;
  end;

  DataWrite: record
    valid: boolean;
    way: Way;
    beat: Beat;
    fill: boolean;
    buffer: Buffer;
  end;

const
  WAIT: -1;
  ALL_LOCKED: -2;
  MISS: -1;

var
  revision: Revision;
  odd: boolean;
  tags: array [Way] of Word;
  queue: array [QueueIndex] of Update;
  queue_count: QueueCount;
  lookups: array [0..1] of Lookup;
  buffers: array [Buffer] of BufferState;
  data_writes: array [0..1] of DataWrite;

  -- reference state in decision order
  locked: array [Line] of boolean;
  modified: array [Line] of boolean;

-- tag word as written and queued
function current(w: Way): Word;
var result: Word;
begin
  result := tags[w];
  for q: QueueIndex do
    if q < queue_count then
      if queue[q].way = w then
        result := queue[q].word;
      endif;
    endif;
  endfor;
  return result;
end;

-- without overrides the check can only look at the tag write queue
function holds(w: Way; l: Line): boolean;
var word: Word;
begin
  word := current(w);
  if !word.valid then
    return false;
  endif;
  return word.tag = l;
end;

function holds_locked(w: Way; l: Line): boolean;
var word: Word;
begin
  word := current(w);
  return holds(w, l) & word.lock;
end;

function holds_dirty(w: Way; l: Line): boolean;
var word: Word;
begin
  word := current(w);
  return holds(w, l) & word.dirty;
end;

function free_of_lock(w: Way): boolean;
var word: Word;
begin
  word := current(w);
  return !word.valid | !word.lock;
end;

function effective(k: 0..1; w: Way): Word;
var result: Word;
begin
  result := lookups[k].words[w];
  if RULE_OVERRIDE then
    if lookups[k].override[w].valid then
      result := lookups[k].override[w].word;
    endif;
  else
    for q: QueueIndex do
      if q < queue_count then
        if queue[q].way = w then
          result := queue[q].word;
        endif;
      endif;
    endfor;
  endif;
  return result;
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & a.dirty = b.dirty & a.lock = b.lock;
end;

function fill_pending(w: Way): boolean;
begin
  for b: Buffer do
    if buffers[b].kind = FILL then
      if !buffers[b].noway & buffers[b].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function line_busy(l: Line): boolean;
begin
  for b: Buffer do
    if buffers[b].kind != FREE then
      if buffers[b].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_buffers(): 0..BUFFERS;
var count: 0..BUFFERS;
begin
  count := 0;
  for b: Buffer do
    if buffers[b].kind = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function writes_data(kind: Kind): boolean;
begin
  return kind = WRITE | kind = STASH | kind = STASH_LOCK;
end;

procedure take_buffer(kind: BufferKind; l: Line; w: Way; noway: boolean);
var done: boolean;
begin
  done := false;
  for b: Buffer do
    if !done & buffers[b].kind = FREE then
      buffers[b].kind := kind;
      buffers[b].line := l;
      if kind = FILL & !noway then
        buffers[b].way := w;
      endif;
      buffers[b].noway := noway;
      buffers[b].arrived := false;
      buffers[b].writing := false;
      done := true;
    endif;
  endfor;
  assert done "no free line buffer";
end;

procedure release(b: Buffer);
begin
  undefine buffers[b];
  buffers[b].kind := FREE;
end;

-- every in-flight lookup takes each decided update
procedure decide(w: Way; word: Word);
begin
  assert queue_count < QUEUE "tag write queue overflow";
  queue[queue_count].way := w;
  queue[queue_count].word := word;
  queue_count := queue_count + 1;
  for k: 0..1 do
    if lookups[k].valid & lookups[k].age < SELECT_AGE then
      assert lookups[k].age <= 1 "update decided after a lookup's array stage";
      lookups[k].override[w].valid := true;
      lookups[k].override[w].word := word;
    endif;
  endfor;
end;

-- data_writes[0] is written in the next cycle, data_writes[1] in the one after
procedure schedule_data(w: Way);
begin
  assert !data_writes[0].valid & !data_writes[1].valid "data write slot taken twice";
  for i: 0..1 do
    data_writes[i].valid := true;
    data_writes[i].way := w;
    data_writes[i].beat := i;
    data_writes[i].fill := false;
  endfor;
end;

-- A lookup present here was issued in an earlier cycle, so it has read beat 0 and, from age 2
-- on, beat 1. A data write marks the way stale for every lookup that has read that beat.
procedure write_data(w: Way; beat: Beat);
begin
  for k: 0..1 do
    if lookups[k].valid then
      assert lookups[k].age >= 2 "data macros read and written in one cycle";
      if lookups[k].age > beat then
        lookups[k].stale[w] := true;
      endif;
    endif;
  endfor;
end;

procedure evict(k: 0..1; w: Way; old: Word);
begin
  assert !lookups[k].stale[w] "eviction carries data read before an earlier write reached the array";
  take_buffer(EVICT, old.tag, 0, true);
  modified[old.tag] := false;
end;

-- select stage: hit first, then victim, then the lock rule of the revision
procedure select(k: 0..1; start: Way);
var eff: array [Way] of Word;
var hit: Hit;
var victim: Choice;
var unlocked: boolean;
var fail: boolean;
var others: 0..WAYS;
var word: Word;
var truth: Word;
var w: Way;
var l: Line;
var kind: Kind;
begin
  l := lookups[k].line;
  kind := lookups[k].kind;
  for i: Way do
    eff[i] := effective(k, i);
    truth := current(i);
    assert !CHECK_TAG_BYPASS | same_word(eff[i], truth) "select sees an old tag word";
  endfor;

  if RULE_RECHECK_AT_SELECT & line_busy(l) then
    return;
  endif;

  hit := MISS;
  for i: Way do
    if eff[i].valid then
      if eff[i].tag = l then
        hit := i;
      endif;
    endif;
  endfor;

  if hit != MISS then
    assert !fill_pending(hit) "hit on a way whose fill is in flight";
    assert kind = STASH | kind = STASH_LOCK | kind = UNLOCK | !lookups[k].stale[hit]
           "hit returns or merges data read before the line was written";
    word := eff[hit];
    switch kind
    case READ:
      return;
    case WRITE:
      word.dirty := true;
      modified[l] := true;
      decide(hit, word);
      schedule_data(hit);
    case STASH, STASH_LOCK:
      fail := false;
      if kind = STASH_LOCK & revision = REV_B then
        others := 0;
        for i: Way do
          if i != hit & eff[i].valid & eff[i].lock then
            others := others + 1;
          endif;
        endfor;
        fail := others >= WAYS - 1;
      endif;
      word.dirty := true;
      if kind = STASH_LOCK & !fail then
        word.lock := true;
        locked[l] := true;
      endif;
      modified[l] := true;
      decide(hit, word);
      schedule_data(hit);
    case UNLOCK:
      word.lock := false;
      locked[l] := false;
      decide(hit, word);
    endswitch;
    return;
  endif;

  if kind = UNLOCK then
    return;
  endif;

  -- victim: an invalid way, else the first unlocked way from the pointer
  victim := WAIT;
  for i: Way do
    if victim = WAIT & !eff[i].valid then
      if !RULE_VICTIM_NOT_PENDING | !fill_pending(i) then
        victim := i;
      endif;
    endif;
  endfor;
  unlocked := false;
  if victim = WAIT then
    for i: Way do
      w := (start + i) % WAYS;
      if !eff[w].valid | !eff[w].lock then
        unlocked := true;
        if victim = WAIT & (!RULE_VICTIM_NOT_PENDING | !fill_pending(w)) then
          victim := w;
        endif;
      endif;
    endfor;
    if !unlocked then
      victim := ALL_LOCKED;
    endif;
  endif;

  if victim = WAIT then
    return;
  endif;

  if victim = ALL_LOCKED then
    if kind = READ | kind = WRITE then
      if free_buffers() >= 2 then
        take_buffer(FILL, l, 0, true);
      endif;
    elsif free_buffers() >= 1 then
      take_buffer(THROUGH, l, 0, true);
    endif;
    return;
  endif;

  if free_buffers() < 2 then
    return;
  endif;

  fail := false;
  if kind = STASH_LOCK & revision = REV_B then
    others := 0;
    for i: Way do
      if i != victim & eff[i].valid & eff[i].lock then
        others := others + 1;
      endif;
    endfor;
    fail := others >= WAYS - 1;
  endif;

  if eff[victim].valid & eff[victim].dirty then
    evict(k, victim, eff[victim]);
  endif;
  word.valid := true;
  word.tag := l;
  word.dirty := kind != READ;
  word.lock := kind = STASH_LOCK & !fail;
  if kind = STASH_LOCK & !fail then
    locked[l] := true;
  endif;
  if kind != READ then
    modified[l] := true;
  endif;
  decide(victim, word);
  if kind = READ | kind = WRITE then
    take_buffer(FILL, l, victim, false);
  else
    schedule_data(victim);
  endif;
end;

-- One rule firing is one clock cycle of the tag pipeline for one set. Lookups issue in even
-- cycles and read the tag macro at the end of that cycle. The select stage decides three
-- cycles later, always in an odd cycle, and its tag update is written in the next odd cycle.
-- A lookup reads data beat 0 in its issue cycle and beat 1 in the next one.
ruleset kind: Kind; line: Line; start: Way do
  rule "cycle"
    kind = IDLE | !odd
  ==>
  var issue: boolean;
  var fill_write: boolean;
  var started: boolean;
  begin
    -- data write of this cycle
    if data_writes[0].valid then
      write_data(data_writes[0].way, data_writes[0].beat);
      if data_writes[0].fill & data_writes[0].beat = 1 then
        release(data_writes[0].buffer);
      endif;
    endif;
    data_writes[0] := data_writes[1];
    undefine data_writes[1];
    data_writes[1].valid := false;

    -- tag write in the free tag cycle, of an update registered in an earlier cycle
    if odd & queue_count > 0 then
      tags[queue[0].way] := queue[0].word;
      for q: QueueIndex do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- select
    for k: 0..1 do
      if lookups[k].valid & lookups[k].age = SELECT_AGE then
        select(k, start);
        undefine lookups[k];
        lookups[k].valid := false;
      endif;
    endfor;

    -- issue, or else a fill takes the free slot for its data write
    issue := kind != IDLE;
    if issue then
      if line_busy(line) | data_writes[0].valid then
        issue := false;
      endif;
      for k: 0..1 do
        if lookups[k].valid & RULE_SAME_SET_GAP then
          if writes_data(lookups[k].kind) then
            issue := false;
          endif;
        endif;
      endfor;
    endif;

    if issue then
      started := false;
      for k: 0..1 do
        if !lookups[k].valid & !started then
          lookups[k].valid := true;
          lookups[k].kind := kind;
          lookups[k].line := line;
          lookups[k].age := 0;
          for i: Way do
            lookups[k].words[i] := tags[i];
            lookups[k].override[i].valid := false;
            lookups[k].stale[i] := false;
          endfor;
          if RULE_QUEUE_COPY then
            for q: QueueIndex do
              if q < queue_count then
                lookups[k].override[queue[q].way].valid := true;
                lookups[k].override[queue[q].way].word := queue[q].word;
              endif;
            endfor;
          endif;
          started := true;
        endif;
      endfor;
      assert started "more than two lookups in flight";
    -- a fill writes its data only in a slot after one without a lookup to the set, so that no
    -- lookup in flight has read the old data of the way
    elsif !odd & !data_writes[0].valid
          & (!RULE_FILL_SLOT_GAP | forall k: 0..1 do !lookups[k].valid endforall) then
      fill_write := false;
      for b: Buffer do
        if !fill_write & buffers[b].kind = FILL then
          if !buffers[b].noway & buffers[b].arrived & !buffers[b].writing then
            fill_write := true;
            buffers[b].writing := true;
            write_data(buffers[b].way, 0);
            data_writes[0].valid := true;
            data_writes[0].way := buffers[b].way;
            data_writes[0].beat := 1;
            data_writes[0].fill := true;
            data_writes[0].buffer := b;
          endif;
        endif;
      endfor;
    endif;

    -- clock edge
    for k: 0..1 do
      if lookups[k].valid then
        lookups[k].age := lookups[k].age + 1;
      endif;
    endfor;
    odd := !odd;
  end;
end;

-- memory controller
ruleset b: Buffer do
  rule "fill data arrives"
    buffers[b].kind = FILL & !buffers[b].arrived
  ==>
  begin
    if buffers[b].noway then
      release(b);
    else
      buffers[b].arrived := true;
    endif;
  end;

  rule "write response"
    buffers[b].kind = EVICT | buffers[b].kind = THROUGH
  ==>
  begin
    release(b);
  end;
end;

ruleset rev: Revision do
  startstate "reset"
  begin
    revision := rev;
    odd := false;
    for w: Way do
      undefine tags[w];
      tags[w].valid := false;
    endfor;
    undefine queue;
    queue_count := 0;
    for k: 0..1 do
      undefine lookups[k];
      lookups[k].valid := false;
    endfor;
    for b: Buffer do
      release(b);
    endfor;
    for i: 0..1 do
      undefine data_writes[i];
      data_writes[i].valid := false;
    endfor;
    for l: Line do
      locked[l] := false;
      modified[l] := false;
    endfor;
  end;
end;

invariant "a line is in at most one way"
  forall l: Line do forall a: Way do forall b: Way do
    a = b | !holds(a, l) | !holds(b, l)
  endforall endforall endforall;

invariant "a fill goes to a way that holds its line"
  forall b: Buffer do
    buffers[b].kind != FILL | buffers[b].noway | holds(buffers[b].way, buffers[b].line)
  endforall;

invariant "a locked line stays in the cache and locked"
  forall l: Line do
    !locked[l] | exists w: Way do holds_locked(w, l) endexists
  endforall;

invariant "a modified line stays dirty until it is evicted"
  forall l: Line do
    !modified[l] | exists w: Way do holds_dirty(w, l) endexists
  endforall;

invariant "rev B keeps one unlocked way"
  revision = REV_A | exists w: Way do free_of_lock(w) endexists;
