-- ----------------------------------------------------------------------------
-- signal_pipeline.m   Signal cache and tracker pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and variant
-- ----------------------------------------------------------------------------

-- Every address maps to the one modeled set, so an address stands for its
-- tag.  BROKEN_RULE selects one of the variants named below it, and 0 is
-- the design.
const
  ADDRESS_COUNT       : 2;
  WAY_COUNT           : 2;
  HANDLE_COUNT        : 2;
  MISS_COUNT          : 1;
  VALUE_MAX           : 1;
  REQUEST_DEPTH       : 2;
  BROKEN_RULE         : 0;

  CORRECT             : 0;
  NO_UPDATE_BYPASS    : 1;
  SHORT_UPDATE_BYPASS : 2;
  NO_LOOKUP_BYPASS    : 3;
  WATCH_FROM_WAITING  : 4;
  MISS_WAY_OVER_HIT   : 5;

type
  address_t     : scalarset(ADDRESS_COUNT);
  value_t       : 0..VALUE_MAX;
  way_t         : 0..WAY_COUNT-1;
  handle_t      : 1..HANDLE_COUNT;
  miss_t        : 1..MISS_COUNT;
  count_t       : 0..REQUEST_DEPTH;
  slot_t        : 0..REQUEST_DEPTH-1;

  tag_word_t : record
    valid : boolean;
    tag   : address_t;
  end;

  tag_row_t   : array [way_t] of tag_word_t;
  value_row_t : array [way_t] of value_t;

  port_t : record
    valid : boolean;
    addr  : address_t;
    value : value_t;
  end;

  update_stage_t : record
    valid : boolean;
    addr  : address_t;
    value : value_t;
    tags  : tag_row_t;
  end;

  write_t : record
    valid    : boolean;
    way      : way_t;
    allocate : boolean;
    tag      : address_t;
    value    : value_t;
  end;

  lookup_stage_t : record
    valid  : boolean;
    handle : handle_t;
    lost   : boolean;
    tags   : tag_row_t;
    values : value_row_t;
  end;

  -- way is used only by the MISS_WAY_OVER_HIT variant
  miss_register_t : record
    live      : boolean;
    addr      : address_t;
    read_owed : boolean;
    way       : way_t;
  end;

  -- A satisfied handle returns to idle at once.  start_value is checker
  -- state, the L2 value of the address when the look-up started.
  handle_state_t : enum { HANDLE_IDLE, HANDLE_LOOKUP, HANDLE_WAITING };

  handle_record_t : record
    state       : handle_state_t;
    addr        : address_t;
    zero_seen   : boolean;
    read_owed   : boolean;
    start_value : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tag_file       : tag_row_t;
  value_file     : value_row_t;
  victim         : way_t;

  port           : port_t;
  tag_out        : update_stage_t;
  capture        : update_stage_t;
  landed_1       : write_t;
  landed_2       : write_t;

  lookup_read    : lookup_stage_t;
  lookup_out     : lookup_stage_t;
  lookup_capture : lookup_stage_t;

  miss           : array [miss_t] of miss_register_t;
  handle         : array [handle_t] of handle_record_t;

  l2_value       : array [address_t] of value_t;
  request        : array [slot_t] of address_t;
  request_count  : count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_update(var stage : update_stage_t);
begin
  stage.valid := false;
  undefine stage.addr;
  undefine stage.value;
  undefine stage.tags;
end;

procedure clear_write(var entry : write_t);
begin
  entry.valid := false;
  undefine entry.way;
  undefine entry.allocate;
  undefine entry.tag;
  undefine entry.value;
end;

procedure clear_lookup(var stage : lookup_stage_t);
begin
  stage.valid := false;
  undefine stage.handle;
  undefine stage.lost;
  undefine stage.tags;
  undefine stage.values;
end;

procedure clear_miss(var entry : miss_register_t);
begin
  entry.live := false;
  undefine entry.addr;
  entry.read_owed := false;
  undefine entry.way;
end;

procedure clear_handle(var entry : handle_record_t);
begin
  entry.state := HANDLE_IDLE;
  undefine entry.addr;
  entry.zero_seen := false;
  entry.read_owed := false;
  undefine entry.start_value;
end;

procedure apply_write(var tags : tag_row_t; var values : value_row_t; entry : write_t);
begin
  if entry.valid then
    if entry.allocate then
      tags[entry.way].valid := true;
      tags[entry.way].tag := entry.tag;
    end;
    values[entry.way] := entry.value;
  end;
end;

-- Read data of a read presented two cycles ago, brought up to date with the
-- writes presented since, oldest first
procedure write_history(var tags : tag_row_t; var values : value_row_t; depth : 0..2);
begin
  if depth = 2 then
    apply_write(tags, values, landed_2);
  end;
  if depth >= 1 then
    apply_write(tags, values, landed_1);
  end;
end;

function update_in_flight(addr : address_t) : boolean;
begin
  return (port.valid & port.addr = addr)
       | (tag_out.valid & tag_out.addr = addr)
       | (capture.valid & capture.addr = addr);
end;

function drained() : boolean;
begin
  return !port.valid & !tag_out.valid & !capture.valid
       & !lookup_read.valid & !lookup_out.valid & !lookup_capture.valid
       & request_count = 0
       & (forall m : miss_t do !miss[m].read_owed end)
       & (forall k : handle_t do !handle[k].read_owed end);
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock();
var
  present       : write_t;
  view_tags     : tag_row_t;
  view_values   : value_row_t;
  depth         : 0..2;
  hit           : boolean;
  hit_way       : way_t;
  found         : boolean;
  found_miss    : miss_t;
  free_found    : boolean;
  free_miss     : miss_t;
  invalid_found : boolean;
  fill_way      : way_t;
  h             : handle_t;
  a             : address_t;
  satisfied     : boolean;
  next_miss     : array [miss_t] of miss_register_t;
  next_handle   : array [handle_t] of handle_record_t;
  next_victim   : way_t;
  pushed        : boolean;
  push_addr     : address_t;
begin
  next_miss := miss;
  next_handle := handle;
  next_victim := victim;
  clear_write(present);

  -- Update compare and write, capture stage
  if capture.valid then
    view_tags := capture.tags;
    undefine view_values;
    switch BROKEN_RULE
    case NO_UPDATE_BYPASS:
      depth := 0;
    case SHORT_UPDATE_BYPASS:
      depth := 1;
    else
      depth := 2;
    end;
    write_history(view_tags, view_values, depth);

    hit := false;
    for w : way_t do
      if view_tags[w].valid & view_tags[w].tag = capture.addr then
        assert !hit "two ways hold one address in the update view";
        hit := true;
        hit_way := w;
      end;
    end;

    found := false;
    for m : miss_t do
      if miss[m].live & miss[m].addr = capture.addr then
        found := true;
        found_miss := m;
      end;
    end;

    if found & BROKEN_RULE = MISS_WAY_OVER_HIT then
      present.valid := true;
      present.way := miss[found_miss].way;
      present.allocate := true;
    elsif hit then
      present.valid := true;
      present.way := hit_way;
      present.allocate := false;
    elsif found then
      invalid_found := false;
      for w : way_t do
        if !view_tags[w].valid & !invalid_found then
          invalid_found := true;
          fill_way := w;
        end;
      end;
      if !invalid_found then
        fill_way := victim;
        next_victim := (victim + 1) % WAY_COUNT;
      end;
      present.valid := true;
      present.way := fill_way;
      present.allocate := true;
    end;

    if present.valid then
      present.tag := capture.addr;
      present.value := capture.value;
      if present.allocate then
        assert found "allocation without a matching miss register";
      end;
    end;

    -- The match ends the miss, since the write lands at this edge
    if found then
      clear_miss(next_miss[found_miss]);
    end;
  end;

  -- Handles watch the port register
  if port.valid & port.value = 0 then
    for k : handle_t do
      switch handle[k].state
      case HANDLE_LOOKUP:
        if BROKEN_RULE != WATCH_FROM_WAITING & handle[k].addr = port.addr then
          next_handle[k].zero_seen := true;
        end;
      case HANDLE_WAITING:
        if handle[k].addr = port.addr then
          next_handle[k].zero_seen := true;
        end;
      case HANDLE_IDLE:
      end;
    end;
  end;

  -- Look-up decision, capture stage
  if lookup_capture.valid then
    h := lookup_capture.handle;
    switch handle[h].state
    case HANDLE_LOOKUP:
    else
      error "look-up result for a handle that is not looking up";
    end;
    a := handle[h].addr;

    hit := false;
    if !lookup_capture.lost then
      view_tags := lookup_capture.tags;
      view_values := lookup_capture.values;
      if BROKEN_RULE = NO_LOOKUP_BYPASS then
        depth := 0;
      else
        depth := 2;
      end;
      write_history(view_tags, view_values, depth);
      for w : way_t do
        if view_tags[w].valid & view_tags[w].tag = a then
          assert !hit "two ways hold one address in the look-up view";
          hit := true;
          hit_way := w;
        end;
      end;
      if hit then
        assert view_values[hit_way] = handle[h].start_value "look-up hit returned a value older than its start";
      end;
    end;

    satisfied := next_handle[h].zero_seen;
    if hit then
      if view_values[hit_way] = 0 then
        satisfied := true;
      end;
    end;
    next_handle[h].zero_seen := satisfied;
    next_handle[h].state := HANDLE_WAITING;

    if !hit & !satisfied then
      found := false;
      free_found := false;
      for m : miss_t do
        if miss[m].live & miss[m].addr = a then
          found := true;
        end;
        if !miss[m].live & !free_found then
          free_found := true;
          free_miss := m;
        end;
      end;

      -- A live register for the address has not met its update yet, and
      -- that update will pass this handle's watch, so the handle only waits
      if found then
      elsif free_found then
        next_miss[free_miss].live := true;
        next_miss[free_miss].addr := a;
        next_miss[free_miss].read_owed := true;
        if BROKEN_RULE = MISS_WAY_OVER_HIT then
          invalid_found := false;
          if !lookup_capture.lost then
            for w : way_t do
              if !view_tags[w].valid & !invalid_found then
                invalid_found := true;
                next_miss[free_miss].way := w;
              end;
            end;
          end;
          if !invalid_found then
            next_miss[free_miss].way := next_victim;
            next_victim := (next_victim + 1) % WAY_COUNT;
          end;
        end;
      else
        next_handle[h].read_owed := true;
      end;
    end;
  end;

  -- A satisfied handle drops its owed read and frees
  for k : handle_t do
    if next_handle[k].state = HANDLE_WAITING & next_handle[k].zero_seen then
      clear_handle(next_handle[k]);
    end;
  end;

  -- Signal read request, miss registers first
  pushed := false;
  for m : miss_t do
    if !pushed & miss[m].read_owed & next_miss[m].read_owed & request_count < REQUEST_DEPTH then
      pushed := true;
      push_addr := miss[m].addr;
      next_miss[m].read_owed := false;
    end;
  end;
  for k : handle_t do
    if !pushed & handle[k].read_owed & next_handle[k].read_owed & request_count < REQUEST_DEPTH then
      pushed := true;
      push_addr := handle[k].addr;
      next_handle[k].read_owed := false;
    end;
  end;

  if pushed then
    request[request_count] := push_addr;
    request_count := request_count + 1;
  end;

  -- Look-up stages, whose read sees the files before this edge's write
  lookup_capture := lookup_out;
  lookup_out := lookup_read;
  if lookup_read.valid then
    lookup_out.lost := port.valid;
    if !port.valid then
      lookup_out.tags := tag_file;
      lookup_out.values := value_file;
    end;
  end;
  clear_lookup(lookup_read);

  -- Update stages
  capture := tag_out;
  if port.valid then
    tag_out.valid := true;
    tag_out.addr := port.addr;
    tag_out.value := port.value;
    tag_out.tags := tag_file;
  else
    clear_update(tag_out);
  end;
  port.valid := false;
  undefine port.addr;
  undefine port.value;

  -- Write lands
  apply_write(tag_file, value_file, present);
  landed_2 := landed_1;
  landed_1 := present;

  miss := next_miss;
  handle := next_handle;
  victim := next_victim;
end;

-- ----------------------------------------------------------------------------
-- Inputs at the edge
-- ----------------------------------------------------------------------------

-- The L2 answers the oldest read with the value it holds now
procedure answer_read();
var
  addr : address_t;
begin
  addr := request[0];
  port.valid := true;
  port.addr := addr;
  port.value := l2_value[addr];
  for s : slot_t do
    if s + 1 < request_count then
      request[s] := request[s + 1];
    else
      undefine request[s];
    end;
  end;
  request_count := request_count - 1;
end;

procedure foreign_write(addr : address_t; value : value_t);
begin
  l2_value[addr] := value;
  port.valid := true;
  port.addr := addr;
  port.value := value;
end;

-- start_value is the L2 value before this edge's update
procedure start_lookup(h : handle_t; addr : address_t; start_value : value_t);
begin
  handle[h].state := HANDLE_LOOKUP;
  handle[h].addr := addr;
  handle[h].zero_seen := false;
  handle[h].read_owed := false;
  handle[h].start_value := start_value;
  lookup_read.valid := true;
  lookup_read.handle := h;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "tags swept invalid"
begin
  for w : way_t do
    tag_file[w].valid := false;
    undefine tag_file[w].tag;
    undefine value_file[w];
  end;
  victim := 0;

  port.valid := false;
  undefine port.addr;
  undefine port.value;
  clear_update(tag_out);
  clear_update(capture);
  clear_write(landed_1);
  clear_write(landed_2);
  clear_lookup(lookup_read);
  clear_lookup(lookup_out);
  clear_lookup(lookup_capture);

  for m : miss_t do
    clear_miss(miss[m]);
  end;
  for k : handle_t do
    clear_handle(handle[k]);
  end;

  for a : address_t do
    l2_value[a] := VALUE_MAX;
  end;
  undefine request;
  request_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Each rule is one clock edge with one combination of inputs.  The inputs are
-- an update from the L2 (none, the answer to the oldest read, or a foreign
-- write) and a look-up start, and they load the first stages after the edge.
rule "clock"
  true
==>
begin
  clock();
end;

rule "clock, read answer"
  request_count > 0
==>
begin
  clock();
  answer_read();
end;

ruleset write_addr : address_t; write_value : value_t do
  rule "clock, foreign write"
    true
  ==>
  begin
    clock();
    foreign_write(write_addr, write_value);
  end;
end;

ruleset start_handle : handle_t; start_addr : address_t do
  rule "clock, look-up start"
    handle[start_handle].state = HANDLE_IDLE
  ==>
  var
    start_value : value_t;
  begin
    start_value := l2_value[start_addr];
    clock();
    start_lookup(start_handle, start_addr, start_value);
  end;

  rule "clock, look-up start, read answer"
    handle[start_handle].state = HANDLE_IDLE & request_count > 0
  ==>
  var
    start_value : value_t;
  begin
    start_value := l2_value[start_addr];
    clock();
    start_lookup(start_handle, start_addr, start_value);
    answer_read();
  end;

  ruleset write_addr : address_t; write_value : value_t do
    rule "clock, look-up start, foreign write"
      handle[start_handle].state = HANDLE_IDLE
    ==>
    var
      start_value : value_t;
    begin
      start_value := l2_value[start_addr];
      clock();
      start_lookup(start_handle, start_addr, start_value);
      foreign_write(write_addr, write_value);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one line per address"
  forall v : way_t do
    forall w : way_t do
      (v != w & tag_file[v].valid & tag_file[w].valid) -> tag_file[v].tag != tag_file[w].tag
    end
  end;

invariant "cached value equals the L2 value once updates have arrived"
  forall w : way_t do
    (tag_file[w].valid & !update_in_flight(tag_file[w].tag))
      -> value_file[w] = l2_value[tag_file[w].tag]
  end;

-- Every state drains when the L2 stops writing and answers each read, since
-- no stage stalls.  A drained handle that still waits on a zero signal has
-- lost the update that made it zero and would wait forever.
invariant "no handle waits on a zero signal once drained"
  drained()
    -> forall k : handle_t do
         handle[k].state = HANDLE_WAITING -> l2_value[handle[k].addr] != 0
       end;
