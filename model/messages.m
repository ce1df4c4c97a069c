const
  LINES: 3;
  WAYS: 2;
  BUFFERS: 4;
  IDS: 2;
  READS: 2;
  STASHES: 3;
  REQUESTS: 2;

  -- rules under check; set one to false to see the counterexample it prevents
  RULE_SPARE_BUFFER: true;
  RULE_VICTIM_NOT_PENDING: true;
  RULE_LOCKED_SET_BUFFER: true;
  RULE_FAIL_KEEPS_TARGET: true;
  RULE_HIT_FIRST: true;
  RULE_UNLOCK_WAITS_IN_PORT: true;
  RULE_STASH_HELD: true;
  RULE_SAME_ID_REPLAY: true;
  RULE_LINE_HAZARD: true;

type
  Line: scalarset(LINES);
  Buffer: scalarset(BUFFERS);
  Id: scalarset(IDS);
  Way: 0..WAYS-1;
  Half: 0..1;
  Bit: 0..1;
  Data: array [Half] of Bit;
  Mask: array [Half] of boolean;
  Value: 0..3;
  Revision: enum { REV_A, REV_B };
  ReadIndex: 0..READS-1;
  ReadCount: 0..READS;
  StashIndex: 0..STASHES-1;
  StashCount: 0..STASHES;
  Choice: -2..WAYS-1;
  Hit: -1..WAYS-1;

  WayState: record
    valid: boolean;
    tag: Line;
    dirty: boolean;
    lock: boolean;
    data: Data;
    owner: Line;
  end;

  BufferKind: enum { FREE, FILL, STASH, EVICT, THROUGH };

  BufferState: record
    kind: BufferKind;
    line: Line;
    way: Way;
    noway: boolean;
    arrived: boolean;
    modified: boolean;
    data: Data;
    written: Mask;
  end;

  ReadEntry: record
    id: Id;
    line: Line;
    buffered: boolean;
    buffer: Buffer;
    allowed: array [Value] of boolean;
  end;

  WriteEntry: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Data;
  end;

  StashEntry: record
    line: Line;
    lock: boolean;
    data: Data;
    inbuffer: boolean;
    buffer: Buffer;
    held: boolean;
    blocks: boolean;
    older: boolean;
    younger: boolean;
  end;

  UnlockEntry: record
    valid: boolean;
    line: Line;
  end;

  ReadChannel: record
    valid: boolean;
    line: Line;
  end;

  WriteChannel: record
    valid: boolean;
    line: Line;
    data: Data;
  end;

const
  WAIT: -1;
  ALL_LOCKED: -2;
  MISS: -1;

var
  revision: Revision;
  ways: array [Way] of WayState;
  buffers: array [Buffer] of BufferState;
  reads: array [ReadIndex] of ReadEntry;
  read_count: ReadCount;
  write: WriteEntry;
  stashes: array [StashIndex] of StashEntry;
  stash_count: StashCount;
  unlock: UnlockEntry;
  memory: array [Line] of Data;
  read_channel: array [Buffer] of ReadChannel;
  write_channel: array [Buffer] of WriteChannel;
  draining: boolean;

  -- Every line maps to the one modelled set. Control never depends on data, and the two halves
  -- of a line are merged independently, so data is tracked in half 0 of one watched line (any
  -- line, by symmetry) and is 0 elsewhere.
  watched: Line;

  -- reference state by the interface's order rules
  latest: array [Line] of Data;
  locked: array [Line] of boolean;

function value_of(d: Data): Value;
begin
  return d[0] + 2 * d[1];
end;

function hit_way(l: Line): Hit;
begin
  for w: Way do
    if ways[w].valid then
      if ways[w].tag = l then
        return w;
      endif;
    endif;
  endfor;
  return MISS;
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

function admit_fill(): boolean;
begin
  if RULE_SPARE_BUFFER then
    return free_buffers() >= 2;
  else
    return free_buffers() >= 1;
  endif;
end;

-- Stashes look up in acceptance order, so the stash buffers that a stash meets are younger and
-- never block it.
function line_busy(l: Line; for_stash: boolean): boolean;
begin
  for b: Buffer do
    if buffers[b].kind != FREE then
      if buffers[b].line = l then
        if buffers[b].kind != STASH then
          if RULE_LINE_HAZARD | buffers[b].kind = FILL then
            return true;
          endif;
        elsif !for_stash then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function all_locked(): boolean;
begin
  return forall w: Way do ways[w].valid & ways[w].lock endforall;
end;

function choose_victim(start: Way): Choice;
var w: Way;
var unlocked: boolean;
begin
  for i: Way do
    if !ways[i].valid then
      if !RULE_VICTIM_NOT_PENDING | !fill_pending(i) then
        return i;
      endif;
    endif;
  endfor;
  unlocked := false;
  for i: Way do
    w := (start + i) % WAYS;
    if !ways[w].lock then
      unlocked := true;
      if !RULE_VICTIM_NOT_PENDING | !fill_pending(w) then
        return w;
      endif;
    endif;
  endfor;
  if unlocked then
    return WAIT;
  endif;
  return ALL_LOCKED;
end;

function locked_others(target: Way): 0..WAYS;
var count: 0..WAYS;
begin
  count := 0;
  for w: Way do
    if w != target & ways[w].valid & ways[w].lock then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function lock_fails(target: Way): boolean;
begin
  if revision = REV_B then
    return locked_others(target) >= WAYS - 1;
  endif;
  return false;
end;

function first_free(): Buffer;
var found: Buffer;
begin
  for b: Buffer do
    if buffers[b].kind = FREE then
      if isundefined(found) then
        found := b;
      endif;
    endif;
  endfor;
  return found;
end;

function merge(old: Data; mask: Mask; new: Data): Data;
var result: Data;
begin
  for h: Half do
    if mask[h] then
      result[h] := new[h];
    else
      result[h] := old[h];
    endif;
  endfor;
  return result;
end;

function fill_latest(b: Buffer): boolean;
var d: Data;
begin
  d := buffers[b].data;
  if !buffers[b].arrived then
    d := merge(memory[buffers[b].line], buffers[b].written, buffers[b].data);
  endif;
  return d = latest[buffers[b].line];
end;

procedure clear_buffer(b: Buffer);
begin
  undefine buffers[b];
  buffers[b].kind := FREE;
end;

-- reference update when a write or stash is performed
procedure perform(l: Line; d: Data);
begin
  latest[l] := d;
  for r: ReadIndex do
    if r < read_count then
      if reads[r].line = l then
        reads[r].allowed[value_of(d)] := true;
      endif;
    endif;
  endfor;
end;

procedure respond(r: ReadIndex; d: Data);
begin
  for older: ReadIndex do
    if older < r then
      assert reads[older].id != reads[r].id "same-ID read answered out of order";
    endif;
  endfor;
  assert reads[r].allowed[value_of(d)] "read returned data that no order allows";
  for i: ReadIndex do
    if i >= r & i + 1 < read_count then
      reads[i] := reads[i + 1];
    endif;
  endfor;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

procedure remove_stash(s: StashIndex);
begin
  for i: StashIndex do
    if i >= s & i + 1 < stash_count then
      stashes[i] := stashes[i + 1];
    endif;
  endfor;
  stash_count := stash_count - 1;
  undefine stashes[stash_count];
end;

procedure start_eviction(w: Way);
var b: Buffer;
begin
  b := first_free();
  buffers[b].kind := EVICT;
  buffers[b].line := ways[w].tag;
  buffers[b].data := ways[w].data;
  write_channel[b].valid := true;
  write_channel[b].line := ways[w].tag;
  write_channel[b].data := ways[w].data;
end;

procedure start_fill(l: Line; w: Way; noway: boolean; mask: Mask; d: Data; modified: boolean);
var b: Buffer;
begin
  b := first_free();
  buffers[b].kind := FILL;
  buffers[b].line := l;
  if !noway then
    buffers[b].way := w;
  endif;
  buffers[b].noway := noway;
  buffers[b].arrived := false;
  buffers[b].modified := modified;
  buffers[b].written := mask;
  buffers[b].data := d;
  assert !read_channel[b].valid "fill issued on a busy read ID";
  read_channel[b].valid := true;
  read_channel[b].line := l;
end;

-- a miss takes its way at once: new tag, valid, dirty for a write, old data gone
procedure allocate(l: Line; w: Way; dirty: boolean; lock: boolean);
begin
  ways[w].valid := true;
  ways[w].tag := l;
  ways[w].dirty := dirty;
  ways[w].lock := lock;
  undefine ways[w].data;
  undefine ways[w].owner;
end;

function miss_buffers(w: Way): 0..2;
begin
  if ways[w].valid & ways[w].dirty then
    return 2;
  endif;
  return 1;
end;

function no_write_mask(): Mask;
var m: Mask;
begin
  for h: Half do
    m[h] := false;
  endfor;
  return m;
end;

function in_flight(): 0..READS + STASHES + 2;
begin
  return read_count + stash_count + (write.valid ? 1 : 0) + (unlock.valid ? 1 : 0);
end;

function accepting(): boolean;
begin
  return !draining & in_flight() < REQUESTS;
end;

function quiescent(): boolean;
begin
  return read_count = 0 & !write.valid & stash_count = 0 & !unlock.valid
         & forall b: Buffer do buffers[b].kind = FREE endforall;
end;

-- core read lookup
ruleset r: ReadIndex; start: Way do
  rule "read lookup"
    r < read_count & !reads[r].buffered & !line_busy(reads[r].line, false)
    & (!RULE_SAME_ID_REPLAY | forall older: ReadIndex do older >= r | reads[older].id != reads[r].id endforall)
  ==>
  var h: Hit;
  var v: Choice;
  var l: Line;
  begin
    l := reads[r].line;
    h := hit_way(l);
    if h != MISS then
      assert ways[h].owner = l "hit on a way that holds another line";
      respond(r, ways[h].data);
    else
      v := choose_victim(start);
      if v = ALL_LOCKED & RULE_LOCKED_SET_BUFFER then
        if admit_fill() then
          start_fill(l, 0, true, no_write_mask(), memory[l], false);
          reads[r].buffered := true;
          for b: Buffer do
            if buffers[b].kind = FILL & buffers[b].line = l then
              reads[r].buffer := b;
            endif;
          endfor;
        endif;
      else
        if v = ALL_LOCKED then
          v := start;
        endif;
        if v != WAIT then
          if admit_fill() & free_buffers() >= miss_buffers(v) then
            if ways[v].valid & ways[v].dirty then
              start_eviction(v);
            endif;
            allocate(l, v, false, false);
            start_fill(l, v, false, no_write_mask(), memory[l], false);
          endif;
        endif;
      endif;
    endif;
  end;
end;

-- core write lookup, one write at a time in AW order
ruleset start: Way do
rule "write lookup"
  write.valid & !line_busy(write.line, false)
==>
var h: Hit;
var v: Choice;
var l: Line;
begin
  l := write.line;
  h := hit_way(l);
  if h != MISS then
    assert ways[h].owner = l "write hit on a way that holds another line";
    ways[h].data := merge(ways[h].data, write.mask, write.data);
    ways[h].dirty := true;
    perform(l, ways[h].data);
    undefine write;
    write.valid := false;
  else
    v := choose_victim(start);
    if v = ALL_LOCKED & RULE_LOCKED_SET_BUFFER then
      if admit_fill() then
        start_fill(l, 0, true, write.mask, write.data, true);
        perform(l, merge(latest[l], write.mask, write.data));
        undefine write;
        write.valid := false;
      endif;
    else
      if v = ALL_LOCKED then
        v := start;
      endif;
      if v != WAIT then
        if admit_fill() & free_buffers() >= miss_buffers(v) then
          if ways[v].valid & ways[v].dirty then
            start_eviction(v);
          endif;
          allocate(l, v, true, false);
          start_fill(l, v, false, write.mask, write.data, true);
          perform(l, merge(latest[l], write.mask, write.data));
          undefine write;
          write.valid := false;
        endif;
      endif;
    endif;
  endif;
end;

end;

-- stash admission into a line buffer, in acceptance order
ruleset s: StashIndex do
  rule "stash takes buffer"
    s < stash_count & !stashes[s].inbuffer
    & forall older: StashIndex do older >= s | stashes[older].inbuffer endforall
    & admit_fill()
  ==>
  var b: Buffer;
  begin
    b := first_free();
    buffers[b].kind := STASH;
    buffers[b].line := stashes[s].line;
    stashes[s].inbuffer := true;
    stashes[s].buffer := b;
  end;
end;

-- stash lookup, oldest stash only
ruleset start: Way do
rule "stash lookup"
  stash_count > 0 & stashes[0].inbuffer & !stashes[0].held & !line_busy(stashes[0].line, true)
==>
var h: Hit;
var v: Choice;
var l: Line;
var b: Buffer;
var fail: boolean;
var through: boolean;
var done: boolean;
begin
  l := stashes[0].line;
  b := stashes[0].buffer;
  h := hit_way(l);
  done := false;
  through := false;
  fail := false;
  if !RULE_HIT_FIRST & all_locked() then
    h := MISS;
  endif;
  if h != MISS then
    fail := stashes[0].lock & lock_fails(h);
    if fail & !RULE_FAIL_KEEPS_TARGET then
      through := true;
    else
      ways[h].data := stashes[0].data;
      ways[h].owner := l;
      ways[h].dirty := true;
      if stashes[0].lock & !fail then
        ways[h].lock := true;
      endif;
      clear_buffer(b);
    endif;
    done := true;
  else
    v := choose_victim(start);
    if v = ALL_LOCKED then
      fail := stashes[0].lock;
      through := true;
      done := true;
    elsif v != WAIT then
      fail := stashes[0].lock & lock_fails(v);
      if fail & !RULE_FAIL_KEEPS_TARGET then
        through := true;
        done := true;
      elsif free_buffers() >= miss_buffers(v) - 1 then
        if ways[v].valid & ways[v].dirty then
          start_eviction(v);
        endif;
        allocate(l, v, true, stashes[0].lock & !fail);
        ways[v].data := stashes[0].data;
        ways[v].owner := l;
        clear_buffer(b);
        done := true;
      endif;
    endif;
  endif;
  if through then
    buffers[b].kind := THROUGH;
    buffers[b].data := stashes[0].data;
    assert !write_channel[b].valid "write-through issued on a busy write ID";
    write_channel[b].valid := true;
    write_channel[b].line := l;
    write_channel[b].data := stashes[0].data;
  endif;
  if done then
    assert !stashes[0].younger "stash performed before an unlock accepted ahead of it";
    perform(l, stashes[0].data);
    if stashes[0].lock & !fail & !through then
      locked[l] := true;
    endif;
    remove_stash(0);
  endif;
end;

end;

-- unlock lookup
rule "unlock lookup"
  unlock.valid & forall s: StashIndex do s >= stash_count | !stashes[s].blocks endforall
==>
var h: Hit;
begin
  for s: StashIndex do
    if s < stash_count then
      assert !stashes[s].older "unlock performed before a stash accepted ahead of it";
      stashes[s].held := false;
      stashes[s].younger := false;
    endif;
  endfor;
  h := hit_way(unlock.line);
  if h != MISS then
    ways[h].lock := false;
  endif;
  locked[unlock.line] := false;
  undefine unlock;
  unlock.valid := false;
end;

-- memory controller
ruleset b: Buffer do
  rule "memory read response"
    read_channel[b].valid
  ==>
  begin
    assert buffers[b].kind = FILL & !buffers[b].arrived "read response that no buffer expects";
    assert buffers[b].line = read_channel[b].line "read response for another line";
    buffers[b].data := merge(memory[read_channel[b].line], buffers[b].written, buffers[b].data);
    buffers[b].arrived := true;
    undefine read_channel[b];
    read_channel[b].valid := false;
  end;

  rule "memory write response"
    write_channel[b].valid
  ==>
  begin
    assert buffers[b].kind = EVICT | buffers[b].kind = THROUGH "write response that no buffer expects";
    memory[write_channel[b].line] := write_channel[b].data;
    clear_buffer(b);
    undefine write_channel[b];
    write_channel[b].valid := false;
  end;

  rule "fill completes"
    buffers[b].kind = FILL & buffers[b].arrived
  ==>
  var w: Way;
  begin
    if buffers[b].noway then
      for r: ReadIndex do
        if r < read_count then
          if reads[r].buffered & reads[r].buffer = b then
            respond(r, buffers[b].data);
          endif;
        endif;
      endfor;
      if buffers[b].modified then
        buffers[b].kind := EVICT;
        write_channel[b].valid := true;
        write_channel[b].line := buffers[b].line;
        write_channel[b].data := buffers[b].data;
      else
        clear_buffer(b);
      endif;
    else
      w := buffers[b].way;
      ways[w].data := buffers[b].data;
      ways[w].owner := buffers[b].line;
      clear_buffer(b);
    endif;
  end;
end;

-- requests from the core, the DMA and the ring
ruleset i: Id do
  ruleset l: Line do
    rule "accept read"
      accepting() & read_count < READS
    ==>
    begin
      reads[read_count].id := i;
      reads[read_count].line := l;
      reads[read_count].buffered := false;
      for value: Value do
        reads[read_count].allowed[value] := value = value_of(latest[l]);
      endfor;
      read_count := read_count + 1;
    end;
  end;
end;

ruleset l: Line do
  ruleset low: Bit do
    ruleset high: 0..0 do
      ruleset m: 1..3 do
        rule "accept write"
          accepting() & !write.valid
        ==>
        begin
          write.valid := true;
          write.line := l;
          write.mask[0] := m != 2;
          write.mask[1] := m != 1;
          write.data[0] := low;
          write.data[1] := high;
          if l != watched then
            write.data[0] := 0;
            write.data[1] := 0;
          elsif m = 1 then
            write.data[1] := 0;
          elsif m = 2 then
            write.data[0] := 0;
          endif;
        end;
      end;
    end;
  end;
end;

ruleset l: Line do
  ruleset hint: boolean do
    ruleset low: Bit do
      ruleset high: 0..0 do
        rule "accept stash"
          accepting() & stash_count < STASHES
        ==>
        var pending: boolean;
        begin
          pending := unlock.valid & unlock.line = l;
          stashes[stash_count].line := l;
          stashes[stash_count].lock := hint;
          stashes[stash_count].data[0] := low;
          stashes[stash_count].data[1] := high;
          if l != watched then
            stashes[stash_count].data[0] := 0;
            stashes[stash_count].data[1] := 0;
          endif;
          stashes[stash_count].inbuffer := false;
          stashes[stash_count].held := RULE_STASH_HELD & pending;
          stashes[stash_count].blocks := false;
          stashes[stash_count].older := false;
          stashes[stash_count].younger := pending;
          stash_count := stash_count + 1;
        end;
      end;
    end;
  end;
end;

ruleset l: Line do
  rule "accept unlock"
    accepting() & !unlock.valid
  ==>
  begin
    unlock.valid := true;
    unlock.line := l;
    for s: StashIndex do
      if s < stash_count then
        if stashes[s].line = l then
          stashes[s].older := true;
          stashes[s].blocks := RULE_UNLOCK_WAITS_IN_PORT | stashes[s].inbuffer;
        endif;
      endif;
    endfor;
  end;
end;

-- The environment may stop sending at any time. A drained state in which no rule changes the
-- state while requests are pending is reported by the checker as a deadlock.
rule "drain"
  !draining & !quiescent()
==>
begin
  draining := true;
end;

rule "resume"
  draining & quiescent()
==>
begin
  draining := false;
end;

ruleset rev: Revision; line: Line do
  startstate "reset"
  begin
    revision := rev;
    watched := line;
    for w: Way do
      undefine ways[w];
      ways[w].valid := false;
    endfor;
    for b: Buffer do
      clear_buffer(b);
      undefine read_channel[b];
      read_channel[b].valid := false;
      undefine write_channel[b];
      write_channel[b].valid := false;
    endfor;
    undefine reads;
    read_count := 0;
    undefine write;
    write.valid := false;
    undefine stashes;
    stash_count := 0;
    undefine unlock;
    unlock.valid := false;
    for l: Line do
      memory[l][0] := 0;
      memory[l][1] := 0;
      latest[l] := memory[l];
      locked[l] := false;
    endfor;
    draining := false;
  end;
end;

-- ownership
invariant "a line is in at most one way"
  forall a: Way do forall b: Way do
    a = b | !ways[a].valid | !ways[b].valid | ways[a].tag != ways[b].tag
  endforall endforall;

invariant "a way holds the line of its tag"
  forall w: Way do
    !ways[w].valid | fill_pending(w) | ways[w].owner = ways[w].tag
  endforall;

invariant "a line has at most one fill, eviction or write-through"
  forall a: Buffer do forall b: Buffer do
    a = b | buffers[a].kind = FREE | buffers[b].kind = FREE
    | buffers[a].kind = STASH | buffers[b].kind = STASH
    | buffers[a].line != buffers[b].line
  endforall endforall;

-- data
invariant "a cached line holds the latest data"
  forall w: Way do
    !ways[w].valid | fill_pending(w) | ways[w].data = latest[ways[w].tag]
  endforall;

invariant "an eviction or write-through carries the latest data"
  forall b: Buffer do
    (buffers[b].kind != EVICT & buffers[b].kind != THROUGH) | buffers[b].data = latest[buffers[b].line]
  endforall;

invariant "a fill holds the latest data"
  forall b: Buffer do
    buffers[b].kind != FILL | fill_latest(b)
  endforall;

invariant "memory holds the latest data of an idle line"
  forall l: Line do
    hit_way(l) != MISS
    | (exists b: Buffer do buffers[b].kind != FREE & buffers[b].kind != STASH & buffers[b].line = l endexists)
    | memory[l] = latest[l]
  endforall;

-- order and locks
invariant "lock bits follow the accepted lock and unlock order"
  forall l: Line do
    locked[l] = (hit_way(l) != MISS & ways[hit_way(l)].lock)
  endforall;

invariant "rev B keeps one unlocked way"
  revision = REV_A | exists w: Way do !ways[w].valid | !ways[w].lock endexists;

invariant "rev B never writes a stash through"
  revision = REV_A | forall b: Buffer do buffers[b].kind != THROUGH endforall;

invariant "fills in flight stay below the buffer count"
  !RULE_SPARE_BUFFER
  | (exists b: Buffer do !read_channel[b].valid endexists);
