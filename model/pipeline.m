-- Read decision to crossing FIFO write, one rule per core cycle, for one port and two streams

const
  STREAMS: 2;
  WORDS: 5;
  SECOND_WORDS: 3;
  DEPTH: 3;

type
  stream_t: 0..STREAMS-1;
  choice_t: 0..STREAMS;
  num_t: 0..WORDS-1;
  count_t: 0..WORDS;
  data_t: -1..WORDS-1;
  depth_t: 0..DEPTH;
  bank_t: 0..1;
  position_t: 0..3;

  kind_t: enum { K_HEADER, K_FILL, K_WORD };
  slot_t: record
    kind: kind_t;
    stream: stream_t;
    data: data_t;
  end;
  entry_t: array [0..1] of slot_t;

  stage_t: record
    valid: boolean;
    num: num_t;
  end;

  phase_t: enum { RUN, CLOSE_PACKET, CLOSE_HEADER, CLOSE_FILL, HELD };

var
  -- stream channels
  arrived: array [stream_t] of count_t;
  stage: array [stream_t] of array [bank_t] of stage_t;
  stored: array [stream_t] of array [num_t] of boolean;
  capture: array [stream_t] of data_t;

  -- pace state
  read_pointer: array [stream_t] of count_t;
  fill: array [stream_t] of count_t;

  -- re-pacer
  phase: phase_t;
  position: position_t;
  credits_used: depth_t;
  select_valid: boolean;
  select: slot_t;
  access_valid: boolean;
  access: slot_t;
  pack_in_valid: boolean;
  pack_in: slot_t;
  pack_half_valid: boolean;
  pack_half: slot_t;
  write_valid: boolean;
  write_entry: entry_t;

  -- crossing FIFO, with link reads not yet seen in core
  fifo_count: depth_t;
  fifo: array [0..DEPTH-1] of entry_t;
  unseen_reads: depth_t;

  -- words in order at the link side
  next_out: array [stream_t] of count_t;

function word_slot(s: stream_t; n: data_t): slot_t;
var slot: slot_t;
begin
  slot.kind := K_WORD;
  slot.stream := s;
  slot.data := n;
  return slot;
end;

function control_slot(kind: kind_t): slot_t;
var slot: slot_t;
begin
  undefine slot;
  slot.kind := kind;
  return slot;
end;

-- the second stream is kept short, since bank collisions need the first one only
function words_of(s: stream_t): count_t;
begin
  return s = 0 ? WORDS : SECOND_WORDS;
end;

function take(s: stream_t; slot: slot_t; var expect: count_t): boolean;
begin
  if slot.kind = K_WORD & slot.stream = s then
    if expect >= WORDS then
      return false;
    endif;
    if slot.data != expect then
      return false;
    endif;
    expect := expect + 1;
  endif;
  return true;
end;

-- words of one stream in flight, oldest first, must run from next_out up to the read pointer
function in_order(s: stream_t): boolean;
var expect: count_t;
begin
  expect := next_out[s];
  for i: 0..DEPTH-1 do
    if i < fifo_count then
      for j: 0..1 do
        if !take(s, fifo[i][j], expect) then return false; endif;
      endfor;
    endif;
  endfor;
  if write_valid then
    for j: 0..1 do
      if !take(s, write_entry[j], expect) then return false; endif;
    endfor;
  endif;
  if pack_half_valid then
    if !take(s, pack_half, expect) then return false; endif;
  endif;
  if pack_in_valid then
    if !take(s, pack_in, expect) then return false; endif;
  endif;
  if select_valid then
    if !take(s, select, expect) then return false; endif;
  endif;
  if access_valid then
    if !take(s, access, expect) then return false; endif;
  endif;
  return expect = read_pointer[s];
end;

-- one rule firing is one core clock edge; the parameters are the inputs of that cycle

ruleset ingress: choice_t do
ruleset choice: choice_t do
ruleset link_read: boolean do
ruleset pointer_seen: boolean do
ruleset hold: boolean do
ruleset port_reset: boolean do

  rule "core cycle"
    (ingress < STREAMS -> arrived[ingress] < words_of(ingress))
    & (choice < STREAMS -> fill[choice] > 0 & phase = RUN & position >= 2 & !hold)
    & (link_read -> fifo_count > 0)
    & (pointer_seen -> unseen_reads > 0)
    & (port_reset -> choice = STREAMS & !link_read)
  ==>
  var
    start_count: depth_t;
    start_used: depth_t;
    issue: boolean;
    slot: slot_t;
    next_phase: phase_t;
    read_stream: choice_t;
    read_bank: bank_t;
    commits: 0..2;
    n: num_t;
    b: bank_t;
  begin
    start_count := fifo_count;
    start_used := credits_used + fifo_count + unseen_reads;
    read_stream := STREAMS;
    read_bank := 0;

    -- link side read
    if link_read then
      for j: 0..1 do
        if fifo[0][j].kind = K_WORD then
          assert fifo[0][j].data = next_out[fifo[0][j].stream] "word out of order at the link";
          next_out[fifo[0][j].stream] := next_out[fifo[0][j].stream] + 1;
        endif;
      endfor;
      for i: 0..DEPTH-2 do
        fifo[i] := fifo[i + 1];
      endfor;
      undefine fifo[DEPTH-1];
      fifo_count := fifo_count - 1;
      unseen_reads := unseen_reads + 1;
    endif;

    if pointer_seen then
      unseen_reads := unseen_reads - 1;
    endif;

    -- cycle 4: FIFO write, checked against the entries present before this cycle's read
    if write_valid then
      assert start_count < DEPTH "crossing FIFO overflow";
      fifo[fifo_count] := write_entry;
      fifo_count := fifo_count + 1;
      credits_used := credits_used - 1;
      write_valid := false;
      undefine write_entry;
    endif;

    -- cycle 3: pack two slots
    if pack_in_valid then
      if pack_half_valid then
        write_entry[0] := pack_half;
        write_entry[1] := pack_in;
        write_valid := true;
        pack_half_valid := false;
        undefine pack_half;
      else
        pack_half := pack_in;
        pack_half_valid := true;
      endif;
    endif;

    -- cycle 2: stream select from the channel capture registers
    pack_in_valid := select_valid;
    pack_in := select;
    if select_valid & select.kind = K_WORD then
      pack_in.data := capture[select.stream];
    endif;

    -- cycle 1: SRAM access, captured in the channel
    select_valid := access_valid;
    select := access;
    if access_valid & access.kind = K_WORD then
      assert stored[access.stream][access.data] "read of a word not yet in the SRAM";
      capture[access.stream] := access.data;
    endif;

    -- cycle 0: read decision
    issue := false;
    next_phase := phase;
    undefine slot;
    if position = 0 | position = 2 then
      issue := start_used < DEPTH;
    else
      issue := true;
    endif;
    if issue then
      switch phase
      case RUN, HELD:
        if phase = HELD & position = 0 & hold then
          issue := false;
        elsif position = 0 then
          slot := control_slot(K_HEADER);
          next_phase := hold ? CLOSE_HEADER : RUN;
        elsif position = 1 then
          slot := control_slot(K_HEADER);
          next_phase := hold ? CLOSE_PACKET : RUN;
        elsif hold | choice = STREAMS then
          slot := control_slot(K_FILL);
          next_phase := hold ? CLOSE_PACKET : RUN;
        else
          n := read_pointer[choice];
          slot := word_slot(choice, n);
          read_stream := choice;
          read_bank := n % 2;
          read_pointer[choice] := read_pointer[choice] + 1;
          fill[choice] := fill[choice] - 1;
        endif;
      case CLOSE_PACKET, CLOSE_FILL:
        slot := control_slot(K_FILL);
      case CLOSE_HEADER:
        slot := control_slot(K_HEADER);
      endswitch;
    endif;
    if issue then
      if position = 3 then
        switch next_phase
        case CLOSE_PACKET:
          next_phase := CLOSE_HEADER;
        case CLOSE_FILL:
          next_phase := HELD;
        endswitch;
      elsif position = 1 & next_phase = CLOSE_HEADER then
        next_phase := CLOSE_FILL;
      endif;
      if position = 0 | position = 2 then
        credits_used := credits_used + 1;
      endif;
      position := (position + 1) % 4;
      phase := next_phase;
      access := slot;
      access_valid := true;
    else
      access_valid := false;
      undefine access;
    endif;

    -- bank write stages: a bank not read this cycle writes its staged word
    for s: stream_t do
      commits := 0;
      for bank: bank_t do
        if stage[s][bank].valid & !(read_stream = s & read_bank = bank) then
          stored[s][stage[s][bank].num] := true;
          stage[s][bank].valid := false;
          undefine stage[s][bank].num;
          commits := commits + 1;
        endif;
      endfor;
      fill[s] := fill[s] + commits;
    endfor;

    if ingress < STREAMS then
      n := arrived[ingress];
      b := n % 2;
      assert !stage[ingress][b].valid "bank write stage holds two words";
      stage[ingress][b].valid := true;
      stage[ingress][b].num := n;
      arrived[ingress] := arrived[ingress] + 1;
    endif;

    -- port reset: everything between decision and link is dropped
    if port_reset then
      for s: stream_t do
        next_out[s] := read_pointer[s];
      endfor;
      access_valid := false;
      undefine access;
      select_valid := false;
      undefine select;
      pack_in_valid := false;
      undefine pack_in;
      pack_half_valid := false;
      undefine pack_half;
      write_valid := false;
      undefine write_entry;
      fifo_count := 0;
      undefine fifo;
      unseen_reads := 0;
      credits_used := 0;
      phase := HELD;
      position := 0;
    endif;
  end;

endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

startstate
begin
  for s: stream_t do
    arrived[s] := 0;
    for bank: bank_t do
      stage[s][bank].valid := false;
      undefine stage[s][bank].num;
    endfor;
    for n: num_t do
      stored[s][n] := false;
    endfor;
    undefine capture[s];
    read_pointer[s] := 0;
    fill[s] := 0;
    next_out[s] := 0;
  endfor;

  phase := RUN;
  position := 0;
  credits_used := 0;
  access_valid := false;
  undefine access;
  select_valid := false;
  undefine select;
  pack_in_valid := false;
  undefine pack_in;
  pack_half_valid := false;
  undefine pack_half;
  write_valid := false;
  undefine write_entry;
  fifo_count := 0;
  undefine fifo;
  unseen_reads := 0;
end;

invariant "words in flight are in order with none lost or repeated"
  forall s: stream_t do in_order(s) endforall;

invariant "credits cover the FIFO and the pipeline"
  credits_used + fifo_count + unseen_reads <= DEPTH;

invariant "a held re-pacer issues no stream word"
  phase != RUN -> !(access_valid & access.kind = K_WORD);

liveness "every word reaches the link"
  forall s: stream_t do next_out[s] = words_of(s) endforall;

cover "stage write held back by a read"
  exists s: stream_t do stage[s][0].valid & stage[s][1].valid endexists;

cover "both FIFO entries full with a read unseen"
  fifo_count = DEPTH - 1 & unseen_reads = 1;

cover "hold arriving with words in cycles 1 and 2"
  phase = CLOSE_HEADER & access_valid & access.kind = K_HEADER
  & select_valid & select.kind = K_WORD & pack_in_valid & pack_in.kind = K_WORD & write_valid;
