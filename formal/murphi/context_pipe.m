-- One session pipe and its refresh, cycle by cycle, against a reference

const
  -- 0 correct, 1 forward the oldest match, 2 take the last-update time from
  -- the memory read, 3 dependent stage of three cycles, 4 no stall for a
  -- write-back slot, 5 configuration commands skip the compare, 6 word 1
  -- taken from the word 0 match, 7 refresh ignores headers and configuration
  -- writes in flight at the probe, 8 refresh compare at the probe misses
  -- stage 7, 9 no end on a header in stage 1, 10 refresh idle test misses the
  -- write-back, 11 refresh idle test misses the issue, 12 refresh writes word
  -- 1 too, 13 refresh writes from a stale memory output instead of reading
  -- again, 14 a configuration write ends the refresh as a header does, 15 no
  -- restart after the decision, 16 a configuration read ends the refresh as a
  -- header does, 17 restart misses a configuration write that writes back
  -- after the probe, 18 a configuration read restarts the refresh
  FAULT : 0;

  LATENCY : 7;
  DEPENDENT : 4;
  DEPENDENT_CYCLES : 2;
  RESULT : 6;
  CAP : 3;
  SIZE : 2;
  TIME_MOD : 8;
  HALF : 4;
  SEQ_MOD : 4;
  COUNT_MOD : 4;
  WRITE_LAST : 0;
  OPERATIONS : 5;

type
  session_t : scalarset(2);
  time_t : 0..TIME_MOD-1;
  tokens_t : 0..CAP;
  seq_t : 0..SEQ_MOD-1;
  packets_t : 0..COUNT_MOD-1;
  age_t : 0..LATENCY;
  word_t : 0..1;
  serial_t : 0..3;
  kind_t : enum { HEADER, CONFIG_READ, CONFIG_WRITE0, CONFIG_WRITE1 };
  phase_t : enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_PROBED, REFRESH_DECIDING, REFRESH_WAITING,
                   REFRESH_FETCHED };

  -- word 0 holds tokens and last, word 1 packets and seq
  context_t : record
    tokens : tokens_t;
    last : time_t;
    packets : packets_t;
    seq : seq_t;
  end;

  meter_t : record
    tokens : tokens_t;
    last : time_t;
  end;

  result_t : record
    green : boolean;
    seq : seq_t;
  end;

  command_t : record
    kind : kind_t;
    session : session_t;
  end;

  -- source: distance to the match that still owes the word, 0 once it is here
  stage_t : record
    valid : boolean;
    kind : kind_t;
    session : session_t;
    issue : time_t;
    serial : serial_t;
    last_in : time_t;
    last_out : time_t;
    source : array [word_t] of age_t;
    words : context_t;
    out : context_t;
    result : result_t;
    expect : context_t;
    expect_result : result_t;
  end;

var
  now : time_t;
  memory : array [session_t] of context_t;
  stage : array [age_t] of stage_t;
  pending_valid : boolean;
  pending : command_t;
  operations_left : 0..OPERATIONS;

  -- refresh
  refresh_phase : phase_t;
  refresh_session : session_t;
  refresh_forced : boolean;
  refresh_word : meter_t;
  refresh_header_in_flight : boolean;
  refresh_command_in_flight : boolean;
  bank_output : meter_t;

  -- reference
  reference : array [session_t] of context_t;
  issue_serial : serial_t;
  writeback_serial : serial_t;

  -- operations of the refresh's session since its probe
  header_since_probe : boolean;
  command_since_probe : boolean;

-- meter, counters and sequence number of one header

function refilled(tokens : tokens_t; elapsed : time_t) : tokens_t;
var
  total : 0..CAP + TIME_MOD;
begin
  total := tokens + elapsed / 2;
  if total > CAP then
    return CAP;
  endif;
  return total;
end;

procedure update(var context : context_t; var result : result_t; issue : time_t; last : time_t);
var
  tokens : tokens_t;
begin
  tokens := refilled(context.tokens, (issue + TIME_MOD - last) % TIME_MOD);
  context.last := issue;
  if tokens >= SIZE then
    context.tokens := tokens - SIZE;
    result.green := true;
    result.seq := context.seq;
    context.seq := (context.seq + 1) % SEQ_MOD;
    context.packets := (context.packets + 1) % COUNT_MOD;
  else
    context.tokens := tokens;
    result.green := false;
    result.seq := 0;
  endif;
end;

procedure configure(var context : context_t; kind : kind_t);
begin
  if kind = CONFIG_WRITE0 then
    context.tokens := CAP;
    context.last := WRITE_LAST;
  elsif kind = CONFIG_WRITE1 then
    context.packets := 0;
    context.seq := 0;
  endif;
end;

-- HALF stands for 2^31 units and refills HALF / 2 tokens

procedure age(var tokens : tokens_t; var last : time_t);
begin
  tokens := refilled(tokens, HALF);
  last := (last + HALF) % TIME_MOD;
end;

function stale(word : meter_t) : boolean;
begin
  return (now + TIME_MOD - word.last) % TIME_MOD >= HALF;
end;

function writes_back(kind : kind_t) : boolean;
begin
  return kind != CONFIG_READ;
end;

function is_config_write(kind : kind_t) : boolean;
begin
  return kind = CONFIG_WRITE0 | kind = CONFIG_WRITE1;
end;

-- what the refresh takes each kind for

function ends_refresh(kind : kind_t) : boolean;
begin
  return kind = HEADER | (FAULT = 16 & kind = CONFIG_READ);
end;

function restarts_refresh(kind : kind_t) : boolean;
begin
  return is_config_write(kind) | (FAULT = 18 & kind = CONFIG_READ);
end;

function updates(kind : kind_t; w : word_t) : boolean;
begin
  return kind = HEADER | (w = 0 & kind = CONFIG_WRITE0) | (w = 1 & kind = CONFIG_WRITE1);
end;

function in_flight(s : session_t) : boolean;
begin
  for a := 0 to LATENCY - 1 do
    if stage[a].valid & stage[a].session = s & writes_back(stage[a].kind) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure take(var s : stage_t; w : word_t; context : context_t);
begin
  if w = 0 then
    s.words.tokens := context.tokens;
    s.words.last := context.last;
  else
    s.words.packets := context.packets;
    s.words.seq := context.seq;
  endif;
  s.source[w] := 0;
end;

procedure clear_stage(a : age_t);
begin
  undefine stage[a];
  stage[a].valid := false;
end;

procedure forget_probe();
begin
  undefine refresh_word;
  undefine refresh_header_in_flight;
  undefine refresh_command_in_flight;
  undefine header_since_probe;
  undefine command_since_probe;
end;

procedure end_refresh();
begin
  refresh_phase := REFRESH_IDLE;
  refresh_forced := false;
  undefine refresh_session;
  forget_probe();
end;

-- An end with no write must come from a header of the session since the
-- probe or from a fresh word at the decision. A restart keeps the session and
-- its deadline and probes again.

procedure skip_refresh();
begin
  assert header_since_probe | (refresh_phase = REFRESH_DECIDING & !stale(refresh_word))
    "refresh ends unwritten with its session stale and no header of it since the probe";
  end_refresh();
end;

procedure restart_refresh();
begin
  assert command_since_probe
    "refresh restarts with no configuration write of its session since the probe";
  if FAULT = 14 then
    skip_refresh();
  else
    refresh_phase := REFRESH_DUE;
    forget_probe();
  endif;
end;

-- bank 0 output, needed only by fault 13

procedure read_bank(s : session_t);
begin
  if FAULT = 13 then
    bank_output.tokens := memory[s].tokens;
    bank_output.last := memory[s].last;
  endif;
end;

startstate
begin
  now := 0;
  for s : session_t do
    memory[s].tokens := CAP;
    memory[s].last := 0;
    memory[s].packets := 0;
    memory[s].seq := 0;
  endfor;
  reference := memory;
  for a : age_t do
    clear_stage(a);
  endfor;
  pending_valid := false;
  undefine pending;
  operations_left := OPERATIONS;
  end_refresh();
  undefine bank_output;
  issue_serial := 0;
  writeback_serial := 0;
end;

-- One call is one clock cycle. stage[a] holds the command issued a cycles ago.

procedure cycle();
var
  reads : array [word_t] of 0..2;
  writes : array [word_t] of 0..2;
  wrote : boolean;
  busy : boolean;
  clash : boolean;
  restart : boolean;
  done_age : age_t;
  found : array [word_t] of age_t;
  result : result_t;
  aged : meter_t;
begin
  for w : word_t do
    reads[w] := 0;
    writes[w] := 0;
  endfor;
  wrote := false;
  done_age := DEPENDENT + DEPENDENT_CYCLES + (FAULT = 3 ? 1 : 0);

  -- advance
  for a := LATENCY to 1 by -1 do
    stage[a] := stage[a - 1];
  endfor;
  clear_stage(0);

  -- write-back, both words
  if stage[LATENCY].valid & writes_back(stage[LATENCY].kind) then
    assert stage[LATENCY].serial = writeback_serial "write-back out of issue order";
    assert stage[LATENCY].out = stage[LATENCY].expect "write-back differs from the reference";
    memory[stage[LATENCY].session] := stage[LATENCY].out;
    for w : word_t do
      writes[w] := writes[w] + 1;
    endfor;
    wrote := true;
    writeback_serial := (writeback_serial + 1) % 4;
  endif;

  -- forward as the dependent stage ends
  if stage[done_age].valid & writes_back(stage[done_age].kind) then
    for a : age_t do
      if a <= DEPENDENT & stage[a].valid then
        for w : word_t do
          if stage[a].source[w] = done_age - a then
            take(stage[a], w, stage[done_age].out);
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- dependent stage
  if stage[DEPENDENT].valid then
    assert stage[DEPENDENT].source[0] = 0 & stage[DEPENDENT].source[1] = 0
      "forwarded words not ready at the dependent stage";
    stage[DEPENDENT].out := stage[DEPENDENT].words;
    if stage[DEPENDENT].kind = HEADER then
      update(stage[DEPENDENT].out, stage[DEPENDENT].result, stage[DEPENDENT].issue, stage[DEPENDENT].last_in);
    else
      configure(stage[DEPENDENT].out, stage[DEPENDENT].kind);
    endif;
    undefine stage[DEPENDENT].words;
    undefine stage[DEPENDENT].source;
    undefine stage[DEPENDENT].issue;
    undefine stage[DEPENDENT].last_in;
  endif;

  -- header result
  if stage[RESULT].valid & stage[RESULT].kind = HEADER then
    assert stage[RESULT].result = stage[RESULT].expect_result "header result differs from the reference";
    undefine stage[RESULT].result;
    undefine stage[RESULT].expect_result;
  endif;

  -- configuration read data
  if stage[LATENCY].valid & stage[LATENCY].kind = CONFIG_READ then
    assert stage[LATENCY].out = stage[LATENCY].expect "configuration read differs from the reference";
  endif;

  -- issue: one every second cycle, never on a write-back cycle, and no header
  -- while a refresh is forced
  if pending_valid & !stage[1].valid & (!wrote | FAULT = 4)
     & !(refresh_forced & pending.kind = HEADER) then
    -- youngest older operation of the session that updates each word
    for w : word_t do
      found[w] := 0;
      if !(FAULT = 5 & pending.kind != HEADER) then
        for a := 1 to LATENCY - 1 do
          if stage[a].valid & stage[a].session = pending.session & updates(stage[a].kind, w) then
            if found[w] = 0 | FAULT = 1 then
              found[w] := a;
            endif;
          endif;
        endfor;
      endif;
    endfor;
    if FAULT = 6 then
      found[1] := found[0];
    endif;

    for w : word_t do
      reads[w] := reads[w] + 1;
    endfor;
    read_bank(pending.session);

    stage[0].valid := true;
    stage[0].kind := pending.kind;
    stage[0].session := pending.session;
    stage[0].issue := now;
    for w : word_t do
      if found[w] = 0 then
        take(stage[0], w, memory[pending.session]);
      elsif found[w] >= done_age then
        take(stage[0], w, stage[found[w]].out);
      else
        stage[0].source[w] := found[w];
      endif;
    endfor;

    if found[0] = 0 | FAULT = 2 then
      stage[0].last_in := memory[pending.session].last;
    else
      stage[0].last_in := stage[found[0]].last_out;
    endif;
    switch pending.kind
    case HEADER:
      stage[0].last_out := now;
    case CONFIG_WRITE0:
      stage[0].last_out := WRITE_LAST;
    endswitch;

    -- reference, applied in issue order
    if pending.kind = HEADER then
      update(reference[pending.session], result, now, reference[pending.session].last);
      stage[0].expect_result := result;
    else
      configure(reference[pending.session], pending.kind);
    endif;
    stage[0].expect := reference[pending.session];

    if writes_back(pending.kind) then
      stage[0].serial := issue_serial;
      issue_serial := (issue_serial + 1) % 4;
    endif;

    pending_valid := false;
    undefine pending;
  endif;

  -- Refresh. Both sessions share the pair, so any issue or write-back keeps
  -- the refresh off the banks.
  busy := (stage[0].valid & FAULT != 11) | (wrote & FAULT != 10);
  clash := false;
  restart := false;
  if refresh_phase = REFRESH_DECIDING | refresh_phase = REFRESH_WAITING
     | refresh_phase = REFRESH_FETCHED then
    clash := stage[1].valid & stage[1].session = refresh_session & ends_refresh(stage[1].kind)
      & FAULT != 9;
    -- The pipe registers this test a cycle ahead, from the issue and stages
    -- 1 to 6.
    if FAULT != 15 | refresh_phase = REFRESH_DECIDING then
      for a := 1 to LATENCY do
        if stage[a].valid & stage[a].session = refresh_session & restarts_refresh(stage[a].kind) then
          restart := true;
        endif;
      endfor;
    endif;
  endif;

  switch refresh_phase
  case REFRESH_DUE:
    if !busy then
      reads[0] := reads[0] + 1;
      read_bank(refresh_session);
      refresh_word.tokens := memory[refresh_session].tokens;
      refresh_word.last := memory[refresh_session].last;
      refresh_phase := REFRESH_PROBED;

      -- in flight at the probe
      header_since_probe := false;
      command_since_probe := false;
      for a := 0 to LATENCY - 1 do
        if stage[a].valid & stage[a].session = refresh_session then
          if stage[a].kind = HEADER then
            header_since_probe := true;
          endif;
          if is_config_write(stage[a].kind) then
            command_since_probe := true;
          endif;
        endif;
      endfor;
    endif;

  -- A configuration write in stage 7 is gone by the decision, so only this
  -- compare sees it.
  case REFRESH_PROBED:
    refresh_header_in_flight := false;
    refresh_command_in_flight := false;
    if FAULT != 7 then
      for a := 1 to LATENCY - (FAULT = 8 ? 1 : 0) do
        if stage[a].valid & stage[a].session = refresh_session then
          if ends_refresh(stage[a].kind) then
            refresh_header_in_flight := true;
          endif;
          if restarts_refresh(stage[a].kind) & !(FAULT = 17 & a = LATENCY) then
            refresh_command_in_flight := true;
          endif;
        endif;
      endfor;
    endif;
    refresh_phase := REFRESH_DECIDING;

  -- A fresh word ends the refresh even with a configuration write in flight,
  -- as in the pipe.
  case REFRESH_DECIDING:
    if refresh_header_in_flight | clash | !stale(refresh_word) then
      skip_refresh();
    elsif restart | refresh_command_in_flight then
      restart_refresh();
    else
      refresh_phase := REFRESH_WAITING;
      undefine refresh_header_in_flight;
      undefine refresh_command_in_flight;
    endif;

  case REFRESH_WAITING:
    if clash then
      skip_refresh();
    elsif restart then
      restart_refresh();
    elsif !busy then
      reads[0] := reads[0] + 1;
      read_bank(refresh_session);
      refresh_phase := REFRESH_FETCHED;
    endif;

  case REFRESH_FETCHED:
    if clash then
      skip_refresh();
    elsif restart then
      restart_refresh();
    elsif busy then
      refresh_phase := FAULT = 13 ? REFRESH_FETCHED : REFRESH_WAITING;
    else
      -- the word read in the previous cycle
      if FAULT = 13 then
        aged := bank_output;
      else
        aged.tokens := memory[refresh_session].tokens;
        aged.last := memory[refresh_session].last;
      endif;
      for a := 0 to LATENCY do
        assert !(stage[a].valid & stage[a].session = refresh_session & writes_back(stage[a].kind))
          "refresh writes with a write-back of its session in flight";
      endfor;
      assert aged = refresh_word "refresh writes a word other than the one it probed";

      age(aged.tokens, aged.last);
      for elapsed := HALF to TIME_MOD - 1 do
        assert refilled(aged.tokens, elapsed - HALF) = refilled(refresh_word.tokens, elapsed)
          "aged word changes a later header's refill";
      endfor;
      memory[refresh_session].tokens := aged.tokens;
      memory[refresh_session].last := aged.last;
      writes[0] := writes[0] + 1;
      if FAULT = 12 then
        memory[refresh_session].packets := aged.tokens;
        memory[refresh_session].seq := aged.last % SEQ_MOD;
        writes[1] := writes[1] + 1;
      endif;
      age(reference[refresh_session].tokens, reference[refresh_session].last);
      end_refresh();
    endif;
  endswitch;

  -- an issue after the probe, seen by the refresh a cycle later
  if refresh_phase != REFRESH_IDLE & refresh_phase != REFRESH_DUE
     & stage[0].valid & stage[0].session = refresh_session then
    if stage[0].kind = HEADER then
      header_since_probe := true;
    endif;
    if is_config_write(stage[0].kind) then
      command_since_probe := true;
    endif;
  endif;

  for w : word_t do
    assert reads[w] + writes[w] <= 1 "two accesses to one context bank in a cycle";
  endfor;

  clear_stage(LATENCY);
  now := (now + 1) % TIME_MOD;
end;

-- The environment offers one command or none in a cycle, and an offered
-- command waits in pending until the pipe may issue it.

rule "idle cycle"
  true
==>
begin
  cycle();
end;

ruleset s : session_t; k : kind_t do
  rule "offer"
    !pending_valid & operations_left > 0
  ==>
  begin
    operations_left := operations_left - 1;
    pending_valid := true;
    pending.kind := k;
    pending.session := s;
    cycle();
  end;
end;

-- The refresh timer and the turn order are left open, so a refresh of either
-- session can fall due between any two cycles, and a waiting one can become
-- forced. Neither takes a cycle.

ruleset s : session_t do
  rule "refresh due"
    refresh_phase = REFRESH_IDLE & operations_left > 0
  ==>
  begin
    operations_left := operations_left - 1;
    refresh_phase := REFRESH_DUE;
    refresh_session := s;
  end;
end;

rule "refresh forced"
  refresh_phase != REFRESH_IDLE & !refresh_forced
==>
begin
  refresh_forced := true;
end;

invariant "memory equals the reference with no write-back in flight"
  forall s : session_t do
    in_flight(s) | memory[s] = reference[s]
  endforall;

liveness "an offered command issues"
  !pending_valid;
