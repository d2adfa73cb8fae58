-- Parking of IN endpoints that wait on the device, with one port's IN buffer

const
  WALKERS: 2;

  -- Endpoints 0 and 1 are IN endpoints on one port. Endpoint 2 is an OUT
  -- endpoint whose one packet is the command after which the device answers.
  ENDPOINTS: 3;
  IN_ENDPOINTS: 2;
  COMMAND_ENDPOINT: 2;

  -- Each IN TD asks for two packets, at most two outstanding.
  PACKETS: 2;
  OUTSTANDING: 2;

  -- requests held by the link, and answers held by the IN buffer
  LINK_SLOTS: 4;
  BUFFER_SLOTS: 2;

type
  walker_t: 0..WALKERS-1;
  endpoint_t: 0..ENDPOINTS-1;
  in_endpoint_t: 0..IN_ENDPOINTS-1;
  packet_count_t: 0..PACKETS;
  packet_t: 0..PACKETS-1;
  link_count_t: 0..LINK_SLOTS;
  link_index_t: 0..LINK_SLOTS-1;
  buffer_count_t: 0..BUFFER_SLOTS;
  buffer_index_t: 0..BUFFER_SLOTS-1;

  phase_t: enum { FREE, MOVING };

  -- progress in the TD, as a walker holds it and as context word 3 saves it
  progress_r: record
    requested: packet_count_t;
    answered: packet_count_t;
  end;

  walker_r: record
    phase: phase_t;
    endpoint: endpoint_t;
    progress: progress_r;
  end;

  message_r: record
    endpoint: in_endpoint_t;
    packet: packet_t;
  end;

var
  -- software
  rung: array[endpoint_t] of boolean;

  -- engine
  pending: array[endpoint_t] of boolean;
  held: array[endpoint_t] of boolean;
  parked: array[endpoint_t] of boolean;
  saved: array[endpoint_t] of progress_r;
  finished: array[endpoint_t] of boolean;
  walkers: array[walker_t] of walker_r;

  -- link and device
  requests: array[link_index_t] of message_r;
  request_count: link_count_t;
  command_seen: boolean;

  -- IN buffer, in arrival order
  answers: array[buffer_index_t] of message_r;
  answer_count: buffer_count_t;

function holds(w: walker_t; e: endpoint_t): boolean;
begin
  return walkers[w].phase = MOVING & walkers[w].endpoint = e;
end;

function is_in(e: endpoint_t): boolean;
begin
  return e < IN_ENDPOINTS;
end;

function others_waiting(): boolean;
begin
  return (exists e: endpoint_t do pending[e] & !held[e] end)
    & (forall w: walker_t do walkers[w].phase != FREE end);
end;

function all_done(): boolean;
begin
  return forall e: endpoint_t do finished[e] end;
end;

procedure release(w: walker_t);
begin
  held[walkers[w].endpoint] := false;
  walkers[w].phase := FREE;
  undefine walkers[w].endpoint;
  undefine walkers[w].progress;
end;

startstate
begin
  for e: endpoint_t do
    rung[e] := false;
    pending[e] := false;
    held[e] := false;
    parked[e] := false;
    finished[e] := false;
    undefine saved[e];
  end;
  for w: walker_t do
    walkers[w].phase := FREE;
    undefine walkers[w].endpoint;
    undefine walkers[w].progress;
  end;
  undefine requests;
  request_count := 0;
  command_seen := false;
  undefine answers;
  answer_count := 0;
end;

-- Software rings the IN endpoints first and the command's endpoint last, as a
-- driver does that queues its reads before the command.
ruleset e: endpoint_t do
  rule "software rings a doorbell"
    !rung[e]
    & (e != COMMAND_ENDPOINT | forall i: in_endpoint_t do rung[i] end)
  ==>
  begin
    rung[e] := true;
    pending[e] := true;
  end;
end;

-- The arbiter gives a pending endpoint that no walker holds to a free walker.
-- A parked endpoint resumes from its saved progress, which is trusted only
-- while it is parked.
ruleset w: walker_t; e: endpoint_t do
  rule "arbiter assigns an endpoint"
    walkers[w].phase = FREE & pending[e] & !held[e]
  ==>
  begin
    pending[e] := false;
    held[e] := true;
    walkers[w].phase := MOVING;
    walkers[w].endpoint := e;
    if parked[e] then
      walkers[w].progress := saved[e];
      parked[e] := false;
      undefine saved[e];
    else
      walkers[w].progress.requested := 0;
      walkers[w].progress.answered := 0;
    end;
  end;
end;

ruleset w: walker_t do

  rule "walker sends an IN request"
    walkers[w].phase = MOVING
    & is_in(walkers[w].endpoint)
    & walkers[w].progress.requested < PACKETS
    & walkers[w].progress.requested - walkers[w].progress.answered < OUTSTANDING
    & request_count < LINK_SLOTS
  ==>
  begin
    requests[request_count].endpoint := walkers[w].endpoint;
    requests[request_count].packet := walkers[w].progress.requested;
    request_count := request_count + 1;
    walkers[w].progress.requested := walkers[w].progress.requested + 1;
  end;

  rule "walker sends the command packet"
    walkers[w].phase = MOVING & walkers[w].endpoint = COMMAND_ENDPOINT
  ==>
  begin
    command_seen := true;
    finished[COMMAND_ENDPOINT] := true;
    release(w);
  end;

  rule "walker ends an IN TD"
    walkers[w].phase = MOVING
    & is_in(walkers[w].endpoint)
    & walkers[w].progress.answered = PACKETS
  ==>
  begin
    finished[walkers[w].endpoint] := true;
    release(w);
  end;

  -- The 512-cycle wait without an answer is left free: the walker may park at
  -- any time that the rule's other conditions hold.
  rule "walker parks an IN endpoint"
    walkers[w].phase = MOVING
    & is_in(walkers[w].endpoint)
    & walkers[w].progress.requested > walkers[w].progress.answered
    & others_waiting()
  ==>
  begin
    parked[walkers[w].endpoint] := true;
    saved[walkers[w].endpoint] := walkers[w].progress;
    release(w);
  end;
end;

-- The device answers the oldest request once it has seen the command.
rule "link answers the oldest request"
  command_seen & request_count > 0 & answer_count < BUFFER_SLOTS
==>
begin
  answers[answer_count] := requests[0];
  answer_count := answer_count + 1;
  for i: link_index_t do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

-- The head answer goes to the walker that holds its endpoint. For a parked
-- endpoint it marks the endpoint pending and waits at the head.
rule "mover takes the head answer"
  answer_count > 0
  & exists w: walker_t do holds(w, answers[0].endpoint) end
==>
var
  owner: walker_t;
begin
  for w: walker_t do
    if holds(w, answers[0].endpoint) then
      owner := w;
    end;
  end;
  if answers[0].packet != walkers[owner].progress.answered then
    error "answer taken out of request order";
  end;
  if walkers[owner].progress.answered >= walkers[owner].progress.requested then
    error "answer taken with no request outstanding";
  end;
  walkers[owner].progress.answered := walkers[owner].progress.answered + 1;
  for i: buffer_index_t do
    if i < answer_count - 1 then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

rule "head answer for a parked endpoint marks it pending"
  answer_count > 0
  & parked[answers[0].endpoint]
  & !pending[answers[0].endpoint]
==>
begin
  pending[answers[0].endpoint] := true;
end;

rule "head answer for an endpoint neither held nor parked"
  answer_count > 0
  & !held[answers[0].endpoint]
  & !parked[answers[0].endpoint]
==>
begin
  error "an answer to an outstanding request would be dropped";
end;

-- Lets a finished run end without counting as a deadlock.
rule "all work done"
  all_done()
==>
begin
end;

cover "an endpoint is parked"
  exists e: endpoint_t do parked[e] end;

cover "an answer waits at the head for its parked endpoint"
  answer_count > 0 & parked[answers[0].endpoint];

invariant "an endpoint is held by at most one walker"
  forall e: endpoint_t do
    forall v: walker_t do
      forall w: walker_t do
        v != w -> !(holds(v, e) & holds(w, e))
      end
    end
  end;

invariant "a parked endpoint is held by no walker"
  forall e: endpoint_t do
    parked[e] -> !held[e]
  end;

invariant "a walker holds only an endpoint marked held"
  forall e: endpoint_t do
    forall w: walker_t do
      holds(w, e) -> held[e]
    end
  end;

liveness "every TD finishes"
  all_done();
