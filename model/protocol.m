-- ============================================================================
-- protocol.m
-- Message protocol of the completion-queue writer
-- ============================================================================

-- ============================================================================
-- Size and switches
-- ============================================================================

const
  SLOT_COUNT        : 2;
  QUEUE_COUNT       : 2;
  ENABLED_QUEUES    : 1;
  MESSAGE_LIMIT     : 3;
  WRITE_LIMIT       : 4;
  STRAY_LIMIT       : 1;
  ARM_LIMIT         : 1;
  BRIDGE_DEPTH      : 8;

  -- Counts at a modulus of 4 keep the signed reading of section 5.2, so the
  -- stall limit becomes 4 / 2 - 1 = 1 outstanding payload write.
  COUNT_MODULUS     : 4;
  OUTSTANDING_LIMIT : 1;

  -- Fault switches, both 0 for the design as specified.
  --   FAULT 1  remaining count read as unsigned
  --   FAULT 2  outstanding-write stall removed
  --   FAULT 3  event written as a relaxed write
  --   FAULT 4  negative remaining count left in the acknowledged count
  --   FAULT 5  counts compared as unsigned numbers at the close
  --   STRICT 1 data and credit checks kept after a stray response is applied
  FAULT             : 0;
  STRICT            : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  slot_t         : 0..SLOT_COUNT-1;
  queue_t        : 0..QUEUE_COUNT-1;
  message_t      : 0..MESSAGE_LIMIT-1;
  message_use_t  : 0..MESSAGE_LIMIT;
  write_use_t    : 0..WRITE_LIMIT;
  count_t        : 0..COUNT_MODULUS-1;
  bridge_index_t : 0..BRIDGE_DEPTH-1;
  bridge_count_t : 0..BRIDGE_DEPTH;
  list_length_t  : 0..SLOT_COUNT;

  slot_state_t   : enum { IDLE, CLOSED, DRAINED, RELEASED };
  write_kind_t   : enum { PAYLOAD, COMPLETION, EVENT };

  write_t : record
    kind      : write_kind_t;
    slot      : slot_t;
    message   : message_t;
    queue     : queue_t;
    sequence  : message_t;
    performed : boolean;
  end;

  block_slot_t : record
    state     : slot_state_t;
    issued    : count_t;
    acked     : count_t;
    queue     : queue_t;
    arm       : boolean;
    listed    : boolean;
    responses : 0..2;
    expected  : 1..2;
    message   : message_t;
    sequence  : message_t;
  end;

  list_t : record
    entries : array [slot_t] of slot_t;
    length  : list_length_t;
  end;

  engine_slot_t : record
    owned   : boolean;
    active  : boolean;
    message : message_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- transport engine
  engine        : array [slot_t] of engine_slot_t;
  messages_used : message_use_t;
  writes_used   : write_use_t;

  -- block
  block         : array [slot_t] of block_slot_t;
  lists         : array [queue_t] of list_t;
  armed         : array [queue_t] of boolean;
  outstanding   : write_use_t;
  error_disabled_queue   : boolean;
  error_drained_response : boolean;
  error_negative_close   : boolean;

  -- host bridge, in AW order
  bridge        : array [bridge_index_t] of write_t;
  bridge_count  : bridge_count_t;
  strays_used   : 0..STRAY_LIMIT;
  arms_used     : 0..ARM_LIMIT;

  -- observer
  accepted      : array [queue_t] of message_use_t;
  released      : array [queue_t] of message_use_t;
  written       : array [queue_t] of message_use_t;
  tainted       : array [slot_t] of boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function payload_ready() : boolean;
begin
  return FAULT = 2 | outstanding < OUTSTANDING_LIMIT;
end;

function is_ordered(write : write_t) : boolean;
begin
  if write.kind = PAYLOAD then
    return false;
  elsif write.kind = EVENT & FAULT = 3 then
    return false;
  else
    return true;
  endif;
end;

function checked(slot : slot_t) : boolean;
begin
  return STRICT = 1 | !tainted[slot];
end;

function payload_in_bridge(message : message_t; unperformed_only : boolean) : boolean;
begin
  for i : bridge_index_t do
    if i < bridge_count then
      if bridge[i].kind = PAYLOAD & bridge[i].message = message then
        if !unperformed_only | !bridge[i].performed then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function payload_count(message : message_t) : bridge_count_t;
var count : bridge_count_t;
begin
  count := 0;
  for i : bridge_index_t do
    if i < bridge_count then
      if bridge[i].kind = PAYLOAD & bridge[i].message = message then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure push_write(kind : write_kind_t; slot : slot_t; message : message_t);
begin
  assert bridge_count < BRIDGE_DEPTH "bridge model too shallow";
  bridge[bridge_count].kind := kind;
  bridge[bridge_count].slot := slot;
  bridge[bridge_count].message := message;
  bridge[bridge_count].performed := false;
  if kind = COMPLETION then
    bridge[bridge_count].queue := block[slot].queue;
    bridge[bridge_count].sequence := block[slot].sequence;
  else
    undefine bridge[bridge_count].queue;
    undefine bridge[bridge_count].sequence;
  endif;
  bridge_count := bridge_count + 1;
end;

procedure remove_write(index : bridge_index_t);
begin
  for j : bridge_index_t do
    if j >= index & j + 1 < bridge_count then
      bridge[j] := bridge[j + 1];
    endif;
  endfor;
  undefine bridge[bridge_count - 1];
  bridge_count := bridge_count - 1;
end;

procedure start_message(slot : slot_t);
begin
  if !engine[slot].active then
    engine[slot].active := true;
    engine[slot].message := messages_used;
    messages_used := messages_used + 1;
  endif;
end;

procedure clear_slot(slot : slot_t);
begin
  undefine block[slot].queue;
  undefine block[slot].arm;
  undefine block[slot].listed;
  undefine block[slot].responses;
  undefine block[slot].expected;
  undefine block[slot].message;
  undefine block[slot].sequence;
end;

-- ============================================================================
-- Block: payload write, close and response
-- ============================================================================

procedure accept_payload(slot : slot_t; message : message_t);
begin
  if block[slot].state != IDLE then
    error "payload write for a slot that is not idle";
  endif;
  block[slot].issued := (block[slot].issued + 1) % COUNT_MODULUS;
  outstanding := outstanding + 1;
  push_write(PAYLOAD, slot, message);
end;

procedure close(slot : slot_t; queue : queue_t; arm : boolean; message : message_t);
var remaining : count_t;
    negative  : boolean;
begin
  if block[slot].state != IDLE then
    error "completion for a slot that is not idle";
  endif;

  -- A stray response for an idle slot lowers the outstanding-write count
  -- of every slot, so after one the stall no longer bounds this slot.
  if payload_count(message) >= COUNT_MODULUS / 2 then
    if STRICT = 1 | strays_used = 0 then
      error "payload writes in flight beyond the signed count range";
    endif;
    cover "count range exceeded after a stray response" true;
    tainted[slot] := true;
  endif;

  -- counts
  cover "close with a wrapped issued count" block[slot].issued < block[slot].acked & block[slot].acked - block[slot].issued > COUNT_MODULUS / 2;
  remaining := (block[slot].issued + COUNT_MODULUS - block[slot].acked) % COUNT_MODULUS;
  if FAULT = 5 then
    negative := block[slot].acked > block[slot].issued;
  else
    negative := remaining >= COUNT_MODULUS / 2 & FAULT != 1;
  endif;
  block[slot].issued := 0;
  block[slot].queue := queue;
  block[slot].arm := arm;
  block[slot].message := message;
  if remaining = 0 then
    block[slot].state := DRAINED;
    block[slot].acked := 0;
  elsif negative then
    cover "close with a negative remaining count" true;
    error_negative_close := true;
    block[slot].state := DRAINED;
    if FAULT = 4 then
      block[slot].acked := remaining;
    else
      block[slot].acked := 0;
    endif;
  else
    block[slot].state := CLOSED;
    block[slot].acked := remaining;
  endif;

  -- order list
  if queue < ENABLED_QUEUES then
    block[slot].listed := true;
    block[slot].sequence := accepted[queue];
    accepted[queue] := accepted[queue] + 1;
    lists[queue].entries[lists[queue].length] := slot;
    lists[queue].length := lists[queue].length + 1;
  else
    cover "completion for a disabled queue" true;
    block[slot].listed := false;
    error_disabled_queue := true;
  endif;
end;

procedure apply_response(slot : slot_t; stray : boolean);
begin
  switch block[slot].state
  case IDLE:
    block[slot].acked := (block[slot].acked + 1) % COUNT_MODULUS;
    if outstanding > 0 then
      outstanding := outstanding - 1;
    endif;
    if stray then
      tainted[slot] := true;
    endif;

  case CLOSED:
    block[slot].acked := block[slot].acked - 1;
    if outstanding > 0 then
      outstanding := outstanding - 1;
    endif;
    if block[slot].acked = 0 then
      block[slot].state := DRAINED;
      if block[slot].listed then
        cover "drained behind an earlier completion" lists[block[slot].queue].entries[0] != slot;
      endif;
    endif;
    if stray then
      tainted[slot] := true;
    endif;

  case DRAINED:
    cover "response for a drained slot" true;
    error_drained_response := true;

  case RELEASED:
    if block[slot].responses < block[slot].expected then
      block[slot].responses := block[slot].responses + 1;
      if stray then
        tainted[slot] := true;
      endif;
    else
      cover "response for a freed slot" true;
      error_drained_response := true;
    endif;
  endswitch;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "core reset"
begin
  for s : slot_t do
    engine[s].owned := true;
    engine[s].active := false;
    undefine engine[s].message;
    block[s].state := IDLE;
    block[s].issued := 0;
    block[s].acked := 0;
    clear_slot(s);
    tainted[s] := false;
  endfor;
  for q : queue_t do
    for s : slot_t do
      undefine lists[q].entries[s];
    endfor;
    lists[q].length := 0;
    armed[q] := false;
    accepted[q] := 0;
    released[q] := 0;
    written[q] := 0;
  endfor;
  for i : bridge_index_t do
    undefine bridge[i];
  endfor;
  bridge_count := 0;
  messages_used := 0;
  writes_used := 0;
  outstanding := 0;
  strays_used := 0;
  arms_used := 0;
  error_disabled_queue := false;
  error_drained_response := false;
  error_negative_close := false;
end;

-- ============================================================================
-- Transport engine
-- ============================================================================

ruleset s : slot_t do

  rule "payload write"
    engine[s].owned
    & writes_used < WRITE_LIMIT
    & (engine[s].active | messages_used < MESSAGE_LIMIT)
    & payload_ready()
  ==>
  begin
    start_message(s);
    writes_used := writes_used + 1;
    accept_payload(s, engine[s].message);
  end;

  ruleset q : queue_t; a : boolean do
    rule "completion"
      engine[s].owned
      & (engine[s].active | messages_used < MESSAGE_LIMIT)
    ==>
    var message : message_t;
    begin
      start_message(s);
      message := engine[s].message;
      engine[s].owned := false;
      engine[s].active := false;
      undefine engine[s].message;
      close(s, q, a, message);
    end;
  endruleset;

endruleset;

-- ============================================================================
-- Block: release and credit
-- ============================================================================

ruleset q : queue_t do

  rule "release"
    lists[q].length > 0
    & block[lists[q].entries[0]].state = DRAINED
  ==>
  var slot : slot_t;
      event : boolean;
  begin
    slot := lists[q].entries[0];

    -- data and order
    if checked(slot) & payload_in_bridge(block[slot].message, false) then
      error "completion issued before every payload response";
    endif;
    if block[slot].sequence != released[q] then
      error "completion issued out of acceptance order";
    endif;
    released[q] := released[q] + 1;

    -- completion and event
    event := armed[q] | block[slot].arm;
    cover "event from the armed flag" armed[q] & !block[slot].arm;
    if event then
      armed[q] := false;
    endif;
    push_write(COMPLETION, slot, block[slot].message);
    if event then
      push_write(EVENT, slot, block[slot].message);
    endif;
    block[slot].state := RELEASED;
    block[slot].responses := 0;
    block[slot].expected := event ? 2 : 1;

    -- list
    for i : slot_t do
      if i + 1 < lists[q].length then
        lists[q].entries[i] := lists[q].entries[i + 1];
      endif;
    endfor;
    undefine lists[q].entries[lists[q].length - 1];
    lists[q].length := lists[q].length - 1;
  end;

endruleset;

ruleset s : slot_t do

  rule "credit"
    (block[s].state = RELEASED & block[s].responses = block[s].expected)
    | (block[s].state = DRAINED & !block[s].listed)
  ==>
  begin
    if engine[s].owned then
      error "credit for a slot that the engine owns";
    endif;
    if checked(s) then
      for i : bridge_index_t do
        if i < bridge_count then
          if bridge[i].slot = s then
            error "credit before every response of the slot";
          endif;
        endif;
      endfor;
    endif;
    cover "credit after a negative close" block[s].state = DRAINED & !block[s].listed & error_negative_close;
    block[s].state := IDLE;
    clear_slot(s);
    engine[s].owned := true;
  end;

endruleset;

-- ============================================================================
-- Host bridge and control
-- ============================================================================

ruleset i : bridge_index_t do

  rule "bridge performs write"
    i < bridge_count
    & !bridge[i].performed
    & (!is_ordered(bridge[i])
       | !exists j : bridge_index_t do
            j < i & !bridge[j].performed & is_ordered(bridge[j])
          endexists)
  ==>
  var queue : queue_t;
  begin
    bridge[i].performed := true;
    switch bridge[i].kind
    case PAYLOAD:
      cover "payload performed ahead of an earlier ordered write" exists j : bridge_index_t do j < i & !bridge[j].performed & is_ordered(bridge[j]) endexists;

    case COMPLETION:
      queue := bridge[i].queue;
      if checked(bridge[i].slot) & payload_in_bridge(bridge[i].message, true) then
        error "completion entry written before its payload data";
      endif;
      if bridge[i].sequence != written[queue] then
        error "completion entries written out of acceptance order";
      endif;
      written[queue] := written[queue] + 1;

    case EVENT:
      for j : bridge_index_t do
        if j < bridge_count then
          if bridge[j].kind = COMPLETION & bridge[j].message = bridge[i].message & !bridge[j].performed then
            error "event entry written before its completion";
          endif;
        endif;
      endfor;
    endswitch;
  end;

  rule "bridge returns response"
    i < bridge_count
    & bridge[i].performed
  ==>
  var slot : slot_t;
  begin
    slot := bridge[i].slot;
    cover "response overtakes an earlier write" exists j : bridge_index_t do j < i & j < bridge_count endexists;
    remove_write(i);
    apply_response(slot, false);
  end;

endruleset;

ruleset s : slot_t do

  rule "stray response"
    strays_used < STRAY_LIMIT
  ==>
  begin
    strays_used := strays_used + 1;
    apply_response(s, true);
  end;

endruleset;

ruleset q : queue_t do

  rule "arm command"
    arms_used < ARM_LIMIT
    & q < ENABLED_QUEUES
  ==>
  begin
    arms_used := arms_used + 1;
    armed[q] := true;
  end;

endruleset;

-- Every rule but this one uses up a budget, so the state graph has no cycle
-- and a state without an enabled rule is a deadlock.
rule "quiescent"
  bridge_count = 0
  & forall s : slot_t do engine[s].owned & !engine[s].active endforall
==>
begin
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "engine owns exactly the idle slots"
  forall s : slot_t do engine[s].owned = (block[s].state = IDLE) endforall;

invariant "lists hold only closed or drained slots"
  forall q : queue_t do
    forall i : slot_t do
      i < lists[q].length
      -> (block[lists[q].entries[i]].state = CLOSED | block[lists[q].entries[i]].state = DRAINED)
    endforall
  endforall;

invariant "remaining count equals payload writes in flight"
  forall s : slot_t do
    (block[s].state = CLOSED & checked(s))
    -> block[s].acked = payload_count(block[s].message)
  endforall;

invariant "protocol errors only after a stray response"
  (error_drained_response | error_negative_close) -> strays_used > 0;

invariant "outstanding writes within the stall limit"
  FAULT = 2 | outstanding <= OUTSTANDING_LIMIT;
