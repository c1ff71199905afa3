-- ----------------------------------------------------------------------------
-- credit_messages.m   switch and credit unit message protocol
-- ----------------------------------------------------------------------------

-- Sizes are scaled down from the block: 4 entries for 512, limits of 2 to 4
-- for 32 to 512, and up to 2 payload beats a packet for 16. Time is not
-- modelled. The switch's stop window and the ingress pipeline become the time
-- that beats and credit beats spend in the two channels, so the re-enable
-- wait is the guard that neither channel holds anything of the path. A buffer
-- read and its credit return are one step here, and credit_pipeline.m covers
-- the stages between them.
-- One credit slot stands for the beat register and the switch's input
-- register, so a grant and a path clear of one path are never in flight
-- together. Four events a run (register writes, lane changes, bad headers
-- and core resets) keep the check under five minutes.

const
  PATHS         : 2;
  ENTRIES       : 4;
  LIMIT_LOW     : 2;
  PAYLOAD       : 2;
  RX_SLOTS      : 2;
  CREDIT_SLOTS  : 1;
  EVENTS        : 4;

  -- switch may start a packet before it holds a credit for every beat
  PARTIAL_START : false;

  -- recovery after disable
  CONTRACT      : 0;    -- path clear, wait, O from occupancy
  PLAN          : 1;    -- no path clear, enable grants the whole limit
  NO_WAIT       : 2;    -- path clear, enable at once
  KEEP_OPEN     : 3;    -- disable leaves the open packet open
  RECOVERY      : CONTRACT;

type
  path_t    : scalarset(PATHS);
  count_t   : 0..2*ENTRIES;
  entries_t : 0..ENTRIES;
  limit_t   : 0..ENTRIES;
  rx_slot_t : 0..RX_SLOTS-1;
  cr_slot_t : 0..CREDIT_SLOTS-1;

  beat_t : record
    path : path_t;
    sop  : boolean;
    eop  : boolean;
    bad  : boolean;
  end;

  credit_t : record
    path  : path_t;
    count : count_t;
  end;

  path_state_t : enum { OFF, CLEARING, ON };

var
  -- switch
  sw_credits    : array [path_t] of count_t;
  sw_open       : boolean;
  sw_path       : path_t;
  sw_left       : 0..PAYLOAD;

  -- channels
  rx            : array [rx_slot_t] of beat_t;
  rx_count      : 0..RX_SLOTS;
  credits       : array [cr_slot_t] of credit_t;
  credit_count  : 0..CREDIT_SLOTS;

  -- registers and bandwidth manager
  ctrl          : array [path_t] of boolean;
  limit         : array [path_t] of limit_t;
  recompute     : array [path_t] of boolean;

  -- ingress
  in_open       : boolean;
  in_drop       : boolean;
  in_path       : path_t;

  -- buffers and credit unit
  occupancy     : array [path_t] of entries_t;
  state         : array [path_t] of path_state_t;
  outstanding   : array [path_t] of count_t;
  pending       : array [path_t] of count_t;
  clear_due     : array [path_t] of boolean;

  -- checker
  lost          : array [path_t] of count_t;
  granted       : array [path_t] of count_t;
  events        : 0..EVENTS;

-- ----------------------------------------------------------------------------
-- Checker functions
-- ----------------------------------------------------------------------------

function held(p : path_t) : 0..8*ENTRIES;
var total : 0..8*ENTRIES;
begin
  total := sw_credits[p] + pending[p] + occupancy[p];
  for i : rx_slot_t do
    if i < rx_count then
      if rx[i].path = p then
        total := total + 1;
      endif;
    endif;
  endfor;
  for i : cr_slot_t do
    if i < credit_count then
      if credits[i].path = p then
        total := total + credits[i].count;
      endif;
    endif;
  endfor;
  return total;
end;

function beat_in_flight(p : path_t) : boolean;
begin
  for i : rx_slot_t do
    if i < rx_count then
      if rx[i].path = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function clear_in_flight(p : path_t) : boolean;
begin
  for i : cr_slot_t do
    if i < credit_count then
      if credits[i].path = p & credits[i].count = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function packet_open(p : path_t) : boolean;
begin
  if in_open then
    if !in_drop & in_path = p then
      return true;
    endif;
  endif;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Block procedures
-- ----------------------------------------------------------------------------

procedure grant(p : path_t);
begin
  if state[p] = ON & limit[p] > outstanding[p] then
    pending[p] := pending[p] + limit[p] - outstanding[p];
    outstanding[p] := limit[p];
    granted[p] := limit[p];
  endif;
end;

procedure store(p : path_t);
begin
  assert occupancy[p] < ENTRIES "buffer written while full";
  occupancy[p] := occupancy[p] + 1;
end;

procedure close_packet();
begin
  in_open := false;
  undefine in_drop;
  undefine in_path;
end;

procedure turn_on(p : path_t);
begin
  state[p] := ON;
  if RECOVERY = PLAN then
    outstanding[p] := 0;
  else
    outstanding[p] := occupancy[p];
  endif;
  lost[p] := 0;
  grant(p);
end;

procedure reset_all();
begin
  for p : path_t do
    sw_credits[p] := 0;
    ctrl[p] := false;
    limit[p] := 0;
    occupancy[p] := 0;
    state[p] := OFF;
    outstanding[p] := 0;
    pending[p] := 0;
    clear_due[p] := false;
    recompute[p] := false;
    lost[p] := 0;
    granted[p] := 0;
  endfor;
  sw_open := false;
  undefine sw_path;
  undefine sw_left;
  undefine rx;
  rx_count := 0;
  undefine credits;
  credit_count := 0;
  in_open := false;
  undefine in_drop;
  undefine in_path;
end;

procedure send_beat(p : path_t; sop : boolean; eop : boolean; bad : boolean);
begin
  assert sw_credits[p] > 0 "switch sends without a credit";
  sw_credits[p] := sw_credits[p] - 1;
  rx[rx_count].path := p;
  rx[rx_count].sop := sop;
  rx[rx_count].eop := eop;
  rx[rx_count].bad := bad;
  rx_count := rx_count + 1;
end;

startstate "core reset"
begin
  reset_all();
  events := EVENTS;
end;

-- ----------------------------------------------------------------------------
-- Software, lane and error events
-- ----------------------------------------------------------------------------

ruleset p : path_t do

  rule "enable tunnel"
    events > 0 & !ctrl[p]
  ==>
  begin
    events := events - 1;
    ctrl[p] := true;
    recompute[p] := true;
    if state[p] = OFF then
      turn_on(p);
    endif;
  end;

  rule "disable tunnel"
    events > 0 & ctrl[p]
  ==>
  begin
    events := events - 1;
    ctrl[p] := false;
    recompute[p] := true;
    if state[p] = ON then
      pending[p] := 0;
      if RECOVERY = PLAN then
        state[p] := OFF;
      else
        state[p] := CLEARING;
        clear_due[p] := true;
      endif;
      if RECOVERY != KEEP_OPEN & packet_open(p) then
        close_packet();
      endif;
    endif;
  end;

endruleset;

rule "bandwidth request or lane change"
  events > 0
==>
begin
  events := events - 1;
  for p : path_t do
    recompute[p] := true;
  endfor;
end;

rule "core reset"
  events > 0
==>
begin
  reset_all();
  events := events - 1;
end;

rule "no further events"
  events > 0
==>
begin
  events := 0;
end;

-- ----------------------------------------------------------------------------
-- Bandwidth manager
-- ----------------------------------------------------------------------------

-- Both limits change on one edge in the block. Taking them one at a time
-- here only adds orderings.
ruleset p : path_t; value : LIMIT_LOW..ENTRIES do
  rule "new limit"
    recompute[p] & (ctrl[p] | value = LIMIT_LOW)
  ==>
  begin
    recompute[p] := false;
    limit[p] := ctrl[p] ? value : 0;
    grant(p);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Switch
-- ----------------------------------------------------------------------------

ruleset p : path_t; length : 1..PAYLOAD; bad : boolean do
  rule "switch sends header"
    !sw_open & rx_count < RX_SLOTS & (!bad | events > 0)
    & sw_credits[p] >= (PARTIAL_START ? 1 : 1 + length)
  ==>
  begin
    if bad then
      events := events - 1;
    endif;
    send_beat(p, true, false, bad);
    sw_open := true;
    sw_path := p;
    sw_left := length;
  end;
endruleset;

rule "switch sends payload"
  sw_open & rx_count < RX_SLOTS & sw_credits[sw_path] > 0
==>
begin
  sw_left := sw_left - 1;
  send_beat(sw_path, false, sw_left = 0, false);
  if sw_left = 0 then
    sw_open := false;
    undefine sw_path;
    undefine sw_left;
  endif;
end;

rule "switch takes credit beat"
  credit_count > 0
==>
var beat : credit_t;
begin
  beat := credits[0];
  for i : cr_slot_t do
    if i + 1 < credit_count then
      credits[i] := credits[i + 1];
    endif;
  endfor;
  credit_count := credit_count - 1;
  undefine credits[credit_count];

  if beat.count = 0 then
    sw_credits[beat.path] := 0;
    if sw_open then
      if sw_path = beat.path then
        sw_open := false;
        undefine sw_path;
        undefine sw_left;
      endif;
    endif;
  else
    assert sw_credits[beat.path] + beat.count <= 2*ENTRIES "switch credit count overflows";
    sw_credits[beat.path] := sw_credits[beat.path] + beat.count;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

rule "ingress takes beat"
  rx_count > 0
==>
var beat : beat_t;
begin
  beat := rx[0];
  for i : rx_slot_t do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    endif;
  endfor;
  rx_count := rx_count - 1;
  undefine rx[rx_count];

  -- a tunnel takes packets only while its credit unit has it enabled
  if beat.sop then
    assert !beat.eop "header beat with eop";
    in_open := true;
    if beat.bad | state[beat.path] != ON then
      in_drop := true;
      undefine in_path;
      lost[beat.path] := lost[beat.path] + 1;
    else
      in_drop := false;
      in_path := beat.path;
      store(beat.path);
    endif;
  elsif in_open then
    if in_drop then
      lost[beat.path] := lost[beat.path] + 1;
    else
      assert in_path = beat.path "payload steered to another path";
      store(in_path);
    endif;
    if beat.eop then
      close_packet();
    endif;
  else
    lost[beat.path] := lost[beat.path] + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Buffer reads and credit unit
-- ----------------------------------------------------------------------------

ruleset p : path_t do

  rule "re-pacer reads entry"
    occupancy[p] > 0
  ==>
  begin
    occupancy[p] := occupancy[p] - 1;
    if state[p] = ON then
      if outstanding[p] <= limit[p] then
        pending[p] := pending[p] + 1;
        granted[p] := limit[p];
      else
        outstanding[p] := outstanding[p] - 1;
      endif;
    endif;
  end;

  rule "credit beat"
    credit_count < CREDIT_SLOTS & (clear_due[p] | pending[p] > 0)
  ==>
  begin
    credits[credit_count].path := p;
    if clear_due[p] then
      credits[credit_count].count := 0;
      clear_due[p] := false;
    else
      assert state[p] = ON "credits sent on a disabled path";
      credits[credit_count].count := pending[p];
      pending[p] := 0;
    endif;
    credit_count := credit_count + 1;
  end;

  rule "re-enable wait over"
    state[p] = CLEARING & !clear_due[p]
    & (RECOVERY = NO_WAIT
       | (!clear_in_flight(p) & !beat_in_flight(p) & !packet_open(p)))
  ==>
  begin
    if ctrl[p] then
      turn_on(p);
    else
      state[p] := OFF;
    endif;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "switch, flight and buffer within 512"
  forall p : path_t do held(p) <= ENTRIES endforall;

invariant "switch, flight and buffer within the limit at grant time"
  forall p : path_t do held(p) <= granted[p] endforall;

invariant "outstanding accounts for every credit"
  forall p : path_t do
    state[p] = ON -> outstanding[p] = held(p) + lost[p]
  endforall;

invariant "outstanding within 512"
  forall p : path_t do outstanding[p] <= ENTRIES endforall;

-- Credits lost to dropped packets are restored by software only, so a path
-- that has lost any is exempt until its next enable.
liveness "credits settle"
  rx_count = 0 & credit_count = 0
  & forall p : path_t do
      !recompute[p] & !packet_open(p) & occupancy[p] = 0 & pending[p] = 0 & !clear_due[p]
      & ctrl[p] = (state[p] = ON)
      & (state[p] = ON
         -> ((sw_credits[p] = outstanding[p] & outstanding[p] >= limit[p]) | lost[p] > 0))
    endforall;
