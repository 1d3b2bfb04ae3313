-- Configuration commit handshake

const
  BEATS : 2;

  -- Let the core settle between two apb_clk edges. The core follows a
  -- request change within four core_clk cycles (3.8 ns), well inside one
  -- apb_clk period (10 ns). With false, both clocks are free.
  FAST_CORE : true;

  -- Seeded faults: 0 none, 1 copy without waiting for idle, 2 shadow
  -- written while pending, 3 core reset keeps the acknowledge, 4 core
  -- acknowledges before the copy, 5 shadow registers have an APB reset.
  FAULT : 0;

  -- An APB reset recovers most faults, so the liveness fault run
  -- switches it off.
  APB_RESET : true;

  -- Check depth: 1 or more checks every message, 0 leaves the end
  -- properties only.
  CHECKS : 2;

type
  -- Shadow generation, default 0
  Generation : 0 .. 2;
  Half : 0 .. 1;
  BeatIndex : 0 .. BEATS - 1;
  ApbState : enum { APB_IDLE, APB_REQUEST, APB_RELEASE };
  CoreState : enum { CORE_IDLE, CORE_WAIT, CORE_DONE };

var
  -- APB side
  apb_state : ApbState;
  apb_reset : boolean;
  shadow : array [Half] of Generation;
  ack_sync : array [0 .. 1] of boolean;
  copied : boolean;

  -- core side
  core_state : CoreState;
  core_reset : boolean;
  ack : boolean;
  req_sync : array [0 .. 1] of boolean;
  active : array [Half] of Generation;
  ready : boolean;
  beats : 0 .. BEATS;
  beat_tag : array [BeatIndex] of Generation;

function req() : boolean;
begin
  return apb_state = APB_REQUEST;
end;

function pending() : boolean;
begin
  return apb_state != APB_IDLE;
end;

-- The core can still take a copy of the shadow
function core_may_copy() : boolean;
begin
  return !core_reset & (core_state = CORE_WAIT | req_sync[0] | req_sync[1] | req());
end;

-- Nothing for the core to do until the request changes
function core_settled() : boolean;
begin
  if core_reset then
    return true;
  end;
  if req_sync[0] != req() | req_sync[1] != req_sync[0] then
    return false;
  end;
  switch core_state
  case CORE_IDLE:
    return !req_sync[1] & ready;
  case CORE_WAIT:
    return req_sync[1] & beats > 0 & FAULT != 1;
  case CORE_DONE:
    return req_sync[1];
  end;
  return false;
end;

-- An apb_clk edge
function apb_edge() : boolean;
begin
  return !apb_reset & (!FAST_CORE | core_settled());
end;

procedure clear_beats();
begin
  beats := 0;
  for b : BeatIndex do
    undefine beat_tag[b];
  end;
end;

startstate "both sides idle"
begin
  apb_state := APB_IDLE;
  apb_reset := false;
  shadow[0] := 0;
  shadow[1] := 0;
  ack_sync[0] := false;
  ack_sync[1] := false;
  copied := false;
  core_state := CORE_IDLE;
  core_reset := false;
  ack := false;
  req_sync[0] := false;
  req_sync[1] := false;
  active[0] := 0;
  active[1] := 0;
  ready := true;
  clear_beats();
end;

-- Software writes one half of the group, half 0 first
ruleset h : Half do
rule "write shadow"
  apb_edge() & (h = 0) = (shadow[0] = shadow[1])
==>
begin
  if !pending() | FAULT = 2 then
    assert !core_may_copy() "shadow changes while the core may copy it";
    if h = 0 then
      shadow[0] := (shadow[1] + 1) % 3;
    else
      shadow[1] := shadow[0];
    end;
  end;
end;
end;

-- Software commits a fully written group
rule "commit"
  apb_edge() & shadow[0] = shadow[1]
==>
begin
  if !pending() then
    apb_state := APB_REQUEST;
    copied := false;
  end;
end;

rule "apb handshake"
  apb_edge()
==>
begin
  switch apb_state
  case APB_IDLE:
    if CHECKS >= 1 then
      assert !ack_sync[1] "acknowledge without a request";
    end;
  case APB_REQUEST:
    if ack_sync[1] then
      apb_state := APB_RELEASE;
    end;
  case APB_RELEASE:
    if !ack_sync[1] then
      assert copied "pending cleared without a completed copy";
      apb_state := APB_IDLE;
    end;
  end;
end;

ruleset stage : 0 .. 1 do
rule "acknowledge synchronizer"
  apb_edge()
==>
begin
  if stage = 0 then
    ack_sync[0] := ack;
  else
    ack_sync[1] := ack_sync[0];
  end;
end;

rule "request synchronizer"
  !core_reset
==>
begin
  if stage = 0 then
    req_sync[0] := req();
  else
    req_sync[1] := req_sync[0];
  end;
end;
end;

rule "apb reset"
  APB_RESET & !apb_reset
==>
begin
  apb_reset := true;
  apb_state := APB_IDLE;
  ack_sync[0] := false;
  ack_sync[1] := false;
  if FAULT = 5 then
    shadow[0] := 0;
  end;
end;

rule "apb reset release"
  apb_reset & (!FAST_CORE | core_settled())
==>
begin
  if FAULT = 5 then
    shadow[1] := 0;
  end;
  apb_reset := false;
end;

rule "core handshake"
  !core_reset
==>
begin
  switch core_state
  case CORE_IDLE:
    if req_sync[1] then
      core_state := CORE_WAIT;
      ready := false;
      if FAULT = 4 then
        ack := true;
      end;
    else
      ready := true;
    end;
  case CORE_WAIT:
    if !req_sync[1] then
      core_state := CORE_IDLE;
      ready := true;
      if FAULT = 4 then
        ack := false;
      end;
    elsif beats = 0 | FAULT = 1 then
      active := shadow;
      ack := true;
      copied := true;
      core_state := CORE_DONE;
      ready := true;
    end;
  case CORE_DONE:
    if !req_sync[1] then
      ack := false;
      core_state := CORE_IDLE;
    end;
  end;
end;

rule "accept beat"
  !core_reset & ready & beats < BEATS
==>
begin
  beat_tag[beats] := active[0];
  beats := beats + 1;
end;

-- Retire the oldest beat, which reads the active copy
rule "retire beat"
  !core_reset & beats > 0
==>
begin
  assert active[0] = beat_tag[0] & active[1] = beat_tag[0] "beat accepted before the copy uses the new copy";
  for b : BeatIndex do
    if b + 1 < beats then
      beat_tag[b] := beat_tag[b + 1];
    end;
  end;
  beats := beats - 1;
  undefine beat_tag[beats];
end;

rule "core reset"
  !core_reset
==>
begin
  core_reset := true;
  core_state := CORE_IDLE;
  if FAULT != 3 then
    ack := false;
  end;
  req_sync[0] := false;
  req_sync[1] := false;
  active[0] := 0;
  active[1] := 0;
  ready := false;
  clear_beats();
end;

rule "core reset release"
  core_reset
==>
begin
  core_reset := false;
end;

invariant "active copy mixes shadow generations"
  active[0] = active[1];

liveness "handshake returns to idle"
  apb_state = APB_IDLE & core_state = CORE_IDLE & !ack & !ack_sync[0] & !ack_sync[1]
  & !apb_reset & !core_reset;
