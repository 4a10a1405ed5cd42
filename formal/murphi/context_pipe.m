-- One session pipe, cycle by cycle, with the single-ported context banks of two
-- sessions. Each command reads at issue and writes back five cycles later, takes
-- the youngest older match of its session for its words and last-update time,
-- and is checked against a reference that applies commands in issue order.

const
  -- 0 correct, 1 forward the oldest match, 2 take the last-update time from
  -- the memory read, 3 dependent stage of three cycles, 4 no stall for a
  -- write-back slot, 5 configuration commands skip the compare
  FAULT : 0;

  LATENCY : 5;
  SPACING : 2;
  DEPENDENT_CYCLES : 2;
  DEPTH : 3;
  CAP : 3;
  SIZE : 2;
  TIME_MOD : 8;
  SEQ_MOD : 4;
  COUNT_MOD : 4;
  WRITE_LAST : 0;
  COMMANDS : 5;

type
  session_t : 0..1;
  time_t : 0..TIME_MOD-1;
  tokens_t : 0..CAP;
  seq_t : 0..SEQ_MOD-1;
  packets_t : 0..COUNT_MOD-1;
  age_t : 0..LATENCY;
  index_t : 0..DEPTH-1;
  match_t : 0..DEPTH;
  serial_t : 0..3;
  gap_t : 0..SPACING;
  kind_t : enum { HEADER, CONFIG_READ, CONFIG_WRITE0, CONFIG_WRITE1 };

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
  end;

  slot_t : record
    valid : boolean;
    kind : kind_t;
    session : session_t;
    issue : time_t;
    age : age_t;
    serial : serial_t;
    match : match_t;
    last_in : time_t;
    last_out : time_t;
    words_valid : boolean;
    words : context_t;
    done : boolean;
    out : context_t;
    result : result_t;
    expect : context_t;
    expect_result : result_t;
  end;

var
  now : time_t;
  gap : gap_t;
  memory : array [session_t] of context_t;
  slot : array [index_t] of slot_t;
  pending_valid : boolean;
  pending : command_t;
  commands_left : 0..COMMANDS;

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

function free_slot() : match_t;
begin
  for i : index_t do
    if !slot[i].valid then
      return i;
    endif;
  endfor;
  return DEPTH;
end;

procedure clear_slot(i : index_t);
begin
  undefine slot[i];
  slot[i].valid := false;
end;

startstate
begin
  now := 0;
  gap := SPACING;
  for s : session_t do
    memory[s].tokens := CAP;
    memory[s].last := 0;
    memory[s].packets := 0;
    memory[s].seq := 0;
  endfor;
  reference := memory;
  for i : index_t do
    clear_slot(i);
  endfor;
  pending_valid := false;
  undefine pending;
  commands_left := COMMANDS;
  issue_serial := 0;
  writeback_serial := 0;
end;

-- One rule is one clock cycle. The environment offers one command or none, and
-- an offered command waits in pending until the pipe may issue it.

ruleset offer : 0..8 do
  rule "cycle"
    offer = 0 | (!pending_valid & commands_left > 0)
  ==>
  var
    reads : array [0..1] of 0..2;
    writes : array [0..1] of 0..2;
    wrote : boolean;
    new : index_t;
    found : match_t;
    result : result_t;
  begin
    for b : 0..1 do
      reads[b] := 0;
      writes[b] := 0;
    endfor;
    wrote := false;

    -- environment
    if offer != 0 then
      commands_left := commands_left - 1;
      pending_valid := true;
      pending.session := (offer - 1) % 2;
      switch (offer - 1) / 2
      case 0: pending.kind := HEADER;
      case 1: pending.kind := CONFIG_READ;
      case 2: pending.kind := CONFIG_WRITE0;
      else    pending.kind := CONFIG_WRITE1;
      endswitch;
    endif;

    -- age
    for i : index_t do
      if slot[i].valid then
        slot[i].age := slot[i].age + 1;
      endif;
    endfor;

    -- write-back, both words
    for i : index_t do
      if slot[i].valid & slot[i].age = LATENCY then
        if writes_back(slot[i].kind) then
          assert slot[i].serial = writeback_serial "write-back out of issue order";
          assert slot[i].out = slot[i].expect "write-back differs from the reference";
          memory[slot[i].session] := slot[i].out;
          writes[0] := writes[0] + 1;
          writes[1] := writes[1] + 1;
          wrote := true;
          writeback_serial := (writeback_serial + 1) % 4;
        endif;
        clear_slot(i);
      endif;
    endfor;

    -- end of the dependent stage: forward to younger matches
    for i : index_t do
      if slot[i].valid & slot[i].age = 2 + DEPENDENT_CYCLES + (FAULT = 3 ? 1 : 0) then
        slot[i].done := true;
        for j : index_t do
          if slot[j].valid & !isundefined(slot[j].match) & slot[j].match = i then
            slot[j].words := slot[i].out;
            slot[j].words_valid := true;
            slot[j].match := DEPTH;
          endif;
        endfor;
      endif;
    endfor;

    -- dependent stage
    for i : index_t do
      if slot[i].valid & slot[i].age = 2 then
        assert slot[i].words_valid "forwarded words not ready at the dependent stage";
        slot[i].out := slot[i].words;
        if slot[i].kind = HEADER then
          update(slot[i].out, slot[i].result, slot[i].issue, slot[i].last_in);
        else
          configure(slot[i].out, slot[i].kind);
        endif;
        undefine slot[i].words;
        undefine slot[i].words_valid;
        undefine slot[i].match;
        undefine slot[i].issue;
        undefine slot[i].last_in;
      endif;
    endfor;

    -- result
    for i : index_t do
      if slot[i].valid & slot[i].age = 4 then
        if slot[i].kind = HEADER then
          assert slot[i].result = slot[i].expect_result "header result differs from the reference";
        elsif slot[i].kind = CONFIG_READ then
          assert slot[i].out = slot[i].expect "configuration read differs from the reference";
          undefine slot[i].out;
          undefine slot[i].expect;
        endif;
        undefine slot[i].result;
        undefine slot[i].expect_result;
      endif;
    endfor;

    -- issue: one read slot every second cycle, never on a write-back cycle
    if pending_valid & gap = SPACING & (!wrote | FAULT = 4) then
      new := free_slot();
      assert new != DEPTH "more commands in flight than slots";
      reads[0] := reads[0] + 1;
      reads[1] := reads[1] + 1;

      -- compare with every older command of the session still in flight
      found := DEPTH;
      if !(FAULT = 5 & pending.kind != HEADER) then
        for i : index_t do
          if slot[i].valid & slot[i].session = pending.session & writes_back(slot[i].kind) then
            if found = DEPTH then
              found := i;
            elsif (FAULT = 1) = (slot[i].age > slot[found].age) then
              found := i;
            endif;
          endif;
        endfor;
      endif;

      undefine slot[new];
      slot[new].valid := true;
      slot[new].kind := pending.kind;
      slot[new].session := pending.session;
      slot[new].issue := now;
      slot[new].age := 0;
      slot[new].match := DEPTH;
      slot[new].done := false;
      slot[new].words_valid := false;

      if found = DEPTH then
        slot[new].words := memory[pending.session];
        slot[new].words_valid := true;
        slot[new].last_in := memory[pending.session].last;
      else
        if slot[found].done then
          slot[new].words := slot[found].out;
          slot[new].words_valid := true;
        else
          slot[new].match := found;
        endif;
        if FAULT = 2 then
          slot[new].last_in := memory[pending.session].last;
        else
          slot[new].last_in := slot[found].last_out;
        endif;
      endif;

      switch pending.kind
      case HEADER:
        slot[new].last_out := now;
      case CONFIG_WRITE0:
        slot[new].last_out := WRITE_LAST;
      case CONFIG_WRITE1:
        slot[new].last_out := slot[new].last_in;
      endswitch;

      -- reference, applied in issue order
      if pending.kind = HEADER then
        update(reference[pending.session], result, now, reference[pending.session].last);
        slot[new].expect_result := result;
      else
        configure(reference[pending.session], pending.kind);
      endif;
      slot[new].expect := reference[pending.session];

      if writes_back(pending.kind) then
        slot[new].serial := issue_serial;
        issue_serial := (issue_serial + 1) % 4;
      endif;

      pending_valid := false;
      undefine pending;
      gap := 1;
    elsif gap < SPACING then
      gap := gap + 1;
    endif;

    for b : 0..1 do
      assert reads[b] + writes[b] <= 1 "two accesses to one context bank in a cycle";
    endfor;

    now := (now + 1) % TIME_MOD;
  end;
end;

liveness "an offered command issues"
  !pending_valid;
