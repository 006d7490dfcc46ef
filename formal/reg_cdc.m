-- Register-bus handshake crossing between the host link and one target domain, clock by clock

const
  REQUESTS : 3;
  RESPONSE_CLOCKS : 3;

  -- The planted-bug runs set one of these false
  READY_WAITS_FOR_LOW_REQUEST : true;
  ACCESS_OPEN_UNTIL_ANSWER : true;

type
  request_id : 0..REQUESTS;
  outcome_t : enum { PENDING, DONE, UNKNOWN, NOT_READY, LOST };
  host_phase_t : enum { HOST_IDLE, HOST_REQUEST, HOST_ABANDONED, HOST_RELEASE };

var
  -- Host link side
  host_reset : boolean;
  host_phase : host_phase_t;
  host_req : boolean;
  host_id : request_id;
  ack_meta : boolean;
  ack_sync : boolean;
  ready_meta : boolean;
  ready_sync : boolean;
  cut_meta : boolean;
  cut_sync : boolean;
  issued : request_id;
  outcome : array [request_id] of outcome_t;
  captured : array [request_id] of request_id;

  -- Target side of the crossing
  target_reset : boolean;
  partner_reset : boolean;
  req_meta : boolean;
  req_sync : boolean;
  fill_meta : boolean;
  fill_sync : boolean;
  ready : boolean;
  ack : boolean;
  access_open : boolean;
  access_id : request_id;
  rq_valid : boolean;
  response_done : boolean;
  response_data : request_id;

  -- Target register file
  file_staged : boolean;
  file_id : request_id;
  file_busy : boolean;
  file_clocks : 0..RESPONSE_CLOCKS;
  performed : array [request_id] of 0..2;

-- Start
startstate "power up"
  host_reset := true;
  host_phase := HOST_IDLE;
  host_req := false;
  host_id := 0;
  ack_meta := false;
  ack_sync := false;
  ready_meta := false;
  ready_sync := false;
  cut_meta := false;
  cut_sync := false;
  issued := 0;
  for i : request_id do
    outcome[i] := PENDING;
    captured[i] := 0;
    performed[i] := 0;
  end;
  target_reset := true;
  partner_reset := true;
  req_meta := true;
  req_sync := true;
  fill_meta := false;
  fill_sync := false;
  ready := false;
  ack := false;
  access_open := false;
  undefine access_id;
  rq_valid := false;
  response_done := false;
  response_data := 0;
  file_staged := false;
  undefine file_id;
  file_busy := false;
  file_clocks := 0;
end;

-- Host link clock
ruleset take_request : boolean do
rule "host clock"
  !host_reset
==>
var
  next_phase : host_phase_t;
  next_req : boolean;
begin
  next_phase := host_phase;
  next_req := host_req;

  switch host_phase
  case HOST_IDLE:
    if take_request & issued < REQUESTS then
      issued := issued + 1;
      if !ready_sync | cut_sync then
        outcome[issued] := NOT_READY;
      else
        assert !ack_sync "stale acknowledge when a request is issued";
        host_id := issued;
        next_req := true;
        next_phase := HOST_REQUEST;
      end;
    end;

  case HOST_REQUEST:
    if ack_sync then
      if response_done then
        outcome[host_id] := DONE;
      else
        outcome[host_id] := UNKNOWN;
      end;
      captured[host_id] := response_data;
      next_req := false;
      next_phase := HOST_RELEASE;
    elsif cut_sync then
      outcome[host_id] := UNKNOWN;
      next_phase := HOST_ABANDONED;
    end;

  case HOST_ABANDONED:
    if take_request & issued < REQUESTS then
      issued := issued + 1;
      outcome[issued] := NOT_READY;
    end;
    if ack_sync then
      next_req := false;
      next_phase := HOST_RELEASE;
    end;

  case HOST_RELEASE:
    if !ack_sync then
      next_phase := HOST_IDLE;
    end;
  end;

  ack_sync := ack_meta;
  ack_meta := ack;
  ready_sync := ready_meta;
  ready_meta := ready;
  cut_sync := cut_meta;
  cut_meta := target_reset;
  host_phase := next_phase;
  host_req := next_req;
end;
end;

-- Target clock. The register file answers on the clock after its decode or up to
-- RESPONSE_CLOCKS later, and it either copies the request into its own stage first
-- or decodes the crossing's copy directly.
ruleset file_answers : boolean; file_stages : boolean do
rule "target clock"
  !target_reset
==>
var
  next_ready : boolean;
  next_ack : boolean;
  rs_valid : boolean;
  answer_id : request_id;
begin
  next_ready := ready;
  next_ack := ack;

  -- Register file answer
  rs_valid := file_busy & (file_answers | file_clocks = RESPONSE_CLOCKS);
  if rs_valid then
    answer_id := file_id;
    file_busy := false;
    file_clocks := 0;
    undefine file_id;
  elsif file_busy then
    file_clocks := file_clocks + 1;
  end;

  -- Decode of the staged copy
  if file_staged then
    file_staged := false;
    file_busy := true;
    file_clocks := 0;
    performed[file_id] := performed[file_id] + 1;
  end;

  -- rq_valid leaves a flop a clock after the issue, with the bundle copied at the issue
  if rq_valid then
    assert !file_busy & !file_staged "rq_valid while the register file is busy";
    assert access_open "the register file copies a request that the crossing does not hold";
    file_id := access_id;
    if !ACCESS_OPEN_UNTIL_ANSWER then
      -- Acknowledge as soon as the register file has its own copy
      access_open := false;
      undefine access_id;
      response_done := true;
      response_data := file_id;
      next_ack := true;
    end;
    if file_stages then
      file_staged := true;
    else
      file_busy := true;
      file_clocks := 0;
      performed[file_id] := performed[file_id] + 1;
    end;
    rq_valid := false;
  end;

  -- Crossing
  if partner_reset then
    if rs_valid then
      access_open := false;
      undefine access_id;
    end;
  else
    if !ready & !ack & !access_open & fill_sync then
      if !req_sync | !READY_WAITS_FOR_LOW_REQUEST then
        next_ready := true;
      else
        response_done := false;
        next_ack := true;
      end;
    end;

    if ready & req_sync & !ack & !access_open then
      assert host_req & host_phase != HOST_RELEASE "target samples a request bundle that is not held";
      access_open := true;
      access_id := host_id;
      rq_valid := true;
    end;

    if rs_valid & access_open then
      assert access_id = answer_id "the crossing's copy changed before the answer";
      response_done := true;
      response_data := answer_id;
      access_open := false;
      undefine access_id;
      next_ack := true;
    end;

    if ack & !req_sync then
      next_ack := false;
    end;
  end;

  req_sync := req_meta;
  req_meta := host_req;
  fill_sync := fill_meta;
  fill_meta := !partner_reset;
  ready := next_ready;
  ack := next_ack;
end;
end;

-- Target domain reset, asserted asynchronously
rule "target reset asserted"
  !target_reset
==>
begin
  target_reset := true;
  cut_meta := true;
  cut_sync := true;
  req_meta := true;
  req_sync := true;
  fill_meta := false;
  fill_sync := false;
  ready := false;
  ack := false;
  access_open := false;
  undefine access_id;
  rq_valid := false;
  file_staged := false;
  undefine file_id;
  file_busy := false;
  file_clocks := 0;
end;

rule "target reset released"
  target_reset
==>
begin
  target_reset := false;
end;

-- Host link reset, which also holds the target side of the crossing
rule "host reset asserted"
  !host_reset
==>
begin
  host_reset := true;
  if (host_phase = HOST_REQUEST) & outcome[host_id] = PENDING then
    outcome[host_id] := LOST;
  end;
  host_phase := HOST_IDLE;
  host_req := false;
  host_id := 0;
  ack_meta := false;
  ack_sync := false;
  ready_meta := false;
  ready_sync := false;
  cut_meta := false;
  cut_sync := false;
  partner_reset := true;
  req_meta := true;
  req_sync := true;
  fill_meta := false;
  fill_sync := false;
  ready := false;
  ack := false;
end;

rule "host reset released"
  host_reset
==>
begin
  host_reset := false;
end;

rule "partner reset released in the target domain"
  !host_reset & partner_reset & !target_reset
==>
begin
  partner_reset := false;
end;

-- Properties
invariant "a request acts at most once"
  forall i : request_id do performed[i] <= 1 end;

invariant "done means acted once with its own data"
  forall i : request_id do
    outcome[i] = DONE -> (performed[i] = 1 & captured[i] = i)
  end;

invariant "not ready means never acted"
  forall i : request_id do outcome[i] = NOT_READY -> performed[i] = 0 end;

liveness "every request is answered"
  issued = REQUESTS & host_phase = HOST_IDLE & !host_reset;
