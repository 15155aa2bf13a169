-- Madura-UMQ ordering protocol at message level

const
  RING_COUNT : 2;
  SEGMENT_COUNT : 4;
  SEGMENT_ENTRIES : 4;
  ROW_ENTRIES : 2;
  SEQUENCE_RANGE : 8;
  SEQUENCE_HALF : 4;
  MESSAGE_COUNT : 2;
  REQUEST_COUNT : 2;
  ISSUE_SLOTS : 3;
  PORT_DEPTH : 1;
  WRITE_DEPTH : 1;
  BUFFER_DEPTH : 1;
  RESERVE : 2;

type
  ring_t : scalarset(RING_COUNT);
  segment_t : scalarset(SEGMENT_COUNT);
  message_t : scalarset(MESSAGE_COUNT);
  request_t : scalarset(REQUEST_COUNT);
  offset_t : 0..SEGMENT_ENTRIES;
  bank_t : 0..ROW_ENTRIES-1;
  sequence_t : 0..SEQUENCE_RANGE-1;
  tag_t : scalarset(2);

  position_t : record
    segment : segment_t;
    offset : offset_t;
  end;

  bound_t : record
    sequence : sequence_t;
    offset : offset_t;
  end;

  entry_t : record
    valid : boolean;
    tag : tag_t;
    message : message_t;
  end;

  segment_record_t : record
    free : boolean;
    owner : ring_t;
    next : segment_t;
    sequence : sequence_t;
  end;

  -- The next sequence number of every ring is kept at zero (see advance_sequence)
  ring_record_t : record
    head : segment_t;
    tail : segment_t;
    tail_offset : offset_t;
    scan : position_t;
    count : 0..MESSAGE_COUNT;
  end;

  message_record_t : record
    state : enum { MESSAGE_IDLE, MESSAGE_PORT, MESSAGE_WRITING, MESSAGE_STORED,
                   MESSAGE_MOVING };
    ring : ring_t;
    tag : tag_t;
  end;

  request_record_t : record
    state : enum { REQUEST_IDLE, REQUEST_PORT, REQUEST_QUEUED, REQUEST_ISSUED };
    ring : ring_t;
    tag : tag_t;
    expected : message_t;
    bound : bound_t;
    position : position_t;
    first : position_t;
  end;

  port_item_t : record
    kind : enum { ITEM_ARRIVAL, ITEM_REQUEST };
    message : message_t;
    request : request_t;
  end;

  write_t : record
    ring : ring_t;
    target : position_t;
    message : message_t;
  end;

  buffer_t : record
    items : array [0..BUFFER_DEPTH-1] of write_t;
    length : 0..BUFFER_DEPTH;
  end;

  arrival_order_t : record
    items : array [0..MESSAGE_COUNT-1] of message_t;
    length : 0..MESSAGE_COUNT;
  end;

var
  -- queue state
  entries : array [segment_t] of array [0..SEGMENT_ENTRIES-1] of entry_t;
  segments : array [segment_t] of segment_record_t;
  rings : array [ring_t] of ring_record_t;

  -- channels between units
  port : array [0..PORT_DEPTH-1] of port_item_t;
  port_length : 0..PORT_DEPTH;
  writes : array [0..WRITE_DEPTH-1] of write_t;
  write_length : 0..WRITE_DEPTH;
  buffers : array [bank_t] of buffer_t;

  -- request queue and issue engine
  queue : array [0..REQUEST_COUNT-1] of request_t;
  queue_length : 0..REQUEST_COUNT;
  flight : array [0..ISSUE_SLOTS-1] of request_t;
  flight_length : 0..ISSUE_SLOTS;

  -- squeeze
  squeeze_ring : ring_t;
  squeeze_destination : position_t;
  squeeze_source : position_t;
  squeeze_target : ring_t;
  arrival_waiting : boolean;

  -- reference side
  messages : array [message_t] of message_record_t;
  requests : array [request_t] of request_record_t;
  arrival_order : array [ring_t] of arrival_order_t;


-- Positions and sequence numbers

function sequence_before(a : sequence_t; b : sequence_t) : boolean;
var
  difference : sequence_t;
begin
  difference := (b + SEQUENCE_RANGE - a) % SEQUENCE_RANGE;
  return difference != 0 & difference < SEQUENCE_HALF;
end;

function point_before(a_sequence : sequence_t; a_offset : offset_t;
                      b_sequence : sequence_t; b_offset : offset_t) : boolean;
var
  left_sequence : sequence_t;
  left_offset : offset_t;
  right_sequence : sequence_t;
  right_offset : offset_t;
begin
  left_sequence := a_sequence;
  left_offset := a_offset;
  if left_offset = SEGMENT_ENTRIES then
    left_sequence := (left_sequence + 1) % SEQUENCE_RANGE;
    left_offset := 0;
  endif;
  right_sequence := b_sequence;
  right_offset := b_offset;
  if right_offset = SEGMENT_ENTRIES then
    right_sequence := (right_sequence + 1) % SEQUENCE_RANGE;
    right_offset := 0;
  endif;
  if left_sequence = right_sequence then
    return left_offset < right_offset;
  endif;
  return sequence_before(left_sequence, right_sequence);
end;

function before_bound(segment : segment_t; offset : offset_t; bound : bound_t) : boolean;
begin
  return point_before(segments[segment].sequence, offset, bound.sequence, bound.offset);
end;

function position_before(a : position_t; b : position_t) : boolean;
begin
  return point_before(segments[a.segment].sequence, a.offset,
                      segments[b.segment].sequence, b.offset);
end;

function row_start(offset : offset_t) : offset_t;
begin
  return offset - offset % ROW_ENTRIES;
end;

procedure normalize(var position : position_t);
begin
  if position.offset = SEGMENT_ENTRIES & !isundefined(segments[position.segment].next) then
    position.segment := segments[position.segment].next;
    position.offset := 0;
  endif;
end;

procedure step(var position : position_t);
begin
  if position.offset + 1 < SEGMENT_ENTRIES then
    position.offset := position.offset + 1;
  elsif isundefined(segments[position.segment].next) then
    position.offset := SEGMENT_ENTRIES;
  else
    position.segment := segments[position.segment].next;
    position.offset := 0;
  endif;
end;

procedure take_bound(ring : ring_t; var bound : bound_t);
begin
  if isundefined(rings[ring].tail) | rings[ring].tail_offset = SEGMENT_ENTRIES then
    bound.sequence := 0;
    bound.offset := 0;
  else
    bound.sequence := segments[rings[ring].tail].sequence;
    bound.offset := rings[ring].tail_offset;
  endif;
end;

function owns(ring : ring_t; segment : segment_t) : boolean;
begin
  return !segments[segment].free & segments[segment].owner = ring;
end;

function free_count() : 0..SEGMENT_COUNT;
var
  count : 0..SEGMENT_COUNT;
begin
  count := 0;
  for segment : segment_t do
    if segments[segment].free then
      count := count + 1;
    endif;
  endfor;
  return count;
end;


-- The serial compare only sees differences, so the model keeps every ring's
-- next number at zero and ages the numbers in use instead of counting up.
procedure advance_sequence(ring : ring_t);
begin
  for segment : segment_t do
    if !segments[segment].free then
      if segments[segment].owner = ring then
        segments[segment].sequence := (segments[segment].sequence + SEQUENCE_RANGE - 1) % SEQUENCE_RANGE;
      endif;
    endif;
  endfor;
  for request : request_t do
    if requests[request].state = REQUEST_QUEUED | requests[request].state = REQUEST_ISSUED then
      if requests[request].ring = ring then
        requests[request].bound.sequence := (requests[request].bound.sequence + SEQUENCE_RANGE - 1) % SEQUENCE_RANGE;
      endif;
    endif;
  endfor;
end;

-- Small queues

procedure remove_flight(request : request_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to ISSUE_SLOTS-1 do
    if index < flight_length & flight[index] = request then
      found := true;
    endif;
    if found & index + 1 < flight_length then
      flight[index] := flight[index + 1];
    endif;
  endfor;
  flight_length := flight_length - 1;
  undefine flight[flight_length];
end;

procedure remove_queued(request : request_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length & queue[index] = request then
      found := true;
    endif;
    if found & index + 1 < queue_length then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

procedure remove_arrival(ring : ring_t; message : message_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to MESSAGE_COUNT-1 do
    if index < arrival_order[ring].length & arrival_order[ring].items[index] = message then
      found := true;
    endif;
    if found & index + 1 < arrival_order[ring].length then
      arrival_order[ring].items[index] := arrival_order[ring].items[index + 1];
    endif;
  endfor;
  arrival_order[ring].length := arrival_order[ring].length - 1;
  undefine arrival_order[ring].items[arrival_order[ring].length];
end;


-- Result port, checked against the reference
procedure deliver_hit(request : request_t; message : message_t; tag : tag_t);
begin
  switch requests[request].state
  case REQUEST_QUEUED, REQUEST_ISSUED:
    switch messages[message].state
    case MESSAGE_STORED:
      assert messages[message].ring = requests[request].ring "result carries a message of another ring";
      assert tag = messages[message].tag "result carries another message's tag";
      assert tag = requests[request].tag "result does not match its request";
      assert !isundefined(requests[request].expected) "hit where the reference misses";
      assert requests[request].expected = message "hit is not the oldest eligible message";
      remove_arrival(messages[message].ring, message);
      undefine messages[message];
      messages[message].state := MESSAGE_IDLE;
    else
      error "result for a message that is not stored";
    endswitch;
  else
    error "result for a request that is not waiting for one";
  endswitch;
  undefine requests[request];
  requests[request].state := REQUEST_IDLE;
end;

procedure deliver_miss(request : request_t);
begin
  switch requests[request].state
  case REQUEST_QUEUED, REQUEST_ISSUED:
    assert isundefined(requests[request].expected) "miss where the reference hits";
  else
    error "result for a request that is not waiting for one";
  endswitch;
  undefine requests[request];
  requests[request].state := REQUEST_IDLE;
end;

-- Segment table

procedure free_segment(segment : segment_t);
begin
  if segments[segment].free then
    error "segment freed twice";
  endif;
  for offset := 0 to SEGMENT_ENTRIES-1 do
    if entries[segment][offset].valid then
      error "segment freed with a live entry";
    endif;
  endfor;
  segments[segment].free := true;
  undefine segments[segment].owner;
  undefine segments[segment].next;
  undefine segments[segment].sequence;
end;

-- A ring's segments carry consecutive numbers, so unlinking one leaves a
-- gap. Every segment from the head to the destination moves up by one to
-- close it. Nothing refers to these segments by number, because
-- no request of the ring is issued and every waiting snapshot lies
-- beyond the unlinked segment.
procedure renumber(ring : ring_t; last : segment_t);
var
  segment : segment_t;
  done : boolean;
begin
  segment := rings[ring].head;
  done := false;
  for index := 1 to SEGMENT_COUNT do
    if !done then
      segments[segment].sequence := (segments[segment].sequence + 1) % SEQUENCE_RANGE;
      if segment = last then
        done := true;
      else
        segment := segments[segment].next;
      endif;
    endif;
  endfor;
end;


function oldest_queued(request : request_t) : boolean;
begin
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length then
      if queue[index] = request then
        return true;
      endif;
      if requests[queue[index]].ring = requests[request].ring then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

-- Older issued requests of the ring read every row first
function older_requests_ahead(request : request_t) : boolean;
var
  row : position_t;
  other : position_t;
begin
  row := requests[request].position;
  row.offset := row_start(row.offset);
  for index := 0 to ISSUE_SLOTS-1 do
    if index < flight_length then
      if flight[index] = request then
        return true;
      endif;
      if requests[flight[index]].ring = requests[request].ring then
        other := requests[flight[index]].position;
        other.offset := row_start(other.offset);
        if !position_before(row, other) then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;


-- Squeeze limits

function has_issued(ring : ring_t) : boolean;
begin
  return exists index : 0..ISSUE_SLOTS-1 do
    index < flight_length & requests[flight[index]].ring = ring
  endexists;
end;

function buffers_hold(ring : ring_t) : boolean;
begin
  return exists bank : bank_t do
    exists index : 0..BUFFER_DEPTH-1 do
      index < buffers[bank].length & buffers[bank].items[index].ring = ring
    endexists
  endexists;
end;

-- The squeeze may enter a segment that is not the tail segment and lies
-- wholly before the oldest waiting snapshot of its ring.
function squeeze_may_enter(ring : ring_t; segment : segment_t) : boolean;
var
  oldest : request_t;
begin
  undefine oldest;
  if segment = rings[ring].tail then
    return false;
  endif;
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length & isundefined(oldest) then
      if requests[queue[index]].ring = ring then
        oldest := queue[index];
      endif;
    endif;
  endfor;
  if isundefined(oldest) then
    return true;
  endif;
  return before_bound(segment, SEGMENT_ENTRIES - 1, requests[oldest].bound);
end;

-- First hole at or after scan inside the segments the squeeze may enter
procedure first_hole(ring : ring_t; var hole : position_t);
var
  position : position_t;
  done : boolean;
begin
  undefine hole;
  if isundefined(rings[ring].head) then
    return;
  endif;
  position := rings[ring].scan;
  normalize(position);
  done := false;
  for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
    if !done then
      if position.offset = SEGMENT_ENTRIES then
        done := true;
      elsif !squeeze_may_enter(ring, position.segment) then
        done := true;
      elsif !entries[position.segment][position.offset].valid then
        hole := position;
        done := true;
      else
        step(position);
      endif;
    endif;
  endfor;
end;

-- Work exists when an entry or an empty segment follows the first hole
function squeeze_work(ring : ring_t) : boolean;
var
  hole : position_t;
  position : position_t;
  segment : segment_t;
  empty : boolean;
begin
  first_hole(ring, hole);
  if isundefined(hole.segment) then
    return false;
  endif;
  position := hole;
  for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
    if position.offset < SEGMENT_ENTRIES then
      if !squeeze_may_enter(ring, position.segment) then
        return false;
      endif;
      if entries[position.segment][position.offset].valid then
        return true;
      endif;
      if position.offset = 0 & position.segment != hole.segment then
        segment := position.segment;
        empty := true;
        for offset := 0 to SEGMENT_ENTRIES-1 do
          if entries[segment][offset].valid then
            empty := false;
          endif;
        endfor;
        if empty then
          return true;
        endif;
      endif;
      step(position);
    endif;
  endfor;
  return false;
end;

procedure squeeze_stop();
begin
  if !isundefined(squeeze_target) then
    if squeeze_ring = squeeze_target then
      undefine squeeze_target;
    endif;
  endif;
  undefine squeeze_ring;
  undefine squeeze_destination;
  undefine squeeze_source;
end;


-- Reference: the oldest matching message accepted so far that no older
-- request of the ring has claimed
procedure claim(request : request_t);
var
  ring : ring_t;
  message : message_t;
begin
  ring := requests[request].ring;
  undefine requests[request].expected;
  for index := 0 to MESSAGE_COUNT-1 do
    if index < arrival_order[ring].length & isundefined(requests[request].expected) then
      message := arrival_order[ring].items[index];
      if messages[message].tag = requests[request].tag &
         !(exists other : request_t do
             requests[other].state != REQUEST_IDLE & other != request &
             !isundefined(requests[other].expected) & requests[other].expected = message
           endexists) then
        requests[request].expected := message;
      endif;
    endif;
  endfor;
end;


startstate "reset"
begin
  for segment : segment_t do
    for offset := 0 to SEGMENT_ENTRIES-1 do
      entries[segment][offset].valid := false;
      undefine entries[segment][offset].tag;
      undefine entries[segment][offset].message;
    endfor;
    segments[segment].free := true;
    undefine segments[segment].owner;
    undefine segments[segment].next;
    undefine segments[segment].sequence;
  endfor;
  for ring : ring_t do
    undefine rings[ring];
    rings[ring].tail_offset := 0;
    rings[ring].count := 0;
    undefine arrival_order[ring].items;
    arrival_order[ring].length := 0;
  endfor;
  undefine port;
  port_length := 0;
  undefine writes;
  write_length := 0;
  for bank : bank_t do
    undefine buffers[bank].items;
    buffers[bank].length := 0;
  endfor;
  undefine queue;
  queue_length := 0;
  undefine flight;
  flight_length := 0;
  undefine squeeze_ring;
  undefine squeeze_destination;
  undefine squeeze_source;
  undefine squeeze_target;
  arrival_waiting := false;
  for message : message_t do
    undefine messages[message];
    messages[message].state := MESSAGE_IDLE;
  endfor;
  for request : request_t do
    undefine requests[request];
    requests[request].state := REQUEST_IDLE;
  endfor;
end;


-- Host side

ruleset ring : ring_t; tag : tag_t do
  rule "arrival accepted"
    port_length < PORT_DEPTH & free_count() >= RESERVE &
    exists message : message_t do messages[message].state = MESSAGE_IDLE endexists
  ==>
  var
    chosen : message_t;
  begin
    undefine chosen;
    for message : message_t do
      if isundefined(chosen) & messages[message].state = MESSAGE_IDLE then
        chosen := message;
      endif;
    endfor;
    messages[chosen].state := MESSAGE_PORT;
    messages[chosen].ring := ring;
    messages[chosen].tag := tag;
    arrival_order[ring].items[arrival_order[ring].length] := chosen;
    arrival_order[ring].length := arrival_order[ring].length + 1;
    port[port_length].kind := ITEM_ARRIVAL;
    port[port_length].message := chosen;
    port_length := port_length + 1;
    arrival_waiting := false;
    undefine squeeze_target;
  endrule;

  rule "request accepted"
    port_length < PORT_DEPTH &
    exists request : request_t do requests[request].state = REQUEST_IDLE endexists
  ==>
  var
    chosen : request_t;
  begin
    undefine chosen;
    for request : request_t do
      if isundefined(chosen) & requests[request].state = REQUEST_IDLE then
        chosen := request;
      endif;
    endfor;
    requests[chosen].state := REQUEST_PORT;
    requests[chosen].ring := ring;
    requests[chosen].tag := tag;
    claim(chosen);
    port[port_length].kind := ITEM_REQUEST;
    port[port_length].request := chosen;
    port_length := port_length + 1;
  endrule;
endruleset;

rule "arrival waits for a segment"
  !arrival_waiting & free_count() < RESERVE &
  exists message : message_t do messages[message].state = MESSAGE_IDLE endexists
==>
begin
  arrival_waiting := true;
endrule;


-- Front end. A1 and S1 follow acceptance by the same two cycles, so the
-- model runs them in acceptance order from one port channel.

rule "front end"
  port_length > 0 & (port[0].kind = ITEM_REQUEST | write_length < WRITE_DEPTH)
==>
var
  item : port_item_t;
  ring : ring_t;
  message : message_t;
  request : request_t;
  segment : segment_t;
  tail : segment_t;
begin
  undefine segment;
  item := port[0];
  for index := 0 to PORT_DEPTH-1 do
    if index + 1 < port_length then
      port[index] := port[index + 1];
    endif;
  endfor;
  port_length := port_length - 1;
  undefine port[port_length];

  switch item.kind
  case ITEM_ARRIVAL:
    message := item.message;
    if messages[message].state != MESSAGE_PORT then
      error "arrival in a state that does not expect it";
    endif;
    ring := messages[message].ring;
    undefine tail;
    if !isundefined(rings[ring].tail) then
      tail := rings[ring].tail;
    endif;

    -- segment pop and link
    if isundefined(tail) | rings[ring].tail_offset = SEGMENT_ENTRIES then
      for free : segment_t do
        if isundefined(segment) & segments[free].free then
          segment := free;
        endif;
      endfor;
      if isundefined(segment) then
        error "accepted arrival finds no free segment";
      endif;
      segments[segment].free := false;
      segments[segment].owner := ring;
      segments[segment].sequence := 0;
      advance_sequence(ring);
      if isundefined(tail) then
        rings[ring].head := segment;
        rings[ring].scan.segment := segment;
        rings[ring].scan.offset := 0;
      else
        segments[tail].next := segment;
        if rings[ring].scan.segment = tail & rings[ring].scan.offset = SEGMENT_ENTRIES then
          rings[ring].scan.segment := segment;
          rings[ring].scan.offset := 0;
        endif;
      endif;
      rings[ring].tail := segment;
      rings[ring].tail_offset := 0;
    endif;

    -- tail update
    writes[write_length].ring := ring;
    writes[write_length].target.segment := rings[ring].tail;
    writes[write_length].target.offset := rings[ring].tail_offset;
    writes[write_length].message := message;
    write_length := write_length + 1;
    rings[ring].tail_offset := rings[ring].tail_offset + 1;
    rings[ring].count := rings[ring].count + 1;
    messages[message].state := MESSAGE_WRITING;

  case ITEM_REQUEST:
    request := item.request;
    if requests[request].state != REQUEST_PORT then
      error "request in a state that does not expect it";
    endif;
    take_bound(requests[request].ring, requests[request].bound);
    queue[queue_length] := request;
    queue_length := queue_length + 1;
    requests[request].state := REQUEST_QUEUED;
  endswitch;
endrule;


-- A2 entry write

rule "entry written"
  write_length > 0
==>
var
  write : write_t;
begin
  write := writes[0];
  for index := 0 to WRITE_DEPTH-1 do
    if index + 1 < write_length then
      writes[index] := writes[index + 1];
    endif;
  endfor;
  write_length := write_length - 1;
  undefine writes[write_length];

  switch messages[write.message].state
  case MESSAGE_WRITING:
    if !owns(write.ring, write.target.segment) then
      error "append writes a segment that its ring does not own";
    endif;
    if entries[write.target.segment][write.target.offset].valid then
      error "append overwrites a live entry";
    endif;
    entries[write.target.segment][write.target.offset].valid := true;
    entries[write.target.segment][write.target.offset].tag := messages[write.message].tag;
    entries[write.target.segment][write.target.offset].message := write.message;
    messages[write.message].state := MESSAGE_STORED;
  else
    error "entry write for a message that is not being appended";
  endswitch;
endrule;


-- S2 takes a waiting request

ruleset request : request_t do
  rule "request issued"
    requests[request].state = REQUEST_QUEUED &
    flight_length < ISSUE_SLOTS &
    oldest_queued(request) &
    (isundefined(squeeze_ring) | squeeze_ring != requests[request].ring) &
    !buffers_hold(requests[request].ring) &
    (isundefined(squeeze_target) | squeeze_target != requests[request].ring) &
    -- The pipeline's latency writes every entry below the snapshot before
    -- the first row is read. The pipeline model checks that timing.
    !(exists index : 0..WRITE_DEPTH-1 do
        index < write_length & writes[index].ring = requests[request].ring &
        before_bound(writes[index].target.segment, writes[index].target.offset,
                     requests[request].bound)
      endexists)
  ==>
  var
    ring : ring_t;
    start : position_t;
  begin
    undefine start;
    ring := requests[request].ring;
    remove_queued(request);
    if !isundefined(rings[ring].head) then
      start := rings[ring].scan;
      normalize(start);
    endif;
    if isundefined(start.segment) then
      deliver_miss(request);
    elsif start.offset = SEGMENT_ENTRIES |
          !before_bound(start.segment, start.offset, requests[request].bound) then
      deliver_miss(request);
    else
      requests[request].position := start;
      requests[request].first := start;
      requests[request].state := REQUEST_ISSUED;
      flight[flight_length] := request;
      flight_length := flight_length + 1;
    endif;
  endrule;
endruleset;


-- S2 to S4 for one row of a request

ruleset request : request_t do
  rule "row scanned"
    requests[request].state = REQUEST_ISSUED &
    older_requests_ahead(request)
  ==>
  var
    ring : ring_t;
    segment : segment_t;
    start : offset_t;
    bound : bound_t;
    hit : offset_t;
    message : message_t;
    offset : offset_t;
    next : position_t;
    tag : tag_t;
  begin
    undefine hit;
    undefine tag;
    ring := requests[request].ring;
    segment := requests[request].position.segment;
    start := row_start(requests[request].position.offset);
    bound := requests[request].bound;
    if !owns(ring, segment) then
      error "scan reads a segment that its ring does not own";
    endif;

    -- lane compare and select
    for bank : bank_t do
      offset := start + bank;
      if isundefined(hit) & offset >= requests[request].position.offset &
         before_bound(segment, offset, bound) then
        if entries[segment][offset].valid then
          if entries[segment][offset].tag = requests[request].tag then
            hit := offset;
          endif;
        endif;
      endif;
    endfor;

    -- hole
    if !isundefined(hit) then
      message := entries[segment][hit].message;
      tag := entries[segment][hit].tag;
      if messages[message].state != MESSAGE_STORED then
        error "scan takes a message that is not stored";
      endif;
      entries[segment][hit].valid := false;
      undefine entries[segment][hit].tag;
      undefine entries[segment][hit].message;
      rings[ring].count := rings[ring].count - 1;
    endif;

    -- scan moves over holes, never past the bound
    if rings[ring].scan.segment = segment & rings[ring].scan.offset < SEGMENT_ENTRIES &
       row_start(rings[ring].scan.offset) = start then
      offset := rings[ring].scan.offset;
      while offset < start + ROW_ENTRIES & !entries[segment][offset].valid &
            before_bound(segment, offset, bound) do
        offset := offset + 1;
      endwhile;
      if offset < start + ROW_ENTRIES | start + ROW_ENTRIES < SEGMENT_ENTRIES then
        rings[ring].scan.offset := offset;
      elsif isundefined(segments[segment].next) then
        rings[ring].scan.offset := SEGMENT_ENTRIES;
      else
        rings[ring].scan.segment := segments[segment].next;
        rings[ring].scan.offset := 0;
      endif;
    endif;

    -- result or next row
    if !isundefined(hit) then
      remove_flight(request);
      deliver_hit(request, message, tag);
    else
      next.segment := segment;
      next.offset := start + ROW_ENTRIES - 1;
      step(next);
      if next.offset = SEGMENT_ENTRIES | !before_bound(next.segment, next.offset, bound) then
        remove_flight(request);
        deliver_miss(request);
      else
        requests[request].position := next;
      endif;
    endif;
  endrule;
endruleset;


-- Squeeze

ruleset ring : ring_t do
  rule "squeeze targets a ring"
    arrival_waiting & isundefined(squeeze_target)
  ==>
  begin
    squeeze_target := ring;
  endrule;

  rule "squeeze starts"
    isundefined(squeeze_ring) &
    buffers[0].length = 0 & buffers[1].length = 0 &
    (isundefined(squeeze_target) | squeeze_target = ring) &
    !has_issued(ring) &
    squeeze_work(ring)
  ==>
  var
    hole : position_t;
  begin
    first_hole(ring, hole);
    squeeze_ring := ring;
    squeeze_destination := hole;
    squeeze_source.segment := hole.segment;
    squeeze_source.offset := row_start(hole.offset);
  endrule;

  rule "squeeze finds nothing to free"
    !isundefined(squeeze_target) & squeeze_target = ring &
    isundefined(squeeze_ring) & !has_issued(ring) & !squeeze_work(ring)
  ==>
  begin
    undefine squeeze_target;
  endrule;
endruleset;

rule "squeeze stops at a row boundary"
  !isundefined(squeeze_ring) &
  (isundefined(squeeze_target) | squeeze_target != squeeze_ring) &
  exists index : 0..REQUEST_COUNT-1 do
    index < queue_length & requests[queue[index]].ring = squeeze_ring
  endexists
==>
begin
  squeeze_stop();
endrule;

rule "squeeze row"
  !isundefined(squeeze_ring) &
  buffers[0].length < BUFFER_DEPTH & buffers[1].length < BUFFER_DEPTH
==>
var
  ring : ring_t;
  segment : segment_t;
  start : offset_t;
  offset : offset_t;
  bank : bank_t;
  message : message_t;
  following : segment_t;
  destination : segment_t;
begin
  ring := squeeze_ring;
  segment := squeeze_source.segment;
  start := squeeze_source.offset;
  if !owns(ring, segment) then
    error "squeeze reads a segment that its ring does not own";
  endif;
  assert !has_issued(ring) "squeeze works on a ring with an issued request";

  -- compaction onto the destination
  for lane : bank_t do
    offset := start + lane;
    if (segment != squeeze_destination.segment | offset > squeeze_destination.offset) &
       entries[segment][offset].valid then
      message := entries[segment][offset].message;
      if messages[message].state != MESSAGE_STORED then
        error "squeeze moves a message that is not stored";
      endif;
      bank := squeeze_destination.offset % ROW_ENTRIES;
      alias buffer : buffers[bank] do
        buffer.items[buffer.length].ring := ring;
        buffer.items[buffer.length].target := squeeze_destination;
        buffer.items[buffer.length].message := message;
        buffer.length := buffer.length + 1;
      endalias;
      entries[segment][offset].valid := false;
      undefine entries[segment][offset].tag;
      undefine entries[segment][offset].message;
      messages[message].state := MESSAGE_MOVING;
      step(squeeze_destination);
    endif;
  endfor;

  -- next row and unlink
  if start + ROW_ENTRIES < SEGMENT_ENTRIES then
    squeeze_source.offset := start + ROW_ENTRIES;
  else
    undefine following;
    if !isundefined(segments[segment].next) then
      following := segments[segment].next;
    endif;
    destination := squeeze_destination.segment;
    if segment != destination then
      assert segments[destination].next = segment "squeeze unlinks a segment that does not follow the destination";
      segments[destination].next := following;
      renumber(ring, destination);
      free_segment(segment);
      if !isundefined(squeeze_target) then
        if squeeze_target = ring then
          undefine squeeze_target;
        endif;
      endif;
    endif;
    if isundefined(following) then
      squeeze_stop();
    elsif !squeeze_may_enter(ring, following) then
      squeeze_stop();
    else
      squeeze_source.segment := following;
      squeeze_source.offset := 0;
    endif;
  endif;
endrule;

ruleset bank : bank_t do
  rule "squeeze write drained"
    buffers[bank].length > 0
  ==>
  var
    write : write_t;
  begin
    write := buffers[bank].items[0];
    for index := 0 to BUFFER_DEPTH-1 do
      if index + 1 < buffers[bank].length then
        buffers[bank].items[index] := buffers[bank].items[index + 1];
      endif;
    endfor;
    buffers[bank].length := buffers[bank].length - 1;
    undefine buffers[bank].items[buffers[bank].length];

    switch messages[write.message].state
    case MESSAGE_MOVING:
      if !owns(write.ring, write.target.segment) then
        error "squeeze writes a segment that its ring does not own";
      endif;
      if entries[write.target.segment][write.target.offset].valid then
        error "squeeze overwrites a live entry";
      endif;
      entries[write.target.segment][write.target.offset].valid := true;
      entries[write.target.segment][write.target.offset].tag := messages[write.message].tag;
      entries[write.target.segment][write.target.offset].message := write.message;
      messages[write.message].state := MESSAGE_STORED;
    else
      error "squeeze write for a message that is not being moved";
    endswitch;
  endrule;
endruleset;


-- Segments leaving a ring

ruleset ring : ring_t do
  rule "head segment retired"
    !isundefined(rings[ring].head) &
    rings[ring].head != rings[ring].tail &
    !(rings[ring].scan.segment = rings[ring].head &
      rings[ring].scan.offset < SEGMENT_ENTRIES) &
    !(exists index : 0..ISSUE_SLOTS-1 do
        index < flight_length & requests[flight[index]].ring = ring &
        requests[flight[index]].first.segment = rings[ring].head
      endexists) &
    (isundefined(squeeze_ring) | squeeze_ring != ring)
  ==>
  var
    head : segment_t;
  begin
    head := rings[ring].head;
    rings[ring].head := segments[head].next;
    if rings[ring].scan.segment = head then
      rings[ring].scan.segment := segments[head].next;
      rings[ring].scan.offset := 0;
    endif;
    free_segment(head);
  endrule;

  -- Empty ring release through the append port's record write. Besides
  -- the arrivals in A0 to A2, it waits for the ring's issued requests,
  -- which may still read the segment.
  rule "empty ring released"
    !isundefined(rings[ring].head) &
    rings[ring].count = 0 &
    !has_issued(ring) &
    !(exists index : 0..PORT_DEPTH-1 do
        index < port_length & port[index].kind = ITEM_ARRIVAL &
        messages[port[index].message].ring = ring
      endexists) &
    !(exists index : 0..WRITE_DEPTH-1 do
        index < write_length & writes[index].ring = ring
      endexists) &
    (isundefined(squeeze_ring) | squeeze_ring != ring)
  ==>
  var
    head : segment_t;
  begin
    head := rings[ring].head;
    if head = rings[ring].tail then
      undefine rings[ring].head;
      undefine rings[ring].tail;
      undefine rings[ring].scan;
      rings[ring].tail_offset := 0;
    else
      rings[ring].head := segments[head].next;
      if rings[ring].scan.segment = head then
        rings[ring].scan.segment := segments[head].next;
        rings[ring].scan.offset := 0;
      endif;
    endif;
    free_segment(head);
  endrule;
endruleset;


-- Checks

function chain_holds(ring : ring_t; segment : segment_t) : boolean;
var
  position : segment_t;
begin
  if isundefined(rings[ring].head) then
    return false;
  endif;
  position := rings[ring].head;
  for index := 1 to SEGMENT_COUNT do
    if position = segment then
      return true;
    endif;
    if position = rings[ring].tail then
      return false;
    endif;
    position := segments[position].next;
  endfor;
  error "ownership: a chain does not end at its tail";
  return false;
end;

function check_state() : boolean;
var
  copies : array [message_t] of 0..SEGMENT_COUNT * SEGMENT_ENTRIES + WRITE_DEPTH + 2 * BUFFER_DEPTH;
  held : array [ring_t] of 0..MESSAGE_COUNT;
  message : message_t;
  position : position_t;
  scan : position_t;
  age : sequence_t;
begin
  -- ownership
  for segment : segment_t do
    for ring : ring_t do
      if chain_holds(ring, segment) != (!segments[segment].free & segments[segment].owner = ring) then
        error "ownership: a segment is linked outside its owner's chain";
      endif;
    endfor;
  endfor;

  -- data
  for message : message_t do
    copies[message] := 0;
  endfor;
  for segment : segment_t do
    for offset := 0 to SEGMENT_ENTRIES-1 do
      if entries[segment][offset].valid then
        message := entries[segment][offset].message;
        if !owns(messages[message].ring, segment) then
          error "data: an entry sits in a segment that its ring does not own";
        endif;
        if messages[message].state != MESSAGE_STORED |
           entries[segment][offset].tag != messages[message].tag then
          error "data: an entry does not hold the message it claims";
        endif;
        copies[message] := copies[message] + 1;
      endif;
    endfor;
  endfor;

  -- no loss and no double copy
  for index := 0 to WRITE_DEPTH-1 do
    if index < write_length then
      copies[writes[index].message] := copies[writes[index].message] + 1;
    endif;
  endfor;
  for bank : bank_t do
    for index := 0 to BUFFER_DEPTH-1 do
      if index < buffers[bank].length then
        copies[buffers[bank].items[index].message] := copies[buffers[bank].items[index].message] + 1;
      endif;
    endfor;
  endfor;
  for ring : ring_t do
    held[ring] := 0;
  endfor;
  for message : message_t do
    switch messages[message].state
    case MESSAGE_IDLE, MESSAGE_PORT:
      if copies[message] != 0 then
        error "no loss: a message is held before it is appended or after it is returned";
      endif;
    else
      if copies[message] != 1 then
        error "no loss: an accepted message is lost or held twice";
      endif;
      held[messages[message].ring] := held[messages[message].ring] + 1;
    endswitch;
  endfor;

  for ring : ring_t do
    if rings[ring].count != held[ring] then
      error "count: the ring record does not match its messages";
    endif;

    -- order: nothing live before scan
    if !isundefined(rings[ring].head) then
      scan := rings[ring].scan;
      normalize(scan);
      position.segment := rings[ring].head;
      position.offset := 0;
      for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
        if position.offset < SEGMENT_ENTRIES &
           !(position.segment = scan.segment & position.offset = scan.offset) then
          if entries[position.segment][position.offset].valid then
            error "scan: a live entry lies before scan";
          endif;
          step(position);
        endif;
      endfor;
    endif;
  endfor;

  -- chains numbered consecutively up to the next number
  for ring : ring_t do
    if !isundefined(rings[ring].head) then
      position.segment := rings[ring].tail;
      if segments[position.segment].sequence != SEQUENCE_RANGE - 1 then
        error "sequence: the tail segment is not numbered just below the next number";
      endif;
      position.segment := rings[ring].head;
      for index := 1 to SEGMENT_COUNT do
        if position.segment != rings[ring].tail then
          if segments[segments[position.segment].next].sequence !=
             (segments[position.segment].sequence + 1) % SEQUENCE_RANGE then
            error "sequence: a ring's segments are not numbered consecutively";
          endif;
          position.segment := segments[position.segment].next;
        endif;
      endfor;
    endif;
  endfor;

  -- sequence numbers in use stay within half the range of the next one
  for segment : segment_t do
    if !segments[segment].free then
      age := (SEQUENCE_RANGE - segments[segment].sequence) % SEQUENCE_RANGE;
      if age = 0 | age >= SEQUENCE_HALF then
        error "sequence window: a linked segment is half the range behind its ring";
      endif;
    endif;
  endfor;
  for request : request_t do
    if requests[request].state = REQUEST_QUEUED | requests[request].state = REQUEST_ISSUED then
      age := (SEQUENCE_RANGE - requests[request].bound.sequence) % SEQUENCE_RANGE;
      if age >= SEQUENCE_HALF then
        error "sequence window: a snapshot is half the range behind its ring";
      endif;
    endif;
  endfor;
  return true;
end;

invariant "ownership, data, no loss, scan and sequence window"
  check_state();

liveness "every message and request can drain and every segment can come back"
  forall message : message_t do messages[message].state = MESSAGE_IDLE endforall &
  forall request : request_t do requests[request].state = REQUEST_IDLE endforall &
  forall segment : segment_t do segments[segment].free endforall;
