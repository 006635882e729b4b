const
  ENTRIES: 2;
  ADDRESSES: 2;
  QUEUE_DEPTH: 2;
  SLICE_DEPTH: 2;
  PAYLOAD_DEPTH: 2;
  REGION_SLOTS: 1;

  -- deliberate faults, each set only in a copy under build/
  --   1 entry freed by its retire alone
  --   2 a head matched only against retire-pending entries
  --   3 free entry chosen by a clear retire-pending bit
  --   4 a message released past its waiting head
  --   5 payload-pending set for every header
  --   6 retire index taken modulo the table size
  --   7 engine retires an entry whose header it has not taken
  --   8 payload tagged with the entry of the previous release
  FAULT: 0;

type
  class_t: enum {request, snoop, response};
  address_t: 0..ADDRESSES-1;
  entry_t: 0..ENTRIES-1;
  index_t: 0..ENTRIES;
  region_t: 0..1;

  message_t: record
    address: address_t;
    payload: boolean;
    overtaken: boolean;
    overtook: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of message_t;
  end;

  entry_state_t: record
    valid: boolean;
    class: class_t;
    address: address_t;
    retire_pending: boolean;
    payload_pending: boolean;
  end;

  header_t: record
    entry: entry_t;
    message: message_t;
  end;

  slice_t: record
    count: 0..SLICE_DEPTH;
    slot: array [0..SLICE_DEPTH-1] of header_t;
  end;

  payload_t: record
    entry: entry_t;
    class: class_t;
    address: address_t;
  end;

  payload_channel_t: record
    count: 0..PAYLOAD_DEPTH;
    slot: array [0..PAYLOAD_DEPTH-1] of payload_t;
  end;

  held_t: record
    header: boolean;
    class: class_t;
    address: address_t;
    expects_payload: boolean;
    retired: boolean;
    payload: boolean;
    payload_class: class_t;
    payload_address: address_t;
  end;

var
  queue: array [class_t] of queue_t;
  region: array [region_t] of 0..REGION_SLOTS;
  credit: array [class_t] of 1..ENTRIES;
  table: array [entry_t] of entry_state_t;
  slice: array [class_t] of slice_t;
  payload_channel: payload_channel_t;
  held: array [entry_t] of held_t;
  last_entry: entry_t;

function region_of(c: class_t): region_t;
begin
  if c = request then return 0; else return 1; endif;
end;

function class_entries(c: class_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].valid & table[e].class = c then n := n+1; endif;
  endfor;
  return n;
end;

function line_busy(a: address_t): boolean;
begin
  for e: entry_t do
    if table[e].valid & table[e].address = a then
      if FAULT != 2 | table[e].retire_pending then return true; endif;
    endif;
  endfor;
  return false;
end;

function entry_free(e: entry_t): boolean;
begin
  if FAULT = 3 then return !table[e].retire_pending; endif;
  return !table[e].valid;
end;

function input_room(): boolean;
begin
  for c: class_t do
    if queue[c].count = QUEUE_DEPTH then return false; endif;
  endfor;
  for r: region_t do
    if region[r] = REGION_SLOTS then return false; endif;
  endfor;
  return true;
end;

function can_release(c: class_t; m: message_t): boolean;
begin
  return !line_busy(m.address)
       & class_entries(c) < credit[c]
       & slice[c].count < SLICE_DEPTH
       & (!m.payload | payload_channel.count < PAYLOAD_DEPTH);
end;

function outstanding(a: address_t): 0..2*ENTRIES+3*SLICE_DEPTH;
var n: 0..2*ENTRIES+3*SLICE_DEPTH;
begin
  n := 0;
  for c: class_t do
    for i := 0 to SLICE_DEPTH-1 do
      if i < slice[c].count & slice[c].slot[i].message.address = a then n := n+1; endif;
    endfor;
  endfor;
  for e: entry_t do
    if held[e].header & held[e].address = a then n := n+1; endif;
  endfor;
  return n;
end;

function older_waiting(c: class_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[c].count & queue[c].slot[i].overtaken then return true; endif;
  endfor;
  for i := 0 to SLICE_DEPTH-1 do
    if i < slice[c].count & slice[c].slot[i].message.overtaken then return true; endif;
  endfor;
  return false;
end;

procedure clear_entry(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].class;
  undefine table[e].address;
  table[e].retire_pending := false;
  table[e].payload_pending := false;
end;

procedure clear_held(e: entry_t);
begin
  held[e].header := false;
  undefine held[e].class;
  undefine held[e].address;
  undefine held[e].expects_payload;
  held[e].retired := false;
  held[e].payload := false;
  undefine held[e].payload_class;
  undefine held[e].payload_address;
end;

procedure free_if_done(e: entry_t);
begin
  if table[e].valid & !table[e].retire_pending & !table[e].payload_pending then
    clear_entry(e);
  endif;
end;

procedure release(c: class_t; position: 0..QUEUE_DEPTH-1; e: entry_t);
var m: message_t;
begin
  m := queue[c].slot[position];
  for i := 0 to QUEUE_DEPTH-1 do
    if i < position then queue[c].slot[i].overtaken := true; endif;
  endfor;
  m.overtook := position > 0;

  table[e].valid := true;
  table[e].class := c;
  table[e].address := m.address;
  table[e].retire_pending := true;
  table[e].payload_pending := m.payload | FAULT = 5;

  slice[c].slot[slice[c].count].entry := e;
  slice[c].slot[slice[c].count].message := m;
  slice[c].count := slice[c].count+1;

  if m.payload then
    payload_channel.slot[payload_channel.count].entry := e;
    if FAULT = 8 & !isundefined(last_entry) then
      payload_channel.slot[payload_channel.count].entry := last_entry;
    endif;
    payload_channel.slot[payload_channel.count].class := c;
    payload_channel.slot[payload_channel.count].address := m.address;
    payload_channel.count := payload_channel.count+1;
    region[region_of(c)] := region[region_of(c)]-1;
  endif;
  if FAULT = 8 then last_entry := e; endif;

  for i := position+1 to QUEUE_DEPTH do
    if i < QUEUE_DEPTH then queue[c].slot[i-1] := queue[c].slot[i]; endif;
  endfor;
  undefine queue[c].slot[QUEUE_DEPTH-1];
  queue[c].count := queue[c].count-1;
end;

-- block side of one retire lane
procedure block_retire(i: index_t);
var e: entry_t;
begin
  if i < ENTRIES | FAULT = 6 then
    e := i % ENTRIES;
    if table[e].valid & table[e].retire_pending then
      table[e].retire_pending := false;
      if FAULT = 1 then clear_entry(e); endif;
      free_if_done(e);
    endif;
  endif;
end;

procedure engine_close_if_done(e: entry_t);
begin
  if held[e].header & held[e].retired & (!held[e].expects_payload | held[e].payload) then
    clear_held(e);
  endif;
end;

function retire_detectable(i: index_t): boolean;
begin
  if i = ENTRIES then return true; endif;
  return !table[i].retire_pending;
end;

startstate
begin
  for c: class_t do
    queue[c].count := 0;
    for i := 0 to QUEUE_DEPTH-1 do undefine queue[c].slot[i]; endfor;
    credit[c] := ENTRIES;
    slice[c].count := 0;
    for i := 0 to SLICE_DEPTH-1 do undefine slice[c].slot[i]; endfor;
  endfor;
  for r: region_t do region[r] := 0; endfor;
  for e: entry_t do
    clear_entry(e);
    clear_held(e);
  endfor;
  payload_channel.count := 0;
  for i := 0 to PAYLOAD_DEPTH-1 do undefine payload_channel.slot[i]; endfor;
  undefine last_entry;
end;

-- link and parser
ruleset c: class_t; a: address_t; p: boolean do
  rule "arrive"
    input_room() & (!p | c != snoop)
  ==>
  var m: message_t;
  begin
    m.address := a;
    m.payload := p;
    m.overtaken := false;
    m.overtook := false;
    queue[c].slot[queue[c].count] := m;
    queue[c].count := queue[c].count+1;
    if p then region[region_of(c)] := region[region_of(c)]+1; endif;
  end;
end;

-- register write of the request credit limit
ruleset limit: 1..ENTRIES do
  rule "set credit"
    credit[request] != limit
  ==>
  begin
    credit[request] := limit;
  end;
end;

-- hazard check and release
ruleset c: class_t; e: entry_t do
  rule "release"
    queue[c].count > 0 & entry_free(e) & can_release(c, queue[c].slot[0])
  ==>
  begin
    release(c, 0, e);
  end;

  rule "release past a waiting head"
    FAULT = 4 & queue[c].count > 1 & entry_free(e)
    & line_busy(queue[c].slot[0].address)
    & can_release(c, queue[c].slot[1])
  ==>
  begin
    release(c, 1, e);
  end;
end;

-- engine takes a header
ruleset c: class_t do
  rule "take header"
    slice[c].count > 0
  ==>
  var h: header_t;
  var e: entry_t;
  begin
    h := slice[c].slot[0];
    for i := 1 to SLICE_DEPTH do
      if i < SLICE_DEPTH then slice[c].slot[i-1] := slice[c].slot[i]; endif;
    endfor;
    undefine slice[c].slot[SLICE_DEPTH-1];
    slice[c].count := slice[c].count-1;

    assert !(h.message.overtook & older_waiting(c)) "order: header delivered ahead of an older one of its class";

    e := h.entry;
    assert !held[e].header "data: header on an entry that the engine still holds";
    if held[e].payload then
      assert h.message.payload & held[e].payload_class = c
           & held[e].payload_address = h.message.address
             "data: early payload belongs to another message";
    endif;
    held[e].header := true;
    held[e].class := c;
    held[e].address := h.message.address;
    held[e].expects_payload := h.message.payload;
    held[e].retired := false;
    undefine held[e].payload_class;
    undefine held[e].payload_address;
  end;
end;

-- engine takes a payload, before or after its header
rule "take payload"
  payload_channel.count > 0
==>
var p: payload_t;
var e: entry_t;
begin
  p := payload_channel.slot[0];
  for i := 1 to PAYLOAD_DEPTH do
    if i < PAYLOAD_DEPTH then payload_channel.slot[i-1] := payload_channel.slot[i]; endif;
  endfor;
  undefine payload_channel.slot[PAYLOAD_DEPTH-1];
  payload_channel.count := payload_channel.count-1;

  e := p.entry;
  if held[e].header then
    assert held[e].expects_payload & !held[e].payload
         & held[e].class = p.class & held[e].address = p.address
           "data: payload joined to the wrong header";
  else
    cover "payload before its header" true;
    assert !held[e].payload "data: second payload on an entry before its header";
    held[e].payload_class := p.class;
    held[e].payload_address := p.address;
  endif;
  held[e].payload := true;

  table[e].payload_pending := false;
  free_if_done(e);
  engine_close_if_done(e);
end;

-- engine retires
ruleset e: entry_t do
  rule "retire"
    held[e].header & !held[e].retired
  ==>
  begin
    cover "retire before the payload" held[e].expects_payload & !held[e].payload;
    held[e].retired := true;
    block_retire(e);
    engine_close_if_done(e);
  end;

  rule "retire on both lanes"
    held[e].header & !held[e].retired
  ==>
  var before: array [entry_t] of entry_state_t;
  begin
    held[e].retired := true;
    block_retire(e);
    before := table;
    block_retire(e);
    assert table = before "ownership: a repeated retire lane freed an entry";
    engine_close_if_done(e);
  end;

  rule "retire without the header"
    FAULT = 7 & table[e].retire_pending & !held[e].header
  ==>
  begin
    block_retire(e);
  end;
end;

ruleset i: index_t do
  rule "retire in error"
    retire_detectable(i)
  ==>
  var before: array [entry_t] of entry_state_t;
  begin
    cover "erroneous retire out of range" i = ENTRIES;
    cover "erroneous retire of a free entry" i < ENTRIES & !table[i % ENTRIES].valid;
    cover "erroneous retire of an entry awaiting its payload" i < ENTRIES & table[i % ENTRIES].valid;
    before := table;
    block_retire(i);
    assert table = before "ownership: an erroneous retire freed an entry";
  end;
end;

cover "a head waits on a line whose entry awaits only its payload"
  exists c: class_t do queue[c].count > 0 & exists e: entry_t do
    table[e].valid & !table[e].retire_pending & table[e].address = queue[c].slot[0].address
  endexists endexists;

cover "a head waits at its class credit limit"
  queue[request].count > 0 & credit[request] = 1 & class_entries(request) = 1;

cover "input stopped by a full payload region"
  exists r: region_t do region[r] = REGION_SLOTS endexists;

invariant "ownership: one message outstanding per line"
  forall a: address_t do outstanding(a) <= 1 endforall;

invariant "ownership: one valid entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].valid & table[f].valid) -> table[e].address != table[f].address
  endforall endforall;

liveness "deadlock: every message delivered and retired"
  forall c: class_t do queue[c].count = 0 & slice[c].count = 0 endforall
  & payload_channel.count = 0
  & forall e: entry_t do !table[e].valid & !held[e].header & !held[e].payload endforall;
