const
  IDS: 3;

  -- least clk edges between two ring_clk edges, and least ring_clk edges from rst_n low to core_ready
  CORE_EDGES_PER_RING: 3;
  SWEEP_RING_EDGES: 4;

  -- Rev C's workaround: no frame reaches the node from the fall of ring_rst_n until this ring_clk edge after the
  -- pin rises. The interface allows a frame at any time (0) and the node drops it until its third edge.
  ASSUME_FIRST_FRAME_EDGE: 0;

  -- rules under check; set one to false to see the counterexample it prevents
  RULE_DROPPED_FLAG: true;
  RULE_TAKE_WINS: true;
  RULE_FIELDS_OUT_OF_RESET: true;

type
  Id: scalarset(IDS);
  Kind: enum { UNLOCK_WRITE, INFO_READ };
  NodeState: enum { IDLE, LAUNCH, WAIT, ANSWER };
  ResetPhase: 0..3;
  CoreCount: 0..CORE_EDGES_PER_RING;
  RingCount: 0..SWEEP_RING_EDGES;

  Access: record
    kind: Kind;
    requested: boolean;
    performed: boolean;
    taken: boolean;
  end;

const
  -- reset pin low; then two edges of the reset synchronizer; then running
  PIN_LOW: 3;
  RUNNING: 0;

var
  -- ring domain
  ring_reset: ResetPhase;
  state: NodeState;
  request: boolean;
  acknowledge_first: boolean;
  acknowledge_synced: boolean;
  ready_first: boolean;
  ready_synced: boolean;
  fields_valid: boolean;
  fields: Id;

  -- core domain
  core_reset: ResetPhase;
  core_ready: boolean;
  request_first: boolean;
  request_synced: boolean;
  acknowledge: boolean;
  unlock_valid: boolean;
  unlock_id: Id;
  dropped: boolean;
  answer_valid: boolean;
  answer: Id;

  -- time between the clocks
  core_edges: CoreCount;
  sweep_edges: RingCount;

  -- ring master and reference
  draining: boolean;
  used: array [Id] of boolean;
  accesses: array [Id] of Access;

function referenced(i: Id): boolean;
begin
  return (fields_valid & fields = i) | (answer_valid & answer = i) | (unlock_valid & unlock_id = i);
end;

-- forget accesses that no register holds any more, so that their tags can be used again
procedure tidy();
begin
  for i: Id do
    if used[i] & !referenced(i) then
      used[i] := false;
      undefine accesses[i];
    endif;
  endfor;
  if !unlock_valid then
    undefine unlock_id;
  endif;
end;

function quiescent(): boolean;
begin
  return ring_reset = RUNNING & core_reset = RUNNING & core_ready & ready_first & ready_synced
         & state = IDLE & !request & !acknowledge_first & !acknowledge_synced
         & !request_first & !request_synced & !acknowledge & !unlock_valid & !dropped;
end;

-- node takes the answer fields as its access's answer
procedure take_answer();
begin
  assert answer_valid & answer = fields "answer of another access given to the ring";
  if accesses[fields].kind = UNLOCK_WRITE then
    assert accesses[fields].taken "unlock answered OK before the queue took it";
  endif;
end;

-- The request fields take no reset and load in IDLE, which a ring reset forces. Without
-- RULE_FIELDS_OUT_OF_RESET a frame that the node drops in the reset or at the two release
-- edges still overwrites them.
procedure load_fields(id: Id; kind: Kind);
begin
  used[id] := true;
  accesses[id].kind := kind;
  accesses[id].requested := false;
  accesses[id].performed := false;
  accesses[id].taken := false;
  fields_valid := true;
  fields := id;
end;

procedure ring_edge(frame: boolean);
var acknowledge_seen: boolean;
var ready_seen: boolean;
begin
  if ring_reset != RUNNING then
    if ring_reset != PIN_LOW then
      ring_reset := ring_reset - 1;
    endif;
  else
    acknowledge_seen := acknowledge_synced;
    ready_seen := ready_synced;
    acknowledge_synced := acknowledge_first;
    acknowledge_first := acknowledge;
    ready_synced := ready_first;
    ready_first := core_ready;

    if state = IDLE then
      if frame then
        state := LAUNCH;
      endif;
    elsif state = LAUNCH then
      if !acknowledge_seen then
        if ready_seen then
          request := true;
          accesses[fields].requested := true;
          state := WAIT;
        else
          state := ANSWER;
        endif;
      endif;
    elsif state = WAIT then
      if acknowledge_seen then
        take_answer();
        request := false;
        state := ANSWER;
      elsif !ready_seen then
        request := false;
        state := ANSWER;
      endif;
    else
      state := IDLE;
    endif;
  endif;

  core_edges := 0;
  if sweep_edges < SWEEP_RING_EDGES then
    sweep_edges := sweep_edges + 1;
  endif;
end;

procedure core_edge(ready: boolean);
var perform: boolean;
var take: boolean;
var next_acknowledge: boolean;
var next_dropped: boolean;
begin
  if core_reset != RUNNING then
    if core_reset != PIN_LOW then
      core_reset := core_reset - 1;
    endif;
  else
    perform := request_synced & core_ready & !acknowledge & !unlock_valid;
    take := unlock_valid & ready;

    if perform then
      assert accesses[fields].requested "access performed that the ring node never requested";
      assert !accesses[fields].performed "access performed twice";
      accesses[fields].performed := true;
      answer_valid := true;
      answer := fields;
    endif;

    cover "take in the clk cycle that sets the flag" take & !request_synced & !dropped;
    cover "take with a new request waiting after a ring reset" take & request_synced & dropped;

    if take then
      assert !accesses[unlock_id].taken "unlock taken twice";
      accesses[unlock_id].taken := true;
    endif;

    -- acknowledge
    next_acknowledge := acknowledge;
    if perform & accesses[fields].kind != UNLOCK_WRITE then
      next_acknowledge := true;
    elsif take & !(RULE_DROPPED_FLAG & dropped) then
      next_acknowledge := true;
    elsif !request_synced then
      next_acknowledge := false;
    endif;

    -- rev C flop: a held unlock whose request has gone
    next_dropped := false;
    if RULE_DROPPED_FLAG then
      next_dropped := dropped;
      if RULE_TAKE_WINS then
        if take then
          next_dropped := false;
        elsif unlock_valid & !request_synced then
          next_dropped := true;
        endif;
      else
        if unlock_valid & !request_synced then
          next_dropped := true;
        elsif take then
          next_dropped := false;
        endif;
      endif;
    endif;

    -- unlock hold
    if perform & accesses[fields].kind = UNLOCK_WRITE then
      unlock_valid := true;
      unlock_id := fields;
    elsif ready then
      unlock_valid := false;
    endif;

    acknowledge := next_acknowledge;
    dropped := next_dropped;
    request_synced := request_first;
    request_first := request;
  endif;

  if core_edges < CORE_EDGES_PER_RING then
    core_edges := core_edges + 1;
  endif;
end;

-- clocks
ruleset ready: boolean do
  rule "clk edge"
  begin
    core_edge(ready);
    tidy();
  end;
end;

rule "ring_clk edge"
  core_edges >= CORE_EDGES_PER_RING
==>
begin
  ring_edge(false);
  tidy();
end;

-- The ring master keeps to one request at a time and sends no request while an answer is
-- due. Frames that pass the node only keep it in ANSWER longer and are left out.
ruleset id: Id; kind: Kind do
  rule "ring_clk edge with a request"
    core_edges >= CORE_EDGES_PER_RING & !draining & !used[id] & state = IDLE
    & ring_reset + ASSUME_FIRST_FRAME_EDGE <= PIN_LOW
  ==>
  begin
    cover "frame in a ring reset with a perform pending"
      ring_reset = PIN_LOW & core_reset = RUNNING & request_synced & core_ready & !acknowledge & !unlock_valid;
    cover "frame at a release edge with a perform pending"
      ring_reset != PIN_LOW & ring_reset != RUNNING & core_reset = RUNNING & request_synced & core_ready
      & !acknowledge & !unlock_valid;

    if !RULE_FIELDS_OUT_OF_RESET | ring_reset = RUNNING then
      load_fields(id, kind);
    endif;
    ring_edge(true);
    tidy();
  end;
end;

-- resets
rule "ring_rst_n falls"
  !draining & ring_reset != PIN_LOW
==>
begin
  ring_reset := PIN_LOW;
  state := IDLE;
  request := false;
  acknowledge_first := true;
  acknowledge_synced := true;
  ready_first := false;
  ready_synced := false;
end;

rule "ring_rst_n rises"
  ring_reset = PIN_LOW
==>
begin
  ring_reset := PIN_LOW - 1;
end;

rule "rst_n falls"
  !draining & core_reset != PIN_LOW
==>
begin
  core_reset := PIN_LOW;
  core_ready := false;
  request_first := false;
  request_synced := false;
  acknowledge := false;
  unlock_valid := false;
  dropped := false;
  sweep_edges := 0;
  tidy();
end;

rule "rst_n rises"
  core_reset = PIN_LOW
==>
begin
  core_reset := PIN_LOW - 1;
end;

-- the tag sweep lasts about 43 ring cycles
rule "sweep ends"
  core_reset = RUNNING & !core_ready & sweep_edges >= SWEEP_RING_EDGES
==>
begin
  core_ready := true;
end;

-- The ring master may stop sending and resetting at any time. Once stopped, the handshake
-- must be able to settle with both domains out of reset and nothing pending.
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

startstate "running"
begin
  ring_reset := RUNNING;
  state := IDLE;
  request := false;
  acknowledge_first := false;
  acknowledge_synced := false;
  ready_first := true;
  ready_synced := true;
  fields_valid := false;
  undefine fields;

  core_reset := RUNNING;
  core_ready := true;
  request_first := false;
  request_synced := false;
  acknowledge := false;
  unlock_valid := false;
  undefine unlock_id;
  dropped := false;
  answer_valid := false;
  undefine answer;

  core_edges := 0;
  sweep_edges := SWEEP_RING_EDGES;
  draining := false;
  for i: Id do
    used[i] := false;
    undefine accesses[i];
  endfor;
end;

liveness "a drained handshake settles"
  !draining | quiescent();
