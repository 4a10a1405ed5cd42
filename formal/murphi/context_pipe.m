-- One session pipe, cycle by cycle, with the single-ported context banks of two
-- sessions. Each command reads at issue, has its dependent stage four and five
-- cycles after issue and writes back seven cycles after issue. Word 0 and word
-- 1 each come from the youngest older command of the session that updates that
-- word, and every command is checked against a reference that applies commands
-- in issue order. Refreshes issue into an empty pipe, read both words of a
-- session and write them back unchanged or not at all.

const
  -- 0 correct, 1 forward the oldest match, 2 take the last-update time from
  -- the memory read, 3 dependent stage of three cycles, 4 no stall for a
  -- write-back slot, 5 configuration commands skip the compare, 6 word 1
  -- taken from the word 0 match, 7 refresh issues over a word 1 write, 8
  -- refresh issues over any operation and is a match, 9 refresh's empty test
  -- misses stage 6
  FAULT : 0;

  LATENCY : 7;
  DEPENDENT : 4;
  DEPENDENT_CYCLES : 2;
  RESULT : 6;
  CAP : 3;
  SIZE : 2;
  TIME_MOD : 8;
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
  kind_t : enum { HEADER, CONFIG_READ, CONFIG_WRITE0, CONFIG_WRITE1, REFRESH };

  -- word 0 holds tokens and last, word 1 packets and seq
  context_t : record
    tokens : tokens_t;
    last : time_t;
    packets : packets_t;
    seq : seq_t;
  end;

  result_t : record
    green : boolean;
    seq : seq_t;
  end;

  command_t : record
    kind : kind_t;
    session : session_t;
    writes : boolean;
  end;

  -- source: distance to the match that still owes the word, 0 once it is here
  stage_t : record
    valid : boolean;
    kind : kind_t;
    session : session_t;
    writes : boolean;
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

  -- reference
  reference : array [session_t] of context_t;
  issue_serial : serial_t;
  writeback_serial : serial_t;

-- meter, counters and sequence number of one header

procedure update(var context : context_t; var result : result_t; issue : time_t; last : time_t);
var
  elapsed : time_t;
  refilled : 0..CAP + TIME_MOD;
begin
  elapsed := (issue + TIME_MOD - last) % TIME_MOD;
  refilled := context.tokens + elapsed / 2;
  if refilled > CAP then
    refilled := CAP;
  endif;
  context.last := issue;
  if refilled >= SIZE then
    context.tokens := refilled - SIZE;
    result.green := true;
    result.seq := context.seq;
    context.seq := (context.seq + 1) % SEQ_MOD;
    context.packets := (context.packets + 1) % COUNT_MOD;
  else
    context.tokens := refilled;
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

function writes_back(kind : kind_t) : boolean;
begin
  return kind != CONFIG_READ;
end;

function updates(kind : kind_t; w : word_t) : boolean;
begin
  return kind = HEADER | (w = 0 & kind = CONFIG_WRITE0) | (w = 1 & kind = CONFIG_WRITE1)
    | (FAULT = 8 & kind = REFRESH);
end;

function in_flight(s : session_t) : boolean;
begin
  for a := 0 to LATENCY - 1 do
    if stage[a].valid & stage[a].session = s & stage[a].writes then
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
  issue_serial := 0;
  writeback_serial := 0;
end;

-- One call is one clock cycle. stage[a] holds the command issued a cycles ago.

procedure cycle();
var
  reads : array [word_t] of 0..2;
  writes : array [word_t] of 0..2;
  wrote : boolean;
  allowed : boolean;
  done_age : age_t;
  found : array [word_t] of age_t;
  result : result_t;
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
  if stage[LATENCY].valid & stage[LATENCY].writes then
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

  -- issue: one every second cycle, never on a write-back cycle
  if pending_valid & !stage[1].valid & (!wrote | FAULT = 4) then
    -- youngest older operation of the session that updates each word
    for w : word_t do
      found[w] := 0;
      if !(FAULT = 5 & pending.kind != HEADER & pending.kind != REFRESH) then
        for a := 1 to LATENCY - 1 do
          if stage[a].valid & stage[a].session = pending.session & updates(stage[a].kind, w) then
            if found[w] = 0 | FAULT = 1 then
              found[w] := a;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- A refresh takes no forwarded words, so it issues only with no operation
    -- in flight. Stage 1 is empty here, and an operation in stage 7 has
    -- written back or writes nothing.
    allowed := true;
    if pending.kind = REFRESH & FAULT != 8 then
      for a := 2 to LATENCY - (FAULT = 9 ? 2 : 1) do
        if stage[a].valid & !(FAULT = 7 & stage[a].kind = CONFIG_WRITE1) then
          allowed := false;
        endif;
      endfor;
    endif;
    if FAULT = 6 then
      found[1] := found[0];
    endif;
  else
    allowed := false;
  endif;

  if pending_valid & allowed then
    for w : word_t do
      reads[w] := reads[w] + 1;
    endfor;

    stage[0].valid := true;
    stage[0].kind := pending.kind;
    stage[0].session := pending.session;
    stage[0].writes := pending.writes;
    stage[0].issue := now;
    if pending.kind = REFRESH then
      for w : word_t do
        take(stage[0], w, memory[pending.session]);
      endfor;
      stage[0].last_out := memory[pending.session].last;
    else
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
    endif;

    -- reference, applied in issue order
    if pending.kind = HEADER then
      update(reference[pending.session], result, now, reference[pending.session].last);
      stage[0].expect_result := result;
    else
      configure(reference[pending.session], pending.kind);
    endif;
    stage[0].expect := reference[pending.session];

    if pending.kind = REFRESH then
      operations_left := operations_left - 1;
    endif;
    if pending.writes then
      stage[0].serial := issue_serial;
      issue_serial := (issue_serial + 1) % 4;
    endif;

    pending_valid := false;
    undefine pending;
  endif;

  -- a refresh that did not issue is dropped
  if pending_valid & pending.kind = REFRESH then
    pending_valid := false;
    undefine pending;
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
    k != REFRESH & !pending_valid & operations_left > 0
  ==>
  begin
    operations_left := operations_left - 1;
    pending_valid := true;
    pending.kind := k;
    pending.session := s;
    pending.writes := writes_back(k);
    cycle();
  end;
end;

-- A refresh is tried only in a cycle with no command waiting or offered. A
-- refresh that goes ahead of a waiting header leaves the pipe as a later offer
-- of that header would. Whether it writes back is left open, because the pipe
-- writes back only a session that has been idle for 2^31 time units, with
-- words that no outcome tells from the ones it read.

ruleset s : session_t; writes : boolean do
  rule "refresh"
    !pending_valid & operations_left > 0
  ==>
  begin
    pending_valid := true;
    pending.kind := REFRESH;
    pending.session := s;
    pending.writes := writes;
    cycle();
  end;
end;

invariant "memory equals the reference with no write-back in flight"
  forall s : session_t do
    in_flight(s) | memory[s] = reference[s]
  endforall;

liveness "an offered command issues"
  !pending_valid;
