-- Host-link message protocol: register requests, table uploads, interrupts, flow control and resets

const
  ENTRIES : 2;
  HOST_OPS : 4;
  UPLOADS : 2;
  DIRECT : 3;
  FIFO_DEPTH : 2;
  HOST_REQUESTS : 2;
  RESETS : 1;

  -- The planted-bug run sets this false
  QUEUE_OWNS_TABLE : true;

type
  entry_t : 0..ENTRIES - 1;
  version_t : 0..DIRECT;
  count_t : 0..HOST_OPS;
  half_t : 0..1;
  table_t : array [entry_t] of version_t;

  packet_kind : enum { P_WRITE_ENTRY, P_COMMIT, P_READ_STATUS, P_CLEAR_IRQ, P_BAD, P_UPLOAD };
  host_packet : record
    kind : packet_kind;
    entry : entry_t;
    version : version_t;
    clear_upload : boolean;
    clear_drop : boolean;
  end;

  answer_kind : enum { A_ACK, A_STATUS, A_IRQ };
  outcome_t : enum { O_DONE, O_UNKNOWN, O_NOT_READY, O_REJECTED, O_PACKET_ERROR };
  result_t : enum { R_DONE, R_PENDING, R_RESET };
  answer : record
    kind : answer_kind;
    outcome : outcome_t;
    result : result_t;
    irq_upload : boolean;
    irq_drop : boolean;
  end;

  bus_op : enum { OP_WRITE_ENTRY, OP_COMMIT, OP_READ_STATUS };
  bus_state_t : enum { BUS_IDLE, BUS_FLIGHT, BUS_ANSWER, BUS_CUT };
  requester_t : enum { FROM_REGISTER, FROM_QUEUE };

  queue_phase_t : enum { Q_IDLE, Q_CHECK, Q_COPY, Q_COMMIT, Q_POLL, Q_REPORT };
  mode_t : enum { BUS_READ, TO_WRITE, BUS_WRITE, TO_READ };

  fifo_index : 0..FIFO_DEPTH - 1;
  fifo_count : 0..FIFO_DEPTH;

var
  -- Host software
  ops : count_t;
  uploads : 0..UPLOADS;
  host_waiting : 0..HOST_REQUESTS;
  host_upload : boolean;
  host_irq : boolean;
  host_irq_upload : boolean;
  host_irq_drop : boolean;

  -- Bridge FIFOs and shared bus
  down : array [fifo_index] of host_packet;
  down_count : fifo_count;
  up : array [fifo_index] of answer;
  up_count : fifo_count;
  mode : mode_t;

  -- Register engine
  register_busy : boolean;
  register_packet : host_packet;
  register_done : boolean;
  register_outcome : outcome_t;

  -- Curve queue
  queue_phase : queue_phase_t;
  queue_version : version_t;
  queue_entry : entry_t;
  queue_live : half_t;
  queue_result : result_t;

  -- Register bus towards proc
  bus : bus_state_t;
  bus_from : requester_t;
  bus_operation : bus_op;
  bus_entry : entry_t;
  bus_version : version_t;
  bus_live : half_t;
  bus_pending : boolean;
  bus_outcome : outcome_t;
  proc_seen_up : boolean;

  -- Interrupts in the host link
  irq_upload : boolean;
  irq_drop : boolean;
  irq_armed : boolean;
  event_in_flight : boolean;

  -- Reset budget, so that liveness is not met by resets alone
  link_resets : 0..RESETS;
  proc_resets : 0..RESETS;

  -- Processing domain
  proc_up : boolean;
  live : half_t;
  pending : boolean;
  load_next : 0..ENTRIES;
  broken : boolean;
  half : array [half_t] of table_t;

-- Helpers
procedure push_up(a : answer);
begin
  assert up_count < FIFO_DEPTH "answer pushed into a full bridge FIFO";
  up[up_count] := a;
  up_count := up_count + 1;
end;

procedure pop_down();
begin
  for i : fifo_index do
    if i < FIFO_DEPTH - 1 then
      down[i] := down[i + 1];
    end;
  end;
  undefine down[FIFO_DEPTH - 1];
  down_count := down_count - 1;
end;

procedure pop_up();
begin
  for i : fifo_index do
    if i < FIFO_DEPTH - 1 then
      up[i] := up[i + 1];
    end;
  end;
  undefine up[FIFO_DEPTH - 1];
  up_count := up_count - 1;
end;

procedure send_down(kind : packet_kind; entry : entry_t; version : version_t);
begin
  down[down_count].kind := kind;
  down[down_count].entry := entry;
  down[down_count].version := version;
  undefine down[down_count].clear_upload;
  undefine down[down_count].clear_drop;
  down_count := down_count + 1;
  ops := ops + 1;
end;

procedure clear_link();
begin
  for i : fifo_index do
    undefine down[i];
    undefine up[i];
  end;
  down_count := 0;
  up_count := 0;
  mode := BUS_READ;
  register_busy := false;
  undefine register_packet;
  register_done := false;
  undefine register_outcome;
  queue_phase := Q_IDLE;
  undefine queue_version;
  undefine queue_entry;
  undefine queue_live;
  undefine queue_result;
  bus := BUS_IDLE;
  undefine bus_from;
  undefine bus_operation;
  undefine bus_entry;
  undefine bus_version;
  undefine bus_live;
  undefine bus_pending;
  undefine bus_outcome;
  proc_seen_up := false;
  irq_upload := false;
  irq_drop := false;
  irq_armed := true;
  event_in_flight := false;
end;

function table_of(v : version_t) : table_t;
var t : table_t;
begin
  for i : entry_t do t[i] := v; end;
  return t;
end;

function register_answer(o : outcome_t) : answer;
var a : answer;
begin
  a.kind := A_ACK;
  a.outcome := o;
  undefine a.result;
  undefine a.irq_upload;
  undefine a.irq_drop;
  return a;
end;

-- Start
startstate "configuration"
  ops := 0;
  uploads := 0;
  host_waiting := 0;
  host_upload := false;
  host_irq := false;
  host_irq_upload := false;
  host_irq_drop := false;
  clear_link();
  link_resets := 0;
  proc_resets := 0;
  proc_up := true;
  live := 0;
  pending := false;
  load_next := 0;
  broken := false;
  for h : half_t do half[h] := table_of(0); end;
end;

-- Host software sends
rule "host writes a table entry"
  ops < HOST_OPS & down_count < FIFO_DEPTH & host_waiting < HOST_REQUESTS
==>
begin
  host_waiting := host_waiting + 1;
  send_down(P_WRITE_ENTRY, 0, DIRECT);
end;

rule "host writes the next table entry"
  ops < HOST_OPS & down_count < FIFO_DEPTH & host_waiting < HOST_REQUESTS
==>
begin
  host_waiting := host_waiting + 1;
  send_down(P_WRITE_ENTRY, 1, DIRECT);
end;

rule "host commits"
  ops < HOST_OPS & down_count < FIFO_DEPTH & host_waiting < HOST_REQUESTS
==>
begin
  host_waiting := host_waiting + 1;
  send_down(P_COMMIT, 0, 0);
end;

rule "host sends a packet that fails its check"
  ops < HOST_OPS & down_count < FIFO_DEPTH & host_waiting < HOST_REQUESTS
==>
begin
  host_waiting := host_waiting + 1;
  send_down(P_BAD, 0, 0);
end;

rule "host uploads through the curve queue"
  ops < HOST_OPS & down_count < FIFO_DEPTH & !host_upload & uploads < UPLOADS
==>
begin
  uploads := uploads + 1;
  host_upload := true;
  send_down(P_UPLOAD, 0, uploads);
end;

rule "host clears the interrupt"
  host_irq & down_count < FIFO_DEPTH & host_waiting < HOST_REQUESTS
==>
begin
  host_waiting := host_waiting + 1;
  host_irq := false;
  down[down_count].kind := P_CLEAR_IRQ;
  undefine down[down_count].entry;
  undefine down[down_count].version;
  down[down_count].clear_upload := host_irq_upload;
  down[down_count].clear_drop := host_irq_drop;
  down_count := down_count + 1;
end;

-- Host software receives
rule "host reads an answer"
  up_count > 0
==>
var a : answer;
begin
  a := up[0];
  pop_up();
  switch a.kind
  case A_ACK:
    assert host_waiting > 0 "register acknowledge with no request outstanding";
    host_waiting := host_waiting - 1;
  case A_STATUS:
    assert host_upload "status descriptor with no upload outstanding";
    host_upload := false;
  case A_IRQ:
    assert !host_irq "interrupt resent before the host cleared it";
    assert a.irq_upload | a.irq_drop "interrupt with an empty cause bitmap";
    host_irq := true;
    host_irq_upload := a.irq_upload;
    host_irq_drop := a.irq_drop;
  end;
end;

-- Bridge bus turnaround
rule "bridge turns the bus to transmit"
  mode = BUS_READ & (up_count < FIFO_DEPTH)
==>
begin
  mode := TO_WRITE;
end;

rule "bridge bus released by the FIFO chip"
  mode = TO_WRITE
==>
begin
  mode := BUS_WRITE;
end;

rule "bridge turns the bus to receive"
  mode = BUS_WRITE
==>
begin
  mode := TO_READ;
end;

rule "bridge bus released by the FPGA"
  mode = TO_READ
==>
begin
  mode := BUS_READ;
end;

-- Receiver and dispatch
rule "receiver takes a register packet"
  mode = BUS_READ & down_count > 0 & down[0].kind != P_UPLOAD & !register_busy
==>
begin
  register_packet := down[0];
  register_busy := true;
  register_done := false;
  pop_down();
  if register_packet.kind = P_BAD then
    register_done := true;
    register_outcome := O_PACKET_ERROR;
    irq_drop := true;
  elsif register_packet.kind = P_CLEAR_IRQ then
    register_done := true;
    register_outcome := O_DONE;
    if register_packet.clear_upload then irq_upload := false; end;
    if register_packet.clear_drop then irq_drop := false; end;
    irq_armed := true;
  end;
end;

rule "receiver takes an upload descriptor"
  mode = BUS_READ & down_count > 0 & down[0].kind = P_UPLOAD & queue_phase = Q_IDLE
==>
begin
  queue_version := down[0].version;
  pop_down();
  queue_phase := Q_CHECK;
end;

-- Register bus arbitration
procedure issue(from : requester_t; operation : bus_op; entry : entry_t; version : version_t);
begin
  bus_from := from;
  bus_operation := operation;
  bus_entry := entry;
  bus_version := version;
  if !proc_seen_up then
    bus := BUS_ANSWER;
    bus_outcome := O_NOT_READY;
  else
    bus := BUS_FLIGHT;
  end;
end;

rule "register engine issues"
  register_busy & !register_done & bus = BUS_IDLE
==>
begin
  if QUEUE_OWNS_TABLE & queue_phase != Q_IDLE & register_packet.kind != P_READ_STATUS then
    register_done := true;
    register_outcome := O_REJECTED;
  elsif register_packet.kind = P_WRITE_ENTRY then
    issue(FROM_REGISTER, OP_WRITE_ENTRY, register_packet.entry, register_packet.version);
  elsif register_packet.kind = P_COMMIT then
    issue(FROM_REGISTER, OP_COMMIT, 0, 0);
  else
    issue(FROM_REGISTER, OP_READ_STATUS, 0, 0);
  end;
end;

rule "curve queue issues"
  (queue_phase = Q_CHECK | queue_phase = Q_COPY | queue_phase = Q_COMMIT | queue_phase = Q_POLL)
  & bus = BUS_IDLE
==>
begin
  switch queue_phase
  case Q_CHECK, Q_POLL:
    issue(FROM_QUEUE, OP_READ_STATUS, 0, 0);
  case Q_COPY:
    issue(FROM_QUEUE, OP_WRITE_ENTRY, queue_entry, queue_version);
  case Q_COMMIT:
    issue(FROM_QUEUE, OP_COMMIT, 0, 0);
  end;
end;

rule "register bus sees the proc ready level"
  proc_up & !proc_seen_up
==>
begin
  proc_seen_up := proc_up;
end;

-- Processing domain register file
rule "proc register file serves"
  bus = BUS_FLIGHT & proc_up
==>
begin
  bus_outcome := O_DONE;
  switch bus_operation
  case OP_WRITE_ENTRY:
    if pending then
      bus_outcome := O_REJECTED;
    elsif bus_entry = 0 then
      half[1 - live][0] := bus_version;
      load_next := 1;
      broken := false;
    elsif bus_entry = load_next & !broken then
      half[1 - live][bus_entry] := bus_version;
      load_next := load_next + 1;
    else
      broken := true;
      bus_outcome := O_REJECTED;
    end;
  case OP_COMMIT:
    if load_next = ENTRIES & !broken & !pending then
      pending := true;
    else
      bus_outcome := O_REJECTED;
    end;
  case OP_READ_STATUS:
    bus_live := live;
    bus_pending := pending;
  end;
  bus := BUS_ANSWER;
end;

rule "proc frame start"
  proc_up
==>
begin
  if pending then
    live := 1 - live;
    pending := false;
    load_next := 0;
    broken := false;
    event_in_flight := true;
  end;
end;

rule "proc reset"
  proc_up & proc_resets < RESETS
==>
begin
  proc_resets := proc_resets + 1;
  proc_up := false;
  proc_seen_up := false;
  pending := false;
  load_next := 0;
  broken := false;
  event_in_flight := false;
  if bus = BUS_FLIGHT | (bus = BUS_ANSWER & bus_outcome != O_NOT_READY) then
    bus := BUS_CUT;
  end;
end;

rule "proc reset released"
  !proc_up
==>
begin
  proc_up := true;
end;

rule "upload event reaches the host link"
  event_in_flight
==>
begin
  event_in_flight := false;
  irq_upload := true;
end;

-- Register bus answers
rule "register bus answers"
  bus = BUS_ANSWER | bus = BUS_CUT
==>
var o : outcome_t;
begin
  if bus = BUS_CUT then o := O_UNKNOWN; else o := bus_outcome; end;

  if bus_from = FROM_REGISTER then
    register_done := true;
    register_outcome := o;
  else
    switch queue_phase
    case Q_CHECK:
      if o != O_DONE then
        queue_result := R_RESET;
        queue_phase := Q_REPORT;
      elsif bus_pending then
        queue_result := R_PENDING;
        queue_phase := Q_REPORT;
      else
        queue_live := bus_live;
        queue_entry := 0;
        queue_phase := Q_COPY;
      end;
    case Q_COPY:
      if o = O_DONE & queue_entry = ENTRIES - 1 then
        undefine queue_entry;
        queue_phase := Q_COMMIT;
      elsif o = O_DONE then
        queue_entry := queue_entry + 1;
      else
        undefine queue_entry;
        if o = O_REJECTED then queue_result := R_PENDING; else queue_result := R_RESET; end;
        queue_phase := Q_REPORT;
      end;
    case Q_COMMIT:
      if o = O_DONE then
        queue_phase := Q_POLL;
      else
        if o = O_REJECTED then queue_result := R_PENDING; else queue_result := R_RESET; end;
        queue_phase := Q_REPORT;
      end;
    case Q_POLL:
      if o = O_DONE & !bus_pending then
        if bus_live != queue_live then
          queue_result := R_DONE;
          assert half[live] = table_of(queue_version) "upload reported done but not live";
        else
          queue_result := R_RESET;
          assert half[live] != table_of(queue_version) "upload reported failed but live";
        end;
        queue_phase := Q_REPORT;
      end;
    else
      error "register bus answer that the curve queue does not expect";
    end;
  end;

  bus := BUS_IDLE;
  undefine bus_from;
  undefine bus_operation;
  undefine bus_entry;
  undefine bus_version;
  undefine bus_live;
  undefine bus_pending;
  undefine bus_outcome;
end;

-- Transmit controller
rule "transmit register acknowledge"
  mode = BUS_WRITE & register_busy & register_done & up_count < FIFO_DEPTH
==>
begin
  push_up(register_answer(register_outcome));
  register_busy := false;
  register_done := false;
  undefine register_packet;
  undefine register_outcome;
end;

rule "transmit status descriptor"
  mode = BUS_WRITE & queue_phase = Q_REPORT & up_count < FIFO_DEPTH
==>
var a : answer;
begin
  a.kind := A_STATUS;
  undefine a.outcome;
  a.result := queue_result;
  undefine a.irq_upload;
  undefine a.irq_drop;
  push_up(a);
  queue_phase := Q_IDLE;
  undefine queue_version;
  undefine queue_live;
  undefine queue_result;
end;

rule "transmit interrupt"
  mode = BUS_WRITE & irq_armed & (irq_upload | irq_drop) & up_count < FIFO_DEPTH
==>
var a : answer;
begin
  a.kind := A_IRQ;
  undefine a.outcome;
  undefine a.result;
  a.irq_upload := irq_upload;
  a.irq_drop := irq_drop;
  push_up(a);
  irq_armed := false;
end;

-- Host link reset, which also resets the bridge and tells the host software
rule "host link reset"
  link_resets < RESETS
==>
begin
  link_resets := link_resets + 1;
  clear_link();
  load_next := 0;
  broken := false;
  host_waiting := 0;
  host_upload := false;
  host_irq := false;
  host_irq_upload := false;
  host_irq_drop := false;
end;

-- Properties
invariant "the live half holds one whole table"
  forall i : entry_t do half[live][i] = half[live][0] end;

invariant "at most one unhandled interrupt"
  !(host_irq & up_count > 0 & exists i : fifo_index do i < up_count & up[i].kind = A_IRQ end);

liveness "a raised cause is signalled"
  !(irq_armed & (irq_upload | irq_drop));

liveness "every request is answered"
  ops = HOST_OPS & down_count = 0 & up_count = 0 & host_waiting = 0 & !host_upload;
