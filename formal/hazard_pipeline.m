const
  ENTRIES: 2;
  ADDRESSES: 2;
  SLICE_DEPTH: 2;
  PAYLOAD_DEPTH: 2;
  REQUEST_CREDIT: 1;
  LOSS_LIMIT: 2;
  STALL_LIMIT: 3;

  -- deliberate faults and the two rules as first written, set only in a copy under build/
  --   1 entry freed by its retire alone
  --   2 no head-versus-head check
  --   3 allocation seen by the check one cycle late
  --   4 header slice skid select swapped
  --   5 no free when retire and payload handshake land in one cycle
  --   6 priority order rotated every cycle
  --   7 retire judged against the table after its sampling edge
  --   8 payload channel given to two heads in one cycle
  FAULT: 0;

  IDLE: ENTRIES;

type
  class_t: enum {request, snoop, response};
  position_t: 0..2;
  address_t: scalarset(ADDRESSES);
  entry_t: 0..ENTRIES-1;
  lane_t: 0..ENTRIES;

  head_t: record
    valid: boolean;
    address: address_t;
    payload: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    class: class_t;
    address: address_t;
    retire_pending: boolean;
    payload_pending: boolean;
    fresh: boolean;
  end;

  header_t: record
    entry: entry_t;
    address: address_t;
    payload: boolean;
    parity: boolean;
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

  payload_buffer_t: record
    count: 0..PAYLOAD_DEPTH;
    slot: array [0..PAYLOAD_DEPTH-1] of payload_t;
  end;

  retire_lane_t: record
    index: lane_t;
    erroneous: boolean;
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

  decision_t: record
    release: array [class_t] of boolean;
    entry: array [class_t] of entry_t;
    loses: array [class_t] of boolean;
    no_entry: boolean;
  end;

var
  head: array [class_t] of head_t;
  table: array [entry_t] of entry_state_t;
  order: array [position_t] of class_t;
  slice: array [class_t] of slice_t;
  read_valid: boolean;
  read: payload_t;
  payload_buffer: payload_buffer_t;
  retire_register: array [0..1] of retire_lane_t;
  done_valid: boolean;
  done_entry: entry_t;
  loading: boolean;

  held: array [entry_t] of held_t;
  release_parity: array [class_t] of boolean;
  expected_parity: array [class_t] of boolean;
  losses: array [class_t] of 0..LOSS_LIMIT+1;
  draining: boolean;
  stalled: 0..STALL_LIMIT;

function credit(c: class_t): 1..ENTRIES;
begin
  if c = request then return REQUEST_CREDIT; else return ENTRIES; endif;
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
    if table[e].valid & table[e].address = a & (FAULT != 3 | !table[e].fresh) then
      return true;
    endif;
  endfor;
  return false;
end;

function payload_room(): boolean;
begin
  if read_valid then return payload_buffer.count+1 < PAYLOAD_DEPTH; endif;
  return payload_buffer.count < PAYLOAD_DEPTH;
end;

-- release decision of one cycle, from flip-flops only
function decide(): decision_t;
var d: decision_t;
var c, other: class_t;
var ahead: 0..2;
var candidate: 0..ENTRIES;
var waits, priority_waits, winner_ahead: boolean;
begin
  d.no_entry := false;
  for k: class_t do
    d.release[k] := false;
    d.loses[k] := false;
    undefine d.entry[k];
  endfor;

  for p: position_t do
    c := order[p];
    if head[c].valid then
      waits := line_busy(head[c].address)
             | class_entries(c) >= credit(c)
             | slice[c].count = SLICE_DEPTH
             | (head[c].payload & !payload_room());
      priority_waits := false;
      winner_ahead := false;

      -- heads ahead in this cycle's order
      ahead := 0;
      for q: position_t do
        if q < p then
          other := order[q];
          if head[other].valid then
            ahead := ahead+1;
            if (head[other].address = head[c].address & FAULT != 2)
               | (head[other].payload & head[c].payload & FAULT != 8) then
              priority_waits := true;
              if d.release[other] then winner_ahead := true; endif;
            endif;
          endif;
        endif;
      endfor;

      -- candidate free entry, one per valid head ahead
      candidate := ENTRIES;
      for e: entry_t do
        if !table[e].valid & candidate = ENTRIES then
          if ahead = 0 then candidate := e; else ahead := ahead-1; endif;
        endif;
      endfor;
      if candidate = ENTRIES then
        d.no_entry := d.no_entry | !waits;
        priority_waits := true;
        for q: position_t do
          if q < p & d.release[order[q]] then winner_ahead := true; endif;
        endfor;
      endif;

      if !waits & !priority_waits then
        d.release[c] := true;
        d.entry[c] := candidate;
      endif;
      d.loses[c] := !waits & priority_waits & winner_ahead;
    endif;
  endfor;
  return d;
end;

procedure clear_entry(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].class;
  undefine table[e].address;
  table[e].retire_pending := false;
  table[e].payload_pending := false;
  table[e].fresh := false;
end;

procedure clear_head(c: class_t);
begin
  head[c].valid := false;
  undefine head[c].address;
  undefine head[c].payload;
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

procedure engine_close_if_done(e: entry_t);
begin
  if held[e].header & held[e].retired & (!held[e].expects_payload | held[e].payload) then
    clear_held(e);
  endif;
end;

-- engine side of the retire pins
function legal_retire(v: lane_t): boolean;
begin
  if v = IDLE then return false; endif;
  return held[v].header & !held[v].retired;
end;

function detectable_retire(v: lane_t): boolean;
begin
  if v = IDLE then return false; endif;
  return !table[v].retire_pending;
end;

function prompt_lane(j: 0..1): lane_t;
var found: 0..2;
begin
  found := 0;
  for e: entry_t do
    if legal_retire(e) then
      if found = j then return e; endif;
      found := found+1;
    endif;
  endfor;
  return IDLE;
end;

function channel_valid(i: 0..3): boolean;
begin
  switch i
    case 0: return slice[request].count > 0;
    case 1: return slice[snoop].count > 0;
    case 2: return slice[response].count > 0;
  else
    return payload_buffer.count > 0;
  endswitch;
end;

function ready_bit(ready: 0..15; i: 0..3): boolean;
begin
  return (ready >> i) % 2 = 1;
end;

function ready_ok(ready: 0..15): boolean;
begin
  for i := 0 to 3 do
    if ready_bit(ready, i) & !channel_valid(i) then return false; endif;
    if draining & !ready_bit(ready, i) & channel_valid(i) then return false; endif;
  endfor;
  return true;
end;

function lanes_ok(lane0: lane_t; lane1: lane_t): boolean;
begin
  if draining then
    return lane0 = prompt_lane(0) & lane1 = prompt_lane(1);
  endif;
  return (lane0 = IDLE | legal_retire(lane0))
       & (lane1 = IDLE
          | (lane0 != IDLE & legal_retire(lane1) & lane1 > lane0)
          | (lane0 != IDLE & lane1 = lane0)
          | detectable_retire(lane1));
end;

function class_number(c: class_t): 0..2;
begin
  switch c
    case request: return 0;
    case snoop: return 1;
  else
    return 2;
  endswitch;
end;

function drained(): boolean;
begin
  return forall c: class_t do !head[c].valid & slice[c].count = 0 endforall
       & !read_valid & payload_buffer.count = 0 & !done_valid
       & retire_register[0].index = IDLE & retire_register[1].index = IDLE
       & forall e: entry_t do !table[e].valid & !held[e].header & !held[e].payload endforall;
end;

function outstanding(a: address_t): 0..ENTRIES+3*SLICE_DEPTH;
var n: 0..ENTRIES+3*SLICE_DEPTH;
begin
  n := 0;
  for c: class_t do
    for i := 0 to SLICE_DEPTH-1 do
      if i < slice[c].count & slice[c].slot[i].address = a then n := n+1; endif;
    endfor;
  endfor;
  for e: entry_t do
    if held[e].header & held[e].address = a then n := n+1; endif;
  endfor;
  return n;
end;

startstate
begin
  for c: class_t do
    clear_head(c);
    slice[c].count := 0;
    for i := 0 to SLICE_DEPTH-1 do undefine slice[c].slot[i]; endfor;
    release_parity[c] := false;
    expected_parity[c] := false;
    losses[c] := 0;
  endfor;
  order[0] := request;
  order[1] := snoop;
  order[2] := response;
  for e: entry_t do
    clear_entry(e);
    clear_held(e);
  endfor;
  read_valid := false;
  undefine read;
  payload_buffer.count := 0;
  for i := 0 to PAYLOAD_DEPTH-1 do undefine payload_buffer.slot[i]; endfor;
  for j := 0 to 1 do
    retire_register[j].index := IDLE;
    retire_register[j].erroneous := false;
  endfor;
  done_valid := false;
  undefine done_entry;
  loading := false;
  draining := false;
  stalled := 0;
end;

-- headers that reach the empty head buffers at the edge
ruleset request_valid: boolean; request_address: address_t; request_payload: boolean;
        snoop_valid: boolean; snoop_address: address_t;
        response_valid: boolean; response_address: address_t; response_payload: boolean do
  rule "enqueue"
    loading
    & (!request_valid | (!draining & !head[request].valid))
    & (!snoop_valid | (!draining & !head[snoop].valid))
    & (!response_valid | (!draining & !head[response].valid))
    & (request_valid | !request_payload)
    & (response_valid | !response_payload)
  ==>
  begin
    if request_valid then
      head[request].valid := true;
      head[request].address := request_address;
      head[request].payload := request_payload;
    endif;
    if snoop_valid then
      head[snoop].valid := true;
      head[snoop].address := snoop_address;
      head[snoop].payload := false;
    endif;
    if response_valid then
      head[response].valid := true;
      head[response].address := response_address;
      head[response].payload := response_payload;
    endif;
    loading := false;
  end;
end;

-- from here on no new headers arrive and the engine answers at once
rule "drain"
  !loading & !draining & !drained()
==>
begin
  draining := true;
  stalled := 0;
end;

ruleset ready: 0..15; lane0: lane_t; lane1: lane_t do
  rule "clock"
    !loading & ready_ok(ready) & lanes_ok(lane0, lane1)
  ==>
  var d: decision_t;
  var good: array [0..1] of boolean;
  var e: entry_t;
  var h: header_t;
  var p: payload_t;
  var retire_hit, done_hit, rp_next, pp_next: boolean;
  var new_order: array [position_t] of class_t;
  var n: 0..3;
  var payload_releases: 0..3;
  var progress: boolean;
  begin
    d := decide();
    cover "a head waits only for a free entry" d.no_entry;
    cover "two heads on one line, one goes"
      exists c: class_t do d.loses[c] & exists k: class_t do
        k != c & d.release[k] & head[k].address = head[c].address endexists endexists;
    cover "header slice full" exists c: class_t do slice[c].count = SLICE_DEPTH endexists;
    cover "payload channel full" !payload_room();
    cover "class at its credit limit" class_entries(request) = REQUEST_CREDIT & head[request].valid;
    progress := read_valid | done_valid | ready != 0
              | retire_register[0].index != IDLE | retire_register[1].index != IDLE;

    -- retire register and payload done, freeing at this edge
    for j := 0 to 1 do
      good[j] := false;
      if retire_register[j].index != IDLE then
        e := retire_register[j].index;
        -- an entry allocated at the sampling edge was free when the retire was sent
        good[j] := table[e].valid & table[e].retire_pending
                 & (FAULT = 7 | !table[e].fresh);
        if j = 1 & retire_register[0].index = retire_register[1].index then
          good[j] := false;
        endif;
      endif;
      cover "erroneous retire of an entry allocated at its sampling edge"
        retire_register[j].erroneous & retire_register[j].index != IDLE
        & table[retire_register[j].index].fresh;
      if retire_register[j].erroneous then
        assert !good[j] "ownership: an erroneous retire frees an entry";
      elsif retire_register[j].index != IDLE then
        assert good[j] "deadlock: a legal retire is refused";
      endif;
    endfor;

    cover "two good retires in one cycle" good[0] & good[1];
    cover "lane 1 repeats lane 0" retire_register[1].index != IDLE
      & retire_register[0].index = retire_register[1].index;

    for f: entry_t do
      retire_hit := (good[0] & retire_register[0].index = f)
                  | (good[1] & retire_register[1].index = f);
      done_hit := done_valid & done_entry = f & table[f].valid;
      rp_next := table[f].retire_pending & !retire_hit;
      pp_next := table[f].payload_pending & !done_hit;
      cover "retire and payload handshake free an entry in one cycle" retire_hit & done_hit;
      if table[f].valid then
        if FAULT = 1 & retire_hit then
          clear_entry(f);
        elsif FAULT = 5 then
          if (retire_hit & !table[f].payload_pending) | (done_hit & !table[f].retire_pending) then
            clear_entry(f);
          else
            table[f].retire_pending := rp_next;
            table[f].payload_pending := pp_next;
          endif;
        elsif !rp_next & !pp_next then
          clear_entry(f);
        else
          table[f].retire_pending := rp_next;
          table[f].payload_pending := pp_next;
        endif;
      endif;
      if table[f].valid then table[f].fresh := false; endif;
    endfor;

    -- engine takes headers
    for c: class_t do
      if ready_bit(ready, class_number(c)) then
        if FAULT = 4 & slice[c].count = 2 then
          h := slice[c].slot[1];
          slice[c].slot[1] := slice[c].slot[0];
        else
          h := slice[c].slot[0];
        endif;
        for i := 1 to SLICE_DEPTH do
          if i < SLICE_DEPTH then slice[c].slot[i-1] := slice[c].slot[i]; endif;
        endfor;
        undefine slice[c].slot[SLICE_DEPTH-1];
        slice[c].count := slice[c].count-1;

        assert h.parity = expected_parity[c] "order: header delivered out of arrival order";
        expected_parity[c] := !expected_parity[c];

        e := h.entry;
        assert !held[e].header "data: header on an entry that the engine still holds";
        if held[e].payload then
          assert h.payload & held[e].payload_class = c & held[e].payload_address = h.address
                 "data: early payload belongs to another message";
        endif;
        held[e].header := true;
        held[e].class := c;
        held[e].address := h.address;
        held[e].expects_payload := h.payload;
        held[e].retired := false;
        undefine held[e].payload_class;
        undefine held[e].payload_address;
      endif;
    endfor;

    -- engine takes a payload
    done_valid := false;
    undefine done_entry;
    if ready_bit(ready, 3) then
      p := payload_buffer.slot[0];
      for i := 1 to PAYLOAD_DEPTH do
        if i < PAYLOAD_DEPTH then payload_buffer.slot[i-1] := payload_buffer.slot[i]; endif;
      endfor;
      undefine payload_buffer.slot[PAYLOAD_DEPTH-1];
      payload_buffer.count := payload_buffer.count-1;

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
      engine_close_if_done(e);
      done_valid := true;
      done_entry := e;
    endif;

    -- payload read data into the egress buffer
    if read_valid then
      assert payload_buffer.count < PAYLOAD_DEPTH "data: payload buffer overflow";
      payload_buffer.slot[payload_buffer.count] := read;
      payload_buffer.count := payload_buffer.count+1;
    endif;
    read_valid := false;
    undefine read;

    -- release and allocation
    payload_releases := 0;
    for c: class_t do
      if d.release[c] then
        progress := true;
        e := d.entry[c];
        assert !table[e].valid "ownership: allocation of a valid entry";
        table[e].valid := true;
        table[e].class := c;
        table[e].address := head[c].address;
        table[e].retire_pending := true;
        table[e].payload_pending := head[c].payload;
        table[e].fresh := true;

        assert slice[c].count < SLICE_DEPTH "data: header slice overflow";
        h.entry := e;
        h.address := head[c].address;
        h.payload := head[c].payload;
        h.parity := release_parity[c];
        release_parity[c] := !release_parity[c];
        slice[c].slot[slice[c].count] := h;
        slice[c].count := slice[c].count+1;

        if head[c].payload then
          payload_releases := payload_releases+1;
          read_valid := true;
          read.entry := e;
          read.class := c;
          read.address := head[c].address;
        endif;
      endif;
    endfor;
    assert payload_releases <= 1 "data: two payload reads in one cycle";

    -- parity counts only from the last time a slice was empty
    for c: class_t do
      if slice[c].count = 0 then
        release_parity[c] := false;
        expected_parity[c] := false;
      endif;
    endfor;

    -- retire pins into the retire register
    retire_register[0].index := lane0;
    retire_register[0].erroneous := false;
    retire_register[1].index := lane1;
    retire_register[1].erroneous := lane1 != IDLE & !(legal_retire(lane1) & lane1 != lane0);
    cover "retire before the payload" lane0 != IDLE & held[lane0].expects_payload & !held[lane0].payload;
    if lane0 != IDLE then
      held[lane0].retired := true;
      engine_close_if_done(lane0);
    endif;
    if lane1 != IDLE & !retire_register[1].erroneous then
      held[lane1].retired := true;
      engine_close_if_done(lane1);
    endif;

    -- losses for the starvation bound
    for c: class_t do
      if d.release[c] | !head[c].valid then
        losses[c] := 0;
      elsif d.loses[c] then
        losses[c] := losses[c]+1;
        cover "a head passed over twice" losses[c] = LOSS_LIMIT;
        assert losses[c] <= LOSS_LIMIT "deadlock: a head loses to other heads without bound";
      endif;
    endfor;

    -- priority order for the next cycle, released classes moved behind the others
    if FAULT = 6 then
      for q: position_t do
        new_order[q] := order[(q+1) % 3];
      endfor;
    else
      n := 0;
      for q: position_t do
        if !d.release[order[q]] then new_order[n] := order[q]; n := n+1; endif;
      endfor;
      for q: position_t do
        if d.release[order[q]] then new_order[n] := order[q]; n := n+1; endif;
      endfor;
    endif;
    order := new_order;

    for c: class_t do
      if d.release[c] then clear_head(c); endif;
    endfor;

    -- drain bookkeeping
    if draining then
      if drained() then
        cover "drain completes" true;
        draining := false;
        stalled := 0;
      elsif progress then
        stalled := 0;
      else
        assert stalled+1 < STALL_LIMIT "deadlock: no progress while draining";
        stalled := stalled+1;
      endif;
    endif;

    loading := true;
  end;
end;

invariant "ownership: one message outstanding per line"
  forall a: address_t do outstanding(a) <= 1 endforall;

invariant "ownership: one valid entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].valid & table[f].valid) -> table[e].address != table[f].address
  endforall endforall;
