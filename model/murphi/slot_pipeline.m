-- Slot-table pipeline of one slice, cycle by cycle, with two circuits

const
  CIRCUITS : 2;
  FRAME : 6;
  QUEUE_DEPTH : 2;
  HOLD_DEPTH : 2;
  EVENT_PORTS : 2;
  COUNTER_MOD : 2;

  -- Commands allowed ahead of a descriptor's command at edge 4, and the
  -- forwarding of a new framer status to a scan event of the same frame
  LATENCY_AHEAD : 0;
  FORWARD_STATUS : true;

  -- slot table
  INGRESS_READ : 0;
  INGRESS_STATUS_READ : 1;
  INGRESS_WRITE : 2;
  INGRESS_COMMAND : 3;
  EGRESS_TX_READ : 0;
  EGRESS_RX_READ : 1;
  EGRESS_TX_WRITE : 2;
  PAIR_READ : 3;
  SIDE_READ : 4;
  PAIR_WRITE : 5;
  COUNTER_CLEAR : 0;
  COUNTER_EVENT_READ : 1;
  COUNTER_EVENT_WRITE : 3;
  COUNTER_HOST_READ : 4;
  ADMISSION : 5;

type
  circuit_t : 0..CIRCUITS-1;
  input_t : 0..CIRCUITS;
  slot_t : 0..FRAME-1;
  count_t : 0..COUNTER_MOD-1;
  memory_t : enum { RX, TX, COUNTER };
  client_t : enum { NOBODY, INGRESS, EGRESS, SCAN, HOST, ALARM, EVENT };
  access_t : enum { PLAIN_READ, RMW_READ, RMW_WRITE, RMW_ABANDON };
  host_t : enum { IDLE, READ_RX, WRITE_RX, READ_TX, WRITE_TX, READ_COUNTER, READ_SUMMARY };
  event_t : enum { NO_EVENT, TO_FIFO, FIFO_FULL };
  visit_t : enum { QUIET, COMMAND_TO_FIFO, COMMAND_FIFO_FULL };
  side_t : enum { UNREAD, FRESH, STALE };
  port_count_t : 0..3;
  port_use_t : array [memory_t] of boolean;
  circuit_flags_t : array [circuit_t] of boolean;

  rmw_t : record
    owner : client_t;
    circuit : circuit_t;
    earlier_frame : boolean;
  end;

  stage_t : record
    valid : boolean;
    circuit : circuit_t;
  end;

var
  slot : slot_t;

  -- open read-modify-writes, one per memory
  rmw : array [memory_t] of rmw_t;

  -- descriptor and control-word pipelines
  ingress : stage_t;
  ingress_status : side_t;
  egress : stage_t;
  egress_rx_read : boolean;
  egress_saw_later_write : boolean;
  event_value : count_t;

  -- scan, and the receive state read for a framer event
  scan_circuit : circuit_t;
  scan_visited : array [circuit_t] of boolean;
  scan_status : side_t;
  alarm_received : side_t;

  -- host port
  host : host_t;
  host_circuit : circuit_t;
  host_started : boolean;
  host_value : count_t;

  -- framer alarm hold
  hold : array [0..HOLD_DEPTH-1] of circuit_t;
  hold_count : 0..HOLD_DEPTH;
  alarm_this_frame : boolean;

  -- command queue
  queue_count : 0..QUEUE_DEPTH;
  descriptor_taken : boolean;
  ready_held : boolean;

  -- one counter and its observer
  counter : array [circuit_t] of count_t;
  owed : array [circuit_t] of count_t;

  -- changed vector, one summary word, and its observer
  changed : array [circuit_t] of boolean;
  unreported : array [circuit_t] of boolean;


procedure access(var used : port_use_t;
                 memory : memory_t; client : client_t; circuit : circuit_t; kind : access_t);
begin
  if kind != RMW_ABANDON then
    if used[memory] then
      error "two accesses to one single-port memory in one cycle";
    endif;
    used[memory] := true;
  endif;

  switch kind
  case RMW_READ:
    if rmw[memory].owner != NOBODY then
      error "read-modify-write starts before the previous one has written";
    endif;
    rmw[memory].owner := client;
    rmw[memory].circuit := circuit;
    rmw[memory].earlier_frame := false;
  case RMW_WRITE, RMW_ABANDON:
    if rmw[memory].owner != client | rmw[memory].circuit != circuit then
      error "write by a client that does not own the memory";
    endif;
    if kind = RMW_WRITE & memory = RX & egress.valid & !egress_rx_read
       & egress.circuit = circuit & !rmw[memory].earlier_frame then
      egress_saw_later_write := true;
    endif;
    rmw[memory].owner := NOBODY;
    undefine rmw[memory].circuit;
    undefine rmw[memory].earlier_frame;
  else
  endswitch;
end;

procedure raise_event(var ports : port_count_t; circuit : circuit_t; kind : event_t;
                      var set_now : circuit_flags_t);
begin
  switch kind
  case TO_FIFO:
    ports := ports + 1;
    if ports > EVENT_PORTS then
      error "more events in one cycle than the event FIFO takes";
    endif;
  case FIFO_FULL:
    set_now[circuit] := true;
  else
  endswitch;
end;

function command_room() : boolean;
begin
  return queue_count < QUEUE_DEPTH;
end;

function descriptor_ready() : boolean;
var
  in_flight : 0..1;
begin
  if ingress.valid then
    in_flight := 1;
  else
    in_flight := 0;
  endif;
  return slot = ADMISSION & queue_count + in_flight + 2 <= QUEUE_DEPTH;
end;

function cwreq_ready() : boolean;
begin
  return slot = ADMISSION;
end;

-- A host TX read needs the scan's tx_state slot in s4, so the scan skips the frame
function scan_takes_pair() : boolean;
begin
  return host != READ_TX;
end;

procedure host_done();
begin
  host := IDLE;
  undefine host_circuit;
  host_started := false;
  undefine host_value;
end;


-- One clock cycle. Reads come first, then the writes taken at the edge that
-- ends the cycle. At the end of s5 the framer update is ordered ahead of the
-- scan and host writes of rx_state.

procedure cycle(fr_ready : boolean;
                new_host : host_t; new_host_circuit : circuit_t;
                alarm_in : input_t;
                desc_in : input_t; cwreq_in : input_t;
                scan_visit : visit_t;
                ingress_event : event_t; alarm_event : event_t);
var
  used : port_use_t;
  set_now : circuit_flags_t;
  ports : port_count_t;
  pushes : 0..2;
  alarm_circuit : circuit_t;
  scan_event : event_t;
  desc_ready : boolean;
  cw_ready : boolean;
begin
  desc_ready := descriptor_ready();
  cw_ready := cwreq_ready();
  for memory : memory_t do
    used[memory] := false;
  endfor;
  for circuit : circuit_t do
    set_now[circuit] := false;
  endfor;
  ports := 0;
  pushes := 0;

  -- rx_state reads
  if slot = INGRESS_READ & ingress.valid then
    access(used, RX, INGRESS, ingress.circuit, RMW_READ);
  endif;

  if slot = EGRESS_RX_READ & egress.valid then
    access(used, RX, EGRESS, egress.circuit, PLAIN_READ);
    if rmw[RX].owner != NOBODY & rmw[RX].circuit = egress.circuit & rmw[RX].earlier_frame then
      error "control word misses a LOPS update of an earlier frame";
    endif;
    if egress_saw_later_write then
      error "control word sees a LOPS update of a later descriptor";
    endif;
    egress_rx_read := true;
  endif;

  if slot = PAIR_READ then
    if host = WRITE_RX & !host_started then
      access(used, RX, HOST, host_circuit, RMW_READ);
      host_started := true;
    elsif scan_takes_pair() then
      access(used, RX, SCAN, scan_circuit, RMW_READ);
      scan_status := UNREAD;
    endif;
  endif;

  if slot = SIDE_READ then
    if rmw[TX].owner = ALARM then
      access(used, RX, ALARM, rmw[TX].circuit, PLAIN_READ);
      alarm_received := FRESH;
    elsif host = READ_RX then
      access(used, RX, HOST, host_circuit, PLAIN_READ);
      host_done();
    endif;
  endif;

  -- tx_state reads
  if slot = EGRESS_TX_READ & egress.valid then
    access(used, TX, EGRESS, egress.circuit, RMW_READ);
  endif;

  if slot = INGRESS_STATUS_READ & ingress.valid then
    access(used, TX, INGRESS, ingress.circuit, PLAIN_READ);
    ingress_status := FRESH;
  endif;

  if slot = PAIR_READ then
    if hold_count > 0 then
      access(used, TX, ALARM, hold[0], RMW_READ);
      alarm_received := UNREAD;
    elsif host = WRITE_TX & !host_started then
      access(used, TX, HOST, host_circuit, RMW_READ);
      host_started := true;
    endif;
  endif;

  if slot = SIDE_READ then
    if rmw[RX].owner = SCAN then
      access(used, TX, SCAN, scan_circuit, PLAIN_READ);
      scan_status := FRESH;
    elsif host = READ_TX then
      access(used, TX, HOST, host_circuit, PLAIN_READ);
      host_done();
    endif;
  endif;

  -- counter reads
  if slot = COUNTER_EVENT_READ & ingress.valid then
    access(used, COUNTER, EVENT, ingress.circuit, RMW_READ);
    event_value := counter[ingress.circuit];
  endif;

  if slot = COUNTER_HOST_READ & host = READ_COUNTER & !host_started then
    access(used, COUNTER, HOST, host_circuit, RMW_READ);
    host_value := counter[host_circuit];
    owed[host_circuit] := (owed[host_circuit] + COUNTER_MOD - host_value) % COUNTER_MOD;
    host_started := true;
  endif;

  -- tx_state writes
  if slot = EGRESS_TX_WRITE & egress.valid then
    access(used, TX, EGRESS, egress.circuit, RMW_WRITE);
    if !egress_rx_read then
      error "control word answered without reading the LOPS state";
    endif;
    egress.valid := false;
    undefine egress.circuit;
    egress_rx_read := false;
    egress_saw_later_write := false;
  endif;

  if slot = PAIR_WRITE then
    if rmw[TX].owner = ALARM then
      alarm_circuit := hold[0];
      access(used, TX, ALARM, alarm_circuit, RMW_WRITE);
      if alarm_event != NO_EVENT & alarm_received != FRESH then
        error "framer event without the receive state";
      endif;
      raise_event(ports, alarm_circuit, alarm_event, set_now);
      undefine alarm_received;

      -- The new status reaches an event that read the old one
      if ingress.valid & ingress_status = FRESH & ingress.circuit = alarm_circuit then
        ingress_status := STALE;
      endif;
      if rmw[RX].owner = SCAN & scan_status = FRESH & scan_circuit = alarm_circuit
         & !FORWARD_STATUS then
        scan_status := STALE;
      endif;

      if hold_count > 1 then
        hold[0] := hold[1];
      endif;
      hold_count := hold_count - 1;
      undefine hold[hold_count];
    elsif rmw[TX].owner = HOST then
      access(used, TX, HOST, host_circuit, RMW_WRITE);
      host_done();
    endif;
  endif;

  -- rx_state writes
  if slot = INGRESS_WRITE & ingress.valid then
    access(used, RX, INGRESS, ingress.circuit, RMW_WRITE);
    if ingress_event != NO_EVENT & ingress_status != FRESH then
      error "descriptor event carries a stale framer status";
    endif;
    raise_event(ports, ingress.circuit, ingress_event, set_now);
  endif;

  if slot = PAIR_WRITE then
    if rmw[RX].owner = HOST then
      access(used, RX, HOST, host_circuit, RMW_WRITE);
      host_done();
    elsif rmw[RX].owner = SCAN & scan_visit != QUIET & !command_room() then
      -- No room: the visit is dropped and the same circuit is visited next frame
      access(used, RX, SCAN, scan_circuit, RMW_ABANDON);
      undefine scan_status;
    elsif rmw[RX].owner = SCAN then
      access(used, RX, SCAN, scan_circuit, RMW_WRITE);
      scan_visited[scan_circuit] := true;
      if scan_visit != QUIET then
        if scan_status != FRESH then
          error "scan event carries a stale framer status";
        endif;
        scan_event := scan_visit = COMMAND_TO_FIFO ? TO_FIFO : FIFO_FULL;
        raise_event(ports, scan_circuit, scan_event, set_now);
        pushes := pushes + 1;
      endif;
      undefine scan_status;
      if scan_circuit = CIRCUITS - 1 then
        for circuit : circuit_t do
          if !scan_visited[circuit] then
            error "scan pass skipped a circuit";
          endif;
          scan_visited[circuit] := false;
        endfor;
        scan_circuit := 0;
      else
        scan_circuit := scan_circuit + 1;
      endif;
    endif;
  endif;

  -- counter writes
  if slot = COUNTER_CLEAR & rmw[COUNTER].owner = HOST then
    access(used, COUNTER, HOST, host_circuit, RMW_WRITE);
    counter[host_circuit] := 0;
    host_done();
  endif;

  if slot = COUNTER_EVENT_WRITE & ingress.valid then
    access(used, COUNTER, EVENT, ingress.circuit, RMW_WRITE);
    counter[ingress.circuit] := (event_value + 1) % COUNTER_MOD;
    owed[ingress.circuit] := (owed[ingress.circuit] + 1) % COUNTER_MOD;
    undefine event_value;
  endif;

  -- Descriptor command. With fr_cmd_ready high since the transfer, no
  -- command may stand ahead of it, so it is presented at edge 4.
  if slot = INGRESS_COMMAND & ingress.valid then
    if ready_held & queue_count - (fr_ready & queue_count > 0 ? 1 : 0) > LATENCY_AHEAD then
      error "descriptor command presented later than the latency allows";
    endif;
    pushes := pushes + 1;
    ingress.valid := false;
    undefine ingress.circuit;
    undefine ingress_status;
  endif;
  if !fr_ready | !ingress.valid then
    ready_held := false;
  endif;

  -- Summary word: the read returns the bits before this edge, and a bit set
  -- at the edge of the read stays set
  if host = READ_SUMMARY then
    for circuit : circuit_t do
      if changed[circuit] then
        unreported[circuit] := false;
      endif;
      changed[circuit] := set_now[circuit];
    endfor;
    host_done();
  else
    for circuit : circuit_t do
      changed[circuit] := changed[circuit] | set_now[circuit];
    endfor;
  endif;
  for circuit : circuit_t do
    if set_now[circuit] then
      unreported[circuit] := true;
    endif;
  endfor;

  -- command queue
  if fr_ready & queue_count > 0 then
    queue_count := queue_count - 1;
  endif;
  if queue_count + pushes > QUEUE_DEPTH then
    error "command queue overflow, a command is lost";
  endif;
  queue_count := queue_count + pushes;

  -- admission
  descriptor_taken := false;
  if slot = ADMISSION then
    if queue_count = QUEUE_DEPTH & !cw_ready then
      error "control-word requests stopped by the command queue";
    endif;
    for memory : memory_t do
      if rmw[memory].owner != NOBODY then
        rmw[memory].earlier_frame := true;
      endif;
    endfor;
  endif;
  if desc_in < CIRCUITS & desc_ready then
    ingress.valid := true;
    ingress.circuit := desc_in;
    ingress_status := UNREAD;
    descriptor_taken := true;
    ready_held := true;
  endif;
  if cwreq_in < CIRCUITS & cw_ready then
    egress.valid := true;
    egress.circuit := cwreq_in;
    egress_rx_read := false;
    egress_saw_later_write := false;
  endif;

  -- Framer updates, at most one a frame, about twice the framer's rate
  if alarm_in < CIRCUITS then
    if hold_count = HOLD_DEPTH then
      error "framer update dropped at the framer's rate";
    endif;
    hold[hold_count] := alarm_in;
    hold_count := hold_count + 1;
    alarm_this_frame := true;
  endif;
  if slot = ADMISSION then
    alarm_this_frame := false;
  endif;

  -- host port
  if host = IDLE & new_host != IDLE then
    host := new_host;
    host_circuit := new_host_circuit;
    host_started := false;
  endif;

  slot := (slot + 1) % FRAME;
end;


ruleset fr_ready : boolean; new_host : host_t; new_host_circuit : circuit_t;
        alarm_in : input_t; ingress_event : event_t do
  rule "clock"
    slot != ADMISSION
    & (fr_ready | queue_count > 0)
    & (new_host != IDLE & new_host != READ_SUMMARY | new_host_circuit = 0)
    & (host = IDLE | new_host = IDLE)
    & (alarm_in = CIRCUITS | !alarm_this_frame)
    & (ingress_event = NO_EVENT | slot = INGRESS_WRITE & ingress.valid)
  ==>
  begin
    cycle(fr_ready, new_host, new_host_circuit, alarm_in, CIRCUITS, CIRCUITS,
          QUIET, ingress_event, NO_EVENT);
  end;
end;

ruleset fr_ready : boolean; alarm_in : input_t; desc_in : input_t; cwreq_in : input_t;
        scan_visit : visit_t; alarm_event : event_t do
  rule "admission clock"
    slot = ADMISSION
    & (fr_ready | queue_count > 0)
    & (alarm_in = CIRCUITS | !alarm_this_frame)
    & (scan_visit = QUIET | rmw[RX].owner = SCAN)
    & (alarm_event = NO_EVENT | rmw[TX].owner = ALARM)
  ==>
  begin
    cycle(fr_ready, IDLE, 0, alarm_in, desc_in, cwreq_in,
          scan_visit, NO_EVENT, alarm_event);
  end;
end;


startstate
begin
  slot := 0;
  for memory : memory_t do
    rmw[memory].owner := NOBODY;
    undefine rmw[memory].circuit;
    undefine rmw[memory].earlier_frame;
  endfor;
  ingress.valid := false;
  undefine ingress.circuit;
  undefine ingress_status;
  egress.valid := false;
  undefine egress.circuit;
  egress_rx_read := false;
  egress_saw_later_write := false;
  undefine event_value;
  scan_circuit := 0;
  undefine scan_status;
  undefine alarm_received;
  for circuit : circuit_t do
    scan_visited[circuit] := false;
    counter[circuit] := 0;
    owed[circuit] := 0;
    changed[circuit] := false;
    unreported[circuit] := false;
  endfor;
  host := IDLE;
  undefine host_circuit;
  host_started := false;
  undefine host_value;
  undefine hold;
  hold_count := 0;
  alarm_this_frame := false;
  queue_count := 0;
  descriptor_taken := false;
  ready_held := false;
end;


invariant "clear-on-read loses no increment and counts none twice"
  forall circuit : circuit_t do
    rmw[COUNTER].owner = HOST & rmw[COUNTER].circuit = circuit
      ? (counter[circuit] + COUNTER_MOD - host_value) % COUNTER_MOD = owed[circuit]
      : counter[circuit] = owed[circuit]
  endforall;

invariant "a changed bit is returned or left set"
  forall circuit : circuit_t do
    unreported[circuit] -> changed[circuit]
  endforall;

liveness "descriptor admission resumes"
  descriptor_taken;

liveness "host request completes"
  host = IDLE;
