-- Fallback, port reset and stream move across sequencer, re-pacer, crossing FIFO, link side and PHY

const
  PORTS: 2;
  STREAMS: 2;
  WORDS: 3;
  DEPTH: 2;
  LAST_STEP: 2;
  EVENTS: 2;

type
  port_t: 0..PORTS-1;
  stream_t: 0..STREAMS-1;
  num_t: 0..WORDS-1;
  count_t: 0..WORDS;
  last_t: -1..WORDS-1;
  step_t: 0..LAST_STEP;
  fill_t: 0..DEPTH;

  slot_kind_t: enum { K_HEADER, K_FILL, K_WORD };
  slot_t: record
    kind: slot_kind_t;
    stream: stream_t;
    num: num_t;
  end;
  entry_t: array [0..1] of slot_t;

  word_state_t: enum { W_NONE, W_BUFFER, W_FLIGHT, W_DONE, W_DROPPED };
  word_t: record
    state: word_state_t;
    port: port_t;
  end;

  mode_t: enum { MODE_IDLE, MODE_DATA, MODE_CDS };

  seq_state_t: enum { SQ_DATA, SQ_HOLD, SQ_DRAIN, SQ_IDLE, SQ_SWITCH, SQ_CDS, SQ_ENTER, SQ_RESET, SQ_STOPPED };
  repacer_state_t: enum { RP_RUN, RP_CLOSE, RP_CLOSE_HEADER, RP_CLOSE_FILL, RP_CLOSED, RP_HELD, RP_RESET };
  link_state_t: enum { LK_RESET, LK_IDLE, LK_DATA, LK_CDS };
  pending_t: enum { PEND_NONE, PEND_IDLE, PEND_CDS };
  phy_state_t: enum { PHY_READY, PHY_SWITCH, PHY_DONE };
  move_state_t: enum { MV_IDLE, MV_RELEASE, MV_TAKE, MV_DONE };

  sequencer_t: record
    state: seq_state_t;
    step: step_t;
    lock_lost: boolean;
    need_switch: boolean;
  end;

  repacer_t: record
    state: repacer_state_t;
    payload_next: boolean;
    owns: array [stream_t] of boolean;
    pipe_valid: boolean;
    pipe: entry_t;
  end;

  fifo_t: record
    count: fill_t;
    entry: array [0..DEPTH-1] of entry_t;
  end;

  link_t: record
    state: link_state_t;
    lanes4: boolean;
    req_seen: boolean;
    ack: boolean;
    pending: pending_t;
    lane_count: 0..2;
    lane: array [0..1] of entry_t;
  end;

  phy_t: record
    state: phy_state_t;
    req_seen: boolean;
    done: boolean;
    lock: boolean;
    step: step_t;
  end;

  -- core side outputs of the two handshakes, with their held data; a handshake is
  -- open from its request's rise until the core sees its acknowledge fall
  handshake_t: record
    mode_req: boolean;
    mode_value: mode_t;
    mode_lanes4: boolean;
    ack_seen: boolean;
    rate_req: boolean;
    rate_step: step_t;
    done_seen: boolean;
  end;

  move_t: record
    state: move_state_t;
    stream: stream_t;
    source: port_t;
    dest: port_t;
  end;

var
  seq: array [port_t] of sequencer_t;
  repacer: array [port_t] of repacer_t;
  fifo: array [port_t] of fifo_t;
  link: array [port_t] of link_t;
  phy: array [port_t] of phy_t;
  hs: array [port_t] of handshake_t;
  rst_core: array [port_t] of boolean;
  rst_link: array [port_t] of boolean;

  -- same-clock pulses between sequencer and re-pacer
  hold_msg: array [port_t] of boolean;
  closed_msg: array [port_t] of boolean;
  resume_msg: array [port_t] of boolean;

  -- stream move between allocator and re-pacers
  release_msg: array [port_t] of array [stream_t] of boolean;
  released_msg: array [port_t] of array [stream_t] of boolean;
  take_msg: array [port_t] of array [stream_t] of boolean;
  taken_msg: array [port_t] of array [stream_t] of boolean;
  move: move_t;
  owner: array [stream_t] of port_t;

  -- stream buffers and the sink's record
  written: array [stream_t] of count_t;
  read_pointer: array [stream_t] of count_t;
  word: array [stream_t] of array [num_t] of word_t;
  last: array [port_t] of array [stream_t] of last_t;

  -- at most one event of each kind, and EVENTS in all, per run
  events: 0..EVENTS;
  sink_failures: 0..1;
  lock_losses: 0..1;
  switch_failures: 0..1;
  port_resets: 0..1;
  moves: 0..1;

-- common functions

function lanes4_at(step: step_t): boolean;
begin
  return step < LAST_STEP;
end;

function pipe_has(p: port_t; s: stream_t): boolean;
begin
  if !repacer[p].pipe_valid then
    return false;
  endif;
  for i: 0..1 do
    if repacer[p].pipe[i].kind = K_WORD & repacer[p].pipe[i].stream = s then
      return true;
    endif;
  endfor;
  return false;
end;

function move_pending(p: port_t): boolean;
begin
  return exists s: stream_t do release_msg[p][s] | take_msg[p][s] endexists;
end;

function available(p: port_t; s: stream_t): count_t;
begin
  if repacer[p].owns[s] then
    return written[s] - read_pointer[s];
  endif;
  return 0;
end;

procedure set_slot(var slot: slot_t; kind: slot_kind_t);
begin
  undefine slot;
  slot.kind := kind;
end;

procedure control_entry(p: port_t; kind: slot_kind_t);
begin
  assert !repacer[p].pipe_valid "re-pacer issued into a full pipe";
  set_slot(repacer[p].pipe[0], kind);
  set_slot(repacer[p].pipe[1], kind);
  repacer[p].pipe_valid := true;
end;

procedure read_word(p: port_t; s: stream_t; var slot: slot_t);
var n: num_t;
begin
  assert repacer[p].owns[s] "read of a stream the port does not own";
  n := read_pointer[s];
  read_pointer[s] := read_pointer[s] + 1;
  word[s][n].state := W_FLIGHT;
  word[s][n].port := p;
  undefine slot;
  slot.kind := K_WORD;
  slot.stream := s;
  slot.num := n;
end;

procedure deliver(p: port_t; e: entry_t);
var s: stream_t; n: num_t;
begin
  for i: 0..1 do
    if e[i].kind = K_WORD then
      s := e[i].stream;
      n := e[i].num;
      assert word[s][n].state = W_FLIGHT & word[s][n].port = p "word repeated or sent by the wrong port";
      assert n > last[p][s] "word reordered";
      for m: num_t do
        if m > last[p][s] & m < n then
          assert word[s][m].state = W_DROPPED
                 | ((word[s][m].state = W_FLIGHT | word[s][m].state = W_DONE) & word[s][m].port != p)
                 "word lost";
        endif;
      endfor;
      word[s][n].state := W_DONE;
      last[p][s] := n;
    endif;
  endfor;
end;

function mode_closed(p: port_t): boolean;
begin
  return !hs[p].mode_req & !hs[p].ack_seen;
end;

function rate_closed(p: port_t): boolean;
begin
  return !hs[p].rate_req & !hs[p].done_seen;
end;

procedure raise_mode(p: port_t; value: mode_t; state: seq_state_t);
begin
  assert mode_closed(p) "mode data changed while the handshake was open";
  hs[p].mode_value := value;
  hs[p].mode_lanes4 := lanes4_at(seq[p].step);
  hs[p].mode_req := true;
  seq[p].state := state;
end;

procedure raise_rate(p: port_t);
begin
  assert rate_closed(p) "rate data changed while the handshake was open";
  hs[p].rate_step := seq[p].step;
  hs[p].rate_req := true;
  seq[p].state := SQ_SWITCH;
  seq[p].lock_lost := false;
end;

procedure start_hold(p: port_t);
begin
  assert !hold_msg[p] & !resume_msg[p] "hold sent over a pending pulse";
  hold_msg[p] := true;
  seq[p].state := SQ_HOLD;
end;

-- a port reset drops what the port has in flight, which must be one run per stream
procedure drop_in_flight(p: port_t);
var low: count_t; high: count_t; dropped: count_t;
begin
  for s: stream_t do
    low := WORDS;
    high := 0;
    dropped := 0;
    for n: num_t do
      if word[s][n].state = W_FLIGHT & word[s][n].port = p then
        word[s][n].state := W_DROPPED;
        if n < low then
          low := n;
        endif;
        high := n + 1;
        dropped := dropped + 1;
      endif;
    endfor;
    assert dropped = 0 | dropped = high - low "port reset dropped a broken run";
  endfor;
end;

function stream_settled(s: stream_t): boolean;
begin
  for n: num_t do
    if word[s][n].state = W_NONE | word[s][n].state = W_FLIGHT then
      return false;
    endif;
    if word[s][n].state = W_BUFFER & seq[owner[s]].state != SQ_STOPPED then
      return false;
    endif;
  endfor;
  return true;
end;

function port_quiet(p: port_t): boolean;
begin
  return ((seq[p].state = SQ_DATA & repacer[p].state = RP_RUN & !repacer[p].payload_next & phy[p].lock)
          | (seq[p].state = SQ_STOPPED & repacer[p].state = RP_HELD))
         & !rst_core[p] & !rst_link[p]
         & !hs[p].mode_req & !hs[p].ack_seen & !link[p].req_seen & !link[p].ack & link[p].pending = PEND_NONE
         & !hs[p].rate_req & !hs[p].done_seen & !phy[p].req_seen & !phy[p].done
         & fifo[p].count = 0 & !repacer[p].pipe_valid & link[p].lane_count = 0
         & !hold_msg[p] & !closed_msg[p] & !resume_msg[p]
         & !(exists s: stream_t do release_msg[p][s] | released_msg[p][s] | take_msg[p][s] | taken_msg[p][s] endexists);
end;

function finished(): boolean;
begin
  return (forall p: port_t do port_quiet(p) endforall)
         & (move.state = MV_IDLE | move.state = MV_DONE)
         & (forall s: stream_t do stream_settled(s) endforall);
end;

-- stream sources

ruleset s: stream_t do
  rule "ingress word"
    written[s] < WORDS
  ==>
  begin
    word[s][written[s]].state := W_BUFFER;
    written[s] := written[s] + 1;
  end;
endruleset;

-- re-pacer

ruleset p: port_t do

  rule "re-pacer header"
    !rst_core[p] & repacer[p].state = RP_RUN & !repacer[p].payload_next & !repacer[p].pipe_valid
    & !move_pending(p) & fifo[p].count < DEPTH
    & (exists s: stream_t do available(p, s) > 0 endexists)
  ==>
  begin
    control_entry(p, K_HEADER);
    repacer[p].payload_next := true;
  end;

  -- pacing is left free: any owned stream with a word, a fill slot only when none has one
  ruleset first: 0..STREAMS do
    ruleset second: 0..STREAMS do
      rule "re-pacer payload"
        !rst_core[p] & repacer[p].state = RP_RUN & repacer[p].payload_next & !repacer[p].pipe_valid
        & fifo[p].count < DEPTH
        & (first = STREAMS
           ? (forall s: stream_t do available(p, s) = 0 endforall)
           : available(p, first) > 0)
        & (second = STREAMS
           ? (forall s: stream_t do available(p, s) = (first = s ? 1 : 0) endforall)
           : available(p, second) > (first = second ? 1 : 0))
      ==>
      begin
        if first = STREAMS then
          set_slot(repacer[p].pipe[0], K_FILL);
        else
          read_word(p, first, repacer[p].pipe[0]);
        endif;
        if second = STREAMS then
          set_slot(repacer[p].pipe[1], K_FILL);
        else
          read_word(p, second, repacer[p].pipe[1]);
        endif;
        repacer[p].pipe_valid := true;
        repacer[p].payload_next := false;
      end;
    endruleset;
  endruleset;

  rule "re-pacer fills the packet"
    !rst_core[p] & repacer[p].state = RP_CLOSE & !repacer[p].pipe_valid & fifo[p].count < DEPTH
  ==>
  begin
    control_entry(p, K_FILL);
    repacer[p].payload_next := false;
    repacer[p].state := RP_CLOSE_HEADER;
  end;

  rule "re-pacer closing header"
    !rst_core[p] & repacer[p].state = RP_CLOSE_HEADER & !repacer[p].pipe_valid & fifo[p].count < DEPTH
  ==>
  begin
    control_entry(p, K_HEADER);
    repacer[p].state := RP_CLOSE_FILL;
  end;

  rule "re-pacer closing fill entry"
    !rst_core[p] & repacer[p].state = RP_CLOSE_FILL & !repacer[p].pipe_valid & fifo[p].count < DEPTH
  ==>
  begin
    control_entry(p, K_FILL);
    repacer[p].state := RP_CLOSED;
  end;

  rule "re-pacer closed"
    !rst_core[p] & repacer[p].state = RP_CLOSED & !repacer[p].pipe_valid
  ==>
  begin
    assert !closed_msg[p] "closed sent twice";
    closed_msg[p] := true;
    repacer[p].state := RP_HELD;
  end;

  rule "crossing FIFO write"
    !rst_core[p] & repacer[p].pipe_valid
  ==>
  begin
    assert fifo[p].count < DEPTH "crossing FIFO overflow";
    fifo[p].entry[fifo[p].count] := repacer[p].pipe;
    fifo[p].count := fifo[p].count + 1;
    repacer[p].pipe_valid := false;
    undefine repacer[p].pipe;
  end;

  rule "re-pacer takes hold"
    !rst_core[p] & hold_msg[p]
  ==>
  begin
    hold_msg[p] := false;
    if repacer[p].state != RP_RUN then
      error "hold reached a re-pacer that is not running";
    endif;
    if repacer[p].payload_next then
      repacer[p].state := RP_CLOSE;
    else
      repacer[p].state := RP_CLOSE_HEADER;
    endif;
  end;

  rule "re-pacer takes resume"
    !rst_core[p] & resume_msg[p]
  ==>
  begin
    resume_msg[p] := false;
    if repacer[p].state != RP_HELD then
      error "resume reached a re-pacer that is not held";
    endif;
    repacer[p].state := RP_RUN;
    repacer[p].payload_next := false;
  end;

  -- release at a packet boundary, or at once when not running, but never with a read in flight
  ruleset s: stream_t do
    rule "re-pacer releases a stream"
      release_msg[p][s]
      & (repacer[p].state = RP_RUN -> !repacer[p].payload_next & !repacer[p].pipe_valid)
      & !pipe_has(p, s)
    ==>
    begin
      release_msg[p][s] := false;
      if !repacer[p].owns[s] then
        error "release of a stream the port does not own";
      endif;
      repacer[p].owns[s] := false;
      released_msg[p][s] := true;
    end;

    rule "re-pacer takes a stream"
      take_msg[p][s]
      & (repacer[p].state = RP_RUN -> !repacer[p].payload_next)
    ==>
    begin
      take_msg[p][s] := false;
      if repacer[p].owns[s] then
        error "take of a stream the port already owns";
      endif;
      repacer[p].owns[s] := true;
      taken_msg[p][s] := true;
    end;
  endruleset;

endruleset;

-- framer link side

ruleset p: port_t do

  rule "link sees mode request change"
    !rst_link[p] & hs[p].mode_req != link[p].req_seen
  ==>
  begin
    link[p].req_seen := hs[p].mode_req;
    if hs[p].mode_req then
      if link[p].ack | link[p].pending != PEND_NONE then
        error "mode request rose during an open handshake";
      endif;
      link[p].lanes4 := hs[p].mode_lanes4;
      switch hs[p].mode_value
      case MODE_DATA:
        link[p].state := LK_DATA;
        link[p].ack := true;
      case MODE_CDS:
        link[p].state := LK_CDS;
        link[p].pending := PEND_CDS;
      case MODE_IDLE:
        link[p].pending := PEND_IDLE;
      endswitch;
    else
      if !link[p].ack then
        error "mode request fell before it was acknowledged";
      endif;
      link[p].ack := false;
      hs[p].ack_seen := false;
      undefine hs[p].mode_value;
      undefine hs[p].mode_lanes4;
    endif;
  end;

  rule "link sends CDS blocks"
    !rst_link[p] & link[p].pending = PEND_CDS
  ==>
  begin
    link[p].pending := PEND_NONE;
    link[p].ack := true;
  end;

  rule "link idle after the last block"
    !rst_link[p] & link[p].pending = PEND_IDLE & fifo[p].count = 0 & link[p].lane_count = 0
  ==>
  begin
    link[p].pending := PEND_NONE;
    link[p].state := LK_IDLE;
    link[p].ack := true;
  end;

  -- four lanes start a block only with two entries visible
  rule "link reads the crossing FIFO"
    !rst_link[p] & link[p].state = LK_DATA & link[p].lane_count = 0
    & fifo[p].count >= (link[p].lanes4 ? 2 : 1)
  ==>
  begin
    link[p].lane_count := link[p].lanes4 ? 2 : 1;
    for i: 0..1 do
      if i < link[p].lane_count then
        link[p].lane[i] := fifo[p].entry[0];
        for j: 0..DEPTH-2 do
          fifo[p].entry[j] := fifo[p].entry[j + 1];
        endfor;
        undefine fifo[p].entry[DEPTH-1];
        fifo[p].count := fifo[p].count - 1;
      endif;
    endfor;
  end;

  rule "block leaves the lanes"
    !rst_link[p] & link[p].lane_count > 0
  ==>
  begin
    for i: 0..1 do
      if i < link[p].lane_count then
        deliver(p, link[p].lane[i]);
      endif;
    endfor;
    link[p].lane_count := 0;
    undefine link[p].lane;
  end;

endruleset;

-- PHY

ruleset p: port_t do

  rule "PHY sees rate request change"
    hs[p].rate_req != phy[p].req_seen
  ==>
  begin
    phy[p].req_seen := hs[p].rate_req;
    if hs[p].rate_req then
      if phy[p].state != PHY_READY then
        error "rate request rose during an open handshake";
      endif;
      if link[p].state = LK_DATA | link[p].lane_count != 0 | fifo[p].count != 0 then
        error "rate switch started with a block still to leave the lanes";
      endif;
      phy[p].step := hs[p].rate_step;
      phy[p].state := PHY_SWITCH;
      phy[p].lock := false;
    else
      if phy[p].state != PHY_DONE then
        error "rate request fell before switch done";
      endif;
      phy[p].done := false;
      phy[p].state := PHY_READY;
      hs[p].done_seen := false;
      undefine hs[p].rate_step;
    endif;
  end;

  rule "PHY switch done"
    phy[p].state = PHY_SWITCH
  ==>
  begin
    phy[p].state := PHY_DONE;
    phy[p].done := true;
    phy[p].lock := true;
  end;

  rule "PHY switch fails"
    phy[p].state = PHY_SWITCH & switch_failures = 0 & events < EVENTS
  ==>
  begin
    switch_failures := 1;
    events := events + 1;
    phy[p].state := PHY_DONE;
    phy[p].done := true;
    phy[p].lock := false;
  end;

  rule "PHY loses lock"
    phy[p].state = PHY_READY & phy[p].lock & lock_losses = 0 & events < EVENTS
  ==>
  begin
    lock_losses := 1;
    events := events + 1;
    phy[p].lock := false;
  end;

endruleset;

-- training sequencer

ruleset p: port_t do

  rule "sink reports failure"
    !rst_core[p] & seq[p].state = SQ_DATA & sink_failures = 0 & events < EVENTS & !resume_msg[p]
  ==>
  begin
    sink_failures := 1;
    events := events + 1;
    start_hold(p);
  end;

  rule "sequencer sees lock low in data mode"
    !rst_core[p] & seq[p].state = SQ_DATA & !phy[p].lock & !resume_msg[p]
  ==>
  begin
    start_hold(p);
  end;

  -- a lock lost once the re-pacer has resumed is taken in data mode
  rule "sequencer sees lock low after the switch"
    seq[p].state = SQ_CDS & !phy[p].lock & !seq[p].lock_lost
  ==>
  begin
    seq[p].lock_lost := true;
  end;

  rule "sequencer takes closed"
    !rst_core[p] & closed_msg[p]
  ==>
  begin
    closed_msg[p] := false;
    if seq[p].state != SQ_HOLD then
      error "closed reached a sequencer that is not holding";
    endif;
    seq[p].state := SQ_DRAIN;
  end;

  rule "sequencer sees the FIFO empty"
    !rst_core[p] & seq[p].state = SQ_DRAIN & fifo[p].count = 0 & mode_closed(p)
  ==>
  begin
    raise_mode(p, MODE_IDLE, SQ_IDLE);
  end;

  -- each step goes on at the acknowledge's rise, and the fall only closes the handshake
  rule "sequencer sees mode acknowledge rise"
    !rst_core[p] & link[p].ack & !hs[p].ack_seen
  ==>
  begin
    hs[p].ack_seen := true;
    if !hs[p].mode_req then
      error "mode acknowledge rose without a request";
    endif;
    hs[p].mode_req := false;
    switch seq[p].state
    case SQ_IDLE:
      if seq[p].step = LAST_STEP then
        seq[p].state := SQ_STOPPED;
      else
        seq[p].step := seq[p].step + 1;
        seq[p].state := SQ_SWITCH;
        if rate_closed(p) then
          raise_rate(p);
        endif;
      endif;
    case SQ_CDS:
      if seq[p].lock_lost then
        seq[p].state := SQ_DRAIN;
      else
        assert !hold_msg[p] & !resume_msg[p] "resume sent over a pending pulse";
        resume_msg[p] := true;
        seq[p].state := SQ_ENTER;
      endif;
    case SQ_ENTER:
      seq[p].state := SQ_DATA;
    else
      error "mode acknowledge rose outside a mode handshake";
    endswitch;
  end;

  rule "sequencer requests CDS"
    !rst_core[p] & seq[p].state = SQ_CDS & mode_closed(p)
  ==>
  begin
    raise_mode(p, MODE_CDS, SQ_CDS);
  end;

  rule "sequencer requests data mode"
    !rst_core[p] & seq[p].state = SQ_ENTER & mode_closed(p)
  ==>
  begin
    raise_mode(p, MODE_DATA, SQ_ENTER);
  end;

  rule "sequencer requests the rate"
    !rst_core[p] & seq[p].state = SQ_SWITCH & rate_closed(p)
  ==>
  begin
    raise_rate(p);
  end;

  -- the PHY is not reset with the port, so this handshake runs through a port reset
  rule "sequencer sees switch done rise"
    phy[p].done & !hs[p].done_seen
  ==>
  begin
    hs[p].done_seen := true;
    if !hs[p].rate_req | seq[p].state != SQ_SWITCH then
      error "switch done rose outside a rate handshake";
    endif;
    hs[p].rate_req := false;
    if !phy[p].lock then
      if seq[p].step = LAST_STEP then
        seq[p].state := SQ_STOPPED;
      else
        seq[p].step := seq[p].step + 1;
      endif;
    elsif rst_core[p] then
      seq[p].state := SQ_RESET;
      seq[p].need_switch := false;
    else
      seq[p].state := SQ_CDS;
      if mode_closed(p) then
        raise_mode(p, MODE_CDS, SQ_CDS);
      endif;
    endif;
  end;

  rule "sequencer leaves port reset"
    !rst_core[p] & seq[p].state = SQ_RESET
  ==>
  begin
    if seq[p].need_switch then
      raise_mode(p, MODE_IDLE, SQ_IDLE);
    else
      raise_mode(p, MODE_CDS, SQ_CDS);
    endif;
    seq[p].need_switch := false;
  end;

endruleset;

-- joint port reset, released on each side in its own time

ruleset p: port_t do

  rule "port reset asserted"
    port_resets = 0 & events < EVENTS
  ==>
  begin
    port_resets := 1;
    events := events + 1;
    rst_core[p] := true;
    rst_link[p] := true;

    drop_in_flight(p);
    fifo[p].count := 0;
    undefine fifo[p].entry;
    repacer[p].pipe_valid := false;
    undefine repacer[p].pipe;
    link[p].lane_count := 0;
    undefine link[p].lane;

    hs[p].mode_req := false;
    undefine hs[p].mode_value;
    undefine hs[p].mode_lanes4;
    hs[p].ack_seen := false;
    link[p].state := LK_RESET;
    link[p].req_seen := false;
    link[p].ack := false;
    link[p].pending := PEND_NONE;
    undefine link[p].lanes4;

    hold_msg[p] := false;
    closed_msg[p] := false;
    resume_msg[p] := false;
    repacer[p].state := RP_RESET;
    repacer[p].payload_next := false;

    switch seq[p].state
    case SQ_DATA, SQ_CDS, SQ_ENTER:
      seq[p].need_switch := seq[p].lock_lost;
      seq[p].state := SQ_RESET;
    case SQ_HOLD, SQ_DRAIN, SQ_IDLE:
      seq[p].need_switch := true;
      seq[p].state := SQ_RESET;
    endswitch;
    seq[p].lock_lost := false;
  end;

  rule "port reset released in core"
    rst_core[p]
  ==>
  begin
    rst_core[p] := false;
    repacer[p].state := RP_HELD;
  end;

  rule "port reset released in link"
    rst_link[p]
  ==>
  begin
    rst_link[p] := false;
    link[p].state := LK_IDLE;
  end;

endruleset;

-- stream move through the slot allocator

rule "move refused by destination shares"
  move.state = MV_IDLE & moves = 0 & events < EVENTS
==>
begin
  moves := 1;
  events := events + 1;
  move.state := MV_DONE;
end;

ruleset s: stream_t do

  rule "move accepted"
    move.state = MV_IDLE & moves = 0 & events < EVENTS
  ==>
  begin
    moves := 1;
    events := events + 1;
    move.state := MV_RELEASE;
    move.stream := s;
    move.source := owner[s];
    move.dest := owner[s] = 0 ? 1 : 0;
    release_msg[owner[s]][s] := true;
  end;

  ruleset p: port_t do
    rule "allocator takes released"
      released_msg[p][s]
    ==>
    begin
      released_msg[p][s] := false;
      if move.state != MV_RELEASE | move.stream != s | move.source != p then
        error "unexpected release confirmation";
      endif;
      move.state := MV_TAKE;
      take_msg[move.dest][s] := true;
    end;

    rule "allocator takes taken"
      taken_msg[p][s]
    ==>
    begin
      taken_msg[p][s] := false;
      if move.state != MV_TAKE | move.stream != s | move.dest != p then
        error "unexpected take confirmation";
      endif;
      owner[s] := p;
      move.state := MV_DONE;
      undefine move.stream;
      undefine move.source;
      undefine move.dest;
    end;
  endruleset;

endruleset;

rule "all words settled"
  finished()
==>
begin
end;

startstate
begin
  for p: port_t do
    seq[p].state := SQ_DATA;
    seq[p].step := p;
    seq[p].lock_lost := false;
    seq[p].need_switch := false;

    repacer[p].state := RP_RUN;
    repacer[p].payload_next := false;
    for s: stream_t do
      repacer[p].owns[s] := (s = p);
    endfor;
    repacer[p].pipe_valid := false;
    undefine repacer[p].pipe;

    fifo[p].count := 0;
    undefine fifo[p].entry;

    link[p].state := LK_DATA;
    link[p].lanes4 := true;
    link[p].req_seen := false;
    link[p].ack := false;
    link[p].pending := PEND_NONE;
    link[p].lane_count := 0;
    undefine link[p].lane;

    phy[p].state := PHY_READY;
    phy[p].req_seen := false;
    phy[p].done := false;
    phy[p].lock := true;
    phy[p].step := p;

    hs[p].mode_req := false;
    undefine hs[p].mode_value;
    undefine hs[p].mode_lanes4;
    hs[p].ack_seen := false;
    hs[p].rate_req := false;
    undefine hs[p].rate_step;
    hs[p].done_seen := false;

    rst_core[p] := false;
    rst_link[p] := false;
    hold_msg[p] := false;
    closed_msg[p] := false;
    resume_msg[p] := false;
    for s: stream_t do
      release_msg[p][s] := false;
      released_msg[p][s] := false;
      take_msg[p][s] := false;
      taken_msg[p][s] := false;
      last[p][s] := -1;
    endfor;
  endfor;

  for s: stream_t do
    owner[s] := s;
    written[s] := 0;
    read_pointer[s] := 0;
    for n: num_t do
      word[s][n].state := W_NONE;
      undefine word[s][n].port;
    endfor;
  endfor;

  move.state := MV_IDLE;
  undefine move.stream;
  undefine move.source;
  undefine move.dest;

  sink_failures := 0;
  lock_losses := 0;
  switch_failures := 0;
  port_resets := 0;
  moves := 0;
  events := 0;
end;

-- properties

invariant "a stream is owned by at most one port"
  forall s: stream_t do
    !(repacer[0].owns[s] & repacer[1].owns[s])
  endforall;

invariant "rate request only after the link acknowledged idle"
  forall p: port_t do
    hs[p].rate_req -> (seq[p].state = SQ_SWITCH & link[p].state != LK_DATA & link[p].lane_count = 0)
  endforall;

invariant "a held port issues no stream word"
  forall p: port_t do
    (repacer[p].state != RP_RUN & repacer[p].pipe_valid)
    -> (repacer[p].pipe[0].kind != K_WORD & repacer[p].pipe[1].kind != K_WORD)
       | repacer[p].state = RP_CLOSE | repacer[p].state = RP_CLOSE_HEADER
  endforall;

-- reachability of the cases the model is for

cover "switch done with lock"
  exists p: port_t do seq[p].state = SQ_CDS endexists;

cover "second rate request after a failed switch"
  exists p: port_t do seq[p].state = SQ_SWITCH & seq[p].step = 2 & switch_failures = 1 endexists;

cover "port stopped"
  exists p: port_t do seq[p].state = SQ_STOPPED endexists;

cover "port reset during the rate handshake"
  exists p: port_t do seq[p].state = SQ_SWITCH & rst_core[p] endexists;

cover "port reset dropped a word"
  exists s: stream_t do exists n: num_t do word[s][n].state = W_DROPPED endexists endexists;

cover "lock lost after the switch"
  exists p: port_t do seq[p].lock_lost endexists;

cover "stream moved"
  move.state = MV_DONE & moves = 1 & (repacer[1].owns[0] | repacer[0].owns[1]);

cover "move released from a held port"
  exists p: port_t do exists s: stream_t do
    released_msg[p][s] & repacer[p].state != RP_RUN
  endexists endexists;

cover "two-lane data after fallback"
  exists p: port_t do link[p].state = LK_DATA & !link[p].lanes4 & link[p].lane_count = 1 endexists;

cover "rate request while the idle handshake closes"
  exists p: port_t do hs[p].rate_req & hs[p].ack_seen endexists;

cover "CDS request while the rate handshake closes"
  exists p: port_t do hs[p].mode_req & hs[p].mode_value = MODE_CDS & hs[p].done_seen endexists;

cover "FIFO refilled behind the CDS blocks"
  exists p: port_t do link[p].state = LK_CDS & fifo[p].count > 0 endexists;
