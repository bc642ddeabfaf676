-- ----------------------------------------------------------------------------
-- signal_messages.m   Signal request and update messages with the L2
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and variant
-- ----------------------------------------------------------------------------

-- Every address maps to the one modeled set.  BROKEN_RULE selects one of the
-- variants named below it, and 0 is the design.
const
  ADDRESS_COUNT             : 3;
  WAY_COUNT                 : 2;
  HANDLE_COUNT              : 2;
  MISS_COUNT                : 1;
  VALUE_MAX                 : 1;
  REQUEST_DEPTH             : 2;
  UPDATE_DEPTH              : 2;
  BROKEN_RULE               : 0;

  CORRECT                   : 0;
  LOCAL_DECREMENT           : 1;
  NO_READ_WITHOUT_REGISTER  : 2;
  MISS_WAY_OVER_HIT         : 3;
  ALLOCATE_ON_ANY_UPDATE    : 4;
  UPDATES_REORDERED         : 5;
  ANSWER_REPEATED           : 6;

type
  address_t  : scalarset(ADDRESS_COUNT);
  value_t    : 0..VALUE_MAX;
  way_t      : 0..WAY_COUNT-1;
  handle_t   : 1..HANDLE_COUNT;
  miss_t     : 1..MISS_COUNT;
  sequence_t : 0..UPDATE_DEPTH-1;

  request_op_t : enum { REQUEST_READ, REQUEST_DECREMENT };

  request_t : record
    op   : request_op_t;
    addr : address_t;
  end;

  -- kind and sequence are checker state, and the block sees only address and
  -- value.  sequence is the update's place in L2 order among those in flight.
  update_kind_t : enum { UPDATE_ANSWER, UPDATE_RESULT, UPDATE_FOREIGN };

  update_t : record
    addr     : address_t;
    value    : value_t;
    kind     : update_kind_t;
    sequence : sequence_t;
  end;

  line_t : record
    valid : boolean;
    tag   : address_t;
    value : value_t;
  end;

  -- way is used only by the MISS_WAY_OVER_HIT variant
  miss_register_t : record
    live : boolean;
    addr : address_t;
    way  : way_t;
  end;

  -- A satisfied handle returns to idle at once
  handle_state_t : enum { HANDLE_IDLE, HANDLE_WAITING };

  handle_record_t : record
    state : handle_state_t;
    addr  : address_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  line              : array [way_t] of line_t;
  victim            : way_t;
  miss              : array [miss_t] of miss_register_t;
  handle            : array [handle_t] of handle_record_t;

  l2_value          : array [address_t] of value_t;
  request           : array [0..REQUEST_DEPTH-1] of request_t;
  request_count     : 0..REQUEST_DEPTH;
  update            : array [0..UPDATE_DEPTH-1] of update_t;
  update_count      : 0..UPDATE_DEPTH;

  -- Checker state
  accepted_value    : array [address_t] of value_t;
  reads_outstanding : array [address_t] of 0..REQUEST_DEPTH+UPDATE_DEPTH;
  decrement_pending : boolean;
  answer_repeated   : boolean;
  quiet             : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function decrement(value : value_t) : value_t;
begin
  -- The top value also stands for every larger and every negative value, so
  -- 0 - 1 maps there
  if value = 0 then
    return VALUE_MAX;
  else
    return value - 1;
  end;
end;

procedure send_request(op : request_op_t; addr : address_t);
begin
  assert request_count < REQUEST_DEPTH "signal request queue overflow";
  request[request_count].op := op;
  request[request_count].addr := addr;
  request_count := request_count + 1;
end;

procedure send_update(addr : address_t; value : value_t; kind : update_kind_t);
begin
  assert update_count < UPDATE_DEPTH "signal update queue overflow";
  update[update_count].addr := addr;
  update[update_count].value := value;
  update[update_count].kind := kind;
  update[update_count].sequence := update_count;
  update_count := update_count + 1;
end;

function line_of(addr : address_t) : 0..WAY_COUNT;
var
  found : 0..WAY_COUNT;
begin
  found := WAY_COUNT;
  for w : way_t do
    if line[w].valid & line[w].tag = addr then
      found := w;
    end;
  end;
  return found;
end;

function miss_of(addr : address_t) : 0..MISS_COUNT;
var
  found : 0..MISS_COUNT;
begin
  found := 0;
  for m : miss_t do
    if miss[m].live & miss[m].addr = addr then
      found := m;
    end;
  end;
  return found;
end;

function free_miss() : 0..MISS_COUNT;
var
  found : 0..MISS_COUNT;
begin
  found := 0;
  for m : miss_t do
    if !miss[m].live & found = 0 then
      found := m;
    end;
  end;
  return found;
end;

-- An invalid way first, else the round-robin pointer
function replacement_way() : way_t;
var
  chosen : way_t;
  found  : boolean;
begin
  found := false;
  for w : way_t do
    if !line[w].valid & !found then
      found := true;
      chosen := w;
    end;
  end;
  if !found then
    chosen := victim;
  end;
  return chosen;
end;

procedure advance_victim(chosen : way_t);
begin
  if forall w : way_t do line[w].valid end & chosen = victim then
    victim := (victim + 1) % WAY_COUNT;
  end;
end;

procedure clear_miss(m : miss_t);
begin
  miss[m].live := false;
  undefine miss[m].addr;
  undefine miss[m].way;
end;

procedure clear_handle(h : handle_t);
begin
  handle[h].state := HANDLE_IDLE;
  undefine handle[h].addr;
end;

procedure remove_update(index : 0..UPDATE_DEPTH-1);
begin
  for i : 0..UPDATE_DEPTH-1 do
    if i >= index then
      if i + 1 < update_count then
        update[i] := update[i + 1];
      else
        undefine update[i];
      end;
    end;
  end;
  update_count := update_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Block look-up
-- ----------------------------------------------------------------------------

-- A look-up that loses the tag read port to an update is a miss even when
-- the line is present
procedure look_up(h : handle_t; addr : address_t; port_lost : boolean);
var
  w : 0..WAY_COUNT;
  m : 0..MISS_COUNT;
begin
  handle[h].state := HANDLE_WAITING;
  handle[h].addr := addr;
  w := line_of(addr);

  if w < WAY_COUNT & !port_lost then
    assert line[w].value = accepted_value[addr] "look-up hit returned a value older than the last update";
    if line[w].value = 0 then
      clear_handle(h);
    end;
  else
    m := miss_of(addr);
    if m = 0 then
      m := free_miss();
      if m != 0 then
        miss[m].live := true;
        miss[m].addr := addr;
        if BROKEN_RULE = MISS_WAY_OVER_HIT then
          miss[m].way := replacement_way();
          advance_victim(miss[m].way);
        end;
        send_request(REQUEST_READ, addr);
        reads_outstanding[addr] := reads_outstanding[addr] + 1;
      elsif BROKEN_RULE != NO_READ_WITHOUT_REGISTER then
        send_request(REQUEST_READ, addr);
        reads_outstanding[addr] := reads_outstanding[addr] + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block update
-- ----------------------------------------------------------------------------

procedure receive_update(index : 0..UPDATE_DEPTH-1);
var
  message : update_t;
  w       : 0..WAY_COUNT;
  m       : 0..MISS_COUNT;
  chosen  : way_t;
begin
  message := update[index];
  remove_update(index);

  -- Kind and L2 order, for the checker
  switch message.kind
  case UPDATE_ANSWER:
    if reads_outstanding[message.addr] = 0 then
      error "read answer without an outstanding read";
    end;
    reads_outstanding[message.addr] := reads_outstanding[message.addr] - 1;
  case UPDATE_RESULT:
    if !decrement_pending then
      error "decrement result without an outstanding decrement";
    end;
    decrement_pending := false;
  case UPDATE_FOREIGN:
  end;
  assert message.sequence = 0 "update delivered out of L2 order";
  for i : 0..UPDATE_DEPTH-1 do
    if i < update_count then
      update[i].sequence := update[i].sequence - 1;
    end;
  end;
  accepted_value[message.addr] := message.value;

  -- A hit wins over the miss register
  w := line_of(message.addr);
  m := miss_of(message.addr);
  if m != 0 & BROKEN_RULE = MISS_WAY_OVER_HIT then
    line[miss[m].way].valid := true;
    line[miss[m].way].tag := message.addr;
    line[miss[m].way].value := message.value;
    clear_miss(m);
  elsif w < WAY_COUNT then
    line[w].value := message.value;
    if m != 0 then
      clear_miss(m);
    end;
  elsif m != 0 | BROKEN_RULE = ALLOCATE_ON_ANY_UPDATE then
    assert m != 0 "allocation without a matching miss register";
    chosen := replacement_way();
    advance_victim(chosen);
    line[chosen].valid := true;
    line[chosen].tag := message.addr;
    line[chosen].value := message.value;
    if m != 0 then
      clear_miss(m);
    end;
  end;

  -- Waiting handles watch every update
  for h : handle_t do
    switch handle[h].state
    case HANDLE_WAITING:
      if handle[h].addr = message.addr & message.value = 0 then
        clear_handle(h);
      end;
    case HANDLE_IDLE:
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "tags swept invalid"
begin
  for w : way_t do
    line[w].valid := false;
    undefine line[w].tag;
    undefine line[w].value;
  end;
  victim := 0;
  for m : miss_t do
    clear_miss(m);
  end;
  for h : handle_t do
    clear_handle(h);
  end;

  for a : address_t do
    l2_value[a] := 1;
    accepted_value[a] := 1;
    reads_outstanding[a] := 0;
  end;
  undefine request;
  request_count := 0;
  undefine update;
  update_count := 0;
  decrement_pending := false;
  answer_repeated := false;
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Barrier waits, where a look-up that sends a read needs queue space
ruleset h : handle_t; addr : address_t; port_lost : boolean do
  rule "look-up"
    handle[h].state = HANDLE_IDLE
    & (request_count < REQUEST_DEPTH
       | (line_of(addr) < WAY_COUNT & !port_lost)
       | miss_of(addr) != 0)
  ==>
  begin
    look_up(h, addr, port_lost);
  end;
end;

-- Retire sends one decrement at a time
ruleset addr : address_t do
  rule "retire decrement"
    !quiet & !decrement_pending & request_count < REQUEST_DEPTH
  ==>
  begin
    send_request(REQUEST_DECREMENT, addr);
    decrement_pending := true;
    if BROKEN_RULE = LOCAL_DECREMENT then
      if line_of(addr) < WAY_COUNT then
        line[line_of(addr)].value := decrement(line[line_of(addr)].value);
      end;
    end;
  end;
end;

-- L2 takes the oldest request
rule "L2 request"
  request_count > 0 & update_count < UPDATE_DEPTH
==>
var
  message : request_t;
begin
  message := request[0];
  for i : 0..REQUEST_DEPTH-1 do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    else
      undefine request[i];
    end;
  end;
  request_count := request_count - 1;

  switch message.op
  case REQUEST_READ:
    send_update(message.addr, l2_value[message.addr], UPDATE_ANSWER);
    if BROKEN_RULE = ANSWER_REPEATED & !answer_repeated & update_count < UPDATE_DEPTH then
      answer_repeated := true;
      send_update(message.addr, l2_value[message.addr], UPDATE_ANSWER);
    end;
  case REQUEST_DECREMENT:
    l2_value[message.addr] := decrement(l2_value[message.addr]);
    send_update(message.addr, l2_value[message.addr], UPDATE_RESULT);
  end;
end;

ruleset addr : address_t; value : value_t do
  rule "L2 foreign write"
    !quiet & update_count < UPDATE_DEPTH
  ==>
  begin
    l2_value[addr] := value;
    send_update(addr, value, UPDATE_FOREIGN);
  end;
end;

-- Delivery takes the oldest update, and the reordering variant any
ruleset index : 0..UPDATE_DEPTH-1 do
  rule "deliver update"
    index < update_count & (index = 0 | BROKEN_RULE = UPDATES_REORDERED)
  ==>
  begin
    receive_update(index);
  end;
end;

-- The L2 stops writing and retire stops, while requests go on
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one line per address"
  forall v : way_t do
    forall w : way_t do
      (v != w & line[v].valid & line[w].valid) -> line[v].tag != line[w].tag
    end
  end;

invariant "cached value equals the L2 value once updates have arrived"
  forall w : way_t do
    (line[w].valid
     & !(exists i : 0..UPDATE_DEPTH-1 do i < update_count & update[i].addr = line[w].tag end))
      -> line[w].value = l2_value[line[w].tag]
  end;

liveness "every handle on a zero signal is satisfied"
  quiet
  & request_count = 0
  & update_count = 0
  & (forall h : handle_t do
       handle[h].state = HANDLE_WAITING -> l2_value[handle[h].addr] != 0
     end);
