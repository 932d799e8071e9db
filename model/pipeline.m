-- ============================================================================
-- pipeline.m
-- Counter, order-list and context pipelines by cycle
-- ============================================================================

-- ============================================================================
-- Size and switches
-- ============================================================================

const
  SLOT_COUNT          : 2;
  QUEUE_COUNT         : 1;
  MESSAGE_LIMIT       : 3;
  WRITE_LIMIT         : 2;
  ARM_LIMIT           : 1;
  CONTEXT_WRITE_LIMIT : 1;
  CONTEXT_WRITE_INDEX : 2;
  COUNT_MODULUS       : 8;
  INDEX_MODULUS       : 4;
  WAIT_DEPTH          : 2;

  -- Fault switch, 0 for the design as specified.
  --   1  acknowledge bypass of the previous result only
  --   2  link forwarding removed from the order pipeline
  --   3  increment path two registers longer than the close path
  --   4  event clear wins over an arm in the same cycle
  --   5  tail forwarding removed from the order pipeline
  --   6  increment path one register longer (passes, because increments
  --      win ties)
  --   7  forwarding removed from the context stage
  --   8  context write accepted while a release of the queue is in flight
  --      (passes, because a release reaches the context stage in the cycle
  --      after its issue)
  FAULT               : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  slot_t          : 0..SLOT_COUNT-1;
  slot_or_none_t  : 0..SLOT_COUNT;
  queue_t         : 0..QUEUE_COUNT-1;
  count_t         : 0..COUNT_MODULUS-1;
  index_t         : 0..INDEX_MODULUS-1;
  sequence_t      : 0..MESSAGE_LIMIT;
  wait_index_t    : 0..WAIT_DEPTH-1;
  wait_length_t   : 0..WAIT_DEPTH;

  state_t         : enum { IDLE, CLOSED, DRAINED, RELEASED };
  count_kind_t    : enum { INCREMENT, RESPONSE, CLOSE };
  order_kind_t    : enum { ENQUEUE, DEQUEUE, SET };
  context_kind_t  : enum { RELEASE, WRITE };
  command_t       : enum { NO_COMMAND, ARM, CONTEXT_WRITE };

  count_word_t : array [slot_t] of count_t;

  count_stage_t : record
    valid    : boolean;
    kind     : count_kind_t;
    slot     : slot_t;
    snapshot : count_word_t;
  end;

  count_history_t : record
    valid : boolean;
    word  : count_word_t;
  end;

  list_word_t : record
    tail  : slot_t;
    count : index_t;
  end;

  order_stage_t : record
    valid : boolean;
    kind  : order_kind_t;
    slot  : slot_t;
    queue : queue_t;
    list  : list_word_t;
    link  : slot_t;
  end;

  list_history_t : record
    valid : boolean;
    queue : queue_t;
    word  : list_word_t;
  end;

  link_history_t : record
    valid   : boolean;
    address : slot_t;
    link    : slot_t;
  end;

  completion_t : record
    slot  : slot_t;
    queue : queue_t;
  end;

  wait_queue_t : record
    entries : array [wait_index_t] of completion_t;
    length  : wait_length_t;
  end;

  release_t : record
    valid : boolean;
    slot  : slot_t;
    queue : queue_t;
  end;

  context_stage_t : record
    valid    : boolean;
    kind     : context_kind_t;
    slot     : slot_t;
    queue    : queue_t;
    snapshot : index_t;
  end;

  context_history_t : record
    valid : boolean;
    queue : queue_t;
    index : index_t;
  end;

  command_register_t : record
    kind  : command_t;
    queue : queue_t;
  end;

  delay_line_t : array [0..2] of slot_or_none_t;

-- ============================================================================
-- State
-- ============================================================================

var
  -- transport engine and host
  engine_owned        : array [slot_t] of boolean;
  engine_open         : array [slot_t] of boolean;
  messages_used       : 0..MESSAGE_LIMIT;
  writes_used         : 0..WRITE_LIMIT;
  arms_used           : 0..ARM_LIMIT;
  context_writes_used : 0..CONTEXT_WRITE_LIMIT;
  host_payload        : array [slot_t] of 0..WRITE_LIMIT;
  host_release        : array [slot_t] of 0..2;

  -- input registers
  increment_line      : delay_line_t;
  response_register   : slot_or_none_t;
  closes              : wait_queue_t;
  enqueues            : wait_queue_t;
  command_register    : command_register_t;

  -- counters
  issued_memory       : count_word_t;
  acked_memory        : count_word_t;
  issued_stage1       : count_stage_t;
  issued_stage2       : count_stage_t;
  acked_stage1        : count_stage_t;
  acked_stage2        : count_stage_t;
  issued_history1     : count_history_t;
  issued_history2     : count_history_t;
  acked_history1      : count_history_t;
  acked_history2      : count_history_t;
  slot_state          : array [slot_t] of state_t;
  release_pending     : array [slot_t] of 0..2;

  -- order lists
  head                : array [slot_t] of boolean;
  drained             : array [slot_t] of boolean;
  link_valid          : array [slot_t] of boolean;
  link_memory         : array [slot_t] of slot_t;
  list_memory         : array [queue_t] of list_word_t;
  non_empty           : array [queue_t] of boolean;
  order_stage1        : order_stage_t;
  order_stage2        : order_stage_t;
  list_history1       : list_history_t;
  list_history2       : list_history_t;
  link_history1       : link_history_t;
  link_history2       : link_history_t;

  -- release and context
  release_register    : release_t;
  context_command     : release_t;
  context_memory      : array [queue_t] of index_t;
  context_stage1      : context_stage_t;
  context_stage2      : context_stage_t;
  context_history1    : context_history_t;
  context_history2    : context_history_t;
  armed               : array [queue_t] of boolean;

  -- observer
  slot_queue          : array [slot_t] of queue_t;
  slot_arm            : array [slot_t] of boolean;
  slot_sequence       : array [slot_t] of sequence_t;
  accepted            : array [queue_t] of sequence_t;
  released            : array [queue_t] of sequence_t;
  expected_index      : array [queue_t] of index_t;
  arm_pending         : array [queue_t] of boolean;
  quiet_phase         : boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function increment_delay() : 0..2;
begin
  if FAULT = 3 then
    return 2;
  elsif FAULT = 6 then
    return 1;
  else
    return 0;
  endif;
end;

function count_bypass(snapshot : count_word_t; newer : count_history_t; older : count_history_t; acknowledge : boolean) : count_word_t;
begin
  if newer.valid then
    return newer.word;
  elsif older.valid & !(acknowledge & FAULT = 1) then
    return older.word;
  else
    return snapshot;
  endif;
end;

function list_bypass(snapshot : list_word_t; queue : queue_t) : list_word_t;
begin
  if FAULT != 5 then
    if list_history1.valid & list_history1.queue = queue then
      return list_history1.word;
    elsif list_history2.valid & list_history2.queue = queue then
      return list_history2.word;
    endif;
  endif;
  return snapshot;
end;

function link_bypass(snapshot : slot_t; address : slot_t) : slot_t;
begin
  if FAULT != 2 then
    if link_history1.valid & link_history1.address = address then
      return link_history1.link;
    elsif link_history2.valid & link_history2.address = address then
      return link_history2.link;
    endif;
  endif;
  return snapshot;
end;

function context_bypass(snapshot : index_t; queue : queue_t) : index_t;
begin
  cover "forwarding in the context stage"
    (context_history1.valid & context_history1.queue = queue)
    | (context_history2.valid & context_history2.queue = queue);
  if FAULT != 7 then
    if context_history1.valid & context_history1.queue = queue then
      return context_history1.index;
    elsif context_history2.valid & context_history2.queue = queue then
      return context_history2.index;
    endif;
  endif;
  return snapshot;
end;

-- Responses taken by the counters but not yet written back
function responses_in_flight(slot : slot_t) : 0..2;
var count : 0..2;
begin
  count := 0;
  if response_register = slot & slot_state[slot] != RELEASED then
    count := count + 1;
  endif;
  if acked_stage1.valid & acked_stage1.kind = RESPONSE & acked_stage1.slot = slot then
    count := count + 1;
  endif;
  return count;
end;

function release_in_flight(queue : queue_t) : boolean;
begin
  return (release_register.valid & release_register.queue = queue)
    | (context_stage1.valid & context_stage1.kind = RELEASE & context_stage1.queue = queue)
    | (context_stage2.valid & context_stage2.kind = RELEASE & context_stage2.queue = queue);
end;

function new_messages(payload : slot_or_none_t; completion : slot_or_none_t) : 0..2;
var count : 0..2;
begin
  count := 0;
  if payload != SLOT_COUNT then
    if !engine_open[payload] then
      count := count + 1;
    endif;
  endif;
  if completion != SLOT_COUNT then
    if !engine_open[completion] then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function quiescent() : boolean;
begin
  return
    (forall s : slot_t do
       engine_owned[s] & !engine_open[s] & host_payload[s] = 0 & host_release[s] = 0
       & !head[s] & !drained[s] & !link_valid[s]
     endforall)
    & (forall q : queue_t do !non_empty[q] endforall)
    & (forall i : 0..2 do increment_line[i] = SLOT_COUNT endforall)
    & response_register = SLOT_COUNT
    & closes.length = 0 & enqueues.length = 0
    & command_register.kind = NO_COMMAND
    & !issued_stage1.valid & !issued_stage2.valid
    & !acked_stage1.valid & !acked_stage2.valid
    & !order_stage1.valid & !order_stage2.valid
    & !release_register.valid & !context_command.valid
    & !context_stage1.valid & !context_stage2.valid;
end;

procedure clear_count_stage(var stage : count_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_order_stage(var stage : order_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_context_stage(var stage : context_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_release(var register : release_t);
begin
  undefine register;
  register.valid := false;
end;

procedure pop_wait(var waiting : wait_queue_t);
begin
  if waiting.length = 2 then
    waiting.entries[0] := waiting.entries[1];
  endif;
  undefine waiting.entries[waiting.length - 1];
  waiting.length := waiting.length - 1;
end;

procedure push_wait(var waiting : wait_queue_t; slot : slot_t; queue : queue_t);
begin
  waiting.entries[waiting.length].slot := slot;
  waiting.entries[waiting.length].queue := queue;
  waiting.length := waiting.length + 1;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

procedure clock(payload : slot_or_none_t;
                completion : slot_or_none_t;
                completion_queue : queue_t;
                completion_arm : boolean;
                response : slot_or_none_t;
                command : command_t;
                command_queue : queue_t);
var
  -- registered values at the start of the cycle
  old_state       : array [slot_t] of state_t;
  old_head        : array [slot_t] of boolean;
  old_drained     : array [slot_t] of boolean;
  old_link_valid  : array [slot_t] of boolean;
  old_non_empty   : array [queue_t] of boolean;
  old_issued      : count_word_t;
  old_acked       : count_word_t;
  old_list        : array [queue_t] of list_word_t;
  old_link        : array [slot_t] of slot_t;
  old_context     : array [queue_t] of index_t;
  old_release     : release_t;
  old_command     : release_t;
  command_out     : release_t;

  -- results of this cycle
  issued_word     : count_word_t;
  acked_word      : count_word_t;
  issued_written  : boolean;
  acked_written   : boolean;
  remaining       : count_t;
  list_word       : list_word_t;
  list_written    : boolean;
  list_queue      : queue_t;
  link_written    : boolean;
  link_address    : slot_t;
  link_value      : slot_t;
  context_index   : index_t;
  context_written : boolean;
  context_queue   : queue_t;
  event_cleared   : boolean;
  successor       : slot_t;
  from_order      : slot_or_none_t;
  from_drain      : slot_or_none_t;
  picked          : slot_or_none_t;
  winner          : slot_or_none_t;
  release_free    : boolean;
  dequeue_slot    : slot_or_none_t;
  new_release     : release_t;
  new_order       : order_stage_t;
  new_context     : context_stage_t;
  new_issued      : count_stage_t;
  new_acked       : count_stage_t;
  increment       : slot_or_none_t;
  ack_busy        : boolean;
  slot            : slot_t;
  queue           : queue_t;
begin
  quiet_phase := false;
  old_state := slot_state;
  old_head := head;
  old_drained := drained;
  old_link_valid := link_valid;
  old_non_empty := non_empty;
  old_issued := issued_memory;
  old_acked := acked_memory;
  old_list := list_memory;
  old_link := link_memory;
  old_context := context_memory;
  old_release := release_register;
  old_command := context_command;
  clear_release(command_out);
  from_order := SLOT_COUNT;
  from_drain := SLOT_COUNT;
  issued_written := false;
  acked_written := false;
  list_written := false;
  link_written := false;
  context_written := false;
  event_cleared := false;

  -- --------------------------------------------------------------------------
  -- Count pipelines, third stage
  -- --------------------------------------------------------------------------

  if issued_stage2.valid then
    issued_word := count_bypass(issued_stage2.snapshot, issued_history1, issued_history2, false);
    issued_written := true;
  endif;
  if acked_stage2.valid then
    acked_word := count_bypass(acked_stage2.snapshot, acked_history1, acked_history2, true);
    acked_written := true;
  endif;

  if issued_stage2.valid & issued_stage2.kind = INCREMENT then
    slot := issued_stage2.slot;
    issued_word[slot] := (issued_word[slot] + 1) % COUNT_MODULUS;
  endif;

  if acked_stage2.valid & acked_stage2.kind = RESPONSE then
    slot := acked_stage2.slot;
    switch old_state[slot]
    case IDLE:
      acked_word[slot] := (acked_word[slot] + 1) % COUNT_MODULUS;
    case CLOSED:
      acked_word[slot] := (acked_word[slot] + COUNT_MODULUS - 1) % COUNT_MODULUS;
      if acked_word[slot] = 0 then
        slot_state[slot] := DRAINED;
        if old_head[slot] then
          cover "slot drains while head" true;
          from_drain := slot;
        else
          drained[slot] := true;
        endif;
      endif;
    else
      error "response for a drained or released slot";
    endswitch;
  endif;

  if acked_stage2.valid & acked_stage2.kind = CLOSE then
    slot := acked_stage2.slot;
    if !issued_stage2.valid | issued_stage2.kind != CLOSE | issued_stage2.slot != slot then
      error "close left its lockstep";
    endif;
    if old_state[slot] != IDLE then
      error "close for a slot that is not idle";
    endif;
    remaining := (issued_word[slot] + COUNT_MODULUS - acked_word[slot]) % COUNT_MODULUS;
    if remaining != host_payload[slot] + responses_in_flight(slot) then
      error "close computed a wrong remaining count";
    endif;
    issued_word[slot] := 0;
    if remaining = 0 then
      acked_word[slot] := 0;
      slot_state[slot] := DRAINED;
      if old_head[slot] then
        cover "slot drains at its close while head" true;
        from_drain := slot;
      else
        drained[slot] := true;
      endif;
    else
      acked_word[slot] := remaining;
      slot_state[slot] := CLOSED;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Order pipeline, third stage
  -- --------------------------------------------------------------------------

  if order_stage2.valid then
    slot := order_stage2.slot;
    queue := order_stage2.queue;
    switch order_stage2.kind
    case ENQUEUE:
      list_word := list_bypass(order_stage2.list, queue);
      if old_non_empty[queue] then
        link_written := true;
        link_address := list_word.tail;
        link_value := slot;
        link_valid[list_word.tail] := true;
        cover "append behind a slot whose release is in flight" old_state[list_word.tail] = RELEASED;
      else
        head[slot] := true;
        non_empty[queue] := true;
      endif;
      list_word.tail := slot;
      list_word.count := (list_word.count + 1) % INDEX_MODULUS;
      list_written := true;
      list_queue := queue;

    case DEQUEUE:
      if old_link_valid[slot] then
        successor := link_bypass(order_stage2.link, slot);
        link_valid[slot] := false;
        if old_drained[successor] then
          cover "successor already drained at the link read" true;
          from_order := successor;
        else
          head[successor] := true;
        endif;
      else
        non_empty[queue] := false;
      endif;

    case SET:
      if !old_non_empty[queue] & (FAULT = 8 | !release_in_flight(queue)) then
        list_word := list_bypass(order_stage2.list, queue);
        list_word.count := CONTEXT_WRITE_INDEX;
        list_written := true;
        list_queue := queue;
        cover "context write accepted" true;
        command_out.valid := true;
        command_out.queue := queue;
        command_out.slot := 0;
      else
        cover "context write refused" true;
      endif;
    endswitch;
  endif;

  -- --------------------------------------------------------------------------
  -- Context stage, third stage
  -- --------------------------------------------------------------------------

  if context_stage2.valid then
    queue := context_stage2.queue;
    context_index := context_bypass(context_stage2.snapshot, queue);
    context_written := true;
    context_queue := queue;
    if context_stage2.kind = RELEASE then
      slot := context_stage2.slot;
      if context_index != expected_index[queue] then
        error "completion written at a wrong producer index";
      endif;
      context_index := (context_index + 1) % INDEX_MODULUS;
      expected_index[queue] := context_index;
      if armed[queue] | slot_arm[slot] then
        armed[queue] := false;
        arm_pending[queue] := false;
        event_cleared := true;
        host_release[slot] := 2;
        release_pending[slot] := 2;
      else
        host_release[slot] := 1;
        release_pending[slot] := 1;
      endif;
    else
      context_index := CONTEXT_WRITE_INDEX;
      expected_index[queue] := CONTEXT_WRITE_INDEX;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Release issue: direct issues first, then the pick
  -- --------------------------------------------------------------------------

  release_free := !old_release.valid | !old_command.valid;
  picked := SLOT_COUNT;
  for s : slot_t do
    if picked = SLOT_COUNT & old_head[s] & old_drained[s] then
      picked := s;
    endif;
  endfor;

  winner := SLOT_COUNT;
  if release_free then
    if from_order != SLOT_COUNT then
      winner := from_order;
      if from_drain != SLOT_COUNT then
        drained[from_drain] := true;
      endif;
    elsif from_drain != SLOT_COUNT then
      winner := from_drain;
    else
      winner := picked;
    endif;
  else
    if from_order != SLOT_COUNT then
      head[from_order] := true;
    endif;
    if from_drain != SLOT_COUNT then
      drained[from_drain] := true;
    endif;
  endif;

  dequeue_slot := SLOT_COUNT;
  undefine new_release;
  new_release.valid := false;
  if winner != SLOT_COUNT then
    queue := slot_queue[winner];
    if slot_state[winner] != DRAINED then
      error "release of a slot that is not drained";
    endif;
    if host_payload[winner] != 0 | responses_in_flight(winner) != 0 then
      error "completion released before every payload response";
    endif;
    if slot_sequence[winner] != released[queue] then
      error "completions of one queue released out of acceptance order";
    endif;
    released[queue] := released[queue] + 1;
    slot_state[winner] := RELEASED;
    head[winner] := false;
    drained[winner] := false;
    new_release.valid := true;
    new_release.slot := winner;
    new_release.queue := queue;
    dequeue_slot := winner;
  endif;

  -- --------------------------------------------------------------------------
  -- Control commands
  -- --------------------------------------------------------------------------

  if command_register.kind = ARM then
    queue := command_register.queue;
    cover "arm in the cycle of an event clear" event_cleared;
    if !(event_cleared & FAULT = 4) then
      armed[queue] := true;
    endif;
    arm_pending[queue] := true;
    undefine command_register;
    command_register.kind := NO_COMMAND;
  endif;

  -- --------------------------------------------------------------------------
  -- Order pipeline entry: dequeue, then enqueue, then context write
  -- --------------------------------------------------------------------------

  undefine new_order;
  new_order.valid := false;
  if dequeue_slot != SLOT_COUNT then
    new_order.valid := true;
    new_order.kind := DEQUEUE;
    new_order.slot := dequeue_slot;
    new_order.queue := slot_queue[dequeue_slot];
    if isundefined(old_link[dequeue_slot]) then
      undefine new_order.link;
    else
      new_order.link := old_link[dequeue_slot];
    endif;
  elsif enqueues.length > 0 then
    new_order.valid := true;
    new_order.kind := ENQUEUE;
    new_order.slot := enqueues.entries[0].slot;
    new_order.queue := enqueues.entries[0].queue;
    new_order.list := old_list[new_order.queue];
    pop_wait(enqueues);
  elsif command_register.kind = CONTEXT_WRITE then
    new_order.valid := true;
    new_order.kind := SET;
    new_order.slot := 0;
    new_order.queue := command_register.queue;
    new_order.list := old_list[new_order.queue];
    undefine command_register;
    command_register.kind := NO_COMMAND;
  endif;
  order_stage2 := order_stage1;
  order_stage1 := new_order;

  -- --------------------------------------------------------------------------
  -- Context stage entry: context write, then release
  -- --------------------------------------------------------------------------

  undefine new_context;
  new_context.valid := false;
  if old_command.valid then
    new_context.valid := true;
    new_context.kind := WRITE;
    new_context.slot := 0;
    new_context.queue := old_command.queue;
    new_context.snapshot := old_context[old_command.queue];
  elsif old_release.valid then
    new_context.valid := true;
    new_context.kind := RELEASE;
    new_context.slot := old_release.slot;
    new_context.queue := old_release.queue;
    new_context.snapshot := old_context[old_release.queue];
  endif;
  context_command := command_out;
  context_stage2 := context_stage1;
  context_stage1 := new_context;
  if new_release.valid then
    release_register := new_release;
  elsif !old_command.valid then
    clear_release(release_register);
  endif;

  -- --------------------------------------------------------------------------
  -- Count pipeline entry: increments and responses first, then a close
  -- --------------------------------------------------------------------------

  increment := increment_line[increment_delay()];
  clear_count_stage(new_issued);
  clear_count_stage(new_acked);
  if increment != SLOT_COUNT then
    new_issued.valid := true;
    new_issued.kind := INCREMENT;
    new_issued.slot := increment;
    new_issued.snapshot := old_issued;
  endif;

  ack_busy := false;
  if response_register != SLOT_COUNT then
    slot := response_register;
    if old_state[slot] = RELEASED then
      release_pending[slot] := release_pending[slot] - 1;
      if release_pending[slot] = 0 then
        slot_state[slot] := IDLE;
        engine_owned[slot] := true;
        undefine slot_queue[slot];
        undefine slot_arm[slot];
        undefine slot_sequence[slot];
      endif;
    else
      ack_busy := true;
      new_acked.valid := true;
      new_acked.kind := RESPONSE;
      new_acked.slot := slot;
      new_acked.snapshot := old_acked;
    endif;
  endif;

  if closes.length > 0 & !ack_busy & increment = SLOT_COUNT then
    slot := closes.entries[0].slot;
    new_issued.valid := true;
    new_issued.kind := CLOSE;
    new_issued.slot := slot;
    new_issued.snapshot := old_issued;
    new_acked.valid := true;
    new_acked.kind := CLOSE;
    new_acked.slot := slot;
    new_acked.snapshot := old_acked;
    pop_wait(closes);
  elsif closes.length > 0 then
    cover "close waits behind an increment or response" true;
  endif;

  issued_stage2 := issued_stage1;
  issued_stage1 := new_issued;
  acked_stage2 := acked_stage1;
  acked_stage1 := new_acked;

  -- --------------------------------------------------------------------------
  -- Memory writes and result histories
  -- --------------------------------------------------------------------------

  issued_history2 := issued_history1;
  undefine issued_history1;
  issued_history1.valid := issued_written;
  if issued_written then
    issued_memory := issued_word;
    issued_history1.word := issued_word;
  endif;

  acked_history2 := acked_history1;
  undefine acked_history1;
  acked_history1.valid := acked_written;
  if acked_written then
    acked_memory := acked_word;
    acked_history1.word := acked_word;
    cover "responses for one slot on consecutive cycles"
      acked_stage2.valid & acked_stage2.kind = RESPONSE
      & acked_stage1.valid & acked_stage1.kind = RESPONSE
      & acked_stage1.slot = acked_stage2.slot;
  endif;

  list_history2 := list_history1;
  undefine list_history1;
  list_history1.valid := list_written;
  if list_written then
    list_memory[list_queue] := list_word;
    list_history1.queue := list_queue;
    list_history1.word := list_word;
  endif;

  link_history2 := link_history1;
  undefine link_history1;
  link_history1.valid := link_written;
  if link_written then
    link_memory[link_address] := link_value;
    link_history1.address := link_address;
    link_history1.link := link_value;
  endif;

  context_history2 := context_history1;
  undefine context_history1;
  context_history1.valid := context_written;
  if context_written then
    context_memory[context_queue] := context_index;
    context_history1.queue := context_queue;
    context_history1.index := context_index;
  endif;

  -- --------------------------------------------------------------------------
  -- Port transfers at the end of the cycle
  -- --------------------------------------------------------------------------

  for i : 0..1 do
    if 2 - i <= increment_delay() then
      increment_line[2 - i] := increment_line[1 - i];
    endif;
  endfor;
  increment_line[0] := payload;
  if payload != SLOT_COUNT then
    if !engine_open[payload] then
      engine_open[payload] := true;
      messages_used := messages_used + 1;
    endif;
    writes_used := writes_used + 1;
    host_payload[payload] := host_payload[payload] + 1;
  endif;

  if completion != SLOT_COUNT then
    if !engine_open[completion] then
      messages_used := messages_used + 1;
    endif;
    engine_open[completion] := false;
    engine_owned[completion] := false;
    slot_queue[completion] := completion_queue;
    slot_arm[completion] := completion_arm;
    slot_sequence[completion] := accepted[completion_queue];
    accepted[completion_queue] := accepted[completion_queue] + 1;
    push_wait(closes, completion, completion_queue);
    push_wait(enqueues, completion, completion_queue);
  endif;

  response_register := response;
  if response != SLOT_COUNT then
    if host_payload[response] > 0 then
      host_payload[response] := host_payload[response] - 1;
    else
      host_release[response] := host_release[response] - 1;
    endif;
  endif;

  if command != NO_COMMAND then
    command_register.kind := command;
    command_register.queue := command_queue;
    if command = ARM then
      arms_used := arms_used + 1;
    else
      context_writes_used := context_writes_used + 1;
    endif;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "core reset"
begin
  for s : slot_t do
    engine_owned[s] := true;
    engine_open[s] := false;
    host_payload[s] := 0;
    host_release[s] := 0;
    issued_memory[s] := 0;
    acked_memory[s] := 0;
    slot_state[s] := IDLE;
    release_pending[s] := 0;
    head[s] := false;
    drained[s] := false;
    link_valid[s] := false;
    undefine link_memory[s];
    undefine slot_queue[s];
    undefine slot_arm[s];
    undefine slot_sequence[s];
  endfor;
  for q : queue_t do
    list_memory[q].tail := 0;
    list_memory[q].count := 0;
    non_empty[q] := false;
    context_memory[q] := 0;
    armed[q] := false;
    accepted[q] := 0;
    released[q] := 0;
    expected_index[q] := 0;
    arm_pending[q] := false;
  endfor;
  quiet_phase := false;
  messages_used := 0;
  writes_used := 0;
  arms_used := 0;
  context_writes_used := 0;
  for i : 0..2 do
    increment_line[i] := SLOT_COUNT;
  endfor;
  response_register := SLOT_COUNT;
  undefine closes;
  closes.length := 0;
  undefine enqueues;
  enqueues.length := 0;
  undefine command_register;
  command_register.kind := NO_COMMAND;
  clear_count_stage(issued_stage1);
  clear_count_stage(issued_stage2);
  clear_count_stage(acked_stage1);
  clear_count_stage(acked_stage2);
  undefine issued_history1;
  issued_history1.valid := false;
  undefine issued_history2;
  issued_history2.valid := false;
  undefine acked_history1;
  acked_history1.valid := false;
  undefine acked_history2;
  acked_history2.valid := false;
  clear_order_stage(order_stage1);
  clear_order_stage(order_stage2);
  undefine list_history1;
  list_history1.valid := false;
  undefine list_history2;
  list_history2.valid := false;
  undefine link_history1;
  link_history1.valid := false;
  undefine link_history2;
  link_history2.valid := false;
  clear_release(release_register);
  clear_release(context_command);
  clear_context_stage(context_stage1);
  clear_context_stage(context_stage2);
  undefine context_history1;
  context_history1.valid := false;
  undefine context_history2;
  context_history2.valid := false;
end;

-- ============================================================================
-- Cycle rule: the inputs of one cycle
-- ============================================================================

ruleset payload : slot_or_none_t;
        completion : slot_or_none_t;
        completion_queue : queue_t;
        completion_arm : boolean;
        response : slot_or_none_t;
        command : command_t;
        command_queue : queue_t do

  rule "cycle"
    -- payload: last beat of a write on an owned slot
    (payload = SLOT_COUNT
     | (engine_owned[payload]
        & writes_used < WRITE_LIMIT
        & (engine_open[payload] | messages_used < MESSAGE_LIMIT)))

    -- completion: never in the cycle of its own last beat
    & (completion = SLOT_COUNT
       | (engine_owned[completion]
          & completion != payload
          & closes.length < WAIT_DEPTH
          & enqueues.length < WAIT_DEPTH
          & messages_used + new_messages(payload, completion) <= MESSAGE_LIMIT))
    & (completion != SLOT_COUNT | (completion_queue = 0 & !completion_arm))

    -- response for a write at the host
    & (response = SLOT_COUNT
       | host_payload[response] > 0
       | host_release[response] > 0)

    -- control command, one at a time
    & (command = NO_COMMAND
       | (command_register.kind = NO_COMMAND
          & ((command = ARM & arms_used < ARM_LIMIT)
             | (command = CONTEXT_WRITE & context_writes_used < CONTEXT_WRITE_LIMIT))))
    & (command != NO_COMMAND | command_queue = 0)
  ==>
  begin
    clock(payload, completion, completion_queue, completion_arm, response, command, command_queue);
  end;

endruleset;

-- The verifier reports a deadlock where every enabled rule leaves the state
-- unchanged. A quiet block toggles this bit, so only a stall is reported.
rule "quiet"
  quiescent()
==>
begin
  quiet_phase := !quiet_phase;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "producer index equals the releases since the last context write"
  forall q : queue_t do
    quiescent() -> (context_memory[q] = expected_index[q] & list_memory[q].count = context_memory[q])
  endforall;

invariant "every accepted completion released when quiet"
  forall q : queue_t do
    quiescent() -> accepted[q] = released[q]
  endforall;

invariant "an arm command is never lost"
  forall q : queue_t do
    arm_pending[q] -> armed[q]
  endforall;

invariant "one head per queue"
  forall s1 : slot_t do
    forall s2 : slot_t do
      (s1 != s2 & head[s1] & head[s2]) -> slot_queue[s1] != slot_queue[s2]
    endforall
  endforall;
