-- Path switch of one slice: software, the top's commit token, the lookup front
-- end, the session pipes, the result path and the output. Session S is switched
-- between endpoints 0 and 1 while session T runs beside it on endpoint 2.

const
  -- 0 correct, 1 AXI reset clears commit_busy, 2 commit_busy clears when the
  -- token passes the lookup, 3 the token beats are inserted separately,
  -- 4 the end marker skips the session pipe, 5 software rewrites an endpoint
  -- without waiting for commit_busy, 6 AXI reset drops a waiting token
  FAULT : 0;

  TAGS : 3;
  PACKETS : 3;
  IN_FLIGHT : 2;
  COMMITS : 3;
  TABLE_WRITES : 2;
  REWRITES : 1;
  AXI_RESETS : 1;
  DEPTH : 4;

type
  session_t : 0..1;
  way_t : 0..1;
  gen_t : 0..2;
  endpoint_t : 0..2;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  kind_t : enum { PACKET, BEAT0, BEAT1, MARKER };

  item_t : record
    kind : kind_t;
    session : session_t;
    gen : gen_t;
    endpoint : endpoint_t;
    way : way_t;
    epoch : gen_t;
  end;

  queue_t : record
    count : count_t;
    slot : array [slot_t] of item_t;
  end;

  entry_t : record
    valid : boolean;
    session : session_t;
    gen : gen_t;
    endpoint : endpoint_t;
  end;

  staging_t : record
    way : way_t;
    gen : gen_t;
    endpoint : endpoint_t;
  end;

var
  -- tables: S's key in its two cuckoo rows, T's entry, S's uplink entry
  downlink : array [way_t] of entry_t;
  downlink_t : entry_t;
  uplink_gen : gen_t;

  -- top
  staged : staging_t;
  token : staging_t;
  token_pending : boolean;
  beat1_due : boolean;
  commit_busy : boolean;
  irq : boolean;
  epoch_bit : boolean;
  tags : 0..TAGS;
  ingress : queue_t;

  -- lookup front end
  holding : boolean;
  held : item_t;

  -- session pipes and output
  pipe : array [session_t] of queue_t;
  output : queue_t;

  -- software
  fresh : boolean;
  moving : boolean;
  move_from : way_t;
  packets_left : 0..PACKETS;
  commits_left : 0..COMMITS;
  writes_left : 0..TABLE_WRITES;
  rewrites_left : 0..REWRITES;
  resets_left : 0..AXI_RESETS;

  -- reference
  applied : gen_t;
  path : array [gen_t] of endpoint_t;
  markers_out : gen_t;
  in_flight : 0..IN_FLIGHT;

-- queues

procedure push(var q : queue_t; item : item_t);
begin
  assert q.count < DEPTH "queue overflow";
  q.slot[q.count] := item;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : slot_t do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function queue_holds(q : queue_t; kind : kind_t) : boolean;
begin
  for i : slot_t do
    if i < q.count then
      if q.slot[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queue_uses(q : queue_t; endpoint : endpoint_t) : boolean;
begin
  for i : slot_t do
    if i < q.count then
      if !isundefined(q.slot[i].endpoint) then
        if q.slot[i].endpoint = endpoint then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- lookup of S's key: lowest way that hits

function s_way() : way_t;
begin
  if downlink[0].valid then
    return 0;
  endif;
  assert downlink[1].valid "S has no downlink entry";
  return 1;
end;

function token_in_engine() : boolean;
begin
  return token_pending | beat1_due | holding
       | queue_holds(ingress, BEAT0) | queue_holds(ingress, BEAT1)
       | queue_holds(pipe[0], MARKER) | queue_holds(pipe[1], MARKER)
       | queue_holds(output, MARKER);
end;

function endpoint_in_flight(endpoint : endpoint_t) : boolean;
begin
  if token_pending & token.endpoint = endpoint then
    return true;
  endif;
  if holding & held.endpoint = endpoint then
    return true;
  endif;
  return queue_uses(ingress, endpoint) | queue_uses(pipe[0], endpoint)
       | queue_uses(pipe[1], endpoint) | queue_uses(output, endpoint);
end;

startstate
begin
  for w : way_t do
    undefine downlink[w];
    downlink[w].valid := false;
  endfor;
  downlink[0].valid := true;
  downlink[0].session := 0;
  downlink[0].gen := 0;
  downlink[0].endpoint := 0;
  downlink_t.valid := true;
  downlink_t.session := 1;
  downlink_t.gen := 0;
  downlink_t.endpoint := 2;
  uplink_gen := 0;

  undefine staged;
  undefine token;
  token_pending := false;
  beat1_due := false;
  commit_busy := false;
  irq := false;
  epoch_bit := false;
  tags := 0;
  undefine ingress;
  ingress.count := 0;

  holding := false;
  undefine held;

  for s : session_t do
    undefine pipe[s];
    pipe[s].count := 0;
  endfor;
  undefine output;
  output.count := 0;

  fresh := false;
  moving := false;
  undefine move_from;
  packets_left := PACKETS;
  commits_left := COMMITS;
  writes_left := TABLE_WRITES;
  rewrites_left := REWRITES;
  resets_left := AXI_RESETS;

  applied := 0;
  undefine path;
  path[0] := 0;
  markers_out := 0;
  in_flight := 0;
end;

-- software

rule "software stages S"
  !moving & !fresh & downlink[s_way()].gen < 2
==>
begin
  -- a staging write to a busy slice gets SLVERR and changes nothing
  if !commit_busy then
    staged.way := s_way();
    staged.gen := downlink[s_way()].gen + 1;
    staged.endpoint := 1 - downlink[s_way()].endpoint;
    fresh := true;
  endif;
end;

rule "software writes COMMIT"
  commits_left > 0 & !moving & (fresh | commit_busy)
==>
begin
  commits_left := commits_left - 1;
  if !commit_busy then
    token := staged;
    token_pending := true;
    commit_busy := true;
    fresh := false;
  endif;
end;

rule "software writes T's entry"
  writes_left > 0
==>
begin
  if !commit_busy then
    writes_left := writes_left - 1;
    downlink_t.gen := 1 - downlink_t.gen;
  endif;
end;

rule "software copies S's entry"
  writes_left > 0 & !moving & !fresh
==>
var
  from : way_t;
begin
  if !commit_busy then
    writes_left := writes_left - 1;
    from := s_way();
    downlink[1 - from] := downlink[from];
    moving := true;
    move_from := from;
  endif;
end;

rule "software invalidates S's original"
  moving
==>
begin
  if !commit_busy then
    undefine downlink[move_from];
    downlink[move_from].valid := false;
    moving := false;
    undefine move_from;
  endif;
end;

ruleset e : 0..1 do
  rule "software rewrites an endpoint"
    rewrites_left > 0 & (!commit_busy | FAULT = 5)
    & !(downlink[0].valid & downlink[0].endpoint = e)
    & !(downlink[1].valid & downlink[1].endpoint = e)
    & !(fresh & staged.endpoint = e)
  ==>
  begin
    assert !endpoint_in_flight(e) "endpoint rewritten while a queued header uses it";
    rewrites_left := rewrites_left - 1;
  end;
end;

rule "software clears the interrupt"
  irq
==>
begin
  irq := false;
end;

rule "AXI reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  undefine staged;
  fresh := false;
  irq := false;
  epoch_bit := !epoch_bit;
  if FAULT = 1 then
    commit_busy := false;
  endif;
  if FAULT = 6 then
    token_pending := false;
    undefine token;
  endif;
end;

-- top

ruleset s : session_t do
  rule "packet arrives"
    packets_left > 0 & tags < TAGS & in_flight < IN_FLIGHT
    & ingress.count < DEPTH
  ==>
  var
    item : item_t;
  begin
    undefine item;
    item.kind := PACKET;
    item.session := s;
    push(ingress, item);
    tags := tags + 1;
    in_flight := in_flight + 1;
    packets_left := packets_left - 1;
  end;
end;

rule "top inserts the commit token"
  token_pending & tags < TAGS & ingress.count <= DEPTH - 2
==>
var
  item : item_t;
begin
  undefine item;
  item.kind := BEAT0;
  item.way := token.way;
  item.gen := token.gen;
  item.endpoint := token.endpoint;
  push(ingress, item);
  tags := tags + 1;
  token_pending := false;
  if FAULT = 3 then
    beat1_due := true;
  else
    undefine item;
    item.kind := BEAT1;
    item.gen := token.gen;
    push(ingress, item);
    undefine token;
  endif;
end;

-- Only with FAULT 3: the second beat waits for a free slot of its own, and a
-- packet may be dispatched between the beats.
rule "top inserts the second beat"
  beat1_due & ingress.count < DEPTH
==>
var
  item : item_t;
begin
  undefine item;
  item.kind := BEAT1;
  item.gen := token.gen;
  push(ingress, item);
  beat1_due := false;
  undefine token;
end;

-- lookup front end

rule "lookup front end takes a beat"
  ingress.count > 0 & pipe[0].count < DEPTH & pipe[1].count < DEPTH
  & output.count < DEPTH
==>
var
  beat : item_t;
  result : item_t;
  old : entry_t;
begin
  beat := ingress.slot[0];
  pop(ingress);
  undefine result;

  switch beat.kind
  case PACKET:
    if holding then
      error "packet between the two beats of a commit token";
    endif;
    if beat.session = 0 then
      assert downlink[s_way()].gen = applied & downlink[s_way()].endpoint = path[applied]
        "downlink packet of S sees a half switched entry";
      result.kind := PACKET;
      result.session := downlink[s_way()].session;
      result.gen := downlink[s_way()].gen;
      result.endpoint := downlink[s_way()].endpoint;
      result.epoch := applied;
    else
      result.kind := PACKET;
      result.session := downlink_t.session;
      result.gen := downlink_t.gen;
      result.endpoint := downlink_t.endpoint;
    endif;
    push(pipe[result.session], result);

  case BEAT0:
    if holding then
      error "second commit token inside the first";
    endif;
    holding := true;
    held := beat;

  case BEAT1:
    if !holding then
      error "token beat 1 without beat 0";
    endif;
    assert beat.gen = held.gen "token beats of different commits";

    -- read the old entry, then write both new entries in one cycle
    old := downlink[held.way];
    assert old.valid & old.session = 0 "token's staged row does not hold S";
    downlink[held.way].gen := held.gen;
    downlink[held.way].endpoint := held.endpoint;
    uplink_gen := held.gen;
    applied := held.gen;
    path[applied] := held.endpoint;

    result.kind := MARKER;
    result.session := old.session;
    result.gen := old.gen;
    result.endpoint := old.endpoint;
    if FAULT = 4 then
      push(output, result);
    else
      push(pipe[result.session], result);
    endif;

    holding := false;
    undefine held;
    if FAULT = 2 then
      commit_busy := false;
      irq := true;
    endif;

  else
    error "unexpected dispatch beat";
  endswitch;
end;

-- result path, in order within each pipe

ruleset p : session_t do
  rule "result leaves its pipe"
    pipe[p].count > 0 & output.count < DEPTH
  ==>
  begin
    push(output, pipe[p].slot[0]);
    pop(pipe[p]);
  end;
end;

-- output: the egress may stall, so leaving is never forced

rule "header leaves the output"
  output.count > 0
==>
var
  item : item_t;
begin
  item := output.slot[0];
  pop(output);
  tags := tags - 1;

  switch item.kind
  case PACKET:
    in_flight := in_flight - 1;
    if item.session = 0 then
      assert item.epoch = markers_out "downlink packet of S on the wrong side of its end marker";
      assert item.gen = item.epoch & item.endpoint = path[item.epoch]
        "downlink packet of S carries a mixed entry";
    endif;

  case MARKER:
    assert item.gen = markers_out & item.endpoint = path[item.gen]
      "end marker without the old TEID and endpoint";
    markers_out := markers_out + 1;
    if FAULT != 2 then
      if !commit_busy then
        error "end marker while commit_busy is clear";
      endif;
      commit_busy := false;
      irq := true;
    endif;

  else
    error "unexpected result at the output";
  endswitch;
end;

-- a drained engine may idle

rule "idle"
  ingress.count = 0 & pipe[0].count = 0 & pipe[1].count = 0
  & output.count = 0 & !holding & !token_pending & !beat1_due
==>
begin
end;

invariant "a token or end marker in the engine keeps commit_busy set"
  token_in_engine() -> commit_busy;

invariant "every copy of S's entry holds the applied path"
  forall w : way_t do
    downlink[w].valid -> (downlink[w].gen = applied & downlink[w].endpoint = path[applied])
  end
  & uplink_gen = applied;

liveness "every commit ends with commit_busy clear"
  !commit_busy;
