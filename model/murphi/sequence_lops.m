-- Sequence checking and LOPS hysteresis of one circuit

-- The sequence space is cut from 2^16 to 8 numbers. The windows keep the
-- relation of the full design, where the gap window is one less than the late
-- window (255 and 256), so that a stray and its mirror image are both strays.
-- The run count is cut from 7 bits to 2 and the runs from 1..127 to 1..3.
const
  SEQ_MOD : 8;
  GAP_MAX : 2;
  LATE_MAX : 3;
  RUN_MAX : 3;
  LIMIT_MAX : 3;
  NETWORK_SLOTS : 2;
  QUEUE_DEPTH : 2;

  -- Switches for the variants that make model runs to see the checks fail.
  -- The two CHECK switches test wording of the specification still open.
  ADD_GAP : false;
  CHECK_GAP_EXIT : false;
  CHECK_HOST_WRITE : false;

type
  seq_t : 0..SEQ_MOD-1;
  run_t : 0..RUN_MAX;
  limit_t : 1..LIMIT_MAX;
  slot_t : scalarset(NETWORK_SLOTS);
  queue_index_t : 0..QUEUE_DEPTH-1;
  verdict_t : enum { IN_ORDER, GAP, LATE, STRAY, MALFORMED };

  packet_t : record
    valid : boolean;
    seq : seq_t;
  end;

  command_t : record
    ais : boolean;
    scan : boolean;
    after_write : boolean;
  end;

var
  -- sender and network
  next_send : seq_t;
  network : array [slot_t] of packet_t;

  -- receive state of the circuit, expected sequence number always 0
  lops : boolean;
  idle : boolean;
  run : run_t;
  entry_run : limit_t;
  exit_run : limit_t;

  -- aging
  tick_pending : boolean;
  pass_ticked : boolean;
  visit_due : boolean;

  -- command queue and the framer's view
  queue : array [queue_index_t] of command_t;
  queue_count : 0..QUEUE_DEPTH;
  framer_ais : boolean;
  host_wrote : boolean;

  -- observers
  silent : 0..LIMIT_MAX+1;
  good : 0..LIMIT_MAX;


function distance(later : seq_t; earlier : seq_t) : seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function classify(seq : seq_t; expected : seq_t; malformed : boolean) : verdict_t;
var
  ahead : seq_t;
begin
  if malformed then
    return MALFORMED;
  endif;
  ahead := distance(seq, expected);
  if ahead = 0 then
    return IN_ORDER;
  elsif ahead <= GAP_MAX then
    return GAP;
  elsif SEQ_MOD - ahead <= LATE_MAX then
    return LATE;
  else
    return STRAY;
  endif;
end;

function gap_enters(count : run_t; gap : seq_t; limit : limit_t) : boolean;
begin
  if ADD_GAP then
    return count + gap >= limit;
  elsif count >= gap then
    return count >= limit;
  else
    return gap >= limit;
  endif;
end;

function increment(count : run_t) : run_t;
begin
  if count = RUN_MAX then
    return RUN_MAX;
  else
    return count + 1;
  endif;
end;

function admission_room() : boolean;
begin
  return queue_count + 2 <= QUEUE_DEPTH;
end;

procedure push(ais : boolean; scan : boolean);
begin
  if queue_count = QUEUE_DEPTH then
    error "command queue overflow, a command is lost";
  endif;
  queue[queue_count].ais := ais;
  queue[queue_count].scan := scan;
  queue[queue_count].after_write := scan & host_wrote;
  queue_count := queue_count + 1;
  host_wrote := false;
end;

-- Every stored sequence number is kept relative to the expected one, so the
-- expected number is always 0. The rules use only differences modulo 8, so
-- this rotation loses no behaviour and divides the states by 8.
procedure resynchronize(expected : seq_t);
begin
  next_send := distance(next_send, expected);
  for slot : slot_t do
    if network[slot].valid then
      network[slot].seq := distance(network[slot].seq, expected);
    endif;
  endfor;
end;

procedure receive(seq : seq_t; malformed : boolean; injected : boolean);
var
  verdict : verdict_t;
  gap : seq_t;
  missing_run : boolean;
begin
  verdict := classify(seq, 0, malformed);
  gap := seq;
  missing_run := gap >= entry_run | silent >= entry_run + 1;

  -- The packet that was in order before an injected stray must come back as a stray
  if injected & verdict = STRAY then
    assert classify(0, (seq + 1) % SEQ_MOD, false) = STRAY
      "the in-order packet after a stray is not played";
  endif;

  if verdict = LATE | verdict = MALFORMED then
    push(lops, false);
  else
    resynchronize((seq + 1) % SEQ_MOD);
    idle := false;
    if !lops then
      if verdict = GAP & gap_enters(run, gap, entry_run) then
        assert missing_run "LOPS entered on fewer missing packets than the entry run";
        lops := true;
        good := 0;
        silent := 0;
      elsif verdict = GAP then
        assert !missing_run "LOPS not entered after a run of missing packets";
      endif;
      run := 0;
    elsif verdict = GAP then
      run := 1;
      good := 1;
      if CHECK_GAP_EXIT then
        assert good < exit_run "good run reached but LOPS not left";
      endif;
    else
      run := increment(run);
      if good < LIMIT_MAX then
        good := good + 1;
      endif;
      if run >= exit_run then
        assert good >= exit_run "LOPS left before a run of good packets";
        lops := false;
        run := 0;
        good := 0;
      else
        assert good < exit_run "good run reached but LOPS not left";
      endif;
    endif;
    silent := 0;
    push(lops, false);
  endif;
end;


-- Sender and network

ruleset slot : slot_t do
  rule "send"
    !network[slot].valid
  ==>
  begin
    network[slot].valid := true;
    network[slot].seq := next_send;
    next_send := (next_send + 1) % SEQ_MOD;
  end;

  rule "deliver"
    network[slot].valid & admission_room()
  ==>
  begin
    receive(network[slot].seq, false, false);
    network[slot].valid := false;
    undefine network[slot].seq;
  end;

  rule "deliver malformed"
    network[slot].valid & admission_room()
  ==>
  begin
    receive(network[slot].seq, true, false);
    network[slot].valid := false;
    undefine network[slot].seq;
  end;

  rule "duplicate"
    network[slot].valid & admission_room()
  ==>
  begin
    receive(network[slot].seq, false, false);
  end;
end;

rule "lose"
  true
==>
begin
  next_send := (next_send + 1) % SEQ_MOD;
end;

ruleset seq : seq_t do
  rule "injected number"
    admission_room()
  ==>
  begin
    receive(seq, false, true);
  end;
end;


-- Aging ticks and scan

rule "aging tick"
  !tick_pending
==>
begin
  tick_pending := true;
end;

rule "pass start"
  !visit_due
==>
begin
  pass_ticked := tick_pending;
  tick_pending := false;
  visit_due := true;
end;

rule "scan visit"
  visit_due
==>
var
  next_idle : boolean;
  next_lops : boolean;
  next_run : run_t;
begin
  next_idle := idle;
  next_lops := lops;
  next_run := run;
  if pass_ticked then
    if !idle then
      next_idle := true;
    elsif !lops then
      next_run := increment(run);
      if next_run >= entry_run then
        next_lops := true;
        next_run := 0;
      endif;
    else
      next_run := 0;
    endif;
  endif;

  -- A visit that needs a command and finds no room is retried in the next frame
  if next_lops = lops | queue_count < QUEUE_DEPTH then
    if pass_ticked & !lops & silent < LIMIT_MAX + 1 then
      silent := silent + 1;
    endif;
    if pass_ticked & idle & lops then
      good := 0;
    endif;
    if next_lops & !lops then
      assert silent >= entry_run + 1 "LOPS entered by the scan before the entry run";
      good := 0;
      silent := 0;
      push(true, true);
    elsif !lops & idle & pass_ticked then
      assert silent < entry_run + 1 "silent circuit not taken into LOPS";
    endif;
    idle := next_idle;
    lops := next_lops;
    run := next_run;
    visit_due := false;
  endif;
end;


-- Host writes

-- A write of RX sets the expected number and clears LOPS, the idle flag and
-- the run count. It sends no command. Writes that disable the circuit are
-- left out.
ruleset expected : seq_t do
  rule "RX write"
    true
  ==>
  begin
    resynchronize(expected);
    lops := false;
    idle := false;
    run := 0;
    silent := 0;
    good := 0;
    host_wrote := true;
  end;
end;

ruleset new_entry : limit_t; new_exit : limit_t do
  rule "profile write"
    entry_run != new_entry | exit_run != new_exit
  ==>
  begin
    entry_run := new_entry;
    exit_run := new_exit;
  end;
end;


-- Framer

rule "framer takes command"
  queue_count > 0
==>
begin
  if queue[0].scan & !queue[0].ais then
    error "scan command for a LOPS exit";
  endif;
  if queue[0].scan & framer_ais & !queue[0].after_write then
    error "scan command that changes nothing";
  endif;
  framer_ais := queue[0].ais;
  for index : queue_index_t do
    if index + 1 < queue_count then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;


startstate
begin
  next_send := 0;
  for slot : slot_t do
    network[slot].valid := false;
    undefine network[slot].seq;
  endfor;
  lops := false;
  idle := false;
  run := 0;
  entry_run := 2;
  exit_run := 2;
  tick_pending := false;
  pass_ticked := false;
  visit_due := false;
  undefine queue;
  queue_count := 0;
  framer_ais := false;
  host_wrote := false;
  silent := 0;
  good := 0;
end;


invariant "run count below saturation"
  run < RUN_MAX;

invariant "framer view matches the LOPS state once the queue is empty"
  queue_count = 0 & (CHECK_HOST_WRITE | !host_wrote) -> framer_ais = lops;

invariant "good run only counted in LOPS"
  !lops -> good = 0;

liveness "LOPS can always be left"
  !lops;
